// Fill of read-modify-write data under the host bytes of an entry.
module write_buffer_fill
  import markab_pkg::*;
#(
  parameter int DEPTH      = WRITE_BUFFER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   scan_en,

  // FILL PORT
  input  logic                   fill_valid,
  input  logic                   fill_half,
  input  logic [INDEX_BITS-1:0]  fill_entry,
  input  logic [127:0]           fill_data,
  input  logic [1:0]             fill_bad,

  // ENTRY TABLE
  input  logic [DEPTH-1:0][31:0] be,
  output logic                   arriving,    // takes port A two cycles later

  // MERGE
  output logic                   merge_valid,
  output logic                   merge_half,
  output logic [INDEX_BITS-1:0]  merge_entry,
  output logic [127:0]           merge_data,
  output logic [15:0]            merge_mask,  // bytes taken from the fill
  output logic [1:0]             merge_poison
);

  logic                  input_half;
  logic [INDEX_BITS-1:0] input_entry;
  logic [127:0]          input_data;
  logic [1:0]            input_bad;
  logic [31:0]           entry_be;
  logic [15:0]           host_bytes;
  logic                  merge_clk;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    arriving <= fill_valid;
    input_half <= fill_half;
    input_entry <= fill_entry;
    input_data <= fill_data;
    input_bad <= fill_bad;
  end

  // HOST BYTES OF THE HALF
  assign entry_be = be[input_entry];
  assign host_bytes = input_half ? entry_be[31:16] : entry_be[15:0];

  // MERGE REGISTER
  // The fill waits here one cycle, so it reaches port A two cycles after the
  // input register, as a write popped in that cycle would. That pop is held.
  always_ff @(posedge clk) begin
    merge_valid <= arriving;
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_half <= input_half;
    merge_entry <= input_entry;
    merge_data <= input_data;
    merge_mask <= ~host_bytes;
    merge_poison[0] <= input_bad[0] & ~&host_bytes[7:0];
    merge_poison[1] <= input_bad[1] & ~&host_bytes[15:8];
  end

endmodule
