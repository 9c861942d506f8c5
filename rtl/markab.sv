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

  // RESET REGISTERS
  // rst_n is registered here and again for each partition. The flops on the
  // drain path, the grant capture and the candidate addresses are not reset.
  logic       rst_n_port;
  logic [3:0] partition_rst_n;
  logic [3:0] reset_done;
  logic [3:0] reset_done_seen;
  logic [1:0] settle;
  logic       partitions_ready;

  always_ff @(posedge clk) begin
    rst_n_port      <= rst_n;
    partition_rst_n <= {4{rst_n_port}};
  end

  // Trust reset_done only from the fourth cycle after the top's reset,
  // because a short reset reaches the partitions two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      reset_done_seen  <= 4'b0000;
      settle           <= 2'd0;
      partitions_ready <= 1'b0;
    end else begin
      reset_done_seen  <= reset_done;
      settle           <= settle + 2'(settle != 2'd3);
      partitions_ready <= (settle == 2'd3) & (&reset_done_seen);
    end
  end

  // SCHEDULER IDLE AFTER RESET
  logic idle_seen;
  logic offer_open;

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      idle_seen  <= 1'b0;
      offer_open <= 1'b0;
    end else begin
      idle_seen  <= sch_idle;
      offer_open <= offer_open | idle_seen;
    end
  end

  // The host port opens only once the scheduler has been idle, so that no new
  // candidate can reach a port register that a grant issued before the reset
  // may still name.
  logic host_open;

  assign host_open = partitions_ready & offer_open;

  // PARTITION PORTS
  logic [3:0]                      req_valid;
  logic [3:0]                      req_read;
  logic [3:0][BURST_BITS-1:0]      req_burst;
  logic [3:0]                      req_half;
  logic [3:0][127:0]               req_wdata;
  logic [3:0][15:0]                req_be;
  logic [3:0]                      req_credit;
  logic [3:0][READ_RING_BITS-1:0]  rd_clear_count;
  logic [3:0]                      rd_issue;
  logic [3:0]                      cand_valid;
  logic [3:0]                      cand_rmw;
  logic [3:0]                      cand_urgent;
  logic [3:0][ENTRY_BITS-1:0]      cand_entry;
  logic [3:0][BURST_BITS-1:0]      cand_burst;
  logic [3:0]                      gnt_valid;
  logic [3:0]                      gnt_rmw;
  logic [3:0][ENTRY_BITS-1:0]      gnt_entry;
  logic [3:0][BURST_BITS-1:0]      gnt_burst;
  logic [ENTRY_BITS-1:0]           grant_entry;
  logic [BURST_BITS-1:0]           grant_burst;
  logic [3:0]                      fill_valid;
  logic [3:0]                      fill_half;
  logic [3:0][ENTRY_BITS-1:0]      fill_entry;
  logic [3:0][127:0]               fill_data;
  logic [3:0][1:0]                 fill_bad;
  logic [3:0]                      drain_valid;
  logic [3:0][127:0]               drain_data;
  logic [3:0][15:0]                drain_ecc;

  // CONFIGURATION
  logic        correction_enable;
  logic        fold_enable;
  logic        drain_fold;
  logic [7:0]  flush_delay;
  logic        inject_write;
  logic [7:0]  inject_value;
  logic [7:0]  inject_pending;
  logic [31:0] config_read_data;
  logic [3:0]  log_count;
  logic [3:0]  log_index;
  logic [31:0] log_word;

  // HOST REQUEST INTAKE
  logic                        read_space;
  logic                        read_space_two;
  logic                        response_space;
  logic                        response_space_two;
  logic                        read_push;
  logic [BURST_BITS-1:0]       read_burst;
  logic                        response_push;
  logic                        response_rejected;
  logic                        response_config;
  logic [7:0]                  response_tag;
  logic [RETURN_SLOT_BITS-1:0] response_slot;
  logic                        config_read_done;
  logic                        config_write;
  logic                        config_read;
  logic [5:0]                  config_index;
  logic [31:0]                 config_data;
  logic                        write_taken;
  logic                        reject_valid;
  logic [BURST_BITS-1:0]       reject_address;

  host_intake u_host_intake (
    .clk                (clk),
    .rst_n              (rst_n_port),
    .scan_en            (scan_en),
    .open               (host_open),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_op        (host_req_op),
    .host_req_addr      (host_req_addr),
    .host_req_wdata     (host_req_wdata),
    .host_req_be        (host_req_be),
    .host_req_tag       (host_req_tag),
    .req_valid          (req_valid),
    .req_read           (req_read),
    .req_burst          (req_burst),
    .req_half           (req_half),
    .req_wdata          (req_wdata),
    .req_be             (req_be),
    .req_credit         (req_credit),
    .read_space         (read_space),
    .read_space_two     (read_space_two),
    .response_space     (response_space),
    .response_space_two (response_space_two),
    .read_push          (read_push),
    .read_burst         (read_burst),
    .response_push      (response_push),
    .response_rejected  (response_rejected),
    .response_config    (response_config),
    .response_tag       (response_tag),
    .config_read_done   (config_read_done),
    .config_write       (config_write),
    .config_read        (config_read),
    .config_index       (config_index),
    .config_data        (config_data),
    .write_taken        (write_taken),
    .reject_valid       (reject_valid),
    .reject_address     (reject_address)
  );

  // READ-ADDRESS QUEUE
  logic                        read_issue_valid;
  logic                        read_issue_discard;
  logic [BURST_BITS-1:0]       read_issue_burst;
  logic [RETURN_SLOT_BITS-1:0] read_issue_slot;

  read_queue u_read_queue (
    .clk            (clk),
    .rst_n          (rst_n_port),
    .rst_n_pin      (rst_n),
    .scan_en        (scan_en),
    .offer_open     (offer_open),
    .push           (read_push),
    .push_burst     (read_burst),
    .push_slot      (response_slot),
    .space          (read_space),
    .space_two      (read_space_two),
    .rd_clear_count (rd_clear_count),
    .rd_issue       (rd_issue),
    .sch_rd_valid   (sch_rd_valid),
    .sch_rd_ready   (sch_rd_ready),
    .sch_rd_rank    (sch_rd_rank),
    .sch_rd_bank    (sch_rd_bank),
    .sch_rd_row     (sch_rd_row),
    .sch_rd_col     (sch_rd_col),
    .sch_rgnt_valid (sch_rgnt_valid),
    .issue_valid    (read_issue_valid),
    .issue_discard  (read_issue_discard),
    .issue_burst    (read_issue_burst),
    .issue_slot     (read_issue_slot)
  );

  // CANDIDATE AND GRANT STEERING
  logic poison_request;
  logic fill_issue_valid;
  logic fill_issue_discard;
  logic write_ignored;
  logic grant_fold;

  candidate_steering u_candidate_steering (
    .clk            (clk),
    .rst_n          (rst_n_port),
    .rst_n_pin      (rst_n),
    .scan_en        (scan_en),
    .open           (partitions_ready),
    .offer_open     (offer_open),
    .fold_enable    (fold_enable),
    .cand_valid     (cand_valid),
    .cand_rmw       (cand_rmw),
    .cand_urgent    (cand_urgent),
    .cand_entry     (cand_entry),
    .cand_burst     (cand_burst),
    .sch_wr_valid   (sch_wr_valid),
    .sch_wr_rmw     (sch_wr_rmw),
    .sch_wr_urgent  (sch_wr_urgent),
    .sch_wr_rank    (sch_wr_rank),
    .sch_wr_row     (sch_wr_row),
    .sch_wr_col     (sch_wr_col),
    .sch_wgnt_valid (sch_wgnt_valid),
    .sch_wgnt_bank  (sch_wgnt_bank),
    .sch_wgnt_rmw   (sch_wgnt_rmw),
    .gnt_valid      (gnt_valid),
    .gnt_rmw        (gnt_rmw),
    .gnt_entry      (gnt_entry),
    .gnt_burst      (gnt_burst),
    .grant_entry    (grant_entry),
    .grant_burst    (grant_burst),
    .grant_fold     (grant_fold),
    .poison_request (poison_request),
    .fill_valid     (fill_issue_valid),
    .fill_discard   (fill_issue_discard),
    .ignored        (write_ignored)
  );

  // ISSUE-ORDER QUEUE
  logic                  expect_valid;
  logic                  expect_fill;
  logic                  expect_discard;
  logic [BURST_BITS-1:0] expect_burst;
  logic [7:0]            expect_target;
  logic [3:0][7:0]       expect_syndrome;
  logic                  consume;

  issue_queue u_issue_queue (
    .clk             (clk),
    .rst_n           (rst_n_port),
    .rst_n_pin       (rst_n),
    .scan_en         (scan_en),
    .fold_enable     (fold_enable),
    .read_valid      (read_issue_valid),
    .read_discard    (read_issue_discard),
    .read_burst      (read_issue_burst),
    .read_slot       (read_issue_slot),
    .fill_valid      (fill_issue_valid),
    .fill_discard    (fill_issue_discard),
    .fill_burst      (grant_burst),
    .fill_partition  (grant_burst[BANK_LSB +: 2]),
    .fill_entry      (grant_entry),
    .expect_valid    (expect_valid),
    .expect_fill     (expect_fill),
    .expect_discard  (expect_discard),
    .expect_burst    (expect_burst),
    .expect_target   (expect_target),
    .expect_syndrome (expect_syndrome),
    .consume         (consume)
  );

  // READ DECODER AND SYNDROME CLASSIFIER
  logic                        decoded_valid;
  logic                        decoded_fill;
  logic                        decoded_half;
  logic [7:0]                  decoded_target;
  logic [BURST_BITS-1:0]       decoded_burst;
  logic [127:0]                decoded_data;
  logic [1:0][1:0]             decoded_class;
  logic [1:0][7:0]             decoded_syndrome;
  logic [1:0][4:0]             decoded_address_bit;
  logic                        completion_valid;
  logic [RETURN_SLOT_BITS-1:0] completion_slot;
  logic [1:0]                  completion_status;
  logic [1:0]                  count_corrected;
  logic [1:0]                  count_uncorrectable;
  logic [1:0]                  count_address_fault;
  logic                        discarded;

  read_decoder u_read_decoder (
    .clk                 (clk),
    .rst_n               (rst_n_port),
    .scan_en             (scan_en),
    .correction_enable   (correction_enable),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_ecc_w0   (dfi_rddata_ecc_w0),
    .dfi_rddata_ecc_w1   (dfi_rddata_ecc_w1),
    .expect_valid        (expect_valid),
    .expect_fill         (expect_fill),
    .expect_discard      (expect_discard),
    .expect_burst        (expect_burst),
    .expect_target       (expect_target),
    .expect_syndrome     (expect_syndrome),
    .consume             (consume),
    .decoded_valid       (decoded_valid),
    .decoded_fill        (decoded_fill),
    .decoded_half        (decoded_half),
    .decoded_target      (decoded_target),
    .decoded_burst       (decoded_burst),
    .decoded_data        (decoded_data),
    .decoded_class       (decoded_class),
    .decoded_syndrome    (decoded_syndrome),
    .decoded_address_bit (decoded_address_bit),
    .completion_valid    (completion_valid),
    .completion_slot     (completion_slot),
    .completion_status   (completion_status),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_address_fault (count_address_fault),
    .discarded           (discarded)
  );

  // READ RETURN BUFFER
  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic [1:0]   beat_status;
  logic         beat_last;
  logic         beat_config;
  logic         beat_rejected;
  logic [127:0] beat_data;
  logic         taken_last;
  logic         stalled;

  return_buffer u_return_buffer (
    .clk               (clk),
    .rst_n             (rst_n_port),
    .rst_n_pin         (rst_n),
    .scan_en           (scan_en),
    .push              (response_push),
    .push_rejected     (response_rejected),
    .push_config       (response_config),
    .push_tag          (response_tag),
    .push_slot         (response_slot),
    .space             (response_space),
    .space_two         (response_space_two),
    .write_valid       (decoded_valid & ~decoded_fill),
    .write_row         ({decoded_target[RETURN_SLOT_BITS-1:0], decoded_half}),
    .write_data        (decoded_data),
    .completion_valid  (completion_valid),
    .completion_slot   (completion_slot),
    .completion_status (completion_status),
    .beat_valid        (beat_valid),
    .beat_tag          (beat_tag),
    .beat_status       (beat_status),
    .beat_last         (beat_last),
    .beat_config       (beat_config),
    .beat_rejected     (beat_rejected),
    .beat_data         (beat_data),
    .taken_last        (taken_last),
    .stalled           (stalled)
  );

  // HOST RESPONSE PORT
  response_port u_response_port (
    .clk             (clk),
    .rst_n           (rst_n_port),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_status     (beat_status),
    .beat_last       (beat_last),
    .beat_config     (beat_config),
    .beat_rejected   (beat_rejected),
    .beat_data       (beat_data),
    .config_data     (config_read_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_status (host_rsp_status),
    .host_rsp_last   (host_rsp_last),
    .taken_last      (taken_last),
    .config_done     (config_read_done),
    .stalled         (stalled)
  );

  // FILL BROADCAST
  fill_broadcast u_fill_broadcast (
    .clk            (clk),
    .rst_n          (rst_n_port),
    .scan_en        (scan_en),
    .decoded_valid  (decoded_valid),
    .decoded_fill   (decoded_fill),
    .decoded_half   (decoded_half),
    .decoded_target (decoded_target),
    .decoded_data   (decoded_data),
    .decoded_class  (decoded_class),
    .fill_valid     (fill_valid),
    .fill_half      (fill_half),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .fill_bad       (fill_bad)
  );

  // DRAIN MERGE
  drain_merge u_drain_merge (
    .clk               (clk),
    .rst_n             (rst_n_port),
    .scan_en           (scan_en),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_ecc         (drain_ecc),
    .poison_request    (poison_request),
    .poison_burst      (grant_burst),
    .poison_fold       (grant_fold),
    .inject_write      (inject_write),
    .inject_value      (inject_value),
    .inject_pending    (inject_pending),
    .dfi_wrdata_en_p0  (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1  (dfi_wrdata_en_p1),
    .dfi_wrdata_p0     (dfi_wrdata_p0),
    .dfi_wrdata_p1     (dfi_wrdata_p1),
    .dfi_wrdata_ecc_p0 (dfi_wrdata_ecc_p0),
    .dfi_wrdata_ecc_p1 (dfi_wrdata_ecc_p1)
  );

  // CONFIGURATION REGISTERS AND ERROR LOG
  config_registers u_config_registers (
    .clk               (clk),
    .rst_n             (rst_n_port),
    .write             (config_write),
    .read              (config_read),
    .index             (config_index),
    .write_data        (config_data),
    .write_taken       (write_taken),
    .corrected         (count_corrected),
    .uncorrectable     (count_uncorrectable),
    .address_fault     (count_address_fault),
    .rejected          (reject_valid),
    .discarded         (discarded),
    .write_ignored     (write_ignored),
    .read_ignored      (read_issue_valid & read_issue_discard),
    .inject_pending    (inject_pending),
    .log_count         (log_count),
    .log_word          (log_word),
    .log_index         (log_index),
    .correction_enable (correction_enable),
    .fold_enable       (fold_enable),
    .flush_delay       (flush_delay),
    .inject_write      (inject_write),
    .inject_value      (inject_value),
    .read_data         (config_read_data)
  );

  error_log u_error_log (
    .clk                 (clk),
    .rst_n               (rst_n_port),
    .scan_en             (scan_en),
    .reject_valid        (reject_valid),
    .reject_address      (reject_address),
    .decoded_valid       (decoded_valid),
    .decoded_fill        (decoded_fill),
    .decoded_half        (decoded_half),
    .decoded_burst       (decoded_burst),
    .decoded_class       (decoded_class),
    .decoded_syndrome    (decoded_syndrome),
    .decoded_address_bit (decoded_address_bit),
    .read_index          (log_index),
    .log_count           (log_count),
    .read_word           (log_word)
  );

  // FOLDING FOR THE DRAINS
  // Held while the top is in reset and never reset, so that a write granted in
  // the first cycles of a reset drains under the folding its burst was written
  // with, and not under the value that reset sets.
  always_ff @(posedge clk) begin
    if (rst_n_port) begin
      drain_fold <= fold_enable;
    end
  end

  // CROSSING BUS
  logic                link_middle_valid;
  logic [135:0]        link_middle_data;
  logic                link_middle_ready;

  link_stage #(.WIDTH(136)) u_link_stage_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (link_in_valid),
    .in_data   (link_in_data),
    .in_ready  (link_in_ready),
    .out_valid (link_middle_valid),
    .out_data  (link_middle_data),
    .out_ready (link_middle_ready)
  );

  link_stage #(.WIDTH(136)) u_link_stage_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (link_middle_valid),
    .in_data   (link_middle_data),
    .in_ready  (link_middle_ready),
    .out_valid (link_out_valid),
    .out_data  (link_out_data),
    .out_ready (link_out_ready)
  );

  // WRITE BUFFER PARTITIONS
  // Partition p serves the banks with bank[1:0] = p and owns scan chains
  // 9+6p to 14+6p. The top's own chains are stitched by the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  write_buffer u_write_buffer_0 (
    .clk             (clk),
    .rst_n           (partition_rst_n[0]),
    .reset_done      (reset_done[0]),
    .cfg_fold_enable (drain_fold),
    .cfg_flush_delay (flush_delay),
    .req_valid       (req_valid[0]),
    .req_read        (req_read[0]),
    .req_burst       (req_burst[0]),
    .req_half        (req_half[0]),
    .req_wdata       (req_wdata[0]),
    .req_be          (req_be[0]),
    .req_credit      (req_credit[0]),
    .rd_clear_count  (rd_clear_count[0]),
    .rd_issue        (rd_issue[0]),
    .cand_valid      (cand_valid[0]),
    .cand_rmw        (cand_rmw[0]),
    .cand_urgent     (cand_urgent[0]),
    .cand_entry      (cand_entry[0]),
    .cand_burst      (cand_burst[0]),
    .gnt_valid       (gnt_valid[0]),
    .gnt_rmw         (gnt_rmw[0]),
    .gnt_entry       (gnt_entry[0]),
    .gnt_burst       (gnt_burst[0]),
    .fill_valid      (fill_valid[0]),
    .fill_half       (fill_half[0]),
    .fill_entry      (fill_entry[0]),
    .fill_data       (fill_data[0]),
    .fill_bad        (fill_bad[0]),
    .drain_valid     (drain_valid[0]),
    .drain_data      (drain_data[0]),
    .drain_ecc       (drain_ecc[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  write_buffer u_write_buffer_1 (
    .clk             (clk),
    .rst_n           (partition_rst_n[1]),
    .reset_done      (reset_done[1]),
    .cfg_fold_enable (drain_fold),
    .cfg_flush_delay (flush_delay),
    .req_valid       (req_valid[1]),
    .req_read        (req_read[1]),
    .req_burst       (req_burst[1]),
    .req_half        (req_half[1]),
    .req_wdata       (req_wdata[1]),
    .req_be          (req_be[1]),
    .req_credit      (req_credit[1]),
    .rd_clear_count  (rd_clear_count[1]),
    .rd_issue        (rd_issue[1]),
    .cand_valid      (cand_valid[1]),
    .cand_rmw        (cand_rmw[1]),
    .cand_urgent     (cand_urgent[1]),
    .cand_entry      (cand_entry[1]),
    .cand_burst      (cand_burst[1]),
    .gnt_valid       (gnt_valid[1]),
    .gnt_rmw         (gnt_rmw[1]),
    .gnt_entry       (gnt_entry[1]),
    .gnt_burst       (gnt_burst[1]),
    .fill_valid      (fill_valid[1]),
    .fill_half       (fill_half[1]),
    .fill_entry      (fill_entry[1]),
    .fill_data       (fill_data[1]),
    .fill_bad        (fill_bad[1]),
    .drain_valid     (drain_valid[1]),
    .drain_data      (drain_data[1]),
    .drain_ecc       (drain_ecc[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  write_buffer u_write_buffer_2 (
    .clk             (clk),
    .rst_n           (partition_rst_n[2]),
    .reset_done      (reset_done[2]),
    .cfg_fold_enable (drain_fold),
    .cfg_flush_delay (flush_delay),
    .req_valid       (req_valid[2]),
    .req_read        (req_read[2]),
    .req_burst       (req_burst[2]),
    .req_half        (req_half[2]),
    .req_wdata       (req_wdata[2]),
    .req_be          (req_be[2]),
    .req_credit      (req_credit[2]),
    .rd_clear_count  (rd_clear_count[2]),
    .rd_issue        (rd_issue[2]),
    .cand_valid      (cand_valid[2]),
    .cand_rmw        (cand_rmw[2]),
    .cand_urgent     (cand_urgent[2]),
    .cand_entry      (cand_entry[2]),
    .cand_burst      (cand_burst[2]),
    .gnt_valid       (gnt_valid[2]),
    .gnt_rmw         (gnt_rmw[2]),
    .gnt_entry       (gnt_entry[2]),
    .gnt_burst       (gnt_burst[2]),
    .fill_valid      (fill_valid[2]),
    .fill_half       (fill_half[2]),
    .fill_entry      (fill_entry[2]),
    .fill_data       (fill_data[2]),
    .fill_bad        (fill_bad[2]),
    .drain_valid     (drain_valid[2]),
    .drain_data      (drain_data[2]),
    .drain_ecc       (drain_ecc[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  write_buffer u_write_buffer_3 (
    .clk             (clk),
    .rst_n           (partition_rst_n[3]),
    .reset_done      (reset_done[3]),
    .cfg_fold_enable (drain_fold),
    .cfg_flush_delay (flush_delay),
    .req_valid       (req_valid[3]),
    .req_read        (req_read[3]),
    .req_burst       (req_burst[3]),
    .req_half        (req_half[3]),
    .req_wdata       (req_wdata[3]),
    .req_be          (req_be[3]),
    .req_credit      (req_credit[3]),
    .rd_clear_count  (rd_clear_count[3]),
    .rd_issue        (rd_issue[3]),
    .cand_valid      (cand_valid[3]),
    .cand_rmw        (cand_rmw[3]),
    .cand_urgent     (cand_urgent[3]),
    .cand_entry      (cand_entry[3]),
    .cand_burst      (cand_burst[3]),
    .gnt_valid       (gnt_valid[3]),
    .gnt_rmw         (gnt_rmw[3]),
    .gnt_entry       (gnt_entry[3]),
    .gnt_burst       (gnt_burst[3]),
    .fill_valid      (fill_valid[3]),
    .fill_half       (fill_half[3]),
    .fill_entry      (fill_entry[3]),
    .fill_data       (fill_data[3]),
    .fill_bad        (fill_bad[3]),
    .drain_valid     (drain_valid[3]),
    .drain_data      (drain_data[3]),
    .drain_ecc       (drain_ecc[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

endmodule
