// Read-type commands in issue order, with the burst that their DFI read data must carry.
module issue_queue
  import markab_pkg::*;
  import markab_code_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_pin,  // reset pin, for the checks only
  input  logic                        scan_en,
  input  logic                        fold_enable,

  // READ GRANTS
  input  logic                        read_valid,
  input  logic                        read_discard,
  input  logic [BURST_BITS-1:0]       read_burst,
  input  logic [RETURN_SLOT_BITS-1:0] read_slot,

  // RMW GRANTS
  input  logic                        fill_valid,
  input  logic                        fill_discard,
  input  logic [BURST_BITS-1:0]       fill_burst,
  input  logic [1:0]                  fill_partition,
  input  logic [ENTRY_BITS-1:0]       fill_entry,

  // OLDEST COMMAND
  output logic                        expect_valid,
  output logic                        expect_fill,
  output logic                        expect_discard,
  output logic [BURST_BITS-1:0]       expect_burst,
  output logic [7:0]                  expect_target,     // slot, or partition and entry
  output logic [3:0][7:0]             expect_syndrome,   // address part of each word
  input  logic                        consume
);

  localparam int INDEX_BITS = $clog2(ISSUE_QUEUE_DEPTH);

  // RECORD REGISTER
  logic                  record_valid;
  logic                  record_fill;
  logic                  record_discard;
  logic [BURST_BITS-1:0] record_burst;
  logic [7:0]            record_target;
  logic                  record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= read_valid | fill_valid;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (read_valid | fill_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_fill    <= fill_valid;
    record_discard <= fill_valid ? fill_discard : read_discard;
    record_burst   <= fill_valid ? fill_burst : read_burst;
    record_target  <= fill_valid ? {fill_partition, fill_entry} : 8'(read_slot);
  end

  // QUEUE
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic                  entry_fill    [ISSUE_QUEUE_DEPTH];
  logic                  entry_discard [ISSUE_QUEUE_DEPTH];
  logic [BURST_BITS-1:0] entry_burst   [ISSUE_QUEUE_DEPTH];
  logic [7:0]            entry_target  [ISSUE_QUEUE_DEPTH];
  logic                  filled;
  logic                  load;

  for (genvar i = 0; i < ISSUE_QUEUE_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic                  fill;
    logic                  discard;
    logic [BURST_BITS-1:0] burst;
    logic [7:0]            target;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_valid & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fill    <= record_fill;
      discard <= record_discard;
      burst   <= record_burst;
      target  <= record_target;
    end

    assign entry_fill[i]    = fill;
    assign entry_discard[i] = discard;
    assign entry_burst[i]   = burst;
    assign entry_target[i]  = target;
  end

  assign filled = write_pointer != read_pointer;
  assign load   = filled & (~expect_valid | consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS + 1)'(record_valid);
      read_pointer  <= read_pointer + (INDEX_BITS + 1)'(load);
    end
  end

  // OLDEST COMMAND
  logic [INDEX_BITS-1:0] read_index;
  logic [BURST_BITS-1:0] next_burst;
  logic                  expect_clk;

  assign read_index = read_pointer[INDEX_BITS-1:0];
  assign next_burst = entry_burst[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
    end else if (~expect_valid | consume) begin
      expect_valid <= filled;
    end
  end

  clock_gate u_expect_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    expect_fill    <= entry_fill[read_index];
    expect_discard <= entry_discard[read_index];
    expect_burst   <= next_burst;
    expect_target  <= entry_target[read_index];
    for (int w = 0; w < 4; w++) begin
      expect_syndrome[w] <= fold_enable ? address_syndrome(2'(w), next_burst) : 8'h00;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1)
    record_valid |-> (write_pointer - read_pointer) != (INDEX_BITS + 1)'(ISSUE_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) ~(read_valid & fill_valid));

endmodule
