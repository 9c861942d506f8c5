// Write buffer partition for two banks: merge, read-modify-write, encode and drain.
module write_buffer
  import markab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // registered copy of the top's reset
  output logic                  reset_done,

  // CONFIGURATION
  input  logic                  cfg_fold_enable,
  input  logic [7:0]            cfg_flush_delay,

  // REQUESTS, IN ACCEPTANCE ORDER
  input  logic                  req_valid,
  input  logic                  req_read,
  input  logic [BURST_BITS-1:0] req_burst,
  input  logic                  req_half,
  input  logic [127:0]          req_wdata,
  input  logic [15:0]           req_be,
  output logic                  req_credit,

  // READ RELEASE
  output logic [READ_RING_BITS-1:0] rd_clear_count,
  input  logic                  rd_issue,

  // WRITE CANDIDATES
  output logic                  cand_valid,
  output logic                  cand_rmw,
  output logic                  cand_urgent,
  output logic [ENTRY_BITS-1:0] cand_entry,
  output logic [BURST_BITS-1:0] cand_burst,

  // GRANTS
  input  logic                  gnt_valid,
  input  logic                  gnt_rmw,
  input  logic [ENTRY_BITS-1:0] gnt_entry,
  input  logic [BURST_BITS-1:0] gnt_burst,

  // FILL
  input  logic                  fill_valid,
  input  logic                  fill_half,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [127:0]          fill_data,
  input  logic [1:0]            fill_bad,

  // DRAIN
  output logic                  drain_valid,
  output logic [127:0]          drain_data,
  output logic [15:0]           drain_ecc,

  // SCAN
  input  logic                  scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

endmodule
