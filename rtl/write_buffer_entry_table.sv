// Per-entry tags, byte enables and drain state of the write buffer.
module write_buffer_entry_table
  import markab_pkg::*;
#(
  parameter int DEPTH      = WRITE_BUFFER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH),
  parameter int SLOTS      = READ_QUEUE_DEPTH,
  parameter int SLOT_BITS  = $clog2(SLOTS)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             checks_on,  // for the assertions only
  input  logic                             scan_en,
  input  logic [7:0]                       flush_delay,

  // LOOKUP
  input  logic                             decide_write,
  input  logic                             allocate_any,
  input  logic [DEPTH-1:0]                 allocate,
  input  logic [DEPTH-1:0]                 merge,
  input  logic [DEPTH-1:0]                 retire_youngest,
  input  logic [DEPTH-1:0]                 read_block,
  input  logic [BURST_BITS-1:0]            new_tag,
  input  logic [31:0]                      placed_be,
  input  logic                             older_waiting,
  input  logic [INDEX_BITS-1:0]            older_index,
  input  logic                             read_waiting,
  input  logic [SLOT_BITS-1:0]             read_slot,

  // OFFERS, GRANTS, ISSUES AND FILLS
  input  logic [DEPTH-1:0]                 pick,
  input  logic                             grant_valid,
  input  logic                             grant_rmw,
  input  logic [INDEX_BITS-1:0]            grant_entry,
  input  logic                             issue_valid,
  input  logic [SLOT_BITS-1:0]             issue_slot,
  input  logic                             fill_valid,
  input  logic                             fill_half,
  input  logic [INDEX_BITS-1:0]            fill_entry,
  input  logic [1:0]                       fill_poison,

  // STATE
  output logic [DEPTH-1:0][BURST_BITS-1:0] tag,
  output logic [DEPTH-1:0][31:0]           be,
  output logic [DEPTH-1:0][3:0]            poison,
  output logic [DEPTH-1:0]                 valid,
  output logic [DEPTH-1:0]                 youngest,
  output logic [DEPTH-1:0]                 offered,
  output logic [DEPTH-1:0]                 closed,     // no more merges, RMW offered
  output logic [DEPTH-1:0]                 filled,
  output logic [DEPTH-1:0]                 read_waits,
  output logic [DEPTH-1:0]                 granted,    // write grant taken this cycle
  output logic [DEPTH-1:0]                 write_eligible,
  output logic [DEPTH-1:0]                 rmw_eligible,
  output logic [DEPTH-1:0]                 free_entry,
  output logic [INDEX_BITS-1:0]            free_index,
  output logic                             write_room,
  output logic                             nearly_full
);

  logic                  grant_write;
  logic [DEPTH-1:0]      grant_select;
  logic [DEPTH-1:0]      fill_select;
  logic [DEPTH-1:0]      free_request;
  logic [DEPTH-1:0]      free_next;
  logic [INDEX_BITS-1:0] free_index_next;
  logic [INDEX_BITS:0]   used;
  logic [5:0]            tick_timer;
  logic                  tick;
  logic                  flush_now;

  // GRANT AND FILL SELECT
  assign grant_write = grant_valid & ~grant_rmw;
  assign grant_select = grant_valid ? DEPTH'(1) << grant_entry : '0;
  assign granted = grant_rmw ? '0 : grant_select;
  assign fill_select = fill_valid ? DEPTH'(1) << fill_entry : '0;

  // FLUSH TICK
  // One shared tick every ceil(delay / 4) cycles, so a partial entry expires
  // after four ticks, between 3/4 of the delay and the delay plus 3 cycles.
  // The timer is cut to the new period as soon as the delay drops below it,
  // so that a new value applies to the next write without the old period.
  logic [5:0] tick_period;

  assign tick = tick_timer == '0;
  assign flush_now = flush_delay == '0;
  assign tick_period = flush_now ? 6'd0 : 6'((flush_delay - 8'd1) >> 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_timer <= '0;
    end else if (tick | (tick_timer > tick_period)) begin
      tick_timer <= tick_period;
    end else begin
      tick_timer <= tick_timer - 6'd1;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  tag_clk;
    logic                  be_clk;
    logic [BURST_BITS-1:0] tag_q;
    logic [31:0]           be_q;
    logic [INDEX_BITS-1:0] older_q;       // older entry of the burst, granted first
    logic [SLOT_BITS-1:0]  read_q;        // youngest read of the burst at allocation
    logic                  valid_q;
    logic                  youngest_q;
    logic                  offered_q;
    logic                  closed_q;
    logic                  filled_q;
    logic                  read_waits_q;
    logic                  older_waiting_q;
    logic                  read_waiting_q;
    logic [3:0]            poison_q;
    logic [2:0]            age_q;         // flush ticks since the last host write
    logic                  write_eligible_q;
    logic                  rmw_eligible_q;
    logic                  full;
    logic                  ready;

    // TAG AND WAIT FIELDS
    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= new_tag;
      older_q <= older_index;
      read_q <= read_slot;
    end

    // BYTE ENABLES
    clock_gate u_be_gate (
      .clk         (clk),
      .enable      (allocate[entry] | merge[entry]),
      .test_enable (scan_en),
      .gated_clk   (be_clk)
    );

    always_ff @(posedge be_clk) begin
      be_q <= (merge[entry] ? be_q : 32'h0) | placed_be;
    end

    // VALID
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else if (allocate[entry]) begin
        valid_q <= 1'b1;
      end else if (granted[entry]) begin
        valid_q <= 1'b0;
      end
    end

    // STATE
    // Merges and offers can land on one entry in the same cycle. The merged
    // beat reaches the SRAM long before the earliest grant can read it.
    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        youngest_q <= 1'b1;
        offered_q <= 1'b0;
        closed_q <= 1'b0;
        filled_q <= 1'b0;
        read_waits_q <= 1'b0;
        older_waiting_q <= older_waiting;
        read_waiting_q <= read_waiting;
        poison_q <= 4'h0;
      end else begin
        if (retire_youngest[entry]) begin
          youngest_q <= 1'b0;
        end
        if (pick[entry]) begin
          offered_q <= 1'b1;
        end else if (grant_select[entry]) begin
          offered_q <= 1'b0;
        end
        if (pick[entry] & rmw_eligible_q) begin
          closed_q <= 1'b1;
        end
        if (fill_select[entry] & fill_half) begin
          filled_q <= 1'b1;
        end
        if (read_block[entry]) begin
          read_waits_q <= 1'b1;
        end
        if (grant_write && older_q == grant_entry) begin
          older_waiting_q <= 1'b0;
        end
        if (issue_valid && read_q == issue_slot) begin
          read_waiting_q <= 1'b0;
        end
        if (fill_select[entry]) begin
          poison_q <= poison_q | (fill_half ? {fill_poison, 2'b00} : {2'b00, fill_poison});
        end
      end
    end

    // FLUSH AGE
    always_ff @(posedge clk) begin
      if (allocate[entry] | merge[entry]) begin
        age_q <= 3'd0;
      end else if (tick & ~age_q[2]) begin
        age_q <= age_q + 3'd1;
      end
    end

    // ELIGIBILITY
    assign full = &be_q;
    assign ready = valid_q & ~offered_q & ~older_waiting_q & ~read_waiting_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_eligible_q <= 1'b0;
        rmw_eligible_q <= 1'b0;
      end else begin
        write_eligible_q <= ready & (closed_q ? filled_q : full);
        rmw_eligible_q <= ready & ~closed_q & ~full & (age_q[2] | flush_now | nearly_full | read_waits_q);
      end
    end

    assign tag[entry] = tag_q;
    assign be[entry] = be_q;
    assign poison[entry] = poison_q;
    assign valid[entry] = valid_q;
    assign youngest[entry] = youngest_q;
    assign offered[entry] = offered_q;
    assign closed[entry] = closed_q;
    assign filled[entry] = filled_q;
    assign read_waits[entry] = read_waits_q;
    assign write_eligible[entry] = write_eligible_q;
    assign rmw_eligible[entry] = rmw_eligible_q;
  end

  // FREE ENTRY
  // The free entry held out to the write now being decided is left out of the
  // next pick, because an allocation shows in the valid bits a cycle later.
  assign free_request = ~valid & ~(decide_write ? free_entry : '0);

  write_buffer_first #(
    .WIDTH (DEPTH)
  ) u_free_pick (
    .request (free_request),
    .grant   (free_next),
    .index   (free_index_next)
  );

  always_ff @(posedge clk) begin
    free_entry <= free_next;
    free_index <= free_index_next;
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= used + (INDEX_BITS + 1)'(allocate_any) - (INDEX_BITS + 1)'(grant_write);
    end
  end

  // A write popped now may allocate one cycle after the write being decided.
  assign write_room = used < (INDEX_BITS + 1)'(DEPTH - 1) || (used < (INDEX_BITS + 1)'(DEPTH) && !decide_write);
  assign nearly_full = used > (INDEX_BITS + 1)'(DEPTH - 4);

  // CHECKS
  grant_offered : assert property (@(posedge clk) disable iff (checks_on !== 1'b1) grant_valid |-> (valid[grant_entry] && offered[grant_entry]));

endmodule
