// Host reads in order, offered to the scheduler once their partition has cleared them.
module read_queue
  import markab_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_n_pin,  // reset pin, for the checks only
  input  logic                              scan_en,
  input  logic                              offer_open,     // scheduler seen idle after reset

  // INTAKE
  input  logic                              push,
  input  logic [BURST_BITS-1:0]             push_burst,
  input  logic [RETURN_SLOT_BITS-1:0]       push_slot,
  output logic                              space,
  output logic                              space_two,

  // PARTITIONS
  input  logic [3:0][READ_RING_BITS-1:0]    rd_clear_count,
  output logic [3:0]                        rd_issue,

  // SCHEDULER
  output logic                              sch_rd_valid,
  input  logic                              sch_rd_ready,
  output logic                              sch_rd_rank,
  output logic [2:0]                        sch_rd_bank,
  output logic [14:0]                       sch_rd_row,
  output logic [5:0]                        sch_rd_col,
  input  logic                              sch_rgnt_valid,

  // ISSUE RECORD
  output logic                              issue_valid,
  output logic                              issue_discard,
  output logic [BURST_BITS-1:0]             issue_burst,
  output logic [RETURN_SLOT_BITS-1:0]       issue_slot
);

  localparam int INDEX_BITS = $clog2(READ_QUEUE_DEPTH);

  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS:0] offer;
  logic [INDEX_BITS:0] accepted;
  logic [INDEX_BITS:0] head;

  // ENTRIES
  logic [BURST_BITS-1:0]       entry_burst    [READ_QUEUE_DEPTH];
  logic [RETURN_SLOT_BITS-1:0] entry_slot     [READ_QUEUE_DEPTH];
  logic [READ_RING_BITS-1:0]   entry_sequence [READ_QUEUE_DEPTH];

  logic [3:0][READ_RING_BITS-1:0] sequence_count;
  logic [1:0]                     push_partition;

  assign push_partition = push_burst[BANK_LSB +: 2];

  for (genvar i = 0; i < READ_QUEUE_DEPTH; i++) begin : g_entry
    logic                        entry_clk;
    logic [BURST_BITS-1:0]       burst;
    logic [RETURN_SLOT_BITS-1:0] slot;
    logic [READ_RING_BITS-1:0]   read_sequence;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      burst         <= push_burst;
      slot          <= push_slot;
      read_sequence <= sequence_count[push_partition];
    end

    assign entry_burst[i]    = burst;
    assign entry_slot[i]     = slot;
    assign entry_sequence[i] = read_sequence;
  end

  // READ SEQUENCE PER PARTITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail           <= '0;
      sequence_count <= '0;
    end else if (push) begin
      tail                           <= tail + 1'b1;
      sequence_count[push_partition] <= sequence_count[push_partition] + 1'b1;
    end
  end

  // OFFER
  logic [3:0][READ_RING_BITS-1:0] clear_count;
  logic                           next_valid;
  logic [BURST_BITS-1:0]          next_burst;
  logic [READ_RING_BITS-1:0]      next_sequence;
  logic                           next_load;
  logic                           next_clk;
  logic [READ_RING_BITS-1:0]      clear_distance;
  logic                           offer_load;
  logic                           port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else begin
      clear_count <= rd_clear_count;
    end
  end

  // The next read waits in a staging register, because the port takes a
  // read at most every second cycle.
  assign next_load = ~next_valid & (offer != tail);

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_burst    <= entry_burst[offer[INDEX_BITS-1:0]];
    next_sequence <= entry_sequence[offer[INDEX_BITS-1:0]];
  end

  // Read s is cleared when (count - s) mod 64 lies in 1 to 32. The port fields do
  // not load while the top is in reset, so that they keep the last offered read.
  assign clear_distance = clear_count[next_burst[BANK_LSB +: 2]] - next_sequence - 1'b1;
  assign offer_load     = rst_n & offer_open & ~sch_rd_valid & next_valid & ~clear_distance[READ_RING_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer        <= '0;
      next_valid   <= 1'b0;
      sch_rd_valid <= 1'b0;
    end else begin
      offer      <= offer + (INDEX_BITS + 1)'(next_load);
      next_valid <= (next_valid & ~offer_load) | next_load;
      if (sch_rd_ready | ~sch_rd_valid) begin
        sch_rd_valid <= offer_load;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    sch_rd_rank <= next_burst[RANK_LSB];
    sch_rd_bank <= next_burst[BANK_LSB +: 3];
    sch_rd_row  <= next_burst[ROW_LSB +: 15];
    sch_rd_col  <= next_burst[COLUMN_LSB +: 6];
  end

  // ACCEPTANCE BY THE SCHEDULER
  logic ready_seen;
  logic valid_seen;
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= sch_rd_ready;
      valid_seen <= sch_rd_valid;
    end
  end

  assign taken = ready_seen & valid_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= accepted + (INDEX_BITS + 1)'(taken);
    end
  end

  // READ GRANTS
  logic                  grant_seen;
  logic                  waiting;
  logic                  issue;
  logic [INDEX_BITS-1:0] head_index;

  // The grant capture register is not reset, like the write grant's.
  always_ff @(posedge clk) begin
    grant_seen <= sch_rgnt_valid;
  end

  // A read taken in the grant's own cycle counts first.
  assign waiting       = (accepted != head) | taken;
  assign issue         = grant_seen & waiting;
  assign head_index    = head[INDEX_BITS-1:0];
  assign issue_valid   = grant_seen;
  assign issue_discard = ~waiting;
  assign issue_burst   = entry_burst[head_index];
  assign issue_slot    = entry_slot[head_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= '0;
      rd_issue <= 4'b0000;
    end else begin
      head     <= head + (INDEX_BITS + 1)'(issue);
      rd_issue <= {4{issue}} & (4'b0001 << issue_burst[BANK_LSB +: 2]);
    end
  end

  // SPACE FLAGS
  logic [INDEX_BITS:0] used_next;

  assign used_next = tail - head + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space     <= 1'b1;
      space_two <= 1'b1;
    end else begin
      space     <= ~used_next[INDEX_BITS];
      space_two <= ~used_next[INDEX_BITS] & ~(&used_next[INDEX_BITS-1:0]);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) push |-> space);

endmodule
