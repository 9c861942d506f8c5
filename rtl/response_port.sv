// Host response port, whose output registers load under host_rsp_ready.
module response_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BEAT FROM THE RETURN BUFFER
  input  logic         beat_valid,
  input  logic [7:0]   beat_tag,
  input  logic [1:0]   beat_status,
  input  logic         beat_last,
  input  logic         beat_config,
  input  logic         beat_rejected,
  input  logic [127:0] beat_data,
  input  logic [31:0]  config_data,

  // HOST RESPONSE PORT
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [7:0]   host_rsp_tag,
  output logic [127:0] host_rsp_data,
  output logic [1:0]   host_rsp_status,
  output logic         host_rsp_last,

  // LAST CYCLE AT THE PORT
  output logic         taken_last,
  output logic         config_done,
  output logic         stalled
);

  logic load;
  logic port_config;
  logic port_clk;

  assign load = host_rsp_ready | ~host_rsp_valid;

  // OUTPUT REGISTERS
  // Status and last are reset with valid, so that no control output of the
  // port is unknown before the first response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid  <= 1'b0;
      host_rsp_status <= 2'b00;
      host_rsp_last   <= 1'b0;
    end else if (load) begin
      host_rsp_valid <= beat_valid;
      if (beat_valid) begin
        host_rsp_status <= beat_status;
        host_rsp_last   <= beat_last;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load & beat_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    host_rsp_tag    <= beat_tag;
    port_config     <= beat_config;
    host_rsp_data   <= beat_config ? {96'd0, config_data} : (beat_rejected ? 128'd0 : beat_data);
  end

  // PORT HISTORY
  logic ready_seen;
  logic valid_seen;
  logic last_seen;
  logic config_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= host_rsp_ready;
      valid_seen <= host_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_seen   <= host_rsp_last;
    config_seen <= port_config;
  end

  assign taken_last  = ready_seen & valid_seen & last_seen;
  assign config_done = taken_last & config_seen;
  assign stalled     = valid_seen & ~ready_seen;

endmodule
