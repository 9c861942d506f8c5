// One register stage of the crossing bus, a skid buffer with a registered ready.
module link_stage #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,          // ready stays low while this is low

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

  // The reset register masks ready in the first cycle of a reset, before the
  // ready register itself has cleared, so that no transfer is taken and lost.
  assign in_ready  = ready_q & rst_n;
  assign in_fire   = in_valid & in_ready;
  assign out_free  = out_ready | ~out_valid;
  assign out_load  = out_free & (skid_valid | in_fire);
  assign skid_next = ~out_free & (skid_valid | in_fire);

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      ready_q    <= open & ~skid_next;
    end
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
