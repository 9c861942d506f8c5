// Drain of a granted entry: two SRAM rows, encoded with the burst address folded in.
module write_buffer_drain
  import markab_pkg::*;
  import markab_code_pkg::*;
#(
  parameter int DEPTH      = WRITE_BUFFER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   fold_enable,

  // GRANT PORT
  input  logic                   gnt_valid,
  input  logic                   gnt_rmw,
  input  logic [INDEX_BITS-1:0]  gnt_entry,
  input  logic [BURST_BITS-1:0]  gnt_burst,

  // GRANT TO THE TABLES
  output logic                   grant_valid,
  output logic                   grant_rmw,
  output logic [INDEX_BITS-1:0]  grant_entry,
  output logic                   grant_bank,

  // DATA STORE
  input  logic [DEPTH-1:0][3:0]  poison,
  output logic                   read_enable,
  output logic [INDEX_BITS:0]    read_row,
  input  logic [127:0]           read_data,

  // DRAIN PORT
  output logic                   drain_valid,
  output logic [127:0]           drain_data,
  output logic [15:0]            drain_ecc
);

  logic [BURST_BITS-1:0] grant_burst;
  logic                  grant_write;
  logic [3:0]            grant_poison;
  logic [31:0]           address_part;

  logic                  second_row_valid;
  logic [INDEX_BITS-1:0] second_row_entry;
  logic [31:0]           burst_part;
  logic                  second_row_clk;

  logic                  half_zero_valid;
  logic                  half_one_valid;
  logic [15:0]           encode_part;
  logic [15:0]           later_part;       // words 2 and 3, waiting for half 1
  logic                  encode_clk;
  logic                  later_clk;
  logic [15:0]           check;
  logic                  output_clk;

  // GRANT INPUT REGISTER
  // Not reset, like the rest of the drain, so that a grant taken before a
  // reset still drains its data.
  always_ff @(posedge clk) begin
    grant_valid <= gnt_valid;
    grant_rmw <= gnt_rmw;
    grant_entry <= gnt_entry;
    grant_burst <= gnt_burst;
  end

  assign grant_write = grant_valid & ~grant_rmw;
  assign grant_bank = grant_burst[BANK_LSB + 2];

  // ADDRESS AND POISON PART
  assign grant_poison = poison[grant_entry];

  for (genvar word = 0; word < 4; word++) begin : g_word
    assign address_part[8*word +: 8] = (fold_enable ? address_syndrome(2'(word), grant_burst) : 8'h00) ^ (grant_poison[word] ? POISON : 8'h00);
  end

  // SECOND ROW
  always_ff @(posedge clk) begin
    second_row_valid <= grant_write;
  end

  clock_gate u_second_row_gate (
    .clk         (clk),
    .enable      (grant_write),
    .test_enable (scan_en),
    .gated_clk   (second_row_clk)
  );

  always_ff @(posedge second_row_clk) begin
    second_row_entry <= grant_entry;
    burst_part <= address_part;
  end

  // PORT B
  assign read_enable = grant_write | second_row_valid;
  assign read_row = grant_write ? {grant_entry, 1'b0} : {second_row_entry, 1'b1};

  // ENCODE STAGE
  always_ff @(posedge clk) begin
    half_zero_valid <= second_row_valid;
    half_one_valid <= half_zero_valid;
  end

  clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (second_row_valid | half_zero_valid),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    encode_part <= second_row_valid ? burst_part[15:0] : later_part;
  end

  clock_gate u_later_gate (
    .clk         (clk),
    .enable      (second_row_valid),
    .test_enable (scan_en),
    .gated_clk   (later_clk)
  );

  always_ff @(posedge later_clk) begin
    later_part <= burst_part[31:16];
  end

  write_buffer_encoder u_low_encoder (
    .data         (read_data[63:0]),
    .address_part (encode_part[7:0]),
    .check        (check[7:0])
  );

  write_buffer_encoder u_high_encoder (
    .data         (read_data[127:64]),
    .address_part (encode_part[15:8]),
    .check        (check[15:8])
  );

  // DRAIN OUTPUT REGISTER
  always_ff @(posedge clk) begin
    drain_valid <= half_zero_valid | half_one_valid;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (half_zero_valid | half_one_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_data <= read_data;
    drain_ecc <= check;
  end

endmodule
