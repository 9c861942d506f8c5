// Round-robin choice of the next write candidate, the partition's two banks in turn.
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

  logic                  turn;              // bank whose entries may be picked this cycle
  logic [1:0]            outstanding [2];   // offered and not yet granted, per bank
  logic [INDEX_BITS-1:0] last [2];          // last entry picked, per bank
  logic [DEPTH-1:0]      bank;
  logic [DEPTH-1:0]      available;
  logic [DEPTH-1:0]      above;
  logic [DEPTH-1:0]      upper;
  logic [DEPTH-1:0]      upper_grant;
  logic [DEPTH-1:0]      lower_grant;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;
  logic                  wrap;
  logic [INDEX_BITS-1:0] pick_index;
  logic                  pick_any;

  logic                  picked_valid;
  logic [INDEX_BITS-1:0] picked_index;
  logic                  cand_clk;

  // AVAILABLE ENTRIES
  // The two banks take alternate cycles, so the bank of a pick is known before
  // the pick is made and its count can stop the next one at two outstanding.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      bank[entry] = tag[entry][BANK_BIT];
      above[entry] = INDEX_BITS'(entry) > last[turn];
    end
  end

  assign available = (write_eligible | rmw_eligible) & ~offered & (turn ? bank : ~bank) & {DEPTH{~outstanding[turn][1]}};
  assign upper = available & above;
  assign wrap = ~|upper;
  assign pick_any = |available;

  // ROUND ROBIN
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

  assign pick = wrap ? lower_grant : upper_grant;
  assign pick_index = wrap ? lower_index : upper_index;

  // BANK STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
      last[0] <= '0;
      last[1] <= '0;
    end else begin
      turn <= ~turn;
      if (pick_any) begin
        last[turn] <= pick_index;
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_bank
    logic raise;
    logic drop;

    assign raise = pick_any && turn == 1'(side);
    assign drop = grant_valid && grant_bank == 1'(side);

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[side] <= 2'd0;
      end else if (raise & ~drop) begin
        outstanding[side] <= outstanding[side] + 2'd1;
      end else if (drop & ~raise) begin
        outstanding[side] <= outstanding[side] - 2'd1;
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
