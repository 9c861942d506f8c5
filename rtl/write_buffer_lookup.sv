// Tag lookup of the request at the queue head: compare, then merge, allocate or block.
module write_buffer_lookup
  import markab_pkg::*;
#(
  parameter int DEPTH      = WRITE_BUFFER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH),
  parameter int SLOTS      = READ_QUEUE_DEPTH,
  parameter int SLOT_BITS  = $clog2(SLOTS)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // QUEUE HEAD
  input  logic                             pop,
  input  logic                             head_read,
  input  logic [BURST_BITS-1:0]            head_burst,
  input  logic                             head_half,
  input  logic [127:0]                     head_wdata,
  input  logic [15:0]                      head_be,

  // ENTRY TABLE
  input  logic [DEPTH-1:0][BURST_BITS-1:0] entry_tag,
  input  logic [DEPTH-1:0]                 entry_valid,
  input  logic [DEPTH-1:0]                 entry_youngest,
  input  logic [DEPTH-1:0]                 entry_offered,
  input  logic [DEPTH-1:0]                 entry_closed,
  input  logic [DEPTH-1:0]                 entry_read_waits,
  input  logic [DEPTH-1:0]                 entry_granted,    // write grant taken this cycle
  input  logic [DEPTH-1:0]                 free_entry,
  input  logic [INDEX_BITS-1:0]            free_index,

  // READ RING
  input  logic [SLOTS-1:0][BURST_BITS-1:0] ring_tag,
  input  logic [SLOTS-1:0]                 ring_unissued,
  input  logic [SLOTS-1:0]                 ring_youngest,
  input  logic [SLOTS-1:0]                 ring_issued,      // issued this cycle
  input  logic [SLOT_BITS-1:0]             ring_lookup_slot,

  // ENTRY UPDATES
  output logic                             decide_write,
  output logic                             allocate_any,
  output logic [DEPTH-1:0]                 allocate,
  output logic [DEPTH-1:0]                 merge,
  output logic [DEPTH-1:0]                 retire_youngest,
  output logic [DEPTH-1:0]                 read_block,
  output logic [BURST_BITS-1:0]            decide_burst,
  output logic [31:0]                      placed_be,
  output logic                             older_waiting,
  output logic [INDEX_BITS-1:0]            older_index,
  output logic                             read_waiting,
  output logic [SLOT_BITS-1:0]             read_slot,

  // RING UPDATES
  output logic                             ring_push,
  output logic [SLOTS-1:0]                 ring_retire_youngest,

  // PORT A
  output logic                             write_valid,
  output logic [INDEX_BITS:0]              write_row,
  output logic [127:0]                     write_data,
  output logic [15:0]                      write_be
);

  logic [DEPTH-1:0] entry_equal;
  logic [SLOTS-1:0] ring_equal;
  logic             head_write;
  logic             head_same;

  logic             decide_read;
  logic             decide_half;
  logic [15:0]      decide_be;
  logic [127:0]     decide_wdata;
  logic             decide_same;      // same burst as the request decided one cycle earlier
  logic [DEPTH-1:0] entry_match;
  logic [SLOTS-1:0] ring_match;
  logic             decide_clk;

  logic [DEPTH-1:0] previous_allocate;
  logic [SLOTS-1:0] previous_slot;

  logic [DEPTH-1:0] entry_hit;
  logic [DEPTH-1:0] young;
  logic [DEPTH-1:0] young_live;
  logic [DEPTH-1:0] mergeable;
  logic             merge_hit;
  logic [SLOTS-1:0] ring_hit;
  logic [SLOTS-1:0] ring_young;
  logic [SLOTS-1:0] ring_young_live;

  // COMPARE
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_equal[entry] = entry_tag[entry] == head_burst;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      ring_equal[slot] = ring_tag[slot] == head_burst;
    end
  end

  // A write without byte enables changes nothing and is dropped here.
  assign head_write = ~head_read & (|head_be);
  assign head_same = head_burst == decide_burst;

  // DECIDE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_read <= 1'b0;
      decide_write <= 1'b0;
    end else begin
      decide_read <= pop & head_read;
      decide_write <= pop & head_write;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_burst <= head_burst;
    decide_half <= head_half;
    decide_be <= head_be;
    decide_wdata <= head_wdata;
    decide_same <= head_same;
    entry_match <= entry_equal;
    ring_match <= ring_equal;
  end

  // BYPASS
  // The compare missed the entry or ring slot written by the previous request
  // and may have matched the stale tag it replaced, so both are patched here.
  assign entry_hit = ((entry_match & ~previous_allocate) | (decide_same ? previous_allocate : '0)) & entry_valid;
  assign ring_hit = ((ring_match & ~previous_slot) | (decide_same ? previous_slot : '0)) & ring_unissued;

  // ENTRY DECISION
  assign young = entry_hit & entry_youngest;
  assign young_live = young & ~entry_granted;
  assign mergeable = young & ~entry_offered & ~entry_closed & ~entry_read_waits;
  assign merge_hit = |mergeable;

  assign allocate_any = decide_write & ~merge_hit;
  assign allocate = allocate_any ? free_entry : '0;
  assign merge = decide_write ? mergeable : '0;
  assign retire_youngest = allocate_any ? young : '0;
  assign read_block = decide_read ? young_live : '0;
  assign older_waiting = |young_live;

  always_comb begin
    older_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (young[entry]) begin
        older_index = older_index | INDEX_BITS'(entry);
      end
    end
  end

  assign placed_be = decide_half ? {decide_be, 16'h0000} : {16'h0000, decide_be};

  // RING DECISION
  assign ring_young = ring_hit & ring_youngest;
  assign ring_young_live = ring_young & ~ring_issued;
  assign read_waiting = |ring_young_live;

  always_comb begin
    read_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ring_young[slot]) begin
        read_slot = read_slot | SLOT_BITS'(slot);
      end
    end
  end

  assign ring_push = decide_read;
  assign ring_retire_youngest = decide_read ? ring_young : '0;

  // PORT A REQUEST
  assign write_valid = decide_write;
  assign write_row = {merge_hit ? older_index : free_index, decide_half};
  assign write_data = decide_wdata;
  assign write_be = decide_be;

  // PREVIOUS DECISION
  always_ff @(posedge clk) begin
    previous_allocate <= allocate;
    previous_slot <= decide_read ? SLOTS'(1) << ring_lookup_slot : '0;
  end

endmodule
