// Round-robin choice of the next write candidate for each of the partition's two banks.
module write_buffer_candidate
  import markab_pkg::*;
#(
  parameter int DEPTH      = WRITE_BUFFER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // ENTRY TABLE
  input  logic [DEPTH-1:0][BURST_BITS-1:0] tag,
  input  logic [DEPTH-1:0]                 write_eligible,
  input  logic [DEPTH-1:0]                 rmw_eligible,
  input  logic [DEPTH-1:0]                 offered,
  input  logic [DEPTH-1:0]                 closed,
  input  logic [DEPTH-1:0]                 filled,
  input  logic [DEPTH-1:0]                 read_waits,
  input  logic                             nearly_full,
  output logic [DEPTH-1:0]                 pick,

  // GRANT
  input  logic                             grant_valid,
  input  logic                             grant_bank,

  // CANDIDATE PORT
  output logic                             cand_valid,
  output logic                             cand_rmw,
  output logic                             cand_urgent,
  output logic [ENTRY_BITS-1:0]            cand_entry,
  output logic [BURST_BITS-1:0]            cand_burst
);

  localparam int BANK_BIT = BANK_LSB + 2;   // bank[1:0] names the partition

  logic                  turn;              // bank that wins when both can pick
  logic [1:0]            outstanding [2];   // offered and not yet granted, per bank
  logic [INDEX_BITS-1:0] last [2];          // last entry picked, per bank
  logic [DEPTH-1:0]      bank;
  logic [DEPTH-1:0]      side_pick [2];
  logic [INDEX_BITS-1:0] side_index [2];
  logic [1:0]            side_any;
  logic                  side;              // bank picked this cycle
  logic [INDEX_BITS-1:0] pick_index;
  logic                  pick_any;

  logic                  picked_valid;
  logic [INDEX_BITS-1:0] picked_index;
  logic                  cand_clk;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      bank[entry] = tag[entry][BANK_BIT];
    end
  end

  // ROUND ROBIN PER BANK
  // Each bank has its own round robin, so a bank picks in the first cycle after
  // a grant frees it. The turn only settles a cycle in which both banks can pick.
  for (genvar b = 0; b < 2; b++) begin : g_pick
    logic [DEPTH-1:0]      available;
    logic [DEPTH-1:0]      above;
    logic [DEPTH-1:0]      upper;
    logic [DEPTH-1:0]      upper_grant;
    logic [DEPTH-1:0]      lower_grant;
    logic [INDEX_BITS-1:0] upper_index;
    logic [INDEX_BITS-1:0] lower_index;
    logic                  wrap;

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        above[entry] = INDEX_BITS'(entry) > last[b];
      end
    end

    assign available = (write_eligible | rmw_eligible) & ~offered & (b ? bank : ~bank) & {DEPTH{~outstanding[b][1]}};
    assign upper = available & above;
    assign wrap = ~|upper;

    write_buffer_first #(
      .WIDTH (DEPTH)
    ) u_upper (
      .request (upper),
      .grant   (upper_grant),
      .index   (upper_index)
    );

    write_buffer_first #(
      .WIDTH (DEPTH)
    ) u_lower (
      .request (available),
      .grant   (lower_grant),
      .index   (lower_index)
    );

    assign side_any[b] = |available;
    assign side_pick[b] = wrap ? lower_grant : upper_grant;
    assign side_index[b] = wrap ? lower_index : upper_index;
  end

  assign side = side_any[1] & (turn | ~side_any[0]);
  assign pick_any = |side_any;
  assign pick = pick_any ? side_pick[side] : '0;
  assign pick_index = side_index[side];

  // BANK STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
      last[0] <= '0;
      last[1] <= '0;
    end else begin
      turn <= ~turn;
      if (pick_any) begin
        last[side] <= pick_index;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic raise;
    logic drop;

    assign raise = pick_any && side == 1'(b);
    assign drop = grant_valid && grant_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[b] <= 2'd0;
      end else if (raise & ~drop) begin
        outstanding[b] <= outstanding[b] + 2'd1;
      end else if (drop & ~raise) begin
        outstanding[b] <= outstanding[b] - 2'd1;
      end
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    picked_index <= pick_index;
  end

  // CANDIDATE PORT
  // The entry's closed bit, set by the pick, gives the RMW flag, so the flag
  // always agrees with the state that the grant will find.
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_rmw <= picked_valid & closed[picked_index] & ~filled[picked_index];
    cand_urgent <= picked_valid & (nearly_full | read_waits[picked_index]);
  end

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (picked_valid),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_entry <= ENTRY_BITS'(picked_index);
    cand_burst <= tag[picked_index];
  end

endmodule
