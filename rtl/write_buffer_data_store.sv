// Burst data of the write buffer in four SRAMs, two rows per entry.
module write_buffer_data_store
  import markab_pkg::*;
#(
  parameter int DEPTH      = WRITE_BUFFER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                checks_on,  // for the assertions only
  input  logic                scan_en,

  // HOST WRITE
  input  logic                write_valid,
  input  logic [INDEX_BITS:0] write_row,
  input  logic [127:0]        write_data,
  input  logic [15:0]         write_be,

  // FILL
  input  logic                fill_valid,
  input  logic [INDEX_BITS:0] fill_row,
  input  logic [127:0]        fill_data,
  input  logic [15:0]         fill_mask,

  // DRAIN READ
  input  logic                read_enable,
  input  logic [INDEX_BITS:0] read_row,
  output logic [127:0]        read_data
);

  localparam int ROW_BITS = INDEX_BITS + 1;

  logic                port_a_enable;
  logic [ROW_BITS-1:0] port_a_row;
  logic [127:0]        port_a_data;
  logic [15:0]         port_a_bytes;
  logic                port_a_clk;
  logic                capture_enable;

  // PORT A REGISTER
  // A fill never meets a host write here, because the queue holds writes back
  // while a fill is on its way.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_a_enable <= 1'b0;
    end else begin
      port_a_enable <= write_valid | fill_valid;
    end
  end

  clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (write_valid | fill_valid),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  always_ff @(posedge port_a_clk) begin
    port_a_row <= fill_valid ? fill_row : write_row;
    port_a_data <= fill_valid ? fill_data : write_data;
    port_a_bytes <= fill_valid ? fill_mask : write_be;
  end

  always_ff @(posedge clk) begin
    capture_enable <= read_enable;
  end

  // SRAMS
  // SRAMs 0 and 1 hold the low word of a row and SRAMs 2 and 3 the high word.
  for (genvar column = 0; column < 4; column++) begin : g_sram
    logic [31:0] bit_mask;
    logic [31:0] sram_data;
    logic [31:0] captured;
    logic        capture_clk;

    for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_mask
      assign bit_mask[8*byte_lane +: 8] = {8{port_a_bytes[4*column + byte_lane]}};
    end

    sram_2p_256x32 u_sram (
      .clk           (clk),
      .write_enable  (port_a_enable),
      .write_address (8'(port_a_row)),
      .write_data    (port_a_data[32*column +: 32]),
      .write_mask    (bit_mask),
      .read_enable   (read_enable),
      .read_address  (8'(read_row)),
      .read_data     (sram_data)
    );

    // CAPTURE
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= sram_data;
    end

    assign read_data[32*column +: 32] = captured;
  end

  // CHECKS
  ports_apart : assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(port_a_enable && read_enable && port_a_row == read_row));

endmodule
