// DFI write port: retiming of the partitions' drain outputs, poison bursts and the four-way merge.
module drain_merge
  import markab_pkg::*;
  import markab_code_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PARTITION DRAIN OUTPUTS
  input  logic [3:0]            drain_valid,
  input  logic [3:0][127:0]     drain_data,
  input  logic [3:0][15:0]      drain_ecc,

  // GRANT NOT TAKEN, ONE CYCLE AFTER THE GRANT
  input  logic                  poison_request,
  input  logic [BURST_BITS-1:0] poison_burst,
  input  logic                  poison_fold,

  // INJECT REGISTER
  input  logic                  inject_write,
  input  logic [7:0]            inject_value,
  output logic [7:0]            inject_pending,

  // DFI WRITE PORT
  output logic                  dfi_wrdata_en_p0,
  output logic                  dfi_wrdata_en_p1,
  output logic [63:0]           dfi_wrdata_p0,
  output logic [63:0]           dfi_wrdata_p1,
  output logic [7:0]            dfi_wrdata_ecc_p0,
  output logic [7:0]            dfi_wrdata_ecc_p1
);

  // Nothing on this path is reset, because a drain granted before or during
  // a reset must still reach the DFI.

  // RETIMING REGISTERS
  logic [3:0]        retimed_valid;
  logic [3:0][127:0] retimed_data;
  logic [3:0][15:0]  retimed_ecc;

  always_ff @(posedge clk) begin
    retimed_valid <= drain_valid;
  end

  for (genvar p = 0; p < 4; p++) begin : g_retime
    logic         retime_clk;
    logic [127:0] data;
    logic [15:0]  ecc;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (retime_clk)
    );

    always_ff @(posedge retime_clk) begin
      data <= drain_data[p];
      ecc  <= drain_ecc[p];
    end

    assign retimed_data[p] = data;
    assign retimed_ecc[p]  = ecc;
  end

  // POISON PIPELINE
  // The request is one cycle after the grant and the burst reaches the merge
  // five cycles later, level with a partition's drain.
  localparam int POISON_STAGES = 5;

  logic [POISON_STAGES-1:0]               poison_stage_valid;
  logic [POISON_STAGES-1:0][BURST_BITS:0] poison_stage;
  logic [BURST_BITS-1:0]                  poison_address;
  logic                                   poison_address_fold;
  logic                                   poison_first;
  logic                                   poison_second;

  always_ff @(posedge clk) begin
    poison_stage_valid <= {poison_stage_valid[POISON_STAGES-2:0], poison_request};
    poison_second      <= poison_first;
  end

  for (genvar s = 0; s < POISON_STAGES; s++) begin : g_poison
    logic                stage_enable;
    logic [BURST_BITS:0] stage_input;
    logic [BURST_BITS:0] stage;
    logic                stage_clk;

    if (s == 0) begin : g_first
      assign stage_enable = poison_request;
      assign stage_input  = {poison_fold, poison_burst};
    end else begin : g_later
      assign stage_enable = poison_stage_valid[s-1];
      assign stage_input  = poison_stage[s-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= stage_input;
    end

    assign poison_stage[s] = stage;
  end

  // The last stage holds the address for both halves of the burst.
  assign poison_first                          = poison_stage_valid[POISON_STAGES-1];
  assign {poison_address_fold, poison_address} = poison_stage[POISON_STAGES-1];

  // POISON CHECK BITS
  logic [1:0]  poison_word;
  logic [15:0] poison_ecc;

  assign poison_word = {poison_second, 1'b0};

  always_comb begin
    poison_ecc[7:0]  = POISON;
    poison_ecc[15:8] = POISON;
    if (poison_address_fold) begin
      poison_ecc[7:0]  = POISON ^ address_syndrome(poison_word, poison_address);
      poison_ecc[15:8] = POISON ^ address_syndrome(poison_word | 2'd1, poison_address);
    end
  end

  // MERGE
  logic         merged_valid;
  logic [127:0] merged_data;
  logic [15:0]  merged_ecc;
  logic         second_half;
  logic         first_half;
  logic [7:0]   inject_mask;

  always_comb begin
    merged_valid = poison_first | poison_second;
    merged_data  = 128'd0;
    merged_ecc   = (poison_first | poison_second) ? poison_ecc : 16'd0;
    for (int p = 0; p < 4; p++) begin
      merged_valid = merged_valid | retimed_valid[p];
      merged_data  = merged_data | (retimed_valid[p] ? retimed_data[p] : 128'd0);
      merged_ecc   = merged_ecc | (retimed_valid[p] ? retimed_ecc[p] : 16'd0);
    end
  end

  // Valid cycles pair up into bursts because write grants are at least two cycles apart.
  assign first_half = merged_valid & ~second_half;

  always_ff @(posedge clk) begin
    second_half <= first_half;
  end

  // INJECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= 8'h00;
    end else if (inject_write) begin
      inject_mask <= inject_value;
    end else if (first_half) begin
      inject_mask <= 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 8'h00;
    end else begin
      inject_pending <= inject_mask;
    end
  end

  // DFI OUTPUT REGISTERS
  logic dfi_clk;

  always_ff @(posedge clk) begin
    dfi_wrdata_en_p0 <= merged_valid;
  end

  assign dfi_wrdata_en_p1 = dfi_wrdata_en_p0;

  clock_gate u_dfi_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gated_clk   (dfi_clk)
  );

  always_ff @(posedge dfi_clk) begin
    dfi_wrdata_p0     <= merged_data[63:0];
    dfi_wrdata_p1     <= merged_data[127:64];
    dfi_wrdata_ecc_p0 <= merged_ecc[7:0] ^ (first_half ? inject_mask : 8'h00);
    dfi_wrdata_ecc_p1 <= merged_ecc[15:8];
  end

endmodule
