// Address-inclusive ECC write and read data path between the LPDDR2 controller and its PHY.
module markab
  import markab_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // DFI WRITE, NORTH
  output logic          dfi_wrdata_en_p0,
  output logic          dfi_wrdata_en_p1,
  output logic [63:0]   dfi_wrdata_p0,
  output logic [63:0]   dfi_wrdata_p1,
  output logic [7:0]    dfi_wrdata_ecc_p0,
  output logic [7:0]    dfi_wrdata_ecc_p1,

  // DFI READ, NORTH
  input  logic          dfi_rddata_valid_w0,
  input  logic          dfi_rddata_valid_w1,
  input  logic [63:0]   dfi_rddata_w0,
  input  logic [63:0]   dfi_rddata_w1,
  input  logic [7:0]    dfi_rddata_ecc_w0,
  input  logic [7:0]    dfi_rddata_ecc_w1,

  // HOST REQUEST, SOUTH
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic [1:0]    host_req_op,
  input  logic [31:0]   host_req_addr,
  input  logic [127:0]  host_req_wdata,
  input  logic [15:0]   host_req_be,
  input  logic [7:0]    host_req_tag,

  // HOST RESPONSE, SOUTH
  output logic          host_rsp_valid,
  input  logic          host_rsp_ready,
  output logic [7:0]    host_rsp_tag,
  output logic [127:0]  host_rsp_data,
  output logic [1:0]    host_rsp_status,
  output logic          host_rsp_last,

  // SCHEDULER, SOUTH
  output logic [7:0]    sch_wr_valid,
  output logic [7:0]    sch_wr_rmw,
  output logic [7:0]    sch_wr_urgent,
  output logic [7:0]    sch_wr_rank,
  output logic [119:0]  sch_wr_row,
  output logic [47:0]   sch_wr_col,
  input  logic          sch_wgnt_valid,
  input  logic [2:0]    sch_wgnt_bank,
  input  logic          sch_wgnt_rmw,
  output logic          sch_rd_valid,
  input  logic          sch_rd_ready,
  output logic          sch_rd_rank,
  output logic [2:0]    sch_rd_bank,
  output logic [14:0]   sch_rd_row,
  output logic [5:0]    sch_rd_col,
  input  logic          sch_rgnt_valid,
  input  logic          sch_idle,

  // CROSSING BUS, WEST IN AND EAST OUT
  input  logic          link_in_valid,
  input  logic [135:0]  link_in_data,
  output logic          link_in_ready,
  output logic          link_out_valid,
  output logic [135:0]  link_out_data,
  input  logic          link_out_ready,

  // SCAN
  input  logic          scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
