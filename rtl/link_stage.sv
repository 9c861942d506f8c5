// One register stage of the crossing bus, a skid buffer with a registered ready.
module link_stage #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready_q;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             out_load;
  logic             skid_next;
  logic             out_clk;
  logic             skid_clk;

  assign in_ready  = ready_q;
  assign in_fire   = in_valid & in_ready;
  assign out_free  = out_ready | ~out_valid;
  assign out_load  = out_free & (skid_valid | in_fire);
  assign skid_next = ~out_free & (skid_valid | in_fire);

  // VALID AND READY
  // Not reset: the bus belongs to the fabric, and a reset of this block alone
  // must not drop a transfer that the bus has taken. At power-on the stages
  // empty in four cycles with in_valid low and out_ready high.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_valid <= skid_valid | in_fire;
    end
    skid_valid <= skid_next;
    ready_q    <= ~skid_next;
  end

  // PAYLOAD
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_fire),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
