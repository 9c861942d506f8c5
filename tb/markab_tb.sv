`timescale 1ns/1ps

module markab_tb;

  import markab_pkg::*;
  import markab_code_pkg::*;
  import markab_tb_pkg::*;

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic                   rst_n;
  logic                   dfi_wrdata_en_p0;
  logic                   dfi_wrdata_en_p1;
  logic [63:0]            dfi_wrdata_p0;
  logic [63:0]            dfi_wrdata_p1;
  logic [7:0]             dfi_wrdata_ecc_p0;
  logic [7:0]             dfi_wrdata_ecc_p1;
  logic                   dfi_rddata_valid_w0;
  logic                   dfi_rddata_valid_w1;
  logic [63:0]            dfi_rddata_w0;
  logic [63:0]            dfi_rddata_w1;
  logic [7:0]             dfi_rddata_ecc_w0;
  logic [7:0]             dfi_rddata_ecc_w1;
  logic                   host_req_valid;
  logic                   host_req_ready;
  logic [1:0]             host_req_op;
  logic [31:0]            host_req_addr;
  logic [127:0]           host_req_wdata;
  logic [15:0]            host_req_be;
  logic [7:0]             host_req_tag;
  logic                   host_rsp_valid;
  logic                   host_rsp_ready;
  logic [7:0]             host_rsp_tag;
  logic [127:0]           host_rsp_data;
  logic [1:0]             host_rsp_status;
  logic                   host_rsp_last;
  logic [7:0]             sch_wr_valid;
  logic [7:0]             sch_wr_rmw;
  logic [7:0]             sch_wr_urgent;
  logic [7:0]             sch_wr_rank;
  logic [119:0]           sch_wr_row;
  logic [47:0]            sch_wr_col;
  logic                   sch_wgnt_valid;
  logic [2:0]             sch_wgnt_bank;
  logic                   sch_wgnt_rmw;
  logic                   sch_rd_valid;
  logic                   sch_rd_ready;
  logic                   sch_rd_rank;
  logic [2:0]             sch_rd_bank;
  logic [14:0]            sch_rd_row;
  logic [5:0]             sch_rd_col;
  logic                   sch_rgnt_valid;
  logic                   sch_idle;
  logic                   link_in_valid;
  logic [135:0]           link_in_data;
  logic                   link_in_ready;
  logic                   link_out_valid;
  logic [135:0]           link_out_data;
  logic                   link_out_ready;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  markab dut (.*);

  // RUN CONTROL
  string       test_name;
  int unsigned seed;
  logic [63:0] random_state;
  int          cycle;
  int          cycle_limit;
  int          error_count;
  bit          checks_on;
  bit          finishing;
  bit          trace;
  event        driven;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return limit <= 0 ? 0 : int'(value[62:32] % 31'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // Errors of one kind are printed three times at most.
  int error_kinds[string];

  function automatic void fail(string message);
    string kind;
    kind = error_kind(message);
    error_count++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic end_run();
    finishing = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic step(int count = 1);
    repeat (count) @(driven);
  endtask

  // CONFIGURATION MODEL
  logic       model_correct;
  logic       model_fold;
  bit         fold_locked;
  logic [7:0] model_inject;
  logic [7:0] inject_previous;  // mask that the block may still hold until the newer write takes effect
  int         inject_cycle;
  int         inject_effective;
  int         inject_position;
  logic [7:0] model_flush_delay;

  typedef struct {
    int counter;
    bit ordered;
    bit free_event;
    int position;
    int cycle;
  } count_event_t;
  count_event_t count_events[$];

  typedef struct {
    logic [31:0] low;
    logic [31:0] high;
    bit          ordered;
    bit          rejection;
    int          position;
    int          cycle;
    int          wait_id;
  } log_record_t;
  log_record_t log_records[$];
  int          config_reads_pending[$];

  // FAULTS ON DFI READ DATA
  // Read faults go with the next read that a run requests, fill faults with the next RMW issue.
  typedef struct {
    logic [287:0] flips;
    logic [24:0]  source_xor;
    logic [7:0]   order;
    logic [3:0]   replace;
    logic [287:0] replacement;
  } fault_t;
  fault_t read_faults[$];
  fault_t fill_faults[$];
  fault_t read_fault_table[$];

  // HOST REQUESTS
  typedef struct {
    logic [1:0]   op;
    logic [31:0]  addr;
    logic [127:0] wdata;
    logic [15:0]  be;
    logic [7:0]   tag;
    bit           expect_given;
    logic [31:0]  expect_value;
    bit           expect_status_given;
    logic [1:0]   expect_status;
    int           fault_id;
  } request_t;
  request_t    host_queue[$];
  request_t    host_current;
  bit          host_busy;
  bit          host_enabled;
  int          host_gap;
  int          host_gap_percent;
  int          host_gap_max;
  int          response_ready_percent;
  int          response_pause;   // cycles without host_rsp_ready after each response
  int          response_resume;
  logic [7:0]  next_tag;
  int          request_sequence;
  int          request_cycle;     // cycle in which the port took the latest request
  int          host_stall_cycles;

  // EXPECTED RESPONSES
  typedef enum int {RESPONSE_READ, RESPONSE_REJECTED, RESPONSE_CONFIG} response_kind_t;

  typedef struct {
    response_kind_t kind;
    logic [7:0]     tag;
    int             position;
    int             accept_cycle;
    logic [24:0]    burst;
    bit             resolved;
    logic [255:0]   data_corrected;
    logic [1:0]     status_corrected;
    logic [255:0]   data_raw;
    logic [1:0]     status_raw;
    bit             correct_at_accept;
    bit             correct_either;
    logic [255:0]   golden;
    bit             golden_known;
    logic [3:0]     golden_words;
    int             register_index;
    logic [31:0]    register_at_accept;
    bit             expect_given;
    logic [31:0]    expect_value;
    bit             expect_status_given;
    logic [1:0]     expect_status;
  } response_t;
  response_t responses[int];
  int        response_head;
  int        response_tail;
  int        response_beat;
  logic      response_stalled;
  logic [7:0]   stalled_tag;
  logic [127:0] stalled_data;
  logic [1:0]   stalled_status;
  logic         stalled_last;
  bit        response_second_owed;
  int        last_response_stall;

  // Response beats that the reference model gives for a replayed host sequence
  typedef struct {
    logic [127:0] data;
    logic [7:0]   tag;
    logic [1:0]   status;
    logic         last;
  } beat_t;
  beat_t reference_beats[$];

  // READS TOWARD THE SCHEDULER
  typedef struct {
    logic [24:0] burst;
    int          response_id;
    bit          stray;
    int          fault_id;
  } read_ref_t;
  read_ref_t reads_waiting[$];
  read_ref_t reads_taken[$];

  // SCHEDULER MODEL
  typedef enum int {ACTION_WRITE_EMPTY, ACTION_WRITE_ANY, ACTION_WRITE_TAKE, ACTION_WRONG_RMW,
                    ACTION_READ_EMPTY, ACTION_READ_ANY} action_kind_t;
  typedef struct {
    action_kind_t kind;
    logic [2:0]   bank;
    bit           write_only;
    int           deadline;
  } action_t;
  action_t sched_actions[$];
  bit      sched_enabled;
  int      sched_grant_percent;
  int      sched_read_percent;
  int      sched_ready_percent;
  bit      sched_prefer_same_bank;
  bit      sched_registered;
  int      sched_hold_until;
  int      sched_max_outstanding;
  int      sched_write_spacing;
  logic [7:0] sched_write_hold;   // banks whose candidates are not granted
  bit      sched_read_hold;
  bit      idle_hold;
  int      last_write_grant;
  logic [2:0] last_grant_bank;

  // CANDIDATE PORT HISTORY
  logic [7:0]   previous_valid;
  logic [7:0]   previous_rmw;
  logic [7:0]   previous_urgent;
  logic [7:0]   previous_rank;
  logic [119:0] previous_row;
  logic [47:0]  previous_col;
  logic [7:0]   previous_taken;
  logic [7:0]   previous_taken_last;
  logic [7:0]   previous_fields_defined;
  logic [7:0]   port_fold;        // CONTROL[1] when the candidate on the port of bank b was offered
  logic         previous_read_valid;
  logic         previous_read_ready;
  logic [24:0]  previous_read_burst;
  bit           read_fields_defined;
  bit           offers_allowed;
  bit           written_since_reset[bit [24:0]];
  int           grant_count;
  int           fresh_grants;     // grants to a candidate in its first cycle on the port after a grant
  int           same_bank_writes; // write grants two cycles apart to one bank
  int           prompt_reads;     // read grants in the cycle the read was taken
  int           last_write_bank_cycle[8];
  int           offers[8];               // new candidates of bank b
  int           first_offer[8];          // -1 arms the record of bank b's next new candidate cycle
  bit           offer_waits_on;
  int           offers_before[bit [24:0]];  // offers of the burst's bank when its full burst was taken
  int           offer_wait_max;
  int           offer_waits_seen;

  // OCCUPANCY AND URGENT HINTS
  // A beat taken and not yet seen on the DFI may hold an entry, so the sum per partition bounds
  // the entries in use from above.
  int           pending_beats[bit [24:0]];
  int           partition_pending[4];
  int           pending_peak_last[8];    // peak of the partition's bound since the bank's last grant
  int           pending_peak_before[8];  // and since the grant before it
  int           urgent_expected[8];      // -1 open, else the flag that new candidates of bank b show
  bit           offers_barred[8];        // bank b must offer no new candidate
  int           flush_floor_cycles;      // 3Q + 1 while taken partial writes are timed, else 0
  int           flush_floor[bit [24:0]]; // no candidate of the burst before this cycle
  int           urgent_until;            // last cycle in which urgent_expected holds
  int           urgent_checks;
  int           urgent_seen;
  int           partition_reads[4];      // reads forwarded to each partition since reset

  // PHY AND DRAM MODEL
  typedef enum int {ISSUE_READ, ISSUE_RMW, ISSUE_DISCARD} issue_kind_t;
  typedef struct {
    issue_kind_t  kind;
    logic [24:0]  burst;
    logic [24:0]  source;
    int           issue_cycle;
    int           response_id;
    bit           stray;
    logic [287:0] stored;
    logic [287:0] flips;
    logic [7:0]   order;
    logic [3:0]   replace;
    logic [287:0] replacement;
    int           extra_delay;
  } issue_t;
  issue_t phy_queue[$];

  typedef enum int {PHY_IDLE, PHY_HALF0, PHY_HALF1, PHY_FAULT, PHY_STRAY} phy_drive_t;
  phy_drive_t phy_driven;
  bit         phy_second_owed;
  int         phy_first_cycle;
  int         phy_latency;
  int         phy_jitter;
  int         phy_gap_percent;
  int         phy_stray_cycles;
  int         phy_fault_cycles;
  bit         phy_hold;
  int         random_read_fault_percent;
  int         random_fill_fault_percent;

  logic [71:0] dram[bit [26:0]];
  bit          zero_power_up;
  bit          garbage_bursts[bit [24:0]];

  // GOLDEN MEMORY
  logic [255:0] golden[bit [24:0]];
  bit           golden_unknown[bit [24:0]];
  logic [255:0] versions[bit [24:0]][$];
  logic [31:0]  version_enables[bit [24:0]][$];
  int           version_cycles[bit [24:0]][$];
  int           version_base[bit [24:0]];
  int           version_written[bit [24:0]];
  logic [3:0]   fill_bad[bit [24:0]];

  // DFI WRITE EXPECTATIONS
  typedef struct {
    int          grant_cycle;
    logic [24:0] burst;
    bit          taken;
    bit          either;
    logic        fold;
  } write_expect_t;
  write_expect_t write_expects[$];
  write_expect_t write_current;
  bit            write_second_owed;
  logic [143:0]  write_first_half;
  int            grant_latency_max;
  int            written_bursts;
  int            poison_bursts;

  // RESET TRACKING
  bit in_reset;
  int reset_start;
  int reset_end;
  bit reset_dropped;
  bit counting_on;
  int counting_since;
  bit ready_risen;
  bit powering_on;
  int idle_after_reset;
  int host_opens;

  // CROSSING BUS
  typedef struct {
    logic [135:0] data;
    int           cycle;
    bit           held;
  } link_item_t;
  link_item_t   link_items[$];
  bit           link_enabled;
  bit           link_busy;
  int           link_valid_percent;
  int           link_ready_percent;
  int           link_sequence;
  int           link_received;
  int           link_clean;
  int           link_min;
  int           link_max;
  int           last_link_ready_low;
  logic         link_stalled;
  logic [135:0] link_stalled_data;

  // THROUGHPUT
  bit measure_writes;
  int write_beats;
  int write_first;
  int write_last;
  bit measure_reads;
  int read_beats;
  int read_first;
  int read_last;

  // GOLDEN MEMORY ACCESS
  function automatic bit known(logic [24:0] burst);
    return !golden_unknown.exists(burst);
  endfunction

  function automatic logic [255:0] golden_of(logic [24:0] burst);
    if (!golden.exists(burst)) begin
      golden[burst] = zero_power_up ? 256'h0 : power_up_burst(burst);
      versions[burst].push_back(golden[burst]);
      version_enables[burst].push_back(32'h0);
      version_cycles[burst].push_back(-1);
      version_base[burst] = 0;
      version_written[burst] = 0;
    end
    return golden[burst];
  endfunction

  function automatic int latest_version(logic [24:0] burst);
    return version_base[burst] + versions[burst].size() - 1;
  endfunction

  function automatic void golden_write(logic [24:0] burst, logic half, logic [127:0] wdata, logic [15:0] be);
    logic [255:0] data;
    logic [31:0]  enables;
    logic [255:0] mask;
    data = golden_of(burst);
    enables = expand_enables(be, half);
    mask = byte_mask(enables);
    data = (data & ~mask) | ({wdata, wdata} & mask);
    golden[burst] = data;
    versions[burst].push_back(data);
    version_enables[burst].push_back(enables);
    version_cycles[burst].push_back(cycle);
  endfunction

  function automatic void forget(logic [24:0] burst);
    golden_unknown[burst] = 1;
  endfunction

  function automatic void set_pending(logic [24:0] burst, int count);
    int partition;
    partition = int'(burst[22:21]);
    if (!pending_beats.exists(burst))
      pending_beats[burst] = 0;
    partition_pending[partition] += count - pending_beats[burst];
    pending_beats[burst] = count;
  endfunction

  function automatic bit read_pending(logic [24:0] burst);
    foreach (reads_waiting[i])
      if (reads_waiting[i].burst == burst)
        return 1;
    foreach (reads_taken[i])
      if (reads_taken[i].burst == burst)
        return 1;
    return 0;
  endfunction

  // DRAM ACCESS
  function automatic logic [71:0] dram_word(logic [24:0] burst, logic [1:0] word);
    logic [63:0] data;
    logic [7:0]  check;
    if (!dram.exists({burst, word})) begin
      data = zero_power_up ? 64'h0 : power_up_data(burst, word);
      check = check_bits(data, word, burst, model_fold);
      if (garbage_bursts.exists(burst))
        check ^= GARBAGE_CHECK;
      dram[{burst, word}] = {check, data};
    end
    return dram[{burst, word}];
  endfunction

  function automatic logic [287:0] dram_burst(logic [24:0] burst);
    logic [287:0] words;
    for (int w = 0; w < 4; w++)
      words[72*w +: 72] = dram_word(burst, 2'(w));
    return words;
  endfunction

  // COUNTER AND LOG EVENTS
  function automatic void count_ordered(int counter, int position);
    count_event_t event_entry;
    event_entry.counter = counter;
    event_entry.ordered = 1;
    event_entry.free_event = 0;
    event_entry.position = position;
    event_entry.cycle = cycle;
    count_events.push_back(event_entry);
  endfunction

  function automatic void count_unordered(int counter, int when);
    count_event_t event_entry;
    event_entry.counter = counter;
    event_entry.ordered = 0;
    event_entry.free_event = !counting_on || when < counting_since;
    event_entry.position = -1;
    event_entry.cycle = when;
    count_events.push_back(event_entry);
  endfunction

  function automatic void log_word(logic [24:0] burst, logic [1:0] word, decoded_t decoded, bit fill,
                                   bit ordered, int position, int when);
    log_record_t record;
    record.low = {1'b0, fill, decoded.word_class, word, burst};
    record.high = {19'h0, decoded.word_class == CLASS_ADDRESS ? decoded.address_bit : 5'd0, decoded.syndrome};
    record.ordered = ordered;
    record.rejection = 0;
    record.position = position;
    record.cycle = when;
    record.wait_id = -1;
    log_records.push_back(record);
  endfunction

  function automatic void log_rejection(logic [31:0] address, int position);
    log_record_t record;
    record.low = {1'b0, 1'b0, CLASS_REJECTED, 2'b00, address[29:5]};
    record.high = 32'h0;
    record.ordered = 1;
    record.rejection = 1;
    record.position = position;
    record.cycle = cycle;
    record.wait_id = -1;

    // A configuration read holds later requests in the intake until it is answered, so a rejection
    // behind one is logged only then.
    if (config_reads_pending.size() > 0) begin
      record.cycle = 32'h7FFF_FFFF;
      record.wait_id = config_reads_pending[$];
    end
    log_records.push_back(record);
  endfunction

  function automatic int counter_of(logic [2:0] word_class);
    case (word_class)
      CLASS_SINGLE:        return REG_COUNT_CORRECTED;
      CLASS_UNCORRECTABLE: return REG_COUNT_UNCORRECTABLE;
      CLASS_ADDRESS:       return REG_COUNT_ADDRESS_FAULT;
      default:             return -1;
    endcase
  endfunction

  // REGISTER EXPECTATIONS
  function automatic bit register_matches(response_t expected, logic [31:0] value, int now, output string reason);
    int          index;
    int          low;
    int          high;
    int          record;
    bit          ambiguous;
    bit          found;
    log_record_t included[$];
    log_record_t record_swap;
    logic [31:0] wanted;
    index = expected.register_index;
    reason = "";
    case (index)
      REG_CONTROL, REG_FLUSH_DELAY: begin
        reason = $sformatf("expected 0x%0h", expected.register_at_accept);
        return value === expected.register_at_accept;
      end
      REG_INJECT: begin
        reason = $sformatf("expected 0x%0h, 0x%0h, 0x%0h or 0", expected.register_at_accept, model_inject, inject_previous);
        return value === expected.register_at_accept || value === {24'h0, model_inject}
               || value === {24'h0, inject_previous} || value === 32'h0;
      end
      REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ADDRESS_FAULT, REG_COUNT_REJECTED,
      REG_COUNT_DISCARDED, REG_COUNT_IGNORED_GRANT: begin
        low = 0;
        high = 0;
        foreach (count_events[i]) begin
          if (count_events[i].counter != index)
            continue;
          if (count_events[i].ordered) begin
            if (count_events[i].position < expected.position) begin
              low++;
              high++;
            end
          end else if (count_events[i].free_event) begin
            high++;
          end else if (count_events[i].cycle < expected.accept_cycle - 32) begin
            low++;
            high++;
          end else if (count_events[i].cycle <= now) begin
            high++;
          end
        end
        if (low > 32'hFFFF)
          low = 32'hFFFF;
        if (high > 32'hFFFF)
          high = 32'hFFFF;
        reason = $sformatf("expected %0d to %0d", low, high);
        return !$isunknown(value) && value >= low && value <= high;
      end
      default: ;
    endcase

    if (index == REG_LOG_COUNT || (index >= REG_LOG && index < REG_LOG + 16)) begin
      ambiguous = 0;
      foreach (log_records[i]) begin
        if (log_records[i].ordered) begin
          if (log_records[i].position < expected.position)
            included.push_back(log_records[i]);
        end else if (log_records[i].cycle < expected.accept_cycle - 32) begin
          included.push_back(log_records[i]);
        end else if (log_records[i].cycle <= now) begin
          ambiguous = 1;
        end
      end
      for (int i = 1; i < included.size(); i++)
        for (int j = i; j > 0 && included[j - 1].cycle > included[j].cycle; j--) begin
          record_swap = included[j];
          included[j] = included[j - 1];
          included[j - 1] = record_swap;
        end
      for (int i = included.size() - 9; i < included.size(); i++)
        for (int j = i + 1; j < included.size(); j++)
          if (i >= 0 && included[i].rejection != included[j].rejection
              && included[j].cycle - included[i].cycle < 16)
            ambiguous = 1;
      if (index == REG_LOG_COUNT) begin
        low = included.size() > 8 ? 8 : included.size();
        high = ambiguous ? 8 : low;
        reason = $sformatf("expected %0d to %0d", low, high);
        return !$isunknown(value) && value >= low && value <= high;
      end
      record = (index - REG_LOG) / 2;
      if (!ambiguous) begin
        wanted = 32'h0;
        if (included.size() > record)
          wanted = index[0] ? included[included.size() - 1 - record].high : included[included.size() - 1 - record].low;
        reason = $sformatf("expected 0x%08h", wanted);
        return value === wanted;
      end
      found = value === 32'h0;
      foreach (log_records[i])
        if (value === log_records[i].low || value === log_records[i].high)
          found = 1;
      reason = "expected a word of some logged record";
      return found;
    end

    reason = "expected 0 for an undefined index";
    return value === 32'h0;
  endfunction

  // RESPONSE RESOLUTION
  function automatic void resolve_read(issue_t item, logic [287:0] raw, decoded_t decoded[4]);
    response_t    response;
    logic [2:0]   worst;
    bit           single;
    logic [63:0]  stored_data;
    decoded_t     stored_decoded;
    response = responses[item.response_id];
    worst = CLASS_CLEAN;
    single = 0;
    for (int w = 0; w < 4; w++) begin
      response.data_raw[64*w +: 64] = raw[72*w +: 64];
      response.data_corrected[64*w +: 64] = decoded[w].word_class == CLASS_SINGLE ? decoded[w].corrected : raw[72*w +: 64];
      if (decoded[w].word_class == CLASS_SINGLE)
        single = 1;
      if (decoded[w].word_class == CLASS_UNCORRECTABLE || decoded[w].word_class == CLASS_ADDRESS)
        worst = CLASS_UNCORRECTABLE;
    end
    response.status_corrected = worst == CLASS_UNCORRECTABLE ? STATUS_UNCORRECTABLE : single ? STATUS_CORRECTED : STATUS_CLEAN;
    response.status_raw = worst == CLASS_UNCORRECTABLE || single ? STATUS_UNCORRECTABLE : STATUS_CLEAN;
    response.resolved = 1;

    // Only words stored clean, returned from the right place and not damaged on the way compare with the writes.
    response.golden_words = 4'h0;
    if (item.source == item.burst && item.order == 8'hE4 && response.golden_known && known(item.burst))
      for (int w = 0; w < 4; w++)
        if (!item.replace[w] && decode_word(item.stored[72*w +: 72], 2'(w), item.burst, model_fold).word_class == CLASS_CLEAN
            && (decoded[w].word_class == CLASS_CLEAN
                || (decoded[w].word_class == CLASS_SINGLE && response.correct_at_accept && !response.correct_either)))
          response.golden_words[w] = 1'b1;
    responses[item.response_id] = response;

    // The DRAM must hold the writes taken before the read.
    if (item.source == item.burst && item.order == 8'hE4 && response.golden_known && known(item.burst)) begin
      for (int w = 0; w < 4; w++) begin
        stored_data = item.stored[72*w +: 64];
        stored_decoded = decode_word(item.stored[72*w +: 72], 2'(w), item.burst, model_fold);
        if (stored_decoded.word_class == CLASS_CLEAN && stored_data !== response.golden[64*w +: 64])
          fail($sformatf("read of burst %07h issued in cycle %0d: DRAM word %0d is %016h, the writes taken before the read give %016h",
                         item.burst, item.issue_cycle, w, stored_data, response.golden[64*w +: 64]));
      end
    end
  endfunction

  // DFI READ COMPLETION
  function automatic void complete_issue(issue_t item, int first, int second);
    logic [287:0] raw;
    decoded_t     decoded[4];
    logic [3:0]   bad;
    int           when;
    raw = '0;
    for (int s = 0; s < 4; s++) begin
      raw[72*s +: 72] = item.stored[72*item.order[2*s +: 2] +: 72] ^ item.flips[72*s +: 72];
      if (item.replace[s])
        raw[72*s +: 72] = item.replacement[72*s +: 72];
    end
    if (trace)
      $display("trace %0d: DFI read data of %s burst %07h issued in %0d%s", cycle,
               item.kind == ISSUE_READ ? "read" : item.kind == ISSUE_RMW ? "RMW" : "discarded", item.burst,
               item.issue_cycle, item.stray ? ", stray" : "");
    if (item.stray || item.kind == ISSUE_DISCARD) begin
      count_unordered(REG_COUNT_DISCARDED, first);
      count_unordered(REG_COUNT_DISCARDED, second);
      return;
    end
    bad = 4'h0;
    for (int s = 0; s < 4; s++) begin
      when = s < 2 ? first : second;
      decoded[s] = decode_word(raw[72*s +: 72], 2'(s), item.burst, model_fold);
      if (decoded[s].word_class != CLASS_CLEAN) begin
        if (item.kind == ISSUE_READ) begin
          count_ordered(counter_of(decoded[s].word_class), responses[item.response_id].position);
          log_word(item.burst, 2'(s), decoded[s], 0, 1, responses[item.response_id].position, when);
        end else begin
          count_unordered(counter_of(decoded[s].word_class), when);
          log_word(item.burst, 2'(s), decoded[s], 1, 0, -1, when);
        end
      end
      if (decoded[s].word_class == CLASS_UNCORRECTABLE || decoded[s].word_class == CLASS_ADDRESS)
        bad[s] = 1'b1;
    end

    // A read from a wrong address can leave some words clean, so one bad word spoils the whole fill.
    if (bad != 4'h0)
      bad = 4'hF;
    if (trace)
      $display("trace %0d: classes %0d %0d %0d %0d", cycle, decoded[0].word_class, decoded[1].word_class,
               decoded[2].word_class, decoded[3].word_class);
    if (item.kind == ISSUE_READ)
      resolve_read(item, raw, decoded);
    else
      fill_bad[item.burst] = bad;
  endfunction

  // DFI WRITE COMPLETION
  function automatic void complete_write(write_expect_t expected, logic [287:0] words);
    logic [63:0]  data[4];
    logic [7:0]   check[4];
    logic [7:0]   delta[4];
    logic [7:0]   folded_part;
    logic [7:0]   inject;
    bit           inject_must;
    bit           inject_may;
    bit           poison_inject;
    bit           data_inject;
    bit           poison_older;
    bit           data_older;
    logic [7:0]   older;
    bit           poison_form;
    bit           data_form;
    bit           poisoned[4];
    bit           fill_present;
    logic [3:0]   bad;
    logic [31:0]  coverage;
    int           found;
    int           first_found;
    int           latest;
    bit           ok;
    logic [255:0] version;
    logic [24:0]  burst;
    burst = expected.burst;
    for (int w = 0; w < 4; w++) begin
      data[w] = words[72*w +: 64];
      check[w] = words[72*w + 64 +: 8];
    end
    if (trace)
      $display("trace %0d: DFI write of burst %07h granted in %0d, taken %b, check bits %02h %02h %02h %02h",
               cycle, burst, expected.grant_cycle, expected.taken, check[0], check[1], check[2], check[3]);

    // INJECT may reach any burst driven on the DFI after the write was taken. It must reach the first
    // burst granted once a later request has been answered, because only then has the write surely
    // passed the intake.
    inject = model_inject;
    inject_must = inject != 0 && inject_effective != 32'h7FFF_FFFF && expected.grant_cycle > inject_effective + 4;
    inject_may = inject != 0 && expected.grant_cycle + 7 > inject_cycle;
    older = inject_previous != 0 && (inject_effective == 32'h7FFF_FFFF || expected.grant_cycle <= inject_effective + 4)
            ? inject_previous : 8'h00;

    // Poison burst form
    poison_form = 1;
    for (int w = 0; w < 4; w++) begin
      folded_part = address_part(2'(w), burst, expected.fold);
      delta[w] = check[w] ^ folded_part ^ POISON;
      if (data[w] !== 64'h0)
        poison_form = 0;
      if (w > 0 && delta[w] !== 8'h00)
        poison_form = 0;
    end
    poison_inject = inject_may && delta[0] === inject;
    poison_older = older != 0 && delta[0] === older && !inject_must;
    if (!(delta[0] === 8'h00 && !inject_must) && !poison_inject && !poison_older)
      poison_form = 0;

    // Data form
    data_form = 1;
    for (int w = 0; w < 4; w++)
      delta[w] = check[w] ^ check_bits(data[w], 2'(w), burst, expected.fold);
    data_inject = inject_must || (inject_may && (delta[0] ^ inject) inside {8'h00, POISON});
    data_older = !data_inject && older != 0 && (delta[0] ^ older) inside {8'h00, POISON};
    if (data_inject)
      delta[0] ^= inject;
    else if (data_older)
      delta[0] ^= older;
    for (int w = 0; w < 4; w++) begin
      poisoned[w] = delta[w] === POISON;
      if (!(delta[w] === 8'h00 || delta[w] === POISON))
        data_form = 0;
    end
    if ((expected.either && (poison_inject || data_inject)) || (!expected.either && (!expected.taken ? poison_inject : data_inject))) begin
      model_inject = 8'h00;
      inject_previous = 8'h00;
    end else if ((expected.either && (poison_older || data_older)) || (!expected.either && (!expected.taken ? poison_older : data_older))) begin
      inject_previous = 8'h00;
    end

    if (expected.either) begin
      forget(burst);
    end else if (!expected.taken) begin
      poison_bursts++;
      if (!poison_form)
        fail($sformatf("grant in cycle %0d found no candidate, so burst %07h must be a poison burst, got data %016h check %02h in word 0",
                       expected.grant_cycle, burst, data[0], check[0]));
      forget(burst);
    end else if (!data_form) begin
      for (int w = 0; w < 4; w++)
        if (!(delta[w] === 8'h00 || delta[w] === POISON))
          fail($sformatf("write of burst %07h granted in cycle %0d: word %0d check bits %02h differ from the code by %02h (INJECT 0x%02h written in cycle %0d)",
                         burst, expected.grant_cycle, w, check[w], delta[w], inject, inject_cycle));
    end else begin
      written_bursts++;
      fill_present = fill_bad.exists(burst);
      bad = fill_present ? fill_bad[burst] : 4'h0;
      if (known(burst)) begin
        void'(golden_of(burst));
        latest = latest_version(burst);
        // The states that fit, among writes taken before the grant
        found = -1;
        first_found = -1;
        for (int v = version_written[burst]; v <= latest; v++) begin
          if (version_cycles[burst][v - version_base[burst]] >= expected.grant_cycle)
            break;
          coverage = 32'h0;
          for (int k = version_written[burst] + 1; k <= v; k++)
            coverage |= version_enables[burst][k - version_base[burst]];
          version = versions[burst][v - version_base[burst]];
          ok = fill_present || coverage == 32'hFFFF_FFFF;
          for (int w = 0; w < 4; w++) begin
            if (poisoned[w] != (bad[w] && coverage[8*w +: 8] != 8'hFF))
              ok = 0;
            if (!poisoned[w] && data[w] !== version[64*w +: 64])
              ok = 0;
          end
          if (ok) begin
            found = v;
            if (first_found < 0)
              first_found = v;
          end
        end
        if (found < 0) begin
          fail($sformatf("write of burst %07h granted in cycle %0d (fill %s, bad words %b, poisoned %b%b%b%b) matches no state of the writes taken since version %0d of %0d; word 0 %016h, golden %016h",
                         burst, expected.grant_cycle, fill_present ? "merged" : "none", bad,
                         poisoned[3], poisoned[2], poisoned[1], poisoned[0], version_written[burst], latest,
                         data[0], golden[burst][63:0]));
          forget(burst);
        end else if (versions[burst][found - version_base[burst]] !== versions[burst][first_found - version_base[burst]]) begin
          // Writes hidden in poisoned words leave it open which of them the entry held.
          forget(burst);
        end else begin
          version_written[burst] = found;
          set_pending(burst, latest - found);
          while (version_base[burst] < found) begin
            void'(versions[burst].pop_front());
            void'(version_enables[burst].pop_front());
            void'(version_cycles[burst].pop_front());
            version_base[burst]++;
          end
        end
      end else begin
        for (int w = 0; w < 4; w++)
          if (poisoned[w] && !bad[w])
            fail($sformatf("write of burst %07h granted in cycle %0d poisons word %0d without a bad fill word", burst, expected.grant_cycle, w));
      end
      if (fill_present)
        fill_bad.delete(burst);
    end

    // Land in the DRAM
    for (int w = 0; w < 4; w++)
      dram[{burst, 2'(w)}] = words[72*w +: 72];
    foreach (phy_queue[i])
      if (phy_queue[i].source == burst && phy_queue[i].issue_cycle >= expected.grant_cycle)
        phy_queue[i].stored = words;
  endfunction

  // PHY ISSUE
  function automatic void phy_issue(issue_kind_t kind, logic [24:0] burst, int response_id, bit stray,
                                    int fault_id = -1);
    issue_t item;
    fault_t fault;
    bit     have_fault;
    bit     fill_faults_used;
    logic [287:0] own;
    item.kind = kind;
    item.burst = burst;
    item.source = burst;
    item.issue_cycle = cycle;
    item.response_id = response_id;
    item.stray = stray;
    item.flips = '0;
    item.order = 8'hE4;
    item.replace = 4'h0;
    item.replacement = '0;
    item.extra_delay = phy_jitter > 0 ? random_below(phy_jitter + 1) : 0;
    have_fault = 0;
    fill_faults_used = 0;
    if (kind == ISSUE_READ && !stray && fault_id >= 0) begin
      fault = read_fault_table[fault_id];
      have_fault = 1;
    end else if (kind == ISSUE_RMW && !stray && fill_faults.size() > 0) begin
      fault = fill_faults.pop_front();
      have_fault = 1;
      fill_faults_used = 1;
    end else if (kind != ISSUE_DISCARD && !stray
                 && chance(kind == ISSUE_READ ? random_read_fault_percent : random_fill_fault_percent)) begin
      fault.flips = '0;
      fault.source_xor = '0;
      fault.order = 8'hE4;
      fault.replace = 4'h0;
      fault.replacement = '0;
      case (random_below(10))
        0, 1, 2, 3, 4, 5: fault.flips[random_below(288)] = 1'b1;
        6, 7: begin
          fault.flips[72*random_below(4) + random_below(72)] = 1'b1;
          fault.flips[72*random_below(4) + random_below(72)] = 1'b1;
        end
        8: fault.source_xor[random_below(25)] = 1'b1;
        default: fault.flips[random_below(288)] = 1'b1;
      endcase
      have_fault = 1;
    end
    if (have_fault) begin
      item.flips = fault.flips;
      item.source = burst ^ fault.source_xor;
      item.order = fault.order;
      item.replace = fault.replace;
      item.replacement = fault.replacement;
    end
    // A random fault on a word that is already damaged (poison or INJECT) could be corrected into
    // wrong data, which the code allows, so random faults go only to bursts stored clean.
    own = dram_burst(burst);
    if (have_fault && !(kind == ISSUE_READ && fault_id >= 0) && !fill_faults_used)
      for (int w = 0; w < 4; w++)
        if (decode_word(own[72*w +: 72], 2'(w), burst, model_fold).word_class != CLASS_CLEAN) begin
          item.flips = '0;
          item.source = burst;
        end
    item.stored = dram_burst(item.source);
    phy_queue.push_back(item);
  endfunction

  // RESET EVENTS
  function automatic void drop_traffic();
    logic [24:0] burst;
    response_head = response_tail;
    response_beat = 0;
    response_second_owed = 0;
    response_stalled = 0;
    responses.delete();
    config_reads_pending.delete();
    reads_waiting.delete();
    foreach (reads_taken[i])
      reads_taken[i].stray = 1;
    foreach (phy_queue[i])
      phy_queue[i].stray = 1;
    if (golden.first(burst) != 0)
      do begin
        if (known(burst) && version_written[burst] != latest_version(burst))
          forget(burst);
      end while (golden.next(burst) != 0);
    foreach (write_expects[i])
      forget(write_expects[i].burst);
    if (write_second_owed)
      forget(write_current.burst);
    fill_bad.delete();
    written_since_reset.delete();
    model_correct = 1'b1;
    model_fold = 1'b1;
    fold_locked = 0;
    model_inject = 8'h00;
    inject_previous = 8'h00;
    model_flush_delay = 8'd32;
    count_events.delete();
    log_records.delete();
    pending_beats.delete();
    for (int p = 0; p < 4; p++) begin
      partition_pending[p] = 0;
      partition_reads[p] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      pending_peak_last[b] = 0;
      pending_peak_before[b] = 0;
    end
  endfunction

  // MONITOR
  always @(posedge clk) begin
    if (!finishing) begin
      monitor_reset();
      monitor_link();
      monitor_dfi_write();
      monitor_scheduler();
      monitor_dfi_read();
      monitor_host_request();
      monitor_host_response();
      if (!reset_dropped && cycle == reset_start + 1) begin
        drop_traffic();
        reset_dropped = 1;
      end
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        dump_state();
        end_run();
      end
      if (error_count >= 200) begin
        $display("stopping after %0d errors", error_count);
        end_run();
      end
    end
  end

  function automatic void monitor_reset();
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start = cycle;
        reset_dropped = 0;
        counting_on = 0;
        ready_risen = 0;
        offers_allowed = 0;
        idle_after_reset = -1;
      end
    end else if (in_reset) begin
      in_reset = 0;
      reset_end = cycle;
      if (!checks_on)
        $display("power-on reset released in cycle %0d", cycle);
      checks_on = 1;
    end

    if (checks_on) begin
      if ($isunknown({host_req_ready, host_rsp_valid, sch_wr_valid, sch_rd_valid, link_in_ready, link_out_valid,
                      dfi_wrdata_en_p0, dfi_wrdata_en_p1}))
        fail("a control output is unknown");
      if (reset_start > 0 && cycle >= reset_start + 1 && (in_reset || cycle == reset_end) && host_req_ready)
        fail("host_req_ready is high during reset");
      if (reset_start > 0 && cycle >= reset_start + 2 && (in_reset || cycle == reset_end)
          && (host_rsp_valid || sch_wr_valid != 0 || sch_rd_valid))
        fail("outputs are not at their reset values during reset");

      // The host port opens in R+7 at the earliest, and not before three cycles after sch_idle was high.
      if (!in_reset && idle_after_reset < 0 && cycle > reset_end && sch_idle === 1'b1)
        idle_after_reset = cycle;
      host_opens = reset_end + 7;
      if (idle_after_reset >= 0 && idle_after_reset + 3 > host_opens)
        host_opens = idle_after_reset + 3;
      if (!in_reset && !ready_risen) begin
        if (host_req_ready === 1'b1 && (idle_after_reset < 0 || cycle < host_opens))
          fail($sformatf("host_req_ready rises in cycle %0d, before R+7 = %0d or three cycles after sch_idle",
                         cycle, reset_end + 7));
        else if (host_req_ready !== 1'b1 && idle_after_reset >= 0 && cycle == host_opens)
          fail($sformatf("host_req_ready is not up in cycle %0d, R+7 or three cycles after sch_idle", cycle));
        if ((sch_wr_valid != 8'h00 || sch_rd_valid === 1'b1) && cycle >= reset_start + 2)
          fail("an offer to the scheduler before host_req_ready rose after reset");
      end
      if (!in_reset && host_req_ready === 1'b1 && !ready_risen) begin
        ready_risen = 1;
        counting_on = 1;
        counting_since = cycle;
      end
    end
  endfunction

  function automatic void monitor_link();
    link_item_t item;
    int         latency;
    int         skipped;
    if (!checks_on)
      return;
    if (link_out_ready !== 1'b1)
      last_link_ready_low = cycle;
    if (link_stalled) begin
      if (link_out_valid !== 1'b1 || link_out_data !== link_stalled_data)
        fail("link_out changed while stalled");
    end
    // Two cycles of link_out_ready high empty both skid registers, so a transfer taken after four
    // such cycles runs through in two cycles unless link_out_ready falls before it leaves.
    if (link_in_valid && link_in_ready === 1'b1) begin
      item.data = link_in_data;
      item.cycle = cycle;
      item.held = last_link_ready_low >= cycle - 4;
      link_items.push_back(item);
      link_busy = 0;
    end
    if (link_out_valid === 1'b1 && link_out_ready) begin
      // A transfer that arrives ahead of older ones means that those were lost, and the queue
      // resumes behind it so that one loss is reported once.
      skipped = 0;
      while (skipped < link_items.size() && link_items[skipped].data !== link_out_data)
        skipped++;
      if (skipped > 0 && skipped < link_items.size()) begin
        fail($sformatf("link_out carries the transfer taken in cycle %0d, expected first the %0d taken from cycle %0d on",
                       link_items[skipped].cycle, skipped, link_items[0].cycle));
        repeat (skipped)
          void'(link_items.pop_front());
      end
      if (link_items.size() == 0) begin
        fail($sformatf("link_out transfer %h with nothing sent", link_out_data));
      end else begin
        item = link_items.pop_front();
        latency = cycle - item.cycle;
        link_received++;
        if (link_out_data !== item.data)
          fail($sformatf("link_out carries %h, expected %h sent in cycle %0d", link_out_data, item.data, item.cycle));
        if (latency < 2)
          fail($sformatf("link transfer took %0d cycles", latency));
        if (!item.held && last_link_ready_low < item.cycle) begin
          link_clean++;
          if (latency != 2)
            fail($sformatf("link transfer from cycle %0d took %0d cycles with link_out_ready high", item.cycle, latency));
          if (latency < link_min)
            link_min = latency;
          if (latency > link_max)
            link_max = latency;
        end
      end
    end
    link_stalled = link_out_valid === 1'b1 && link_out_ready !== 1'b1;
    link_stalled_data = link_out_data;
  endfunction

  function automatic void monitor_dfi_write();
    logic [287:0] words;
    int           latency;
    if (!checks_on)
      return;
    if (dfi_wrdata_en_p0 !== dfi_wrdata_en_p1)
      fail("dfi_wrdata_en_p0 and dfi_wrdata_en_p1 differ");
    if (dfi_wrdata_en_p0 === 1'b1) begin
      if (write_second_owed) begin
        words = {dfi_wrdata_ecc_p1, dfi_wrdata_p1, dfi_wrdata_ecc_p0, dfi_wrdata_p0, write_first_half};
        write_second_owed = 0;
        complete_write(write_current, words);
      end else if (write_expects.size() == 0) begin
        fail("DFI write burst with no grant");
      end else begin
        write_current = write_expects.pop_front();
        latency = cycle - write_current.grant_cycle;
        if (latency > grant_latency_max)
          grant_latency_max = latency;
        if (latency != 7)
          fail($sformatf("write grant in cycle %0d gave its first DFI beat after %0d cycles, not 7", write_current.grant_cycle, latency));
        write_first_half = {dfi_wrdata_ecc_p1, dfi_wrdata_p1, dfi_wrdata_ecc_p0, dfi_wrdata_p0};
        write_second_owed = 1;
      end
    end else begin
      if (write_second_owed) begin
        fail($sformatf("write burst granted in cycle %0d stopped after one DFI cycle", write_current.grant_cycle));
        write_second_owed = 0;
      end
      if (write_expects.size() > 0 && cycle > write_expects[0].grant_cycle + 16) begin
        fail($sformatf("write grant in cycle %0d gave no DFI burst", write_expects[0].grant_cycle));
        void'(write_expects.pop_front());
      end
    end
  endfunction

  function automatic void monitor_scheduler();
    logic [24:0] burst;
    logic [24:0] read_burst;
    read_ref_t   read;
    bit          taken;
    bit          reset_window;
    logic [2:0]  bank;
    if (!checks_on) begin
      previous_valid = 8'h00;
      previous_taken = 8'h00;
      previous_read_valid = 0;
      return;
    end
    reset_window = in_reset || cycle < reset_end + 2;
    for (int b = 0; b < 8; b++) begin
      if (partition_pending[b % 4] > pending_peak_last[b])
        pending_peak_last[b] = partition_pending[b % 4];
      if (partition_pending[b % 4] > pending_peak_before[b])
        pending_peak_before[b] = partition_pending[b % 4];
    end

    // Write candidates
    for (int b = 0; b < 8; b++) begin
      burst = {sch_wr_rank[b], 3'(b), sch_wr_row[15*b +: 15], sch_wr_col[6*b +: 6]};
      if (!reset_window && sch_wr_valid[b] === 1'b1 && (!previous_valid[b] || previous_taken[b]))
        check_new_candidate(b, burst);
      if (sch_wr_valid[b] === 1'b1 && !offers_allowed && cycle > reset_start + 1)
        fail($sformatf("bank %0d offers a candidate before sch_idle was seen after reset", b));
      if (!reset_window && previous_valid[b] && !previous_taken[b]) begin
        if (sch_wr_valid[b] !== 1'b1)
          fail($sformatf("candidate of bank %0d withdrawn without a grant", b));
        else if (sch_wr_rmw[b] !== previous_rmw[b] || sch_wr_urgent[b] !== previous_urgent[b]
                 || sch_wr_rank[b] !== previous_rank[b] || sch_wr_row[15*b +: 15] !== previous_row[15*b +: 15]
                 || sch_wr_col[6*b +: 6] !== previous_col[6*b +: 6])
          fail($sformatf("candidate of bank %0d changed without a grant", b));
      end
      // Reset loads nothing into the fields, so this holds through every reset too.
      if (sch_wr_valid[b] !== 1'b1 && previous_fields_defined[b]
          && (sch_wr_rank[b] !== previous_rank[b] || sch_wr_row[15*b +: 15] !== previous_row[15*b +: 15]
              || sch_wr_col[6*b +: 6] !== previous_col[6*b +: 6]))
        fail($sformatf("address fields of bank %0d changed to burst %07h while it offered no candidate, expected them to keep burst %07h%s",
                       b, burst, {previous_rank[b], 3'(b), previous_row[15*b +: 15], previous_col[6*b +: 6]},
                       in_reset || cycle < reset_end + 8 ? " through the reset" : ""));
      if (sch_wr_valid[b] === 1'b1) begin
        previous_fields_defined[b] = 1'b1;
        port_fold[b] = model_fold;
      end
      if (!reset_window && sch_wr_valid[b] === 1'b1 && (!previous_valid[b] || previous_taken[b])
          && !written_since_reset.exists(burst))
        fail($sformatf("bank %0d offers burst %07h, which no write since reset has touched", b, burst));
    end

    // Read requests
    read_burst = {sch_rd_rank, sch_rd_bank, sch_rd_row, sch_rd_col};
    if (sch_rd_valid === 1'b1 && !offers_allowed && cycle > reset_start + 1)
      fail("a read is offered before sch_idle was seen after reset");
    if (!reset_window && previous_read_valid && !previous_read_ready
        && (sch_rd_valid !== 1'b1 || read_burst !== previous_read_burst))
      fail("offered read changed or withdrawn before sch_rd_ready");
    // The read port loads its fields only with a new offer, so they also hold through every reset.
    if (sch_rd_valid !== 1'b1 && read_fields_defined && read_burst !== previous_read_burst)
      fail($sformatf("read port fields changed to burst %07h while no read was offered, expected them to keep burst %07h%s",
                     read_burst, previous_read_burst, in_reset || cycle < reset_end + 8 ? " through the reset" : ""));
    if (sch_rd_valid === 1'b1)
      read_fields_defined = 1;
    if (sch_rd_valid === 1'b1 && sch_rd_ready) begin
      if (reads_waiting.size() == 0) begin
        fail($sformatf("read of burst %07h offered with no host read waiting", read_burst));
        read.burst = read_burst;
        read.response_id = -1;
        read.stray = 1;
        read.fault_id = -1;
      end else begin
        read = reads_waiting.pop_front();
        if (read.burst !== read_burst)
          fail($sformatf("read offered for burst %07h, the next host read is of %07h", read_burst, read.burst));
      end
      reads_taken.push_back(read);
    end

    // Write and RMW grants
    previous_taken_last = previous_taken;
    previous_taken = 8'h00;
    if (sch_wgnt_valid) begin
      bank = sch_wgnt_bank;
      burst = {sch_wr_rank[bank], bank, sch_wr_row[15*bank +: 15], sch_wr_col[6*bank +: 6]};
      taken = sch_wr_valid[bank] === 1'b1 && sch_wr_rmw[bank] === sch_wgnt_rmw;
      grant_count++;
      if (taken && previous_taken_last[bank])
        fresh_grants++;
      if (taken && !sch_wgnt_rmw && cycle - last_write_bank_cycle[bank] == 2)
        same_bank_writes++;
      if (taken && !sch_wgnt_rmw)
        last_write_bank_cycle[bank] = cycle;
      if (trace)
        $display("trace %0d: grant bank %0d rmw %b, burst %07h, taken %b", cycle, bank, sch_wgnt_rmw, burst, taken);
      if (taken) begin
        previous_taken[bank] = 1'b1;
        pending_peak_before[bank] = pending_peak_last[bank];
        pending_peak_last[bank] = partition_pending[bank[1:0]];
      end
      if (!taken)
        count_unordered(REG_COUNT_IGNORED_GRANT, cycle);
      if (!sch_wgnt_rmw) begin
        write_expects.push_back('{grant_cycle: cycle, burst: burst, taken: taken,
                                  either: reset_start > 0 && cycle >= reset_start && cycle <= reset_start + 1,
                                  fold: taken ? model_fold : port_fold[bank]});
      end else begin
        phy_issue(taken ? ISSUE_RMW : ISSUE_DISCARD, burst, -1, in_reset);
      end
    end

    // Read grants
    if (sch_rgnt_valid) begin
      if (reads_taken.size() == 1 && sch_rd_valid === 1'b1 && sch_rd_ready)
        prompt_reads++;
      if (reads_taken.size() > 0) begin
        read = reads_taken.pop_front();
        if (read.stray || in_reset) begin
          count_unordered(REG_COUNT_IGNORED_GRANT, cycle);
          phy_issue(ISSUE_DISCARD, read.burst, -1, 1);
        end else begin
          phy_issue(ISSUE_READ, read.burst, read.response_id, 0, read.fault_id);
        end
      end else begin
        count_unordered(REG_COUNT_IGNORED_GRANT, cycle);
        phy_issue(ISSUE_DISCARD, 25'h0, -1, 1);
      end
    end

    // Offers after reset
    if (!in_reset && cycle >= reset_end && sch_idle === 1'b1)
      offers_allowed = 1;

    previous_valid = sch_wr_valid;
    previous_rmw = sch_wr_rmw;
    previous_urgent = sch_wr_urgent;
    previous_rank = sch_wr_rank;
    previous_row = sch_wr_row;
    previous_col = sch_wr_col;
    previous_read_valid = sch_rd_valid === 1'b1;
    previous_read_ready = sch_rd_ready;
    previous_read_burst = read_burst;
  endfunction

  // The candidate now on the port was picked after the grant before the bank's last one, because a
  // bank keeps at most two candidates offered. Its urgent flag is checked where that window leaves
  // no doubt.
  function automatic void check_new_candidate(int b, logic [24:0] burst);
    bit waits;
    int waited;
    waits = read_pending(burst);
    if (first_offer[b] < 0)
      first_offer[b] = cycle;
    if (offers_before.exists(burst)) begin
      waited = offers[b] - offers_before[burst];
      if (waited > offer_wait_max)
        offer_wait_max = waited;
      offer_waits_seen++;
      if (waited > WRITE_BUFFER_DEPTH + 16)
        fail($sformatf("bank %0d offers burst %07h after %0d other candidates since its write", b, burst, waited));
      offers_before.delete(burst);
    end
    offers[b]++;
    if (trace)
      $display("trace %0d: candidate bank %0d burst %07h rmw %b urgent %b, read waiting %b, entries in use at most %0d",
               cycle, b, burst, sch_wr_rmw[b], sch_wr_urgent[b], waits, pending_peak_before[b]);
    if ($isunknown({sch_wr_rmw[b], sch_wr_urgent[b]}))
      fail($sformatf("candidate of bank %0d has an unknown rmw or urgent flag", b));
    if (offers_barred[b])
      fail($sformatf("bank %0d offers burst %07h in cycle %0d while the read taken before its write is held unissued",
                     b, burst, cycle));
    if (flush_floor.exists(burst) && cycle < flush_floor[burst])
      fail($sformatf("bank %0d offers burst %07h in cycle %0d, %0d cycles after its last write was taken, earlier than 3Q + 1 = %0d",
                     b, burst, cycle, cycle - (flush_floor[burst] - flush_floor_cycles), flush_floor_cycles));
    if (urgent_expected[b] >= 0 && cycle <= urgent_until) begin
      urgent_checks++;
      if (sch_wr_urgent[b] !== 1'(urgent_expected[b]))
        fail($sformatf("candidate of bank %0d for burst %07h has urgent %b, expected %0d", b, burst,
                       sch_wr_urgent[b], urgent_expected[b]));
    end else if (!waits && pending_peak_before[b] <= WRITE_BUFFER_DEPTH - 4) begin
      urgent_checks++;
      if (sch_wr_urgent[b] !== 1'b0)
        fail($sformatf("candidate of bank %0d for burst %07h is urgent with no read waiting and at most %0d entries in use",
                       b, burst, pending_peak_before[b]));
    end
    if (sch_wr_urgent[b] === 1'b1)
      urgent_seen++;
  endfunction

  function automatic void monitor_dfi_read();
    issue_t item;
    case (phy_driven)
      PHY_FAULT, PHY_STRAY:
        count_unordered(REG_COUNT_DISCARDED, cycle);
      PHY_HALF0:
        phy_first_cycle = cycle;
      PHY_HALF1: begin
        item = phy_queue.pop_front();
        complete_issue(item, phy_first_cycle, cycle);
      end
      default: ;
    endcase
  endfunction

  function automatic void monitor_host_request();
    response_t   response;
    logic [24:0] burst;
    int          index;
    if (!checks_on)
      return;
    if (host_req_valid && host_req_ready !== 1'b1)
      host_stall_cycles++;
    if (!(host_req_valid && host_req_ready === 1'b1))
      return;
    host_busy = 0;
    request_cycle = cycle;
    response.kind = RESPONSE_READ;
    response.tag = host_req_tag;
    response.position = request_sequence;
    response.accept_cycle = cycle;
    response.burst = burst_of(host_req_addr);
    response.resolved = 0;
    response.data_corrected = '0;
    response.status_corrected = 2'b00;
    response.data_raw = '0;
    response.status_raw = 2'b00;
    response.correct_at_accept = model_correct;
    response.correct_either = 0;
    response.golden = '0;
    response.golden_known = 0;
    response.register_index = 0;
    response.register_at_accept = 32'h0;
    response.expect_given = host_current.expect_given;
    response.expect_value = host_current.expect_value;
    response.expect_status_given = host_current.expect_status_given;
    response.expect_status = host_current.expect_status;
    burst = burst_of(host_req_addr);
    if (trace)
      $display("trace %0d: request op %b addr %08h be %04h tag %02h", cycle, host_req_op, host_req_addr, host_req_be, host_req_tag);
    case (host_req_op)
      OP_WRITE: begin
        fold_locked = 1;
        if (host_req_addr[31:30] != 2'b00) begin
          count_ordered(REG_COUNT_REJECTED, request_sequence);
          log_rejection(host_req_addr, request_sequence);
        end else begin
          golden_write(burst, host_req_addr[4], host_req_wdata, host_req_be);
          written_since_reset[burst] = 1;
          if (host_req_be != 16'h0)
            set_pending(burst, (pending_beats.exists(burst) ? pending_beats[burst] : 0) + 1);
          if (host_req_be != 16'h0 && flush_floor_cycles > 0)
            flush_floor[burst] = cycle + flush_floor_cycles;
          if (offer_waits_on && host_req_addr[4] && host_req_be == 16'hFFFF)
            offers_before[burst] = offers[burst[23:21]];
          if (measure_writes) begin
            if (write_beats == 0)
              write_first = cycle;
            write_last = cycle;
            write_beats++;
          end
        end
      end
      OP_READ: begin
        if (host_req_addr[31:30] != 2'b00) begin
          count_ordered(REG_COUNT_REJECTED, request_sequence);
          log_rejection(host_req_addr, request_sequence);
          response.kind = RESPONSE_REJECTED;
          response.resolved = 1;
          responses[response_tail] = response;
          response_tail++;
        end else begin
          response.golden = golden_of(burst);
          response.golden_known = known(burst);
          partition_reads[burst[22:21]]++;
          responses[response_tail] = response;
          reads_waiting.push_back('{burst: burst, response_id: response_tail, stray: 0,
                                    fault_id: host_current.fault_id});
          response_tail++;
        end
      end
      OP_CONFIG_WRITE: begin
        index = int'(host_req_addr[7:2]);
        if (index == REG_CONTROL) begin
          if (model_correct != host_req_wdata[0])
            for (int id = response_head; id < response_tail; id++)
              if (responses.exists(id) && responses[id].kind == RESPONSE_READ)
                responses[id].correct_either = 1;
          model_correct = host_req_wdata[0];
          if (!fold_locked)
            model_fold = host_req_wdata[1];
        end else if (index == REG_INJECT) begin
          if (model_inject != 8'h00)
            inject_previous = model_inject;
          model_inject = host_req_wdata[7:0];
          inject_cycle = cycle;
          inject_position = request_sequence;
          inject_effective = 32'h7FFF_FFFF;
        end else if (index == REG_FLUSH_DELAY) begin
          model_flush_delay = host_req_wdata[7:0];
        end
      end
      OP_CONFIG_READ: begin
        index = int'(host_req_addr[7:2]);
        response.kind = RESPONSE_CONFIG;
        response.register_index = index;
        response.resolved = 1;
        if (index == REG_CONTROL)
          response.register_at_accept = {30'h0, model_fold, model_correct};
        else if (index == REG_INJECT)
          response.register_at_accept = {24'h0, model_inject};
        else if (index == REG_FLUSH_DELAY)
          response.register_at_accept = {24'h0, model_flush_delay};
        config_reads_pending.push_back(response_tail);
        responses[response_tail] = response;
        response_tail++;
      end
      default: ;
    endcase
    request_sequence++;
  endfunction

  function automatic void monitor_host_response();
    response_t    expected;
    logic [127:0] data;
    logic [1:0]   status;
    logic         last;
    bit           matched;
    string        reason;
    if (!checks_on)
      return;
    if (response_stalled && !(in_reset && cycle >= reset_start + 2)) begin
      if (host_rsp_valid !== 1'b1 || host_rsp_tag !== stalled_tag || host_rsp_data !== stalled_data
          || host_rsp_status !== stalled_status || host_rsp_last !== stalled_last)
        fail("response beat changed or withdrawn before host_rsp_ready");
    end
    if (trace)
      $display("trace %0d: response port valid %b ready %b", cycle, host_rsp_valid, host_rsp_ready);
    // The port may refill for a few cycles after host_rsp_ready was low, so an idle cycle between
    // the beats of a read counts only when host_rsp_ready was high in the four cycles before it.
    if (response_second_owed && host_rsp_ready && host_rsp_valid !== 1'b1 && !in_reset
        && cycle - last_response_stall > 4)
      fail("second beat of a read does not follow the first while host_rsp_ready stays high");
    if (!host_rsp_ready)
      last_response_stall = cycle;
    response_second_owed = response_second_owed && !(host_rsp_valid === 1'b1 && host_rsp_ready) && !in_reset;
    response_stalled = host_rsp_valid === 1'b1 && !host_rsp_ready;
    stalled_tag = host_rsp_tag;
    stalled_data = host_rsp_data;
    stalled_status = host_rsp_status;
    stalled_last = host_rsp_last;
    if (!(host_rsp_valid === 1'b1 && host_rsp_ready))
      return;
    if (trace)
      $display("trace %0d: response beat tag %02h status %b last %b", cycle, host_rsp_tag, host_rsp_status, host_rsp_last);

    if (measure_reads) begin
      if (read_beats == 0)
        read_first = cycle;
      read_last = cycle;
      read_beats++;
    end
    if (reference_beats.size() > 0) begin
      if (host_rsp_data !== reference_beats[0].data || host_rsp_tag !== reference_beats[0].tag
          || host_rsp_status !== reference_beats[0].status || host_rsp_last !== reference_beats[0].last)
        fail($sformatf("response beat tag %02h status %b last %b data %h, the reference model gives tag %02h status %b last %b data %h",
                       host_rsp_tag, host_rsp_status, host_rsp_last, host_rsp_data, reference_beats[0].tag,
                       reference_beats[0].status, reference_beats[0].last, reference_beats[0].data));
      void'(reference_beats.pop_front());
    end
    if (response_head == response_tail) begin
      fail($sformatf("response beat with tag %02h and no request waiting for it", host_rsp_tag));
      return;
    end
    expected = responses[response_head];
    if (inject_effective == 32'h7FFF_FFFF && expected.position > inject_position)
      inject_effective = cycle;
    if (host_rsp_tag !== expected.tag)
      fail($sformatf("response tag %02h, expected %02h", host_rsp_tag, expected.tag));
    case (expected.kind)
      RESPONSE_READ: begin
        last = response_beat == 1;
        if (!expected.resolved) begin
          fail($sformatf("response to the read of burst %07h before its DFI data", expected.burst));
        end else begin
          matched = 0;
          if (expected.correct_either || expected.correct_at_accept)
            if (host_rsp_data === expected.data_corrected[128*response_beat +: 128] && host_rsp_status === expected.status_corrected)
              matched = 1;
          if (expected.correct_either || !expected.correct_at_accept)
            if (host_rsp_data === expected.data_raw[128*response_beat +: 128] && host_rsp_status === expected.status_raw)
              matched = 1;
          data = expected.correct_at_accept ? expected.data_corrected[128*response_beat +: 128] : expected.data_raw[128*response_beat +: 128];
          status = expected.correct_at_accept ? expected.status_corrected : expected.status_raw;
          if (!matched)
            fail($sformatf("read of burst %07h, half %0d: got status %b data %h, expected status %b data %h",
                           expected.burst, response_beat, host_rsp_status, host_rsp_data, status, data));
          for (int w = 0; w < 2; w++)
            if (expected.golden_words[2*response_beat + w]
                && host_rsp_data[64*w +: 64] !== expected.golden[128*response_beat + 64*w +: 64])
              fail($sformatf("read of burst %07h, word %0d: data %016h differs from the writes taken before it, %016h",
                             expected.burst, 2*response_beat + w, host_rsp_data[64*w +: 64],
                             expected.golden[128*response_beat + 64*w +: 64]));
          if (expected.expect_status_given && host_rsp_status !== expected.expect_status)
            fail($sformatf("read of burst %07h: status %b, the run expects %b", expected.burst, host_rsp_status, expected.expect_status));
        end
        if (host_rsp_last !== last)
          fail($sformatf("read response beat %0d has last = %b", response_beat, host_rsp_last));
        response_second_owed = !last;
      end
      RESPONSE_REJECTED: begin
        last = response_beat == 1;
        if (host_rsp_data !== '0 || host_rsp_status !== STATUS_REJECTED || host_rsp_last !== last)
          fail($sformatf("rejected read beat %0d: status %b last %b data %h", response_beat, host_rsp_status, host_rsp_last, host_rsp_data));
        response_second_owed = !last;
      end
      RESPONSE_CONFIG: begin
        last = 1;
        if (config_reads_pending.size() > 0)
          void'(config_reads_pending.pop_front());
        foreach (log_records[i])
          if (log_records[i].wait_id == response_head) begin
            log_records[i].cycle = cycle;
            log_records[i].wait_id = -1;
          end
        if (host_rsp_status !== STATUS_CLEAN || host_rsp_last !== 1'b1 || host_rsp_data[127:32] !== '0)
          fail($sformatf("configuration read of index %0d: status %b last %b upper data %h",
                         expected.register_index, host_rsp_status, host_rsp_last, host_rsp_data[127:32]));
        if (!register_matches(expected, host_rsp_data[31:0], cycle, reason))
          fail($sformatf("configuration read of index %0d gave 0x%08h, %s", expected.register_index, host_rsp_data[31:0], reason));
        if (expected.expect_given && host_rsp_data[31:0] !== expected.expect_value)
          fail($sformatf("configuration read of index %0d gave 0x%08h, the run expects 0x%08h",
                         expected.register_index, host_rsp_data[31:0], expected.expect_value));
      end
      default: ;
    endcase
    if (last) begin
      response_resume = cycle + 1 + response_pause;
      responses.delete(response_head);
      response_head++;
      response_beat = 0;
    end else begin
      response_beat++;
    end
  endfunction

  // DRIVERS
  always @(negedge clk) begin
    if (!finishing) begin
      drive_host();
      drive_scheduler();
      drive_phy();
      drive_link();
    end
    -> driven;
  end

  function automatic void drive_host();
    host_rsp_ready = chance(response_ready_percent) && cycle >= response_resume;
    if (host_busy)
      return;
    if (host_gap > 0) begin
      host_gap--;
      host_req_valid = 1'b0;
    end else if (host_enabled && host_queue.size() > 0) begin
      host_current = host_queue.pop_front();
      host_req_valid = 1'b1;
      host_req_op = host_current.op;
      host_req_addr = host_current.addr;
      host_req_wdata = host_current.wdata;
      host_req_be = host_current.be;
      host_req_tag = host_current.tag;
      host_busy = 1;
      host_gap = chance(host_gap_percent) ? random_range(1, host_gap_max) : 0;
    end else begin
      host_req_valid = 1'b0;
    end
    if (!host_req_valid) begin
      host_req_op = 2'(random_below(4));
      host_req_addr = 32'(random64());
      host_req_wdata = random128();
      host_req_be = 16'(random_below(65536));
      host_req_tag = 8'(random_below(256));
    end
  endfunction

  function automatic void drive_scheduler();
    int         now;
    logic [7:0] valid_now;
    bit         read_now;
    int         available;
    bit         read_type;
    bit         done;
    bit         write_ok;
    int         outstanding;
    int         choices[$];
    int         pick;
    action_t    action;
    logic [7:0] seen;
    logic [7:0] seen_rmw;
    now = cycle;
    for (int b = 0; b < 8; b++)
      valid_now[b] = sch_wr_valid[b] === 1'b1;
    sch_wgnt_valid = 1'b0;
    sch_wgnt_rmw = 1'b0;
    sch_wgnt_bank = 3'(random_below(8));
    sch_rgnt_valid = 1'b0;
    sch_rd_ready = chance(sched_ready_percent) && sched_enabled;
    outstanding = phy_queue.size();
    write_ok = now - last_write_grant >= sched_write_spacing;
    read_type = 0;
    done = 0;

    // Directed actions
    while (sched_actions.size() > 0 && sched_actions[0].deadline > 0 && now > sched_actions[0].deadline)
      void'(sched_actions.pop_front());
    if (sched_actions.size() > 0) begin
      action = sched_actions[0];
      case (action.kind)
        ACTION_WRITE_EMPTY:
          if (!valid_now[action.bank] && now - last_write_grant >= 2) begin
            sch_wgnt_valid = 1'b1;
            sch_wgnt_bank = action.bank;
            done = 1;
          end
        ACTION_WRITE_ANY:
          if (now - last_write_grant >= 2) begin
            sch_wgnt_valid = 1'b1;
            sch_wgnt_bank = action.bank;
            done = 1;
          end
        ACTION_WRITE_TAKE:
          if (valid_now[action.bank] && sch_wr_rmw[action.bank] === 1'b0 && now - last_write_grant >= 2) begin
            sch_wgnt_valid = 1'b1;
            sch_wgnt_bank = action.bank;
            done = 1;
          end
        ACTION_WRONG_RMW:
          if (valid_now[action.bank]) begin
            if (sch_wr_rmw[action.bank] === 1'b1 && !action.write_only && now - last_write_grant >= 2) begin
              sch_wgnt_valid = 1'b1;
              sch_wgnt_bank = action.bank;
              sch_wgnt_rmw = 1'b0;
              done = 1;
            end else if (sch_wr_rmw[action.bank] === 1'b0 && outstanding < sched_max_outstanding) begin
              sch_wgnt_valid = 1'b1;
              sch_wgnt_bank = action.bank;
              sch_wgnt_rmw = 1'b1;
              read_type = 1;
              done = 1;
            end
          end
        ACTION_READ_EMPTY: begin
          sch_rd_ready = 1'b0;
          if (reads_taken.size() == 0 && outstanding < sched_max_outstanding) begin
            sch_rgnt_valid = 1'b1;
            read_type = 1;
            done = 1;
          end
        end
        ACTION_READ_ANY:
          if (outstanding < sched_max_outstanding) begin
            sch_rgnt_valid = 1'b1;
            read_type = 1;
            done = 1;
          end
        default: ;
      endcase
      if (done)
        void'(sched_actions.pop_front());
    end
    read_now = sch_rd_valid === 1'b1 && sch_rd_ready;
    available = reads_taken.size() + (read_now ? 1 : 0);

    // A registered scheduler sees the ports of the previous cycle. A candidate seen there is still on
    // the port unless it was granted in that cycle, and a read is known only once it was taken.
    for (int b = 0; b < 8; b++) begin
      seen[b] = (sched_registered ? previous_valid[b] === 1'b1 && !previous_taken[b] : valid_now[b]) && !sched_write_hold[b];
      seen_rmw[b] = sched_registered ? previous_rmw[b] === 1'b1 : sch_wr_rmw[b] === 1'b1;
    end
    if (sched_registered)
      available = reads_taken.size();

    // Normal grants
    if (!done && sched_enabled && now >= sched_hold_until) begin
      if (write_ok && chance(sched_grant_percent)) begin
        if (sched_prefer_same_bank && seen[last_grant_bank] && !seen_rmw[last_grant_bank])
          choices.push_back(int'(last_grant_bank));
        else
          for (int b = 0; b < 8; b++)
            if (seen[b] && !seen_rmw[b])
              choices.push_back(b);
        if (choices.size() > 0) begin
          pick = choices[random_below(choices.size())];
          sch_wgnt_valid = 1'b1;
          sch_wgnt_bank = 3'(pick);
          sch_wgnt_rmw = 1'b0;
        end
      end
      if (!sch_wgnt_valid && outstanding < sched_max_outstanding && chance(sched_grant_percent)) begin
        choices.delete();
        if (sched_prefer_same_bank && seen[last_grant_bank] && seen_rmw[last_grant_bank])
          choices.push_back(int'(last_grant_bank));
        else
          for (int b = 0; b < 8; b++)
            if (seen[b] && seen_rmw[b])
              choices.push_back(b);
        if (choices.size() > 0 && !(available > 0 && chance(50))) begin
          pick = choices[random_below(choices.size())];
          sch_wgnt_valid = 1'b1;
          sch_wgnt_bank = 3'(pick);
          sch_wgnt_rmw = 1'b1;
          read_type = 1;
        end
      end
      if (!read_type && !sched_read_hold && available > 0 && outstanding < sched_max_outstanding
          && chance(sched_read_percent)) begin
        sch_rgnt_valid = 1'b1;
        read_type = 1;
      end
    end

    if (sch_wgnt_valid) begin
      last_grant_bank = sch_wgnt_bank;
      if (!sch_wgnt_rmw)
        last_write_grant = now;
    end
    sch_idle = !idle_hold && reads_taken.size() == 0 && !read_now && phy_queue.size() == 0 && !read_type
               && sched_actions.size() == 0 && valid_now == 8'h00;
  endfunction

  function automatic void drive_phy();
    issue_t item;
    int     slot;
    phy_driven = PHY_IDLE;
    dfi_rddata_valid_w0 = 1'b0;
    dfi_rddata_valid_w1 = 1'b0;
    dfi_rddata_w0 = random64();
    dfi_rddata_w1 = random64();
    dfi_rddata_ecc_w0 = 8'(random_below(256));
    dfi_rddata_ecc_w1 = 8'(random_below(256));
    if (phy_hold || rst_n !== 1'b1)
      return;
    if (phy_second_owed) begin
      if (chance(phy_gap_percent))
        return;
      item = phy_queue[0];
      phy_driven = PHY_HALF1;
      phy_second_owed = 0;
      slot = 2;
    end else if (phy_fault_cycles > 0 && chance(30)) begin
      phy_fault_cycles--;
      phy_driven = PHY_FAULT;
      if (chance(50))
        dfi_rddata_valid_w0 = 1'b1;
      else
        dfi_rddata_valid_w1 = 1'b1;
      return;
    end else if (phy_queue.size() > 0 && cycle >= phy_queue[0].issue_cycle + phy_latency + phy_queue[0].extra_delay
                 && !chance(phy_gap_percent)) begin
      item = phy_queue[0];
      phy_driven = PHY_HALF0;
      phy_second_owed = 1;
      slot = 0;
    end else if (phy_stray_cycles > 0 && phy_queue.size() == 0) begin
      phy_stray_cycles--;
      phy_driven = PHY_STRAY;
      dfi_rddata_valid_w0 = 1'b1;
      dfi_rddata_valid_w1 = 1'b1;
      return;
    end else begin
      return;
    end
    dfi_rddata_valid_w0 = 1'b1;
    dfi_rddata_valid_w1 = 1'b1;
    {dfi_rddata_ecc_w0, dfi_rddata_w0} = item.replace[slot] ? item.replacement[72*slot +: 72]
                                         : item.stored[72*item.order[2*slot +: 2] +: 72] ^ item.flips[72*slot +: 72];
    {dfi_rddata_ecc_w1, dfi_rddata_w1} = item.replace[slot+1] ? item.replacement[72*(slot+1) +: 72]
                                         : item.stored[72*item.order[2*(slot+1) +: 2] +: 72] ^ item.flips[72*(slot+1) +: 72];
  endfunction

  function automatic void drive_link();
    if (!link_busy && link_enabled && !powering_on && chance(link_valid_percent)) begin
      link_in_valid = 1'b1;
      link_in_data = {32'(link_sequence), random64(), random64()[39:0]};
      link_sequence++;
      link_busy = 1;
    end else if (!link_busy) begin
      link_in_valid = 1'b0;
      link_in_data = {random64(), random64(), 8'(random_below(256))};
    end
    link_out_ready = chance(link_ready_percent) | powering_on;
  endfunction

  // REQUESTS
  function automatic void send(logic [1:0] op, logic [31:0] addr, logic [127:0] wdata, logic [15:0] be);
    request_t request;
    request.op = op;
    request.addr = addr;
    request.wdata = wdata;
    request.be = be;
    request.tag = next_tag;
    request.expect_given = 0;
    request.expect_value = 32'h0;
    request.expect_status_given = 0;
    request.expect_status = 2'b00;
    request.fault_id = -1;
    if (op == OP_READ && addr[31:30] == 2'b00 && read_faults.size() > 0) begin
      request.fault_id = read_fault_table.size();
      read_fault_table.push_back(read_faults.pop_front());
    end
    next_tag++;
    host_queue.push_back(request);
  endfunction

  function automatic void write_beat(logic [24:0] burst, logic half, logic [127:0] data, logic [15:0] be);
    send(OP_WRITE, host_address(burst, half), data, be);
  endfunction

  function automatic void write_burst(logic [24:0] burst, logic [255:0] data);
    write_beat(burst, 1'b0, data[127:0], 16'hFFFF);
    write_beat(burst, 1'b1, data[255:128], 16'hFFFF);
  endfunction

  function automatic void read_burst(logic [24:0] burst);
    send(OP_READ, host_address(burst, 1'b0) | 32'(random_below(32)), random128(), 16'(random_below(65536)));
  endfunction

  function automatic void read_expect(logic [24:0] burst, logic [1:0] status);
    read_burst(burst);
    host_queue[$].expect_status_given = 1;
    host_queue[$].expect_status = status;
  endfunction

  function automatic void config_write(int index, logic [31:0] value);
    send(OP_CONFIG_WRITE, {random64()[23:0], 6'(index), 2'(random_below(4))}, {random64(), random64()[31:0], value}, 16'hFFFF);
  endfunction

  function automatic void config_read(int index);
    send(OP_CONFIG_READ, {random64()[23:0], 6'(index), 2'(random_below(4))}, random128(), 16'h0000);
  endfunction

  function automatic void config_expect(int index, logic [31:0] value);
    config_read(index);
    host_queue[$].expect_given = 1;
    host_queue[$].expect_value = value;
  endfunction

  function automatic logic [24:0] random_burst(int bank);
    return make_burst(1'(random_below(2)), bank < 0 ? 3'(random_below(8)) : 3'(bank), 15'(random_below(32768)), 6'(random_below(64)));
  endfunction

  function automatic fault_t no_fault();
    fault_t fault;
    fault.flips = '0;
    fault.source_xor = '0;
    fault.order = 8'hE4;
    fault.replace = 4'h0;
    fault.replacement = '0;
    return fault;
  endfunction

  function automatic fault_t flip_fault(int word_a, int bit_a, int word_b = -1, int bit_b = 0);
    fault_t fault;
    fault = no_fault();
    fault.flips[72*word_a + bit_a] = 1'b1;
    if (word_b >= 0)
      fault.flips[72*word_b + bit_b] ^= 1'b1;
    return fault;
  endfunction

  function automatic fault_t address_fault(logic [24:0] difference);
    fault_t fault;
    fault = no_fault();
    fault.source_xor = difference;
    return fault;
  endfunction

  // WAITING
  function automatic void dump_state();
    $display("state: host queue %0d busy %0b valid %b ready %b, responses owed %0d, reads waiting %0d taken %0d",
             host_queue.size(), host_busy, host_req_valid, host_req_ready, response_tail - response_head,
             reads_waiting.size(), reads_taken.size());
    $display("state: candidates %b rmw %b, read offer %b ready %b, issues owed %0d, write bursts owed %0d, actions %0d, idle %b",
             sch_wr_valid, sch_wr_rmw, sch_rd_valid, sch_rd_ready, phy_queue.size(), write_expects.size(),
             sched_actions.size(), sch_idle);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int start;
    start = cycle;
    while (host_queue.size() > 0 || host_busy) begin
      if (cycle - start > limit) begin
        fail($sformatf("host requests not taken after %0d cycles (%0d queued)", limit, host_queue.size()));
        dump_state();
        end_run();
      end
      step();
    end
  endtask

  task automatic wait_queue_below(int size, int limit = 20000);
    int start;
    start = cycle;
    while (host_queue.size() >= size) begin
      if (cycle - start > limit) begin
        fail($sformatf("host requests not taken after %0d cycles (%0d queued)", limit, host_queue.size()));
        dump_state();
        end_run();
      end
      step();
    end
  endtask

  task automatic wait_responses(int limit = 20000);
    int start;
    wait_sent(limit);
    start = cycle;
    while (response_head != response_tail) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d responses missing after %0d cycles", response_tail - response_head, limit));
        dump_state();
        end_run();
      end
      step();
    end
  endtask

  function automatic void report_undrained();
    logic [24:0] burst;
    if (golden.first(burst) != 0)
      do begin
        if (known(burst) && version_written[burst] != latest_version(burst)
            && versions[burst][$] !== versions[burst][version_written[burst] - version_base[burst]])
          $display("state: burst %07h has version %0d in the DRAM of %0d taken", burst, version_written[burst],
                   latest_version(burst));
      end while (golden.next(burst) != 0);
  endfunction

  function automatic int undrained();
    logic [24:0] burst;
    int          count;
    count = 0;
    if (golden.first(burst) != 0)
      do begin
        if (known(burst) && version_written[burst] != latest_version(burst)
            && versions[burst][$] !== versions[burst][version_written[burst] - version_base[burst]])
          count++;
      end while (golden.next(burst) != 0);
    return count;
  endfunction

  task automatic wait_drained(int limit = 20000);
    int start;
    int quiet;
    wait_responses(limit);
    start = cycle;
    quiet = 0;
    // Writes to a burst whose content is no longer tracked show only as candidates, and a partial
    // entry shows only after its flush delay, so the quiet spell outlasts that delay.
    while (quiet < int'(model_flush_delay) + 48) begin
      if (phy_queue.size() == 0 && !phy_second_owed && write_expects.size() == 0 && !write_second_owed
          && sch_wr_valid === 8'h00 && sch_rd_valid === 1'b0 && reads_taken.size() == 0 && fill_bad.num() == 0
          && sched_actions.size() == 0 && response_head == response_tail)
        quiet++;
      else
        quiet = 0;

      // The golden memory is scanned only at the end of a quiet spell, because the scan is long.
      if (quiet == int'(model_flush_delay) + 48 && undrained() != 0)
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d bursts with writes not in the DRAM, %0d issues owed, candidates %b",
                       limit, undrained(), phy_queue.size(), sch_wr_valid));
        dump_state();
        report_undrained();
        end_run();
      end
      step();
    end
  endtask

  // Every burst with known content must read back from the DRAM as the host wrote it.
  function automatic void check_dram();
    logic [24:0] burst;
    logic [71:0] stored;
    decoded_t    decoded;
    if (golden.first(burst) != 0)
      do begin
        if (known(burst))
          for (int w = 0; w < 4; w++) begin
            stored = dram_word(burst, 2'(w));
            decoded = decode_word(stored, 2'(w), burst, model_fold);
            if (stored[63:0] !== golden[burst][64*w +: 64] && decoded.syndrome != POISON)
              fail($sformatf("DRAM word %0d of burst %07h is %016h, the host wrote %016h",
                             w, burst, stored[63:0], golden[burst][64*w +: 64]));
          end
      end while (golden.next(burst) != 0);
  endfunction

  function automatic void expect_poisoned(logic [24:0] burst, logic [3:0] words);
    decoded_t decoded;
    for (int w = 0; w < 4; w++) begin
      decoded = decode_word(dram_word(burst, 2'(w)), 2'(w), burst, model_fold);
      if ((decoded.syndrome == POISON) != words[w])
        fail($sformatf("word %0d of burst %07h has syndrome %02h, poison expected %b", w, burst, decoded.syndrome, words[w]));
    end
  endfunction

  task automatic check_counters();
    for (int index = REG_COUNT_CORRECTED; index <= REG_LOG_COUNT; index++)
      config_read(index);
    for (int index = REG_LOG; index < REG_LOG + 16; index++)
      config_read(index);
    wait_responses();
  endtask

  // SETUP
  function automatic void defaults();
    host_enabled = 1;
    host_gap_percent = 0;
    host_gap_max = 4;
    response_ready_percent = 100;
    response_pause = 0;
    sched_enabled = 1;
    sched_grant_percent = 100;
    sched_read_percent = 100;
    sched_ready_percent = 100;
    sched_prefer_same_bank = 0;
    sched_registered = 1;
    sched_hold_until = 0;
    sched_max_outstanding = 24;
    sched_write_spacing = 2;
    sched_write_hold = 8'h00;
    sched_read_hold = 0;
    idle_hold = 0;
    phy_latency = 12;
    phy_jitter = 0;
    phy_gap_percent = 0;
    phy_stray_cycles = 0;
    phy_fault_cycles = 0;
    phy_hold = 0;
    random_read_fault_percent = 0;
    random_fill_fault_percent = 0;
    link_enabled = 1;
    link_valid_percent = 20;
    link_ready_percent = 80;
  endfunction

  function automatic void initialize();
    cycle = 0;
    cycle_limit = 200000;
    zero_power_up = 0;
    error_count = 0;
    checks_on = 0;
    finishing = 0;
    model_correct = 1'b1;
    model_fold = 1'b1;
    fold_locked = 0;
    model_inject = 8'h00;
    inject_previous = 8'h00;
    inject_cycle = 0;
    inject_effective = 0;
    inject_position = 0;
    model_flush_delay = 8'd32;
    host_busy = 0;
    host_gap = 0;
    next_tag = 8'h00;
    request_sequence = 0;
    request_cycle = 0;
    host_stall_cycles = 0;
    response_head = 0;
    response_tail = 0;
    response_beat = 0;
    response_stalled = 0;
    response_second_owed = 0;
    last_response_stall = 0;
    response_resume = 0;
    last_write_grant = -100;
    last_grant_bank = 3'd0;
    previous_valid = 8'h00;
    previous_taken = 8'h00;
    previous_rmw = 8'h00;
    previous_urgent = 8'h00;
    previous_rank = 8'h00;
    previous_row = '0;
    previous_col = '0;
    previous_read_valid = 0;
    previous_read_ready = 0;
    previous_read_burst = '0;
    read_fields_defined = 0;
    offers_allowed = 0;
    grant_count = 0;
    fresh_grants = 0;
    same_bank_writes = 0;
    prompt_reads = 0;
    previous_taken_last = 8'h00;
    previous_fields_defined = 8'h00;
    port_fold = 8'hFF;
    for (int b = 0; b < 8; b++) begin
      last_write_bank_cycle[b] = -100;
      pending_peak_last[b] = 0;
      pending_peak_before[b] = 0;
      urgent_expected[b] = -1;
      offers_barred[b] = 0;
      offers[b] = 0;
      first_offer[b] = 0;
    end
    offer_waits_on = 0;
    offer_wait_max = 0;
    offer_waits_seen = 0;
    flush_floor_cycles = 0;
    for (int p = 0; p < 4; p++) begin
      partition_pending[p] = 0;
      partition_reads[p] = 0;
    end
    urgent_until = 0;
    urgent_checks = 0;
    urgent_seen = 0;
    phy_driven = PHY_IDLE;
    phy_second_owed = 0;
    phy_first_cycle = 0;
    write_second_owed = 0;
    write_first_half = '0;
    grant_latency_max = 0;
    written_bursts = 0;
    poison_bursts = 0;
    in_reset = 0;
    reset_start = 0;
    reset_end = 0;
    reset_dropped = 1;
    counting_on = 0;
    counting_since = 0;
    ready_risen = 0;
    powering_on = 0;
    idle_after_reset = -1;
    host_opens = 0;
    link_busy = 0;
    link_sequence = 0;
    link_received = 0;
    link_clean = 0;
    link_min = 1000000;
    link_max = 0;
    last_link_ready_low = -1;
    link_stalled = 0;
    link_stalled_data = '0;
    measure_writes = 0;
    write_beats = 0;
    write_first = 0;
    write_last = 0;
    measure_reads = 0;
    read_beats = 0;
    read_first = 0;
    read_last = 0;
    defaults();

    rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_op = 2'b00;
    host_req_addr = 32'h0;
    host_req_wdata = '0;
    host_req_be = 16'h0;
    host_req_tag = 8'h0;
    host_rsp_ready = 1'b0;
    sch_wgnt_valid = 1'b0;
    sch_wgnt_bank = 3'd0;
    sch_wgnt_rmw = 1'b0;
    sch_rd_ready = 1'b0;
    sch_rgnt_valid = 1'b0;
    sch_idle = 1'b1;
    dfi_rddata_valid_w0 = 1'b0;
    dfi_rddata_valid_w1 = 1'b0;
    dfi_rddata_w0 = '0;
    dfi_rddata_w1 = '0;
    dfi_rddata_ecc_w0 = '0;
    dfi_rddata_ecc_w1 = '0;
    link_in_valid = 1'b0;
    link_in_data = '0;
    link_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // Power-on reset is held for 20 cycles with no grant, as the pipelines that reset does not clear need.
  // The crossing bus is not reset, so it is emptied with link_in_valid low and link_out_ready high
  // meanwhile, and its outputs count only from the end of the reset.
  task automatic power_on();
    powering_on = 1;
    rst_n = 1'b0;
    step(20);
    powering_on = 0;
    rst_n = 1'b1;
    step(2);
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  // RUNS
  // RUN STEPS
  function automatic logic [15:0] random_enables();
    case (random_below(20))
      0:          return 16'h0000;
      1, 2:       return 16'h1 << random_below(16);
      3, 4:       return 16'h00FF << (8 * random_below(2));
      5, 6, 7, 8: return 16'(random_below(65536));
      default:    return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [24:0] port_burst(int bank);
    return {sch_wr_rank[bank], 3'(bank), sch_wr_row[15*bank +: 15], sch_wr_col[6*bank +: 6]};
  endfunction

  task automatic wait_candidate(int bank, logic rmw, int limit = 2000);
    int start;
    start = cycle;
    while (!(sch_wr_valid[bank] === 1'b1 && sch_wr_rmw[bank] === rmw)) begin
      if (cycle - start > limit) begin
        fail($sformatf("no candidate with rmw %b on bank %0d after %0d cycles", rmw, bank, limit));
        end_run();
      end
      step();
    end
  endtask

  task automatic wait_host_stalled(int length, int limit = 5000);
    int start;
    int stalled;
    start = cycle;
    stalled = 0;
    while (stalled < length) begin
      stalled = host_busy && host_req_ready !== 1'b1 ? stalled + 1 : 0;
      if (cycle - start > limit) begin
        fail("the host port did not stall");
        end_run();
      end
      step();
    end
  endtask

  task automatic wait_actions(int limit = 2000);
    int start;
    start = cycle;
    while (sched_actions.size() > 0) begin
      if (cycle - start > limit) begin
        fail("scheduler action not carried out");
        end_run();
      end
      step();
    end
  endtask

  task automatic wait_counting(int limit = 200);
    int start;
    start = cycle;
    while (!counting_on) begin
      if (cycle - start > limit) begin
        fail("host_req_ready did not rise after reset");
        end_run();
      end
      step();
    end
  endtask

  function automatic void push_action(action_kind_t kind, int bank, bit write_only = 0, int deadline = 0);
    action_t action;
    action.kind = kind;
    action.bank = 3'(bank);
    action.write_only = write_only;
    action.deadline = deadline;
    sched_actions.push_back(action);
  endfunction

  // Sequences where requests to one burst meet, with the outcome the host must see.
  function automatic void ordering_patterns(int bank_a, int bank_b);
    logic [24:0] burst;
    burst = random_burst(bank_a);
    write_burst(burst, random256());
    read_burst(burst);
    write_burst(burst, random256());
    read_burst(burst);

    burst = random_burst(bank_b);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    read_burst(burst);
    write_beat(burst, 1'b0, random128(), 16'h0FF0);
    read_burst(burst);

    burst = random_burst(bank_a);
    write_beat(burst, 1'b0, random128(), 16'h00FF);
    read_burst(burst);
    write_beat(burst, 1'b1, random128(), 16'hFF00);
    read_burst(burst);

    burst = random_burst(bank_b);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    read_burst(burst);
    write_beat(burst, 1'b1, random128(), 16'hFFFF);
    read_burst(burst);

    burst = random_burst(bank_a);
    write_beat(burst, 1'b1, random128(), 16'h0F0F);
    read_burst(burst);
    write_beat(burst, 1'b1, random128(), 16'hF0F0);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    read_burst(burst);
  endfunction

  task automatic set_flush_delay(int value);
    config_write(REG_FLUSH_DELAY, 32'(value));
    wait_sent();
  endtask

  function automatic void expect_urgent(int value, int last_cycle);
    for (int b = 0; b < 8; b++)
      urgent_expected[b] = value;
    urgent_until = last_cycle;
  endfunction

  function automatic logic [15:0] partial_enables();
    logic [15:0] enables;
    enables = 16'(random_below(65536));
    return enables == 16'hFFFF ? 16'h7FFF : enables;
  endfunction

  task automatic wait_burst_written(logic [24:0] burst, int limit = 3000);
    int start;
    start = cycle;
    while (response_head != response_tail || (pending_beats.exists(burst) && pending_beats[burst] != 0)) begin
      if (cycle - start > limit) begin
        fail($sformatf("writes of burst %07h not drained after %0d cycles", burst, limit));
        dump_state();
        end_run();
      end
      step();
    end
  endtask

  // ENTRY SWEEPS
  // Each sweep puts every entry of a partition through one path, whichever entry the partition
  // allocates next.

  // All entries at once wait for a read taken before their write, and none may be offered until
  // the reads are issued. Each write follows its own read at once, which the lookup resolves by
  // its bypass of the read just decided. With apart, all reads go first, so that every write finds
  // its read in the read ring, in every slot.
  task automatic recorded_read_sweep(int partition, bit apart);
    logic [24:0] bursts[$];
    sched_write_hold = 8'hFF;
    sched_read_hold = 1;
    offers_barred[partition] = 1;
    offers_barred[partition + 4] = 1;
    for (int i = 0; i < WRITE_BUFFER_DEPTH; i++) begin
      bursts.push_back(random_burst(i % 2 == 0 ? partition : partition + 4));
      read_burst(bursts[i]);
      if (!apart)
        write_burst(bursts[i], random256());
    end
    if (apart)
      foreach (bursts[i])
        write_burst(bursts[i], random256());
    wait_sent();
    step(30);
    offers_barred[partition] = 0;
    offers_barred[partition + 4] = 0;
    sched_write_hold = 8'h00;
    sched_read_hold = 0;
    wait_drained();
  endtask

  // Every read slot of every partition holds a read that waits on an entry from 16 up, so that
  // the slot clears only on a grant whose entry number has bit 4 set. The other bank of each
  // partition holds 16 ungranted bursts, which keep the lower entries in use. Each round writes
  // eight bursts per partition and reads each behind its write, which fills the 32 places of the
  // read-address queue, and four rounds pass through the 32 slots.
  localparam int BLOCKED_READ_LIMIT = 1000;

  task automatic upper_entry_reads();
    logic [24:0] bursts[$];
    int          first_read[4];
    int          start;
    int          partition;
    sched_write_hold = 8'hFF;
    for (int i = 0; i < 4 * (WRITE_BUFFER_DEPTH / 2); i++)
      write_burst(random_burst(4 + i % 4), random256());
    wait_sent();
    for (int round = 0; round < 4; round++) begin
      bursts.delete();
      for (int p = 0; p < 4; p++)
        first_read[p] = partition_reads[p];
      for (int i = 0; i < 4 * 8; i++) begin
        bursts.push_back(random_burst(i % 4));
        write_burst(bursts[i], random256());
        read_burst(bursts[i]);
      end
      wait_sent();
      step(8);
      sched_write_hold[3:0] = 4'h0;
      start = cycle;
      while (response_head != response_tail) begin
        if (cycle - start > BLOCKED_READ_LIMIT) begin
          partition = int'(responses[response_head].burst[22:21]);
          for (int i = 0; i < bursts.size(); i++)
            if (bursts[i] == responses[response_head].burst)
              fail($sformatf("read of burst %07h in read slot %0d of partition %0d, which waits on an entry from 16 up, is unanswered %0d cycles after the grants of its write were released",
                             bursts[i], (first_read[partition] + i / 4) % READ_QUEUE_DEPTH, partition,
                             BLOCKED_READ_LIMIT));
          dump_state();
          end_run();
        end
        step();
      end
      sched_write_hold[3:0] = 4'hF;
    end
    sched_write_hold = 8'h00;
    wait_drained();
  endtask

  // Waves of three entries of one burst climb through the table: an offered older entry, a
  // younger one behind it that a read waits on, and a third behind both. Ungranted single-beat
  // fillers in the other bank keep the freed entries in use. With below, a spacer burst is granted
  // just before the second beat, so that the younger entry lands below the older one. Its two-beat
  // bursts would split in a nearly full partition, so those waves stop at 28 entries.
  task automatic older_entry_waves(int partition, bit below);
    logic [24:0] burst;
    int          bank;
    int          filler_bank;
    bank = partition;
    filler_bank = partition + 4;
    set_flush_delay(below ? 255 : 0);
    sched_write_hold = 8'h00;
    sched_write_hold[filler_bank] = 1'b1;
    for (int wave = 0; wave < WRITE_BUFFER_DEPTH - (below ? 6 : 2); wave++) begin
      burst = random_burst(bank);
      sched_write_hold[bank] = 1'b1;

      // A spare read in some waves keeps the slot that the third entry records apart from the
      // entry's own number in its lowest bit.
      if ((partition_reads[partition] % 2) == (wave % 2))
        read_burst(random_burst(filler_bank));
      if (below) begin
        write_burst(random_burst(bank), random256());
        wait_sent();
        wait_candidate(bank, 1'b0);
        write_burst(burst, random256());
        wait_sent();
        push_action(ACTION_WRITE_TAKE, bank);
        wait_actions();
        step(6);
        wait_candidate(bank, 1'b0);
      end else begin
        write_beat(burst, 1'b0, random128(), 16'hFFFF);
        wait_sent();
        wait_candidate(bank, 1'b1);
      end
      write_beat(burst, 1'b1, random128(), partial_enables());
      read_burst(burst);
      write_burst(burst, random256());
      wait_sent();
      step(8);
      sched_write_hold[bank] = 1'b0;
      wait_burst_written(burst);

      write_beat(random_burst(filler_bank), 1'b0, random128(), 16'hFFFF);
      wait_sent();
    end
    sched_write_hold = 8'h00;
    wait_drained();
    set_flush_delay(32);
  endtask

  // Every entry of every partition takes a fill. The half-0 beats come first, so that all entries
  // are in use before any is written, then the half-1 beats. Partial entries of a full partition
  // are eligible at once, and with FLUSH_DELAY at 255 and no reads that is the only reason, so
  // every candidate offered while the grants are held must be urgent. Both banks of a partition
  // can then pick in the same cycle, and the turn alternates every cycle, so their first
  // candidates reach the port one cycle apart.
  task automatic fill_sweep(logic [15:0] enables, bit bad_fills);
    logic [24:0] bursts[$];
    int          start;
    int          word;
    set_flush_delay(255);
    sched_write_hold = 8'hFF;
    start = cycle;
    expect_urgent(1, start + 3 * 64);
    for (int b = 0; b < 8; b++)
      first_offer[b] = -1;
    for (int i = 0; i < 4 * WRITE_BUFFER_DEPTH; i++) begin
      bursts.push_back(random_burst(i % 8));
      write_beat(bursts[i], 1'b0, random128(), bad_fills ? partial_enables() : enables);
      if (bad_fills) begin
        word = random_below(4);
        fill_faults.push_back(flip_fault(word, random_below(32), word, 32 + random_below(32)));
      end
    end
    wait_sent();
    foreach (bursts[i])
      write_beat(bursts[i], 1'b1, random128(), bad_fills ? partial_enables() : enables);
    step(40);
    expect_urgent(-1, 0);

    // First candidates of the two banks
    for (int p = 0; p < 4; p++) begin
      if (first_offer[p] <= 0 || first_offer[p + 4] <= 0 || first_offer[p] > start + 3 * 64
          || first_offer[p + 4] > start + 3 * 64)
        fail($sformatf("bench: partition %0d offered no candidate in one bank while nearly full (cycles %0d and %0d, sweep from %0d)",
                       p, first_offer[p], first_offer[p + 4], start));
      else if (first_offer[p + 4] - first_offer[p] != 1 && first_offer[p] - first_offer[p + 4] != 1)
        fail($sformatf("first candidates of banks %0d and %0d in cycles %0d and %0d, not one cycle apart",
                       p, p + 4, first_offer[p], first_offer[p + 4]));
    end
    for (int b = 0; b < 8; b++)
      first_offer[b] = 0;
    sched_write_hold = 8'h00;
    wait_drained();
    fill_faults.delete();
    set_flush_delay(32);
  endtask

  // Each partition fills 28 entries with full bursts of one bank while the bank is held, and a
  // stream of further bursts then refills the entries that the grants free. A round robin offers
  // every burst before its bank has offered WRITE_BUFFER_DEPTH - 1 others after it became
  // eligible, and a fixed priority starves the entries at one end. The limit adds 17 for the
  // candidates that were picked before the burst became eligible.
  task automatic round_robin_sweep(int side);
    logic [24:0] bursts[4][$];
    logic [24:0] burst;
    int          busy;
    int          start;
    set_flush_delay(255);
    offer_waits_on = 1;
    offer_wait_max = 0;
    offer_waits_seen = 0;
    for (int p = 0; p < 4; p++)
      sched_write_hold[4 * side + p] = 1'b1;
    for (int i = 0; i < WRITE_BUFFER_DEPTH - 4; i++)
      for (int p = 0; p < 4; p++) begin
        bursts[p].push_back(random_burst(4 * side + p));
        write_burst(bursts[p][$], random256());
      end
    wait_sent();
    step(20);
    sched_write_hold = 8'h00;

    // The stream keeps at most 28 bursts of a partition unwritten, so that no entry becomes
    // eligible as nearly full with only its first beat.
    for (int i = 0; i < 2 * WRITE_BUFFER_DEPTH; i++)
      for (int p = 0; p < 4; p++) begin
        start = cycle;
        do begin
          busy = 0;
          foreach (bursts[p][k])
            if (!pending_beats.exists(bursts[p][k]) || pending_beats[bursts[p][k]] != 0)
              busy++;
          if (busy >= WRITE_BUFFER_DEPTH - 4)
            step();
          if (cycle - start > 2000) begin
            fail($sformatf("bench: bursts of partition %0d not written after 2000 cycles", p));
            end_run();
          end
        end while (busy >= WRITE_BUFFER_DEPTH - 4);
        burst = random_burst(4 * side + p);
        bursts[p].push_back(burst);
        write_burst(burst, random256());
      end
    wait_drained();
    offer_waits_on = 0;
    if (offer_waits_seen != 4 * (3 * WRITE_BUFFER_DEPTH - 4))
      fail($sformatf("bench: %0d of %0d bursts of the round-robin sweep were seen offered after their write",
                     offer_waits_seen, 4 * (3 * WRITE_BUFFER_DEPTH - 4)));
    offers_before.delete();
    $display("round robin, banks %0d to %0d: at most %0d other candidates ahead of a burst", 4 * side,
             4 * side + 3, offer_wait_max);
    set_flush_delay(32);
  endtask

  // No partial entry may be offered earlier than 3Q + 1 cycles after its last write, with
  // Q = ceil(FLUSH_DELAY / 4) = 64. Each burst is timed from the take of its own write. First 28
  // partial entries per partition take entries 0 to 27, so no partition is nearly full.
  localparam int FLUSH_FLOOR_CYCLES = 3 * 64 + 1;

  task automatic flush_floor_sweep();
    set_flush_delay(255);
    flush_floor_cycles = FLUSH_FLOOR_CYCLES;
    for (int i = 0; i < 4 * (WRITE_BUFFER_DEPTH - 4); i++)
      write_beat(random_burst(i % 8), 1'(random_below(2)), random128(), partial_enables());
    wait_sent();
    wait_drained();

    // Entries 28 to 31 are allocated only while 28 others are in use, so their partial writes
    // find the partition nearly full. Banks 0 to 3 each hold two ungranted full bursts, which
    // keeps them from picking these entries, and four grants to the fillers in the other bank of
    // each partition end the nearly full state long before the writes can expire.
    flush_floor_cycles = 0;
    sched_write_hold = 8'hFF;
    for (int i = 0; i < 4 * 2; i++)
      write_burst(random_burst(i % 4), random256());
    for (int i = 0; i < 4 * (WRITE_BUFFER_DEPTH - 6); i++)
      write_burst(random_burst(4 + i % 4), random256());
    wait_sent();
    flush_floor_cycles = FLUSH_FLOOR_CYCLES;
    for (int i = 0; i < 4 * 4; i++)
      write_beat(random_burst(i % 4), 1'(random_below(2)), random128(), partial_enables());
    wait_sent();
    step(8);
    for (int i = 0; i < 4 * 4; i++)
      push_action(ACTION_WRITE_TAKE, 4 + i % 4);
    wait_actions();
    step(4);
    sched_write_hold = 8'h00;
    wait_drained();
    flush_floor_cycles = 0;
    flush_floor.delete();
    set_flush_delay(32);
  endtask

  // Take-to-offer time of an idle block with a FLUSH_DELAY of 0: req_* in A+2, six partition
  // registers (input, decide, entry, eligibility, pick, cand_*) and two more to sch_wr_*
  localparam int FLUSH_OFFER_CYCLES = 10;

  // Cycles from the take of a write to the RMW candidate of its burst, or -1 past the limit
  task automatic time_rmw_offer(logic [24:0] burst, int taken, int limit, output int delay);
    int bank;
    bank = int'(bank_of(burst));
    delay = -1;
    while (cycle <= taken + limit) begin
      if (sch_wr_valid[bank] === 1'b1 && sch_wr_rmw[bank] === 1'b1 && port_burst(bank) === burst) begin
        delay = cycle - taken;
        return;
      end
      step();
    end
  endtask

  // A FLUSH_DELAY of 0 makes a partial entry eligible at once, so on an idle block its RMW
  // candidate must reach the port within FLUSH_OFFER_CYCLES of the take, in every bank.
  task automatic flush_zero_sweep();
    logic [24:0] burst;
    int          delay;
    int          slowest;
    set_flush_delay(0);
    slowest = 0;
    for (int b = 0; b < 8; b++) begin
      burst = random_burst(b);
      write_beat(burst, 1'(b % 2), random128(), 16'h0FF0);
      wait_sent();
      time_rmw_offer(burst, request_cycle, FLUSH_OFFER_CYCLES, delay);
      if (delay < 0)
        fail($sformatf("partial write of burst %07h taken in cycle %0d with FLUSH_DELAY at 0: no RMW candidate on bank %0d by cycle %0d, expected one at once, within %0d cycles",
                       burst, request_cycle, b, cycle, FLUSH_OFFER_CYCLES));
      else if (delay > slowest)
        slowest = delay;
      wait_drained();
    end
    if (slowest > 0)
      $display("flush delay 0: candidates at most %0d cycles after their writes", slowest);
  endtask

  // A partial beat to a new burst right behind a change of FLUSH_DELAY to 1 must be offered within
  // the bound for Q = 1, whatever count the old value left on the partition's tick timer. The bound
  // is 4Q = 4 cycles from the write buffer to eligibility plus FLUSH_OFFER_CYCLES.
  // The previous value runs for settle cycles first, so that an old period would be well under way.
  localparam int FLUSH_ONE_LIMIT = 4 + FLUSH_OFFER_CYCLES;

  task automatic flush_change_case(int previous, int settle, int gap);
    logic [24:0] burst;
    int          bank;
    int          taken;
    int          delay;
    set_flush_delay(previous);
    step(settle);
    burst = random_burst(-1);
    bank = int'(bank_of(burst));
    config_write(REG_FLUSH_DELAY, 32'd1);
    if (gap > 0) begin
      wait_sent();
      step(gap - 1);
    end
    write_beat(burst, 1'b0, random128(), 16'h0F0F);
    wait_sent();
    taken = request_cycle;
    time_rmw_offer(burst, taken, FLUSH_ONE_LIMIT, delay);
    if (delay < 0)
      fail($sformatf("partial write of burst %07h taken in cycle %0d just after FLUSH_DELAY went from %0d to 1: no RMW candidate on bank %0d by cycle %0d, expected one within %0d cycles",
                     burst, taken, previous, bank, cycle, FLUSH_ONE_LIMIT));
    else
      $display("flush delay 1 after %0d: candidate %0d cycles after its write", previous, delay);
    wait_drained();
  endtask

  // The read that waits on a partial entry is the only reason for it to be eligible, so its RMW
  // and write candidates must be urgent. Entries flushed at once with no read must not be.
  task automatic urgent_cases();
    logic [24:0] bursts[$];
    wait_drained();
    set_flush_delay(255);
    expect_urgent(1, cycle + 3 * 64);
    for (int b = 0; b < 8; b++) begin
      bursts.push_back(random_burst(b));
      write_beat(bursts[b], 1'(b % 2), random128(), 16'h0FF0);
      read_burst(bursts[b]);
    end
    wait_responses();
    expect_urgent(-1, 0);
    set_flush_delay(0);
    expect_urgent(0, 32'h7FFF_FFFF);
    for (int b = 0; b < 8; b++)
      write_beat(random_burst(b), 1'(b % 2), random128(), 16'hF00F);
    wait_drained();
    expect_urgent(-1, 0);
    set_flush_delay(32);
  endtask

  // Column of folded address bit index in the parity-check matrix of word w.
  function automatic logic [7:0] address_column(int word, int index);
    logic [26:0] named;
    for (int value = 1; value < 256; value++) begin
      named = address_match(2'(word), 8'(value));
      if (named[index])
        return 8'(value);
    end
    return 8'h00;
  endfunction

  // Every folded address bit is named in every word position, by check bits flipped with the
  // bit's own column, and the four newest log records must name it.
  task automatic address_bit_sweep(logic [24:0] bursts[$]);
    fault_t      fault;
    logic [7:0]  column;
    logic [24:0] burst;
    decoded_t    decoded;
    int          index;
    for (int k = 0; k < 27; k++) begin
      burst = bursts[k % bursts.size()];
      fault = no_fault();
      for (int w = 0; w < 4; w++) begin
        index = (k + 7 * w) % 27;
        column = address_column(w, index);
        fault.flips[72*w + 64 +: 8] = column;
        decoded = decode_word(dram_word(burst, 2'(w)) ^ {column, 64'h0}, 2'(w), burst, model_fold);
        if (decoded.word_class != CLASS_ADDRESS || decoded.address_bit != 5'(index))
          fail($sformatf("bench: column %02h of word %0d does not name folded bit %0d", column, w, index));
      end
      read_faults.push_back(fault);
      read_expect(burst, STATUS_UNCORRECTABLE);
      for (int i = REG_LOG; i < REG_LOG + 8; i++)
        config_read(i);
    end
    wait_responses();
    step(40);
    check_counters();
  endtask

  // SMOKE
  task automatic run_smoke();
    logic [24:0] bursts[$];
    logic [24:0] burst;
    int          owed_max;
    zero_power_up = 1;
    replay_host_sequence();
    for (int b = 0; b < 8; b++) begin
      burst = random_burst(b);
      bursts.push_back(burst);
      write_burst(burst, random256());
    end
    burst = random_burst(-1);
    bursts.push_back(burst);
    write_beat(burst, 1'b0, random128(), 16'h00F0);
    config_expect(REG_CONTROL, 32'h3);
    config_expect(REG_FLUSH_DELAY, 32'd32);
    foreach (bursts[i])
      read_expect(bursts[i], STATUS_CLEAN);
    read_expect(random_burst(-1), STATUS_CLEAN);
    wait_drained();
    foreach (bursts[i])
      read_expect(bursts[i], STATUS_CLEAN);
    config_expect(REG_COUNT_CORRECTED, 32'd0);
    config_expect(REG_COUNT_IGNORED_GRANT, 32'd0);
    config_read(REG_LOG_COUNT);

    // Reads against a full return buffer for more than one turn of its slots. Once it is full,
    // the host takes one response and then waits, so the read that takes the freed slot has
    // completed before the next response leaves.
    wait_responses();
    response_ready_percent = 0;
    for (int i = 0; i < 2 * RETURN_BUFFER_BURSTS + 16; i++)
      read_burst(bursts[i % bursts.size()]);
    wait_host_stalled(20);
    owed_max = response_tail - response_head;
    response_ready_percent = 100;
    response_pause = 40;
    wait_sent();
    response_pause = 0;
    wait_responses();
    $display("return buffer: %0d responses owed when the host port stalled", owed_max);

    // One read at a time through every slot
    for (int i = 0; i < RETURN_BUFFER_BURSTS + 2; i++) begin
      read_burst(bursts[i % bursts.size()]);
      wait_responses();
      step(4);
    end
  endtask

  // The reference model's host sequence, with its expected response beats. It assumes DRAM that holds
  // zero data, with the check bits of its own address, where nothing was written.
  task automatic replay_host_sequence();
    int          file;
    int          fields;
    int          kind;
    int          op;
    int          status;
    int          last;
    int          requests;
    string       line;
    logic [31:0] address;
    logic [127:0] data;
    logic [15:0] be;
    logic [7:0]  tag;
    beat_t       beat;
    file = $fopen("tests/cases/host_sequence.txt", "r");
    if (file == 0) begin
      fail("tests/cases/host_sequence.txt cannot be read");
      return;
    end
    requests = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%d %d %h %h %h %h %d %d", kind, op, address, data, be, tag, status, last);
      if (fields != 8) begin
        fail($sformatf("unreadable line in the host sequence: %s", line));
        break;
      end
      if (kind == 0) begin
        next_tag = tag;
        send(2'(op), address, data, be);
        requests++;
      end else begin
        beat.data = data;
        beat.tag = tag;
        beat.status = 2'(status);
        beat.last = 1'(last);
        reference_beats.push_back(beat);
      end
    end
    $fclose(file);
    if (requests == 0)
      fail("the host sequence holds no request");
    wait_responses();
    if (reference_beats.size() > 0)
      fail($sformatf("%0d response beats of the reference model never came", reference_beats.size()));
    $display("%0d requests of the reference model's host sequence replayed", requests);
  endtask

  // ORDERING
  task automatic run_ordering();
    logic [24:0] burst;
    logic [24:0] pool[$];

    // Patterns with the scheduler granting at once
    ordering_patterns(0, 4);
    wait_drained();

    // Reads right behind writes still in the partition's request queue
    for (int i = 0; i < 16; i++) begin
      burst = random_burst(i % 2 == 0 ? 1 : 5);
      write_beat(burst, 1'(i % 2), random128(), 16'hFFFF);
      read_burst(burst);
    end
    wait_drained();

    // The same with grants held back, so that reads wait on entries
    sched_hold_until = cycle + 300;
    ordering_patterns(2, 6);
    ordering_patterns(2, 2);
    wait_drained();

    // A slow scheduler on a few bursts of one partition
    sched_grant_percent = 15;
    sched_read_percent = 25;
    for (int i = 0; i < 4; i++)
      pool.push_back(random_burst(i % 2 == 0 ? 3 : 7));
    pool.push_back({pool[0][24:6], pool[0][5:0] ^ 6'h01});
    for (int i = 0; i < 300; i++) begin
      burst = pool[random_below(pool.size())];
      case (random_below(4))
        0, 1: write_beat(burst, 1'(random_below(2)), random128(), random_enables());
        2:    read_burst(burst);
        default: write_burst(burst, random256());
      endcase
      if (host_queue.size() > 6)
        step(random_below(20));
    end
    wait_drained();
    sched_grant_percent = 100;
    sched_read_percent = 100;

    // Every entry of every partition behind a read and behind an older entry of its burst, and a
    // read behind an upper entry in every read slot
    for (int partition = 0; partition < 4; partition++) begin
      recorded_read_sweep(partition, 0);
      recorded_read_sweep(partition, 1);
      older_entry_waves(partition, 0);
      older_entry_waves(partition, 1);
    end
    upper_entry_reads();

    // Counterexamples of the protocol models
    protocol_cases();
    wait_drained();
  endtask

  // Counterexamples of the protocol models. The delay from the host port to a partition's lookup is
  // not visible here, so the request that must meet a grant is swept over a window around it.
  task automatic protocol_cases();
    logic [24:0] burst;

    // Merge after read
    burst = random_burst(1);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    write_beat(burst, 1'b1, random128(), 16'hFFFF);
    read_burst(burst);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    read_burst(burst);
    wait_drained();

    // Older entry first
    sched_enabled = 0;
    burst = random_burst(5);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    wait_candidate(5, 1'b1);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    step(60);
    sched_enabled = 1;
    read_burst(burst);
    wait_drained();

    // Recorded read first
    sched_read_percent = 0;
    burst = random_burst(2);
    write_beat(burst, 1'b1, random128(), 16'hFFFF);
    read_burst(burst);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    step(150);
    sched_read_percent = 100;
    read_burst(burst);
    wait_drained();

    // Grant meets a write lookup, then a read lookup
    for (int offset = -10; offset <= 6; offset++) begin
      grant_meets(random_burst(3), 1'b0, offset);
      grant_meets(random_burst(7), 1'b1, offset);
    end

    // Entry reused during drain: the partition is full, so a waiting write takes the drained entry
    sched_enabled = 0;
    burst = random_burst(0);
    write_burst(burst, random256());
    wait_sent();
    wait_candidate(0, 1'b0);
    for (int i = 0; i < WRITE_BUFFER_DEPTH + 8; i++)
      write_burst(random_burst(4), random256());
    wait_host_stalled(40);
    push_action(ACTION_WRITE_TAKE, 0);
    wait_actions();
    step(40);
    sched_enabled = 1;
    read_burst(burst);
    wait_drained();
  endtask

  // A full entry of a burst is granted in cycle G, and a write beat (or a read) of the same burst
  // is taken in cycle G + offset.
  task automatic grant_meets(logic [24:0] burst, bit read, int offset);
    int bank;
    bank = int'(bank_of(burst));
    sched_enabled = 0;
    write_burst(burst, random256());
    wait_sent();
    wait_candidate(bank, 1'b0);
    if (offset < 0) begin
      if (read)
        read_burst(burst);
      else
        write_beat(burst, 1'b0, random128(), 16'hFFFF);
      step(-offset);
      push_action(ACTION_WRITE_TAKE, bank);
    end else begin
      push_action(ACTION_WRITE_TAKE, bank);
      step(offset);
      if (read)
        read_burst(burst);
      else
        write_beat(burst, 1'b0, random128(), 16'hFFFF);
    end
    wait_actions();
    step(4);
    sched_enabled = 1;
    read_burst(burst);
    wait_drained();
  endtask

  // RMW
  task automatic run_rmw();
    logic [24:0] burst;
    logic [24:0] other;
    logic [24:0] pool[$];
    decoded_t    decoded;

    // A partial write in every bank with FLUSH_DELAY at 0, then FLUSH_DELAY set to 1 from 0 and
    // from 255 just ahead of a partial write
    flush_zero_sweep();
    flush_change_case(0, 24, 0);
    flush_change_case(255, 8, 2);
    set_flush_delay(32);

    // A single-bit fill error while correction is disabled
    config_write(REG_CONTROL, 32'h2);
    config_expect(REG_CONTROL, 32'h2);
    burst = random_burst(0);
    write_burst(burst, random256());
    wait_drained();
    fill_faults.push_back(flip_fault(2, 10));
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    wait_drained();
    expect_poisoned(burst, 4'b0000);
    read_expect(burst, STATUS_CLEAN);
    read_faults.push_back(flip_fault(1, 3));
    read_expect(burst, STATUS_UNCORRECTABLE);
    wait_responses();
    config_write(REG_CONTROL, 32'h3);
    read_faults.push_back(flip_fault(1, 3));
    read_expect(burst, STATUS_CORRECTED);
    wait_drained();

    // One beat written in full over never-written data: only the other beat is poisoned
    burst = random_burst(1);
    garbage_bursts[burst] = 1;
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    wait_drained();
    expect_poisoned(burst, 4'b1100);
    read_expect(burst, STATUS_UNCORRECTABLE);

    // Both beats written in full over never-written data
    burst = random_burst(2);
    garbage_bursts[burst] = 1;
    write_burst(burst, random256());
    wait_drained();
    expect_poisoned(burst, 4'b0000);
    read_expect(burst, STATUS_CLEAN);

    // An uncorrectable fill word spoils every word that takes fill bytes (data bits 0 and 3 give
    // syndrome 0x09)
    burst = random_burst(3);
    write_burst(burst, random256());
    wait_drained();
    fill_faults.push_back(flip_fault(0, 0, 0, 3));
    write_beat(burst, 1'b0, random128(), 16'h000F);
    wait_drained();
    expect_poisoned(burst, 4'b1111);
    read_expect(burst, STATUS_UNCORRECTABLE);

    // A double flip that names an address bit (data bits 1 and 2 give 0x06, a column of word 0)
    burst = random_burst(7);
    write_burst(burst, random256());
    wait_drained();
    fill_faults.push_back(flip_fault(0, 1, 0, 2));
    write_beat(burst, 1'b0, random128(), 16'h000F);
    wait_drained();
    expect_poisoned(burst, 4'b1111);
    read_expect(burst, STATUS_UNCORRECTABLE);

    // A fill from the wrong row
    burst = random_burst(5);
    write_burst(burst, random256());
    wait_drained();
    fill_faults.push_back(address_fault(25'h1 << 9));
    write_beat(burst, 1'b1, random128(), 16'h00FF);
    wait_drained();
    expect_poisoned(burst, 4'b1011);
    read_expect(burst, STATUS_UNCORRECTABLE);

    // A beat written in full over poisoned words clears them, and the poison in the fill spoils the
    // clean word that it brings
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    wait_drained();
    expect_poisoned(burst, 4'b1100);
    read_expect(burst, STATUS_UNCORRECTABLE);
    wait_drained();

    // A fill from another bank, row and column (difference 0x800042) leaves word 2 clean and the
    // other words uncorrectable, none of them an address fault. Word 2 must be poisoned as well, and
    // the burst reads uncorrectable until every word has been written again.
    burst = random_burst(1);
    other = burst ^ 25'h0800042;
    write_burst(burst, random256());
    write_burst(other, random256());
    wait_drained();
    for (int w = 0; w < 4; w++) begin
      decoded = decode_word(dram_word(other, 2'(w)), 2'(w), burst, model_fold);
      if ((decoded.word_class == CLASS_CLEAN) != (w == 2) || decoded.word_class == CLASS_ADDRESS)
        fail($sformatf("bench: word %0d of burst %07h read for %07h has class %0d", w, other, burst, decoded.word_class));
    end
    fill_faults.push_back(address_fault(25'h0800042));
    write_beat(burst, 1'b0, random128(), 16'h000F);
    wait_drained();
    decoded = decode_word(dram_word(burst, 2'd2), 2'd2, burst, model_fold);
    if (decoded.syndrome != POISON)
      fail($sformatf("fill of burst %07h from burst %07h: word 2 was clean in the fill and has syndrome %02h, expected poison %02h because the other fill words are uncorrectable",
                     burst, other, decoded.syndrome, POISON));
    expect_poisoned(burst, 4'b1111);
    write_beat(burst, 1'b0, random128(), 16'hFFFF);
    write_beat(burst, 1'b1, random128(), 16'hFF00);
    read_expect(burst, STATUS_UNCORRECTABLE);
    write_burst(burst, random256());
    read_expect(burst, STATUS_CLEAN);
    wait_drained();

    // Every entry of the partitions that drained poison is used again by full writes
    for (int i = 0; i < 2 * WRITE_BUFFER_DEPTH; i++)
      write_burst(random_burst(i % 2 == 0 ? 1 : 3), random256());
    wait_drained();

    // Fills into every entry, with byte enables alternating so that each byte comes from the host
    // in one sweep and from the fill in the other, then bad fills under random enables
    fill_sweep(16'h5555, 0);
    fill_sweep(16'hAAAA, 0);
    fill_sweep(16'h0000, 1);
    flush_floor_sweep();

    // Merges, flush delays and fills against host writes in one partition
    for (int i = 0; i < 6; i++)
      pool.push_back(random_burst(i % 2 == 0 ? 2 : 6));
    foreach (pool[i])
      write_burst(pool[i], random256());
    wait_drained();
    config_write(REG_FLUSH_DELAY, 32'd0);
    for (int i = 0; i < 120; i++) begin
      burst = pool[random_below(pool.size())];
      if (chance(20))
        read_burst(burst);
      else if (chance(25))
        write_burst(random_burst(i % 2 == 0 ? 2 : 6), random256());
      else
        write_beat(burst, 1'(random_below(2)), random128(), random_enables());
      if (i == 60)
        config_write(REG_FLUSH_DELAY, 32'd200);
    end
    wait_drained(30000);
    config_write(REG_FLUSH_DELAY, 32'd32);
    foreach (pool[i])
      read_burst(pool[i]);
    wait_drained();
    step(40);
    check_counters();
  endtask

  // GRANTS
  // A write grant with nothing to grant drives poison for the fields on the bank's port, with the
  // address part of the folding setting under which the bank's last candidate was offered.
  task automatic empty_grant_sweep();
    logic [24:0] burst;
    decoded_t    decoded;
    string       setting;
    wait_drained();
    for (int b = 0; b < 8; b++)
      push_action(ACTION_WRITE_EMPTY, b);
    wait_actions();
    wait_drained();
    for (int b = 0; b < 8; b++) begin
      burst = port_burst(b);
      if (port_fold[b])
        setting = "on";
      else
        setting = "off";
      for (int w = 0; w < 4; w++) begin
        decoded = decode_word(dram_word(burst, 2'(w)), 2'(w), burst, port_fold[b]);
        if (decoded.syndrome != POISON)
          fail($sformatf("poison burst of bank %0d for burst %07h: word %0d has syndrome %02h under folding %s, the setting of its offer, expected the poison pattern %02h",
                         b, burst, w, decoded.syndrome, setting, POISON));
      end
      read_expect(burst, STATUS_UNCORRECTABLE);
    end
  endtask

  task automatic run_grants();
    logic [24:0] burst;
    int          urgent_cycles;

    // Back-to-back grants to one bank, by a scheduler that sees the ports of the current cycle
    sched_registered = 0;
    sched_prefer_same_bank = 1;
    for (int i = 0; i < 24; i++)
      write_burst(random_burst(3), random256());
    wait_drained();

    // RMW grants in consecutive cycles to the two candidates held for one bank
    sched_enabled = 0;
    for (int i = 0; i < 4; i++)
      write_beat(random_burst(5), 1'b0, random128(), 16'h00F0);
    wait_candidate(5, 1'b1);
    step(60);
    sched_enabled = 1;
    wait_drained();

    // Grants in the first cycle of the next candidate, RMW and write mixed
    for (int i = 0; i < 16; i++) begin
      burst = random_burst(5);
      if (i % 2 == 0)
        write_beat(burst, 1'(random_below(2)), random128(), 16'h0FF0);
      else
        write_burst(burst, random256());
      read_burst(burst);
    end
    wait_drained();
    sched_prefer_same_bank = 0;

    // Ignored write grants on an empty bank while a new candidate lands on its port: every poison
    // burst goes to the fields that were on the port in its grant cycle.
    write_burst(random_burst(4), random256());
    wait_drained();
    sched_enabled = 0;
    burst = random_burst(4);
    write_burst(burst, random256());
    for (int i = 0; i < 8; i++)
      push_action(ACTION_WRITE_EMPTY, 4, 0, cycle + 40);
    wait_actions(200);
    step(12);
    sched_enabled = 1;
    read_burst(burst);
    wait_drained();

    // Wrong rmw flag on a write candidate: not taken, its read data is discarded
    sched_enabled = 0;
    burst = random_burst(2);
    write_burst(burst, random256());
    wait_candidate(2, 1'b0);
    push_action(ACTION_WRONG_RMW, 2, 1);
    wait_actions();
    step(30);
    sched_enabled = 1;
    read_expect(burst, STATUS_CLEAN);
    wait_drained();

    // Wrong rmw flag on an RMW candidate: a poison burst lands on the burst
    burst = random_burst(6);
    write_burst(burst, random256());
    wait_drained();
    sched_enabled = 0;
    write_beat(burst, 1'b0, random128(), 16'h00FF);
    wait_candidate(6, 1'b1);
    push_action(ACTION_WRONG_RMW, 6);
    wait_actions();
    step(12);
    sched_enabled = 1;
    wait_drained();
    expect_poisoned(burst, 4'b1110);
    read_expect(burst, STATUS_UNCORRECTABLE);
    wait_drained();

    // Write grants with nothing to grant on every bank: poison for the fields left on the port,
    // encoded with folding on as each bank's last candidate was offered
    for (int b = 0; b < 8; b++)
      write_burst(random_burst(b), random256());
    empty_grant_sweep();

    // Read grant with nothing to grant
    push_action(ACTION_READ_EMPTY, 0);
    wait_actions();
    wait_drained();

    // Urgent flag of a candidate that a read waits on, and of one that none does
    urgent_cases();

    // Round robin among the entries of each bank
    round_robin_sweep(0);
    round_robin_sweep(1);

    // A long hold while one partition fills up
    sched_hold_until = cycle + 400;
    urgent_cycles = 0;
    for (int i = 0; i < 48; i++) begin
      burst = random_burst(i % 2 == 0 ? 0 : 4);
      if (i % 5 == 0)
        write_beat(burst, 1'b1, random128(), 16'hF00F);
      else
        write_burst(burst, random256());
      if (i % 7 == 0)
        read_burst(burst);
    end
    while (host_queue.size() > 0 || host_busy || response_head != response_tail || undrained() > 0) begin
      if ((sch_wr_urgent & sch_wr_valid) != 8'h00)
        urgent_cycles++;
      step();
      if (cycle > sched_hold_until + 20000) begin
        fail("writes held back did not drain");
        end_run();
      end
    end
    if (urgent_cycles == 0)
      fail("no urgent candidate while a partition was nearly full");
    if (fresh_grants == 0 || same_bank_writes == 0 || prompt_reads == 0)
      fail($sformatf("bench: %0d grants in a candidate's first cycle, %0d write grants two cycles apart to one bank, %0d reads granted as taken",
                     fresh_grants, same_bank_writes, prompt_reads));
    $display("%0d grants in a candidate's first cycle, %0d write grants two cycles apart to one bank, %0d reads granted as taken",
             fresh_grants, same_bank_writes, prompt_reads);
    $display("urgent flag checked on %0d candidates, set on %0d", urgent_checks, urgent_seen);
    wait_drained();
    step(40);
    check_counters();
  endtask

  // FAULTS
  task automatic run_faults();
    logic [24:0] bursts[$];
    logic [24:0] burst;
    logic [24:0] difference;
    logic [7:0]  syndrome;
    decoded_t    decoded;
    fault_t      fault;
    bit          found;
    int          address_bits[$];

    for (int i = 0; i < 24; i++) begin
      burst = random_burst(i % 8);
      bursts.push_back(burst);
      write_burst(burst, random256());
    end
    wait_drained();

    // Flipped data and check bits
    read_faults.push_back(flip_fault(0, 5));
    read_expect(bursts[0], STATUS_CORRECTED);
    read_faults.push_back(flip_fault(3, 66));
    read_expect(bursts[1], STATUS_CORRECTED);
    read_faults.push_back(flip_fault(2, 63));
    read_expect(bursts[2], STATUS_CORRECTED);
    read_faults.push_back(flip_fault(1, 7, 1, 40));
    read_expect(bursts[3], STATUS_UNCORRECTABLE);
    read_faults.push_back(flip_fault(2, 13, 2, 69));
    read_expect(bursts[4], STATUS_UNCORRECTABLE);
    read_faults.push_back(flip_fault(0, 64, 0, 71));
    read_expect(bursts[5], STATUS_UNCORRECTABLE);
    wait_responses();
    step(40);
    check_counters();

    // Wrong rank, bank, row and column: every word names the bit
    address_bits = '{24, 21, 22, 23, 6, 13, 20, 0, 3, 5};
    foreach (address_bits[i]) begin
      burst = bursts[6 + i];
      difference = 25'h1 << address_bits[i];
      for (int w = 0; w < 4; w++) begin
        decoded = decode_word(dram_word(burst ^ difference, 2'(w)), 2'(w), burst, 1'b1);
        if (decoded.word_class != CLASS_ADDRESS || decoded.address_bit != 5'(address_bits[i] + 2))
          fail($sformatf("bench: a wrong burst bit %0d does not name folded bit %0d in word %0d", address_bits[i], address_bits[i] + 2, w));
      end
      read_faults.push_back(address_fault(difference));
      read_expect(burst, STATUS_UNCORRECTABLE);
      if (i % 2 == 1) begin
        wait_responses();
        step(40);
        check_counters();
      end
    end

    // Words of the burst returned in the wrong beats
    fault = no_fault();
    fault.order = 8'b11_10_00_01;
    read_faults.push_back(fault);
    read_expect(bursts[16], STATUS_UNCORRECTABLE);
    fault.order = 8'b01_00_11_10;
    read_faults.push_back(fault);
    read_expect(bursts[17], STATUS_UNCORRECTABLE);

    // Lanes swapped at a burst where every swapped word still has a zero syndrome, a residual case
    // of the code. The status follows the decoder, so it is clean here.
    burst = 25'h000379F;
    write_burst(burst, random256());
    wait_drained();
    fault = no_fault();
    fault.order = 8'b10_11_00_01;
    read_faults.push_back(fault);
    read_burst(burst);

    // Row bits whose columns cancel in word 0 must still show in another word
    found = 0;
    for (int a = 0; a < 15 && !found; a++)
      for (int b = a + 1; b < 15 && !found; b++)
        for (int c = b + 1; c < 15 && !found; c++) begin
          difference = (25'h1 << (6 + a)) | (25'h1 << (6 + b)) | (25'h1 << (6 + c));
          syndrome = address_part(2'd0, difference, 1'b1) ^ address_part(2'd0, 25'h0, 1'b1);
          if (syndrome == 8'h00)
            found = 1;
        end
    if (!found) begin
      fail("bench: no three row bits cancel in word 0");
    end else begin
      burst = bursts[18];
      decoded = decode_word(dram_word(burst ^ difference, 2'd0), 2'd0, burst, 1'b1);
      if (decoded.word_class != CLASS_CLEAN)
        fail("bench: the cancelling row difference shows in word 0");
      read_faults.push_back(address_fault(difference));
      read_expect(burst, STATUS_UNCORRECTABLE);
    end
    wait_responses();
    step(40);
    check_counters();

    // Every folded address bit in every word position
    address_bit_sweep(bursts);

    // Code vectors of the reference model
    code_vectors();

    // Injection into the check bits of the next burst
    wait_drained();
    config_write(REG_INJECT, 32'h04);
    config_expect(REG_INJECT, 32'h04);
    wait_responses();
    burst = random_burst(2);
    write_burst(burst, random256());
    wait_drained();
    config_expect(REG_INJECT, 32'h00);
    read_expect(burst, STATUS_CORRECTED);
    wait_drained();
    config_write(REG_INJECT, 32'h30);
    config_expect(REG_INJECT, 32'h30);
    wait_responses();
    burst = random_burst(7);
    write_burst(burst, random256());
    wait_drained();
    read_expect(burst, STATUS_UNCORRECTABLE);
    wait_drained();
    step(40);
    check_counters();
  endtask

  // The reference model's code vectors. The bench's own encoder and decoder must agree with every
  // line, and the syndrome and poison-flip words are also returned through the DFI, where the design
  // must classify them alike.
  task automatic code_vectors();
    int          file;
    int          fields;
    int          count;
    int          replayed;
    int          word;
    int          fold;
    int          poison;
    int          correct;
    int          word_class;
    int          column;
    int          flipped;
    string       line;
    logic [63:0] data;
    logic [7:0]  check;
    logic [7:0]  syndrome;
    logic [24:0] burst;
    logic [63:0] corrected;
    decoded_t    decoded;
    fault_t      fault;

    file = $fopen("tests/cases/code_vectors.txt", "r");
    if (file == 0) begin
      fail("tests/cases/code_vectors.txt cannot be read");
      return;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h %d %d %d %h", data, burst, word, fold, poison, check);
      if (fields != 6) begin
        fail($sformatf("unreadable code vector: %s", line));
        break;
      end
      if ((check_bits(data, 2'(word), burst, 1'(fold)) ^ (poison != 0 ? POISON : 8'h00)) !== check)
        fail($sformatf("bench encoder disagrees with the code vector %s", line));
      count++;
    end
    $fclose(file);
    if (count == 0)
      fail("no code vectors read");

    file = $fopen("tests/cases/syndrome_vectors.txt", "r");
    if (file == 0) begin
      fail("tests/cases/syndrome_vectors.txt cannot be read");
      return;
    end
    count = 0;
    replayed = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h %h %d %d %d %d %h %h %h", data, check, burst, word, fold, correct, word_class,
                       syndrome, corrected, column);
      if (fields != 10) begin
        fail($sformatf("unreadable syndrome vector: %s", line));
        break;
      end
      decoded = decode_word({check, data}, 2'(word), burst, 1'(fold));
      if (int'(decoded.word_class) != word_class || decoded.syndrome !== syndrome
          || (decoded.word_class == CLASS_SINGLE && correct != 0 && decoded.corrected !== corrected)
          || (decoded.word_class == CLASS_ADDRESS && decoded.address_bit !== column[4:0]))
        fail($sformatf("bench decoder disagrees with the syndrome vector %s", line));
      count++;
      if (fold == 1 && replayed < 40) begin
        fault = no_fault();
        fault.replace[word] = 1'b1;
        fault.replacement[72*word +: 72] = {check, data};
        read_faults.push_back(fault);
        read_burst(burst);
        replayed++;
        if (replayed % 2 == 0) begin
          wait_responses();
          step(40);
          check_counters();
        end
      end
    end
    $fclose(file);
    if (count == 0)
      fail("no syndrome vectors read");

    file = $fopen("tests/cases/poison_flips.txt", "r");
    if (file == 0) begin
      fail("tests/cases/poison_flips.txt cannot be read");
      return;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %d", flipped, column, syndrome, data, check, burst, word);
      if (fields != 7) begin
        fail($sformatf("unreadable poison flip: %s", line));
        break;
      end
      decoded = decode_word({check, data}, 2'(word), burst, 1'b1);
      if (decoded.word_class != CLASS_SINGLE || decoded.syndrome !== syndrome)
        fail($sformatf("bench decoder does not see the poison flip %s as single-bit", line));
      if (count < 4) begin
        fault = no_fault();
        fault.replace[word] = 1'b1;
        fault.replacement[72*word +: 72] = {check, data};
        read_faults.push_back(fault);
        read_expect(burst, STATUS_CORRECTED);
      end
      count++;
    end
    $fclose(file);
    if (count == 0)
      fail("no poison flips read");
    wait_responses();
    step(40);
    check_counters();
    $display("code vectors checked, %0d syndrome vectors returned through the DFI", replayed);
  endtask

  // CONFIG
  task automatic run_config();
    logic [24:0] bursts[$];
    logic [24:0] burst;
    int          undefined[$];

    // Reset values
    for (int index = 0; index < 32; index++)
      config_read(index);
    config_expect(REG_CONTROL, 32'h3);
    config_expect(REG_INJECT, 32'h0);
    config_expect(REG_FLUSH_DELAY, 32'd32);
    config_expect(REG_LOG_COUNT, 32'h0);
    undefined = '{10, 11, 12, 13, 14, 15, 32, 47, 63};
    foreach (undefined[i])
      config_expect(undefined[i], 32'h0);

    // Field widths and ignored writes
    config_write(REG_FLUSH_DELAY, 32'hFFFF_FF40);
    config_expect(REG_FLUSH_DELAY, 32'h40);
    config_write(REG_CONTROL, 32'hFFFF_FFFD);
    config_expect(REG_CONTROL, 32'h1);
    for (int index = REG_COUNT_CORRECTED; index <= REG_LOG_COUNT; index++)
      config_write(index, 32'hFFFF_FFFF);
    for (int index = REG_LOG; index < REG_LOG + 16; index++)
      config_write(index, 32'hFFFF_FFFF);
    foreach (undefined[i])
      config_write(undefined[i], 32'hFFFF_FFFF);
    for (int index = REG_COUNT_CORRECTED; index < REG_LOG + 16; index++)
      config_expect(index, 32'h0);
    config_write(REG_INJECT, 32'hFFFF_FF00);
    config_expect(REG_INJECT, 32'h0);
    wait_responses();

    // Folding disabled, then locked by the first write
    for (int i = 0; i < 8; i++) begin
      burst = random_burst(i);
      bursts.push_back(burst);
      write_burst(burst, random256());
    end
    config_write(REG_CONTROL, 32'h3);
    config_expect(REG_CONTROL, 32'h1);
    config_write(REG_CONTROL, 32'h2);
    config_expect(REG_CONTROL, 32'h0);
    foreach (bursts[i])
      read_expect(bursts[i], STATUS_CLEAN);
    wait_drained();

    // Correction enable
    read_faults.push_back(flip_fault(2, 17));
    read_expect(bursts[0], STATUS_UNCORRECTABLE);
    wait_responses();
    config_write(REG_CONTROL, 32'h1);
    read_faults.push_back(flip_fault(2, 17));
    read_expect(bursts[0], STATUS_CORRECTED);
    wait_responses();
    step(40);
    check_counters();

    // Rejected requests
    send(OP_WRITE, host_address(bursts[1], 1'b0) | 32'h4000_0000, random128(), 16'hFFFF);
    send(OP_READ, host_address(bursts[1], 1'b0) | 32'h8000_0000, random128(), 16'h0000);
    read_expect(bursts[1], STATUS_CLEAN);
    send(OP_READ, host_address(bursts[2], 1'b1) | 32'hC000_0000, random128(), 16'h0000);
    wait_responses();
    step(40);
    config_expect(REG_COUNT_REJECTED, 32'd3);
    check_counters();

    // More records than the log holds, rejections and words far apart
    for (int i = 0; i < 3; i++) begin
      read_faults.push_back(flip_fault(i, 9 + i));
      read_burst(bursts[3 + i]);
      wait_responses();
      step(40);
      send(OP_WRITE, host_address(bursts[3 + i], 1'b1) | 32'h4000_0000, random128(), 16'hFFFF);
      wait_responses();
      step(40);
    end
    read_faults.push_back(flip_fault(0, 1, 3, 2));
    read_burst(bursts[6]);
    read_faults.push_back(flip_fault(1, 70));
    read_burst(bursts[7]);
    wait_responses();
    step(40);
    config_expect(REG_LOG_COUNT, 32'd8);
    check_counters();

    // Poison with folding disabled, from a bad fill word (data bits 0 and 3 give syndrome 0x09)
    // and from write grants with nothing to grant on every bank
    wait_drained();
    fill_faults.push_back(flip_fault(0, 0, 0, 3));
    write_beat(bursts[7], 1'b0, random128(), 16'h000F);
    wait_drained();
    expect_poisoned(bursts[7], 4'b1111);
    read_expect(bursts[7], STATUS_UNCORRECTABLE);
    empty_grant_sweep();

    // Reset returns every register to its reset value and unlocks folding
    wait_drained();
    apply_reset(4);
    wait_counting();
    config_expect(REG_CONTROL, 32'h3);
    config_expect(REG_COUNT_REJECTED, 32'h0);
    config_expect(REG_LOG_COUNT, 32'h0);
    config_expect(REG_FLUSH_DELAY, 32'd32);
    config_write(REG_CONTROL, 32'h1);
    config_expect(REG_CONTROL, 32'h1);
    config_write(REG_CONTROL, 32'h3);
    config_expect(REG_CONTROL, 32'h3);
    wait_responses();
    foreach (bursts[i])
      write_burst(bursts[i], random256());
    foreach (bursts[i])
      read_expect(bursts[i], STATUS_CLEAN);
    wait_drained();
  endtask

  // RESET
  // The crossing bus stops sending, and every transfer it took must have left.
  task automatic link_drained(int reset_cycle);
    link_valid_percent = 0;
    link_ready_percent = 100;
    step(8);
    if (link_items.size() > 0)
      fail($sformatf("%0d crossing-bus transfers, the oldest taken in cycle %0d, never left after the reset in cycle %0d, expected each to leave once, in order",
                     link_items.size(), link_items[0].cycle, reset_cycle));
    link_valid_percent = 20;
    link_ready_percent = 80;
  endtask

  // Bank b holds three full bursts, so one candidate is behind the shown one. A one-cycle reset
  // comes just before a grant of the shown candidate, so the grant arrives in E+1. The port fields
  // must keep the shown candidate. The crossing bus runs full with link_out_ready high throughout.
  task automatic reset_before_grant(int bank);
    logic [24:0] shown;
    int          reset_cycle;
    sched_write_hold[bank] = 1'b1;
    for (int i = 0; i < 3; i++)
      write_burst(random_burst(bank), random256());
    wait_sent();
    wait_candidate(bank, 1'b0);
    link_valid_percent = 100;
    link_ready_percent = 100;
    step(12);
    shown = port_burst(bank);
    reset_cycle = cycle;
    push_action(ACTION_WRITE_TAKE, bank, 0, reset_cycle + 1);
    apply_reset(1);
    sched_write_hold[bank] = 1'b0;
    step();
    if (last_write_grant != reset_cycle + 1)
      fail("bench: no write grant in the cycle after the reset");
    wait_counting();
    step(2);
    if (sch_wr_valid[bank] !== 1'b1 && port_burst(bank) !== shown)
      fail($sformatf("bank %0d shows burst %07h after a grant in the cycle after the reset in cycle %0d, expected burst %07h that it offered before",
                     bank, port_burst(bank), reset_cycle, shown));
    link_drained(reset_cycle);
  endtask

  // With folding off, a burst whose word 0 has the poison pattern as address syndrome is offered,
  // and a one-cycle reset comes before its grant. The stale grant in E+4 must drive poison encoded
  // with folding off, as the burst was offered, although reset has turned folding on again.
  // Encoded with folding on, word 0 would read clean once software turns folding off again. The
  // crossing bus runs full with link_out_ready low from before the reset until after it.
  task automatic stale_poison_without_folding(int bank);
    logic [24:0] burst;
    decoded_t    decoded;
    int          reset_cycle;
    config_write(REG_CONTROL, 32'h1);
    do
      burst = random_burst(bank);
    while (address_syndrome(2'd0, burst) != POISON);
    sched_write_hold[bank] = 1'b1;
    write_burst(burst, random256());
    wait_sent();
    wait_candidate(bank, 1'b0);
    link_valid_percent = 100;
    link_ready_percent = 0;
    step(4);
    reset_cycle = cycle;
    apply_reset(1);
    step(2);
    push_action(ACTION_WRITE_ANY, bank, 0, reset_cycle + 4);
    step(2);
    if (last_write_grant != reset_cycle + 4)
      fail("bench: no write grant in the fourth cycle after the reset");
    link_ready_percent = 100;
    sched_write_hold[bank] = 1'b0;
    wait_counting();
    config_write(REG_CONTROL, 32'h1);
    wait_drained();
    decoded = decode_word(dram_word(burst, 2'd0), 2'd0, burst, 1'b0);
    if (decoded.syndrome != POISON)
      fail($sformatf("stale grant after the reset in cycle %0d poisoned burst %07h with word 0 syndrome %02h under folding off, expected the poison pattern %02h",
                     reset_cycle, burst, decoded.syndrome, POISON));
    read_expect(burst, STATUS_UNCORRECTABLE);
    write_beat(burst, 1'b0, random128(), 16'hFF00);
    write_beat(burst, 1'b1, random128(), 16'hFFFF);
    read_expect(burst, STATUS_UNCORRECTABLE);
    wait_drained();
    expect_poisoned(burst, 4'b0001);
    link_drained(reset_cycle);
  endtask

  // With folding off, a burst whose word 0 has the poison pattern as address syndrome takes a
  // partial write that leaves word 0 to the fill, and every fill word is uncorrectable, so word 0 is
  // poisoned. A one-cycle reset comes as the write candidate appears, and the grant arrives in E+1,
  // the cycle at whose end reset sets CONTROL[1] back to 1. The drain must encode word 0 without
  // the address part, because under folding on it would read clean once folding is off again.
  task automatic poisoned_drain_after_reset(int bank);
    logic [24:0] burst;
    fault_t      fault;
    decoded_t    decoded;
    int          reset_cycle;
    int          start;
    config_write(REG_CONTROL, 32'h1);
    set_flush_delay(8);
    if (model_fold !== 1'b0)
      fail("bench: folding is locked on");
    do
      burst = random_burst(bank);
    while (address_syndrome(2'd0, burst) != POISON);

    // Every fill word uncorrectable
    fault = no_fault();
    for (int w = 0; w < 4; w++)
      fault.flips[72*w + 64 +: 8] = POISON;
    fill_faults.push_back(fault);

    // RMW granted, write candidate held
    sched_write_hold[bank] = 1'b1;
    write_beat(burst, 1'b0, random128(), 16'hFF00);
    write_beat(burst, 1'b1, random128(), 16'hFFFF);
    wait_sent();
    wait_candidate(bank, 1'b1);
    sched_write_hold[bank] = 1'b0;
    start = cycle;
    while (sch_wr_valid[bank] === 1'b1 && sch_wr_rmw[bank] === 1'b1 && cycle - start < 100)
      step();
    if (sch_wr_valid[bank] === 1'b1)
      fail("bench: RMW candidate not granted");
    sched_write_hold[bank] = 1'b1;
    wait_candidate(bank, 1'b0);

    // Write grant in E+1
    reset_cycle = cycle;
    push_action(ACTION_WRITE_TAKE, bank, 0, reset_cycle + 1);
    apply_reset(1);
    sched_write_hold[bank] = 1'b0;
    step();
    if (last_write_grant != reset_cycle + 1)
      fail("bench: no write grant in the cycle after the reset");

    // Word 0 in G+7
    step(reset_cycle + 8 - cycle);
    decoded = decode_word({dfi_wrdata_ecc_p0, dfi_wrdata_p0}, 2'd0, burst, 1'b0);
    if (dfi_wrdata_en_p0 !== 1'b1 || decoded.syndrome != POISON)
      fail($sformatf("write of poisoned burst %07h granted in the cycle after the reset in cycle %0d: word 0 on the DFI has syndrome %02h under folding off, expected the poison pattern %02h",
                     burst, reset_cycle, decoded.syndrome, POISON));
    wait_counting();
    config_write(REG_CONTROL, 32'h1);
    read_expect(burst, STATUS_UNCORRECTABLE);
    wait_responses();
  endtask

  // A read is offered and held, with a second read cleared behind it. The scheduler takes the
  // offered read in cycle E of a one-cycle reset (take 0) or in E+1 (take 1). With take 0 the port
  // is empty in E+1 while the second read is ready, and it must not load. The fields must show the
  // held read until the first read after the host port reopens.
  task automatic read_port_through_reset(int take);
    logic [24:0] shown;
    logic [24:0] fields;
    int          reset_cycle;
    int          start;
    sched_ready_percent = 0;
    read_burst(random_burst(-1));
    read_burst(random_burst(-1));
    wait_sent();
    start = cycle;
    while (sch_rd_valid !== 1'b1 && cycle - start < 200)
      step();
    if (sch_rd_valid !== 1'b1)
      fail("bench: no read offered before the reset");
    step(6);
    shown = {sch_rd_rank, sch_rd_bank, sch_rd_row, sch_rd_col};

    // Take in E or E+1
    reset_cycle = cycle;
    rst_n = 1'b0;
    sch_rd_ready = take == 0;
    step();
    rst_n = 1'b1;
    sch_rd_ready = take == 1;
    step();
    sched_ready_percent = 100;
    read_burst(random_burst(-1));

    // Held fields up to the first offer after reset
    while (sch_rd_valid !== 1'b1) begin
      fields = {sch_rd_rank, sch_rd_bank, sch_rd_row, sch_rd_col};
      if (fields !== shown) begin
        fail($sformatf("read port shows burst %07h in cycle %0d with no read offered after the reset in cycle %0d, expected burst %07h that it offered before",
                       fields, cycle, reset_cycle, shown));
        break;
      end
      if (cycle - reset_cycle > 400) begin
        fail($sformatf("no read offered by cycle %0d after the reset in cycle %0d", cycle, reset_cycle));
        break;
      end
      step();
    end
    wait_responses();
  endtask

  // The PHY returns the first DFI cycle of a burst and holds the second back through a one-cycle
  // reset that starts while the DFI port register holds the first cycle. The second cycle comes
  // after the reset, when no command waits for it. The first DFI cycle after the reset must then
  // be taken as words 0 and 1 of the next burst: every read after the reset returns its burst's
  // data with status 00.
  task automatic read_split_by_reset();
    logic [24:0] bursts[$];
    logic [24:0] burst;
    int          start;
    int          reset_cycle;
    for (int i = 0; i < 4; i++)
      read_burst(random_burst(-1));
    wait_sent();
    start = cycle;
    while (phy_driven != PHY_HALF0) begin
      if (cycle - start > 400) begin
        fail("bench: no DFI read data before the reset");
        return;
      end
      step();
    end

    // The first cycle is now on the DFI port, and rst_n falls one cycle later, while the port
    // register holds it.
    phy_hold = 1;
    step();
    reset_cycle = cycle;
    apply_reset(1);
    step(4);
    phy_hold = 0;
    wait_counting(2000);
    if (phy_second_owed)
      fail($sformatf("bench: the second DFI cycle held through the reset in cycle %0d was not sent", reset_cycle));
    for (int i = 0; i < 8; i++) begin
      burst = random_burst(i);
      bursts.push_back(burst);
      write_burst(burst, random256());
    end
    foreach (bursts[i])
      read_expect(bursts[i], STATUS_CLEAN);
    wait_drained();
    step(40);
    check_counters();
  endtask

  task automatic run_reset();
    logic [24:0] earlier[$];
    logic [24:0] later[$];
    logic [24:0] burst;
    int          bank;
    int          start;

    // Traffic, with reads held in the scheduler and in flight at the PHY
    phy_latency = 30;
    for (int i = 0; i < 24; i++) begin
      burst = random_burst(i % 8);
      earlier.push_back(burst);
      write_burst(burst, random256());
      if (i % 3 == 0)
        read_burst(burst);
    end
    wait_sent();
    step(10);
    sched_read_percent = 0;
    for (int i = 0; i < 6; i++)
      read_burst(earlier[i]);
    step(40);

    // A write granted in the cycle before reset drains its data
    sched_enabled = 0;
    for (int i = 0; i < 8; i++)
      write_burst(random_burst(i), random256());
    step(30);
    start = cycle;
    bank = -1;
    while (bank < 0) begin
      for (int b = 0; b < 8; b++)
        if (sch_wr_valid[b] === 1'b1 && sch_wr_rmw[b] === 1'b0)
          bank = b;
      if (cycle - start > 2000) begin
        fail("no write candidate to grant before reset");
        end_run();
      end
      if (bank < 0)
        step();
    end
    push_action(ACTION_WRITE_TAKE, bank);
    wait_actions();
    phy_hold = 1;
    step();
    rst_n = 1'b0;
    step(4);

    // A grant in reset finds no candidate and drives poison
    push_action(ACTION_WRITE_ANY, bank);
    step(6);

    // A partial write waits from the first cycle after reset. The port stays closed until the
    // scheduler has been idle, so a stale grant to its bank poisons only the old port fields.
    burst = random_burst((bank + 1) % 8);
    write_beat(burst, 1'b1, random128(), 16'h0FF0);
    step(2);
    idle_hold = 1;
    rst_n = 1'b1;

    // Stray read data and stray grants while offers and the host port stay closed
    sched_enabled = 1;
    sched_read_percent = 100;
    phy_hold = 0;
    push_action(ACTION_WRITE_EMPTY, (bank + 1) % 8);
    step(100);
    if (counting_on)
      fail("the host port opened while the scheduler was not idle");
    idle_hold = 0;
    wait_counting();
    read_burst(burst);

    // Stray DFI cycles and grants with nothing to grant, counted once the port is open
    phy_stray_cycles = 3;
    phy_fault_cycles = 2;
    push_action(ACTION_READ_EMPTY, 0);
    push_action(ACTION_WRITE_EMPTY, (bank + 2) % 8);
    for (int i = 0; i < 8; i++) begin
      burst = random_burst(i);
      later.push_back(burst);
      write_burst(burst, random256());
      read_burst(burst);
    end
    wait_drained();
    if (phy_stray_cycles != 0 || phy_fault_cycles != 0)
      fail("bench: stray DFI cycles not sent");
    step(40);
    check_counters();
    foreach (earlier[i])
      write_burst(earlier[i], random256());
    foreach (earlier[i])
      read_expect(earlier[i], STATUS_CLEAN);
    foreach (later[i])
      read_expect(later[i], STATUS_CLEAN);
    wait_drained();

    // A reset of one cycle amid writes, then a configuration read at once
    for (int i = 0; i < 8; i++)
      write_burst(later[i], random256());
    step(6);
    sched_enabled = 0;
    phy_hold = 1;
    step(3);
    config_read(REG_CONTROL);
    apply_reset(1);
    phy_hold = 0;
    sched_enabled = 1;
    wait_counting();
    foreach (later[i])
      write_burst(later[i], random256());
    foreach (later[i])
      read_expect(later[i], STATUS_CLEAN);
    wait_drained();
    step(40);
    check_counters();

    // Grants just after a one-cycle reset, with the crossing bus full
    reset_before_grant(3);
    stale_poison_without_folding(6);
    phy_latency = 12;
    poisoned_drain_after_reset(1);

    // The read port through a one-cycle reset
    read_port_through_reset(0);
    read_port_through_reset(1);

    // A burst's two DFI cycles split by a one-cycle reset
    read_split_by_reset();
  endtask

  // LINK
  task automatic run_link();
    link_valid_percent = 100;
    link_ready_percent = 100;
    step(300);
    link_valid_percent = 70;
    link_ready_percent = 50;
    for (int i = 0; i < 16; i++) begin
      write_burst(random_burst(i % 8), random256());
      read_burst(random_burst(-1));
    end
    step(800);
    link_valid_percent = 100;
    link_ready_percent = 30;
    step(300);
    link_valid_percent = 50;
    link_ready_percent = 90;
    step(300);
    link_valid_percent = 0;
    link_ready_percent = 100;
    step(20);
    if (link_items.size() > 0)
      fail($sformatf("%0d link transfers lost", link_items.size()));
    if (link_clean < 200)
      fail($sformatf("only %0d link transfers ran without back-pressure", link_clean));
    $display("link: %0d transfers, %0d without back-pressure, latency %0d to %0d", link_received, link_clean, link_min, link_max);
  endtask

  // WORKLOAD
  task automatic run_workload();
    localparam int BURSTS = 1024;
    real         write_rate;
    real         read_rate;
    link_valid_percent = 100;
    link_ready_percent = 100;
    link_min = 1000000;
    link_max = 0;

    // Sequential addresses rotate through the eight banks.
    measure_writes = 1;
    for (int i = 0; i < BURSTS; i++)
      write_burst(burst_of(32'(i) << 5), random256());
    wait_sent(40000);
    measure_writes = 0;
    wait_drained();

    measure_reads = 1;
    for (int i = 0; i < BURSTS; i++)
      read_burst(burst_of(32'(i) << 5));
    wait_responses(40000);
    measure_reads = 0;
    wait_drained();

    write_rate = 16.0 * write_beats / ((write_last - write_first + 1) * period_ns);
    read_rate = 16.0 * read_beats / ((read_last - read_first + 1) * period_ns);
    $display("writes: %0d beats in %0d cycles", write_beats, write_last - write_first + 1);
    $display("reads: %0d beats in %0d cycles", read_beats, read_last - read_first + 1);
    $display("FIGURE write_gbps %0.4f", write_rate);
    $display("FIGURE read_gbps %0.4f", read_rate);
    $display("FIGURE grant_to_wrdata_cycles %0d", grant_latency_max);
    $display("FIGURE link_min_cycles %0d", link_clean > 0 ? link_min : 0);
    $display("FIGURE link_max_cycles %0d", link_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // TWO BANKS
  task automatic run_twobank();
    int          banks[2][2];
    logic [24:0] bursts[$];
    real         rate;
    banks = '{'{0, 4}, '{1, 2}};
    for (int pair = 0; pair < 2; pair++) begin
      bursts.delete();
      for (int i = 0; i < 192; i++)
        bursts.push_back(random_burst(banks[pair][i % 2]));
      write_beats = 0;
      host_stall_cycles = 0;
      measure_writes = 1;
      foreach (bursts[i])
        write_burst(bursts[i], random256());
      wait_sent();
      measure_writes = 0;
      wait_drained();
      rate = 16.0 * write_beats / ((write_last - write_first + 1) * period_ns);
      $display("banks %0d and %0d: %0d write beats in %0d cycles, %0.4f GB/s, host_req_ready low in %0d cycles",
               banks[pair][0], banks[pair][1], write_beats, write_last - write_first + 1, rate, host_stall_cycles);
      if (write_last - write_first + 1 > write_beats)
        fail($sformatf("writes to banks %0d and %0d took %0d cycles for %0d beats", banks[pair][0], banks[pair][1],
                       write_last - write_first + 1, write_beats));
      for (int i = 0; i < 32; i++)
        read_burst(bursts[random_below(bursts.size())]);
      wait_drained();
    end
  endtask

  // RANDOM
  function automatic void randomize_knobs();
    host_gap_percent = random_range(0, 50);
    response_ready_percent = random_range(30, 100);
    sched_grant_percent = random_range(30, 100);
    sched_read_percent = random_range(30, 100);
    sched_ready_percent = random_range(30, 100);
    sched_prefer_same_bank = chance(30);
    sched_max_outstanding = random_range(4, 24);
    phy_latency = random_range(10, 30);
    phy_jitter = random_range(0, 8);
    phy_gap_percent = random_range(0, 20);
    link_valid_percent = random_range(0, 100);
    link_ready_percent = random_range(20, 100);
  endfunction

  task automatic run_random();
    logic [24:0] pool[$];
    logic [24:0] burst;
    logic [7:0]  mask;
    for (int i = 0; i < 24; i++)
      pool.push_back(random_burst(i % 8));
    for (int i = 0; i < 4; i++)
      pool.push_back({pool[3][24:6], 6'(random_below(64))});
    random_read_fault_percent = 5;
    random_fill_fault_percent = 3;
    for (int n = 0; n < 1500; n++) begin
      if (n % 150 == 0)
        randomize_knobs();
      burst = pool[random_below(pool.size())];
      case (random_below(100)) inside
        [0:39]:  write_beat(burst, 1'(random_below(2)), random128(), random_enables());
        [40:47]: write_burst(burst, random256());
        [48:77]: read_burst(burst);
        [78:85]: config_read(chance(70) ? random_range(0, 9) : random_range(10, 40));
        [86:87]: config_write(REG_FLUSH_DELAY, 32'(random_range(0, 60)));
        [88:88]: config_write(REG_CONTROL, {30'h0, 1'b1, 1'(random_below(2))});
        [89:89]: begin
          mask = 8'(random_range(1, 255));
          if (mask != POISON && popcount8(mask) % 2 == 0)
            config_write(REG_INJECT, 32'(mask));
        end
        [90:90]: send(random_below(2) != 0 ? OP_READ : OP_WRITE, host_address(burst, 1'(random_below(2))) | {2'(random_range(1, 3)), 30'h0},
                      random128(), 16'hFFFF);
        [91:91]: push_action(ACTION_WRONG_RMW, random_below(8), 1, cycle + 200);
        [92:92]: push_action(ACTION_READ_EMPTY, 0, 0, cycle + 200);
        [93:93]: sched_hold_until = cycle + random_range(20, 200);
        default: step(random_below(10));
      endcase
      wait_queue_below(8);
    end
    wait_drained(40000);
    config_write(REG_CONTROL, 32'h3);
    random_read_fault_percent = 0;
    random_fill_fault_percent = 0;
    foreach (pool[i])
      read_burst(pool[i]);
    wait_drained();
    step(40);
    check_counters();
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = mix64({32'h6D61726B, seed}) | 64'h1;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "smoke":    run_smoke();
      "ordering": run_ordering();
      "rmw":      run_rmw();
      "grants":   run_grants();
      "faults":   run_faults();
      "config":   run_config();
      "reset":    run_reset();
      "link":     run_link();
      "workload": run_workload();
      "twobank":  run_twobank();
      "random":   run_random();
      default:    fail($sformatf("no run named %s", test_name));
    endcase
    wait_drained();
    check_dram();
    if (link_items.size() > 0 && link_enabled) begin
      link_valid_percent = 0;
      link_ready_percent = 100;
      step(20);
      if (link_items.size() > 0)
        fail($sformatf("%0d link transfers lost", link_items.size()));
    end
    $display("%0d cycles, %0d grants, %0d bursts written, %0d poison bursts, %0d link transfers",
             cycle, grant_count, written_bursts, poison_bursts, link_received);
    end_run();
  end

endmodule
