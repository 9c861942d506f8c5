// Power-on reset of the top level in four states, after which no control output may be unknown.
`timescale 1ns/1ps
module reset_x_bench;

  localparam real PERIOD        = 7.5;
  localparam int  RESET_CYCLES  = 16;
  localparam int  IDLE_CYCLES   = 100;  // past the quiet window of 64 cycles
  localparam int  TRAFFIC_LIMIT = 200;
  localparam int  TAIL_CYCLES   = 100;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          dfi_wrdata_en_p0;
  wire          dfi_wrdata_en_p1;
  wire  [63:0]  dfi_wrdata_p0;
  wire  [63:0]  dfi_wrdata_p1;
  wire  [7:0]   dfi_wrdata_ecc_p0;
  wire  [7:0]   dfi_wrdata_ecc_p1;
  logic         host_req_valid = 1'b0;
  wire          host_req_ready;
  logic [1:0]   host_req_op = '0;
  logic [31:0]  host_req_addr = '0;
  logic [127:0] host_req_wdata = '0;
  logic [15:0]  host_req_be = '0;
  logic [7:0]   host_req_tag = '0;
  wire          host_rsp_valid;
  wire  [7:0]   host_rsp_tag;
  wire  [127:0] host_rsp_data;
  wire  [1:0]   host_rsp_status;
  wire          host_rsp_last;
  wire  [7:0]   sch_wr_valid;
  wire  [7:0]   sch_wr_rmw;
  wire  [7:0]   sch_wr_urgent;
  wire  [7:0]   sch_wr_rank;
  wire  [119:0] sch_wr_row;
  wire  [47:0]  sch_wr_col;
  wire          sch_rd_valid;
  wire          sch_rd_rank;
  wire  [2:0]   sch_rd_bank;
  wire  [14:0]  sch_rd_row;
  wire  [5:0]   sch_rd_col;
  logic         link_in_valid = 1'b0;
  logic [135:0] link_in_data = '0;
  wire          link_in_ready;
  wire          link_out_valid;
  wire  [135:0] link_out_data;
  wire  [31:0]  scan_out;

  markab dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_ecc_p0   (dfi_wrdata_ecc_p0),
    .dfi_wrdata_ecc_p1   (dfi_wrdata_ecc_p1),
    .dfi_rddata_valid_w0 (1'b0),
    .dfi_rddata_valid_w1 (1'b0),
    .dfi_rddata_w0       (64'd0),
    .dfi_rddata_w1       (64'd0),
    .dfi_rddata_ecc_w0   (8'd0),
    .dfi_rddata_ecc_w1   (8'd0),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_op         (host_req_op),
    .host_req_addr       (host_req_addr),
    .host_req_wdata      (host_req_wdata),
    .host_req_be         (host_req_be),
    .host_req_tag        (host_req_tag),
    .host_rsp_valid      (host_rsp_valid),
    .host_rsp_ready      (1'b1),
    .host_rsp_tag        (host_rsp_tag),
    .host_rsp_data       (host_rsp_data),
    .host_rsp_status     (host_rsp_status),
    .host_rsp_last       (host_rsp_last),
    .sch_wr_valid        (sch_wr_valid),
    .sch_wr_rmw          (sch_wr_rmw),
    .sch_wr_urgent       (sch_wr_urgent),
    .sch_wr_rank         (sch_wr_rank),
    .sch_wr_row          (sch_wr_row),
    .sch_wr_col          (sch_wr_col),
    .sch_wgnt_valid      (1'b0),
    .sch_wgnt_bank       (3'd0),
    .sch_wgnt_rmw        (1'b0),
    .sch_rd_valid        (sch_rd_valid),
    .sch_rd_ready        (1'b0),
    .sch_rd_rank         (sch_rd_rank),
    .sch_rd_bank         (sch_rd_bank),
    .sch_rd_row          (sch_rd_row),
    .sch_rd_col          (sch_rd_col),
    .sch_rgnt_valid      (1'b0),
    .sch_idle            (1'b1),
    .link_in_valid       (link_in_valid),
    .link_in_data        (link_in_data),
    .link_in_ready       (link_in_ready),
    .link_out_valid      (link_out_valid),
    .link_out_data       (link_out_data),
    .link_out_ready      (1'b1),
    .scan_en             (1'b0),
    .scan_in             (32'd0),
    .scan_out            (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUTS
  int checked = 0;
  int active [string];
  int unknown [string];
  bit checking = 1'b0;

  function automatic void check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) $display("UNKNOWN %s first in cycle %0d after reset: %b", name, checked, value);
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check("dfi_wrdata_en_p0", dfi_wrdata_en_p0);
      check("dfi_wrdata_en_p1", dfi_wrdata_en_p1);
      check("host_req_ready", host_req_ready);
      check("host_rsp_valid", host_rsp_valid);
      check("host_rsp_status", host_rsp_status);
      check("host_rsp_last", host_rsp_last);
      check("sch_wr_valid", sch_wr_valid);
      check("sch_wr_rmw", sch_wr_rmw);
      check("sch_wr_urgent", sch_wr_urgent);
      check("sch_rd_valid", sch_rd_valid);
      check("link_in_ready", link_in_ready);
      check("link_out_valid", link_out_valid);
      if (sch_wr_valid != 0) active["sch_wr_valid"]++;
      if (sch_rd_valid) active["sch_rd_valid"]++;
      if (host_rsp_valid) active["host_rsp_valid"]++;
      if (link_out_valid) active["link_out_valid"]++;
    end
  end

  // HOST REQUESTS
  task automatic request(input logic [1:0] op, input logic [31:0] address, input logic [15:0] enables);
    int waited = 0;
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_op    = op;
    host_req_addr  = address;
    host_req_be    = enables;
    host_req_wdata = {4{address}};
    host_req_tag   = address[7:0];
    while (host_req_ready !== 1'b1 && waited < TRAFFIC_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    host_req_valid = 1'b0;
    if (waited >= TRAFFIC_LIMIT) $error("host request %b at %h was not taken", op, address);
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // A whole burst to bank 0, part of one to bank 1, a configuration read, a burst read and a
    // link transfer. The burst read is never granted, so it comes after the configuration read,
    // which would otherwise wait for it.
    request(2'b00, 32'h0000_0000, 16'hffff);
    request(2'b00, 32'h0000_0010, 16'hffff);
    request(2'b00, 32'h0000_0020, 16'h00ff);
    request(2'b11, 32'h0000_0024, 16'h0000);
    request(2'b01, 32'h0000_0100, 16'h0000);
    @(negedge clk);
    link_in_valid = 1'b1;
    link_in_data  = {8'h5a, 128'd1};
    @(negedge clk);
    link_in_valid = 1'b0;
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("%0d cycles checked after %0d cycles of reset", checked, RESET_CYCLES);
    foreach (active[name]) $display("%s high in %0d cycles", name, active[name]);
    foreach (unknown[name]) $display("UNKNOWN %s in %0d cycles", name, unknown[name]);
    if (unknown.num() == 0 && checked > 0) $display("X CHECK PASSED: 12 control outputs known in %0d cycles", checked);
    else $error("X CHECK FAILED: %0d control outputs unknown", unknown.num());
    $finish;
  end

endmodule
