// Reads of this partition in lookup order, with the entry each one waits for.
module write_buffer_read_ring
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

  // LOOKUP
  input  logic                             push,
  input  logic [BURST_BITS-1:0]            push_tag,
  input  logic                             push_blocked,
  input  logic [INDEX_BITS-1:0]            push_entry,
  input  logic [SLOTS-1:0]                 retire_youngest,

  // WRITE GRANT
  input  logic                             grant_write,
  input  logic [INDEX_BITS-1:0]            grant_entry,

  // READ ISSUE
  input  logic                             rd_issue,
  output logic [READ_RING_BITS-1:0]        rd_clear_count,

  // STATE
  output logic [SLOTS-1:0][BURST_BITS-1:0] tag,
  output logic [SLOTS-1:0]                 unissued,
  output logic [SLOTS-1:0]                 youngest,
  output logic [SLOTS-1:0]                 issued,        // issued this cycle
  output logic                             issue_valid,
  output logic [SLOT_BITS-1:0]             issue_slot,
  output logic [SLOT_BITS-1:0]             lookup_slot
);

  logic [READ_RING_BITS-1:0] lookup_count;
  logic [READ_RING_BITS-1:0] issue_count;
  logic [SLOTS-1:0]          blocked;
  logic [SLOT_BITS-1:0]      clear_slot;
  logic                      clear_advance;

  // ISSUE INPUT REGISTER
  always_ff @(posedge clk) begin
    issue_valid <= rd_issue;
  end

  assign lookup_slot = SLOT_BITS'(lookup_count);
  assign issue_slot = SLOT_BITS'(issue_count);
  assign clear_slot = SLOT_BITS'(rd_clear_count);
  assign issued = issue_valid ? SLOTS'(1) << issue_slot : '0;

  // SLOTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                  slot_clk;
    logic                  write;
    logic [BURST_BITS-1:0] tag_q;
    logic [INDEX_BITS-1:0] entry_q;   // entry that blocks this read
    logic                  unissued_q;
    logic                  youngest_q;
    logic                  blocked_q;

    assign write = push && lookup_slot == SLOT_BITS'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_q <= push_tag;
      entry_q <= push_entry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        unissued_q <= 1'b0;
      end else if (write) begin
        unissued_q <= 1'b1;
      end else if (issued[slot]) begin
        unissued_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        youngest_q <= 1'b1;
        blocked_q <= push_blocked;
      end else begin
        if (retire_youngest[slot]) begin
          youngest_q <= 1'b0;
        end
        if (grant_write && entry_q == grant_entry) begin
          blocked_q <= 1'b0;
        end
      end
    end

    assign tag[slot] = tag_q;
    assign unissued[slot] = unissued_q;
    assign youngest[slot] = youngest_q;
    assign blocked[slot] = blocked_q;
  end

  // COUNTS
  assign clear_advance = rd_clear_count != lookup_count && !blocked[clear_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_count <= '0;
      issue_count <= '0;
      rd_clear_count <= '0;
    end else begin
      if (push) begin
        lookup_count <= lookup_count + 1'b1;
      end
      if (issue_valid) begin
        issue_count <= issue_count + 1'b1;
      end
      if (clear_advance) begin
        rd_clear_count <= rd_clear_count + 1'b1;
      end
    end
  end

endmodule
