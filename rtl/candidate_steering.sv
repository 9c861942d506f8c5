// Write candidates toward the scheduler, two frozen per bank, and write-type grants back to the partitions.
module candidate_steering
  import markab_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           rst_n_pin,  // reset pin, for the checks only
  input  logic                           scan_en,
  input  logic                           open,          // partitions out of reset
  input  logic                           offer_open,    // scheduler seen idle after reset
  input  logic                           fold_enable,   // CONTROL[1]

  // PARTITION CANDIDATES
  input  logic [3:0]                     cand_valid,
  input  logic [3:0]                     cand_rmw,
  input  logic [3:0]                     cand_urgent,
  input  logic [3:0][ENTRY_BITS-1:0]     cand_entry,
  input  logic [3:0][BURST_BITS-1:0]     cand_burst,

  // SCHEDULER PORT
  output logic [7:0]                     sch_wr_valid,
  output logic [7:0]                     sch_wr_rmw,
  output logic [7:0]                     sch_wr_urgent,
  output logic [7:0]                     sch_wr_rank,
  output logic [119:0]                   sch_wr_row,
  output logic [47:0]                    sch_wr_col,
  input  logic                           sch_wgnt_valid,
  input  logic [2:0]                     sch_wgnt_bank,
  input  logic                           sch_wgnt_rmw,

  // PARTITION GRANTS
  output logic [3:0]                     gnt_valid,
  output logic [3:0]                     gnt_rmw,
  output logic [3:0][ENTRY_BITS-1:0]     gnt_entry,
  output logic [3:0][BURST_BITS-1:0]     gnt_burst,
  output logic [ENTRY_BITS-1:0]          grant_entry,
  output logic [BURST_BITS-1:0]          grant_burst,
  output logic                           grant_fold,    // CONTROL[1] when the granted port was loaded

  // GRANTS NOT TAKEN AND RMW READS
  output logic                           poison_request,
  output logic                           fill_valid,
  output logic                           fill_discard,
  output logic                           ignored
);

  // CANDIDATE INPUT REGISTERS
  logic [3:0]                 arrive_valid;
  logic [3:0]                 arrive_rmw;
  logic [3:0]                 arrive_urgent;
  logic [3:0][ENTRY_BITS-1:0] arrive_entry;
  logic [3:0][BURST_BITS-1:0] arrive_burst;

  // Candidates are taken only once the partitions are out of reset, because a
  // partition still runs for a few cycles after the top has entered reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 4'b0000;
    end else begin
      arrive_valid <= {4{open}} & cand_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_arrive
    logic                  arrive_clk;
    logic                  rmw;
    logic                  urgent;
    logic [ENTRY_BITS-1:0] entry;
    logic [BURST_BITS-1:0] burst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      rmw    <= cand_rmw[p];
      urgent <= cand_urgent[p];
      entry  <= cand_entry[p];
      burst  <= cand_burst[p];
    end

    assign arrive_rmw[p]    = rmw;
    assign arrive_urgent[p] = urgent;
    assign arrive_entry[p]  = entry;
    assign arrive_burst[p]  = burst;
  end

  // BANK SLOTS
  // The first slot is the port register. The grant pins drive only its load
  // enables and the grant capture registers.
  logic [7:0][ENTRY_BITS-1:0] port_entry;
  logic [7:0]                 port_fold;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int P = b % 4;

    logic                  arrive;
    logic                  grant;
    logic                  front_valid;
    logic                  back_valid;
    logic                  back_rmw;
    logic                  back_urgent;
    logic [ENTRY_BITS-1:0] back_entry;
    logic                  back_rank;
    logic [14:0]           back_row;
    logic [5:0]            back_col;
    logic                  front_load;
    logic                  back_load;
    logic                  front_next;
    logic                  front_clk;
    logic                  back_clk;
    logic                  front_rmw;
    logic                  front_urgent;
    logic [ENTRY_BITS-1:0] front_entry;
    logic                  front_rank;
    logic [14:0]           front_row;
    logic [5:0]            front_col;
    logic                  front_fold;

    assign arrive = arrive_valid[P] & (arrive_burst[P][BANK_LSB + 2] == b[2]);
    assign grant  = sch_wgnt_valid & (sch_wgnt_bank == 3'(b)) & sch_wr_valid[b] & (sch_wgnt_rmw == sch_wr_rmw[b]);

    // Neither slot loads while the top is in reset, so that a grant or a candidate
    // in the first cycle of a reset leaves the fields of the last offered candidate
    // on the port for a late grant to poison.
    assign front_load = rst_n & ((grant & (back_valid | arrive)) | (~front_valid & arrive));
    assign back_load  = rst_n & arrive & front_valid & (~grant | back_valid);
    assign front_next = grant ? (back_valid | arrive) : (front_valid | arrive);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_valid     <= 1'b0;
        back_valid      <= 1'b0;
        sch_wr_valid[b] <= 1'b0;
        front_rmw       <= 1'b0;
        front_urgent    <= 1'b0;
      end else begin
        if (front_load) begin
          front_rmw    <= back_valid ? back_rmw    : arrive_rmw[P];
          front_urgent <= back_valid ? back_urgent : arrive_urgent[P];
        end
        front_valid     <= front_next;
        back_valid      <= grant ? (back_valid & arrive) : (back_valid | (arrive & front_valid));
        sch_wr_valid[b] <= offer_open & front_next;
      end
    end

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_load),
      .test_enable (scan_en),
      .gated_clk   (front_clk)
    );

    // The port keeps CONTROL[1] of the cycle in which its candidate was offered. A
    // poison burst for these fields is encoded with it, because reset sets CONTROL[1]
    // again before a late grant can come, and the burst is read under the old value.
    always_ff @(posedge front_clk) begin
      front_entry  <= back_valid ? back_entry  : arrive_entry[P];
      front_rank   <= back_valid ? back_rank   : arrive_burst[P][RANK_LSB];
      front_row    <= back_valid ? back_row    : arrive_burst[P][ROW_LSB +: 15];
      front_col    <= back_valid ? back_col    : arrive_burst[P][COLUMN_LSB +: 6];
      front_fold   <= fold_enable;
    end

    assign sch_wr_rmw[b]          = front_rmw;
    assign sch_wr_urgent[b]       = front_urgent;
    assign port_entry[b]          = front_entry;
    assign sch_wr_rank[b]         = front_rank;
    assign sch_wr_row[15*b +: 15] = front_row;
    assign sch_wr_col[6*b +: 6]   = front_col;
    assign port_fold[b]           = front_fold;

    clock_gate u_back_gate (
      .clk         (clk),
      .enable      (back_load),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk) begin
      back_rmw    <= arrive_rmw[P];
      back_urgent <= arrive_urgent[P];
      back_entry  <= arrive_entry[P];
      back_rank   <= arrive_burst[P][RANK_LSB];
      back_row    <= arrive_burst[P][ROW_LSB +: 15];
      back_col    <= arrive_burst[P][COLUMN_LSB +: 6];
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) ~(arrive & front_valid & back_valid & ~grant));
  end

  // GRANT CAPTURE
  // Not reset, because a grant taken just before a reset must still drain.
  logic                  capture_valid;
  logic [2:0]            capture_bank;
  logic                  capture_rmw;
  logic                  capture_port_valid;
  logic                  capture_port_rmw;
  logic [ENTRY_BITS-1:0] capture_entry;
  logic                  capture_rank;
  logic [14:0]           capture_row;
  logic [5:0]            capture_col;
  logic                  capture_fold;

  always_ff @(posedge clk) begin
    capture_valid      <= sch_wgnt_valid;
    capture_bank       <= sch_wgnt_bank;
    capture_rmw        <= sch_wgnt_rmw;
    capture_port_valid <= port_valid;
    capture_port_rmw   <= port_rmw;
    capture_entry      <= port_entry[sch_wgnt_bank];
    capture_rank       <= sch_wr_rank[sch_wgnt_bank];
    capture_row        <= sch_wr_row[15*sch_wgnt_bank +: 15];
    capture_col        <= sch_wr_col[6*sch_wgnt_bank +: 6];
    capture_fold       <= port_fold[sch_wgnt_bank];
  end

  logic taken;

  assign taken       = capture_valid & capture_port_valid & (capture_rmw == capture_port_rmw);
  assign grant_entry = capture_entry;
  assign grant_burst = {capture_rank, capture_bank, capture_row, capture_col};
  assign grant_fold  = capture_fold;

  // PARTITION GRANT REGISTERS
  // Every partition has its own copy of the grant capture, with the taken check ahead
  // of it, so that the layout can place each copy at its partition's pins. One capture
  // driving all four partitions across the die missed their input budget.
  logic port_valid;
  logic port_rmw;

  assign port_valid = sch_wr_valid[sch_wgnt_bank];
  assign port_rmw   = sch_wr_rmw[sch_wgnt_bank];

  for (genvar p = 0; p < 4; p++) begin : g_grant
    always_ff @(posedge clk) begin
      gnt_valid[p] <= sch_wgnt_valid & (sch_wgnt_bank[1:0] == 2'(p)) & port_valid & (sch_wgnt_rmw == port_rmw);
      gnt_rmw[p]   <= sch_wgnt_rmw;
      gnt_entry[p] <= port_entry[sch_wgnt_bank];
      gnt_burst[p] <= {sch_wr_rank[sch_wgnt_bank], sch_wgnt_bank, sch_wr_row[15*sch_wgnt_bank +: 15], sch_wr_col[6*sch_wgnt_bank +: 6]};
    end
  end

  // GRANTS NOT TAKEN AND RMW READS
  assign poison_request = capture_valid & ~taken & ~capture_rmw;
  assign fill_valid     = capture_valid & capture_rmw;
  assign fill_discard   = ~taken;
  assign ignored        = capture_valid & ~taken;

endmodule
