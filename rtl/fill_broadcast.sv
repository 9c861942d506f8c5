// Corrected fill data, held until its whole burst is checked, then sent to the partition that asked for it.
module fill_broadcast
  import markab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // DECODED HALF
  input  logic                  decoded_valid,
  input  logic                  decoded_fill,
  input  logic                  decoded_half,
  input  logic [7:0]            decoded_target,     // partition and entry
  input  logic [127:0]          decoded_data,
  input  logic [1:0][1:0]       decoded_class,

  // PARTITION FILL PORTS
  output logic [3:0]                       fill_valid,
  output logic [3:0]                       fill_half,
  output logic [3:0][ENTRY_BITS-1:0]       fill_entry,
  output logic [3:0][127:0]                fill_data,
  output logic [3:0][1:0]                  fill_bad
);

  logic       arrive;
  logic [1:0] word_bad;
  logic       word_fault;

  assign arrive     = decoded_valid & decoded_fill;
  assign word_bad   = {decoded_class[1][1], decoded_class[0][1]};
  assign word_fault = |word_bad;

  // HOLD REGISTER
  // Half 0 waits here for half 1, because an uncorrectable word or an address
  // fault in any word of the burst makes all four fill words bad. A read from
  // a wrong address mostly gives uncorrectable words and can leave some words
  // clean.
  logic                  hold_fault;
  logic [1:0]            hold_bad;
  logic [1:0]            hold_partition;
  logic [ENTRY_BITS-1:0] hold_entry;
  logic [127:0]          hold_data;
  logic                  send_first;
  logic                  send_second;
  logic                  burst_fault;
  logic                  hold_clk;

  assign send_first  = arrive & decoded_half;
  assign burst_fault = hold_fault | word_fault;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_fault     <= decoded_half ? burst_fault : word_fault;
    hold_bad       <= word_bad;
    hold_partition <= decoded_target[ENTRY_BITS +: 2];
    hold_entry     <= decoded_target[ENTRY_BITS-1:0];
    hold_data      <= decoded_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_second <= 1'b0;
      fill_valid  <= 4'b0000;
    end else begin
      send_second <= send_first;
      fill_valid  <= {4{send_first | send_second}} & (4'b0001 << hold_partition);
    end
  end

  // FILL OUTPUT REGISTERS
  // Every partition has its own copy, loaded only for that partition, so that the layout
  // can place each copy at its partition's pins. A single register driving all four
  // partitions across the die missed their input budget.
  for (genvar p = 0; p < 4; p++) begin : g_fill
    logic fill_clk;

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      ((send_first | send_second) & (hold_partition == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_half[p]  <= send_second;
      fill_entry[p] <= hold_entry;
      fill_data[p]  <= hold_data;
      fill_bad[p]   <= hold_bad | {2{send_first ? burst_fault : hold_fault}};
    end
  end

endmodule
