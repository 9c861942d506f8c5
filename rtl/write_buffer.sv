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

  localparam int DEPTH      = WRITE_BUFFER_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int SLOTS      = READ_QUEUE_DEPTH;
  localparam int SLOT_BITS  = $clog2(SLOTS);

  logic                             reset_n_q;
  logic                             reset;
  logic                             fold_enable;
  logic [7:0]                       flush_delay;

  logic                             pop;
  logic                             head_read;
  logic [BURST_BITS-1:0]            head_burst;
  logic                             head_half;
  logic [127:0]                     head_wdata;
  logic [15:0]                      head_be;
  logic                             write_room;
  logic                             fill_arriving;

  logic [DEPTH-1:0][BURST_BITS-1:0] entry_tag;
  logic [DEPTH-1:0][31:0]           entry_be;
  logic [DEPTH-1:0][3:0]            entry_poison;
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 entry_youngest;
  logic [DEPTH-1:0]                 entry_offered;
  logic [DEPTH-1:0]                 entry_closed;
  logic [DEPTH-1:0]                 entry_filled;
  logic [DEPTH-1:0]                 entry_read_waits;
  logic [DEPTH-1:0]                 entry_granted;
  logic [DEPTH-1:0]                 write_eligible;
  logic [DEPTH-1:0]                 rmw_eligible;
  logic [DEPTH-1:0]                 free_entry;
  logic [INDEX_BITS-1:0]            free_index;
  logic                             nearly_full;

  logic [SLOTS-1:0][BURST_BITS-1:0] ring_tag;
  logic [SLOTS-1:0]                 ring_unissued;
  logic [SLOTS-1:0]                 ring_youngest;
  logic [SLOTS-1:0]                 ring_issued;
  logic                             issue_valid;
  logic [SLOT_BITS-1:0]             issue_slot;
  logic [SLOT_BITS-1:0]             lookup_slot;

  logic                             decide_write;
  logic                             allocate_any;
  logic [DEPTH-1:0]                 allocate;
  logic [DEPTH-1:0]                 merge;
  logic [DEPTH-1:0]                 retire_youngest;
  logic [DEPTH-1:0]                 read_block;
  logic [BURST_BITS-1:0]            decide_burst;
  logic [31:0]                      placed_be;
  logic                             older_waiting;
  logic [INDEX_BITS-1:0]            older_index;
  logic                             read_waiting;
  logic [SLOT_BITS-1:0]             read_slot;
  logic                             ring_push;
  logic [SLOTS-1:0]                 ring_retire_youngest;
  logic                             write_valid;
  logic [INDEX_BITS:0]              write_row;
  logic [127:0]                     write_data;
  logic [15:0]                      write_be;

  logic [DEPTH-1:0]                 pick;

  logic                             grant_valid;
  logic                             grant_rmw;
  logic [INDEX_BITS-1:0]            grant_entry;
  logic                             grant_bank;
  logic                             read_enable;
  logic [INDEX_BITS:0]              read_row;
  logic [127:0]                     read_data;

  logic                             merge_valid;
  logic                             merge_half;
  logic [INDEX_BITS-1:0]            merge_entry;
  logic [127:0]                     merge_data;
  logic [15:0]                      merge_mask;
  logic [1:0]                       merge_poison;

  // RESET AND CONFIGURATION
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    reset_done <= reset_n_q;
    fold_enable <= cfg_fold_enable;
    flush_delay <= cfg_flush_delay;
  end

  assign reset = ~reset_n_q;

  // CHECK ENABLE
  // The grant pipeline has no reset, so the assertions wait for a reset and 15 cycles
  // after it. A random power-up state looks like a seen reset only if it holds the
  // token, a chance of 2^-32. Synthesis removes these registers with the assertions.
  localparam logic [31:0] CHECK_TOKEN = 32'h5a3c_96e1;

  logic [31:0] check_token;
  logic [3:0]  check_wait;
  logic        checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_token <= CHECK_TOKEN;
      check_wait <= '0;
    end else if (check_wait != '1) begin
      check_wait <= check_wait + 1'b1;
    end
  end

  assign checks_on = (check_token == CHECK_TOKEN) && (check_wait == '1);

  // REQUEST QUEUE
  write_buffer_request_queue u_request_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_read      (req_read),
    .req_burst     (req_burst),
    .req_half      (req_half),
    .req_wdata     (req_wdata),
    .req_be        (req_be),
    .req_credit    (req_credit),
    .write_allowed (write_room & ~fill_arriving),
    .pop           (pop),
    .head_read     (head_read),
    .head_burst    (head_burst),
    .head_half     (head_half),
    .head_wdata    (head_wdata),
    .head_be       (head_be)
  );

  // LOOKUP
  write_buffer_lookup u_lookup (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pop                  (pop),
    .head_read            (head_read),
    .head_burst           (head_burst),
    .head_half            (head_half),
    .head_wdata           (head_wdata),
    .head_be              (head_be),
    .entry_tag            (entry_tag),
    .entry_valid          (entry_valid),
    .entry_youngest       (entry_youngest),
    .entry_offered        (entry_offered),
    .entry_closed         (entry_closed),
    .entry_read_waits     (entry_read_waits),
    .entry_granted        (entry_granted),
    .free_entry           (free_entry),
    .free_index           (free_index),
    .ring_tag             (ring_tag),
    .ring_unissued        (ring_unissued),
    .ring_youngest        (ring_youngest),
    .ring_issued          (ring_issued),
    .ring_lookup_slot     (lookup_slot),
    .decide_write         (decide_write),
    .allocate_any         (allocate_any),
    .allocate             (allocate),
    .merge                (merge),
    .retire_youngest      (retire_youngest),
    .read_block           (read_block),
    .decide_burst         (decide_burst),
    .placed_be            (placed_be),
    .older_waiting        (older_waiting),
    .older_index          (older_index),
    .read_waiting         (read_waiting),
    .read_slot            (read_slot),
    .ring_push            (ring_push),
    .ring_retire_youngest (ring_retire_youngest),
    .write_valid          (write_valid),
    .write_row            (write_row),
    .write_data           (write_data),
    .write_be             (write_be)
  );

  // ENTRY TABLE
  write_buffer_entry_table u_entry_table (
    .clk             (clk),
    .reset           (reset),
    .checks_on       (checks_on),
    .scan_en         (scan_en),
    .flush_delay     (flush_delay),
    .decide_write    (decide_write),
    .allocate_any    (allocate_any),
    .allocate        (allocate),
    .merge           (merge),
    .retire_youngest (retire_youngest),
    .read_block      (read_block),
    .new_tag         (decide_burst),
    .placed_be       (placed_be),
    .older_waiting   (older_waiting),
    .older_index     (older_index),
    .read_waiting    (read_waiting),
    .read_slot       (read_slot),
    .pick            (pick),
    .grant_valid     (grant_valid),
    .grant_rmw       (grant_rmw),
    .grant_entry     (grant_entry),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .fill_valid      (merge_valid),
    .fill_half       (merge_half),
    .fill_entry      (merge_entry),
    .fill_poison     (merge_poison),
    .tag             (entry_tag),
    .be              (entry_be),
    .poison          (entry_poison),
    .valid           (entry_valid),
    .youngest        (entry_youngest),
    .offered         (entry_offered),
    .closed          (entry_closed),
    .filled          (entry_filled),
    .read_waits      (entry_read_waits),
    .granted         (entry_granted),
    .write_eligible  (write_eligible),
    .rmw_eligible    (rmw_eligible),
    .free_entry      (free_entry),
    .free_index      (free_index),
    .write_room      (write_room),
    .nearly_full     (nearly_full)
  );

  // READ RING
  write_buffer_read_ring u_read_ring (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (ring_push),
    .push_tag        (decide_burst),
    .push_blocked    (older_waiting),
    .push_entry      (older_index),
    .retire_youngest (ring_retire_youngest),
    .grant_write     (grant_valid & ~grant_rmw),
    .grant_entry     (grant_entry),
    .rd_issue        (rd_issue),
    .rd_clear_count  (rd_clear_count),
    .tag             (ring_tag),
    .unissued        (ring_unissued),
    .youngest        (ring_youngest),
    .issued          (ring_issued),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .lookup_slot     (lookup_slot)
  );

  // CANDIDATES
  write_buffer_candidate u_candidate (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .tag            (entry_tag),
    .write_eligible (write_eligible),
    .rmw_eligible   (rmw_eligible),
    .offered        (entry_offered),
    .closed         (entry_closed),
    .filled         (entry_filled),
    .read_waits     (entry_read_waits),
    .nearly_full    (nearly_full),
    .pick           (pick),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .cand_valid     (cand_valid),
    .cand_rmw       (cand_rmw),
    .cand_urgent    (cand_urgent),
    .cand_entry     (cand_entry),
    .cand_burst     (cand_burst)
  );

  // FILL
  write_buffer_fill u_fill (
    .clk          (clk),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_half    (fill_half),
    .fill_entry   (fill_entry[INDEX_BITS-1:0]),
    .fill_data    (fill_data),
    .fill_bad     (fill_bad),
    .be           (entry_be),
    .arriving     (fill_arriving),
    .merge_valid  (merge_valid),
    .merge_half   (merge_half),
    .merge_entry  (merge_entry),
    .merge_data   (merge_data),
    .merge_mask   (merge_mask),
    .merge_poison (merge_poison)
  );

  // DATA STORE
  write_buffer_data_store u_data_store (
    .clk         (clk),
    .reset       (reset),
    .checks_on   (checks_on),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_be    (write_be),
    .fill_valid  (merge_valid),
    .fill_row    ({merge_entry, merge_half}),
    .fill_data   (merge_data),
    .fill_mask   (merge_mask),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data)
  );

  // DRAIN
  write_buffer_drain u_drain (
    .clk         (clk),
    .scan_en     (scan_en),
    .fold_enable (fold_enable),
    .gnt_valid   (gnt_valid),
    .gnt_rmw     (gnt_rmw),
    .gnt_entry   (gnt_entry[INDEX_BITS-1:0]),
    .gnt_burst   (gnt_burst),
    .grant_valid (grant_valid),
    .grant_rmw   (grant_rmw),
    .grant_entry (grant_entry),
    .grant_bank  (grant_bank),
    .poison      (entry_poison),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_ecc   (drain_ecc)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
