// DFI read port and the two word decoders, checked against the oldest issued command.
module read_decoder
  import markab_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        correction_enable,

  // DFI READ PORT
  input  logic                        dfi_rddata_valid_w0,
  input  logic                        dfi_rddata_valid_w1,
  input  logic [63:0]                 dfi_rddata_w0,
  input  logic [63:0]                 dfi_rddata_w1,
  input  logic [7:0]                  dfi_rddata_ecc_w0,
  input  logic [7:0]                  dfi_rddata_ecc_w1,

  // OLDEST ISSUED COMMAND
  input  logic                        expect_valid,
  input  logic                        expect_fill,
  input  logic                        expect_discard,
  input  logic [BURST_BITS-1:0]       expect_burst,
  input  logic [7:0]                  expect_target,
  input  logic [3:0][7:0]             expect_syndrome,
  output logic                        consume,

  // DECODED HALF
  output logic                        decoded_valid,
  output logic                        decoded_fill,
  output logic                        decoded_half,
  output logic [7:0]                  decoded_target,
  output logic [BURST_BITS-1:0]       decoded_burst,
  output logic [127:0]                decoded_data,
  output logic [1:0][1:0]             decoded_class,
  output logic [1:0][7:0]             decoded_syndrome,
  output logic [1:0][4:0]             decoded_address_bit,

  // HOST READ DONE
  output logic                        completion_valid,
  output logic [RETURN_SLOT_BITS-1:0] completion_slot,
  output logic [1:0]                  completion_status,

  // EVENTS
  output logic [1:0]                  count_corrected,
  output logic [1:0]                  count_uncorrectable,
  output logic [1:0]                  count_address_fault,
  output logic                        discarded
);

  // DFI PORT REGISTERS
  logic        valid_low;
  logic        valid_high;
  logic [63:0] data_low;
  logic [63:0] data_high;
  logic [7:0]  check_low;
  logic [7:0]  check_high;

  always_ff @(posedge clk) begin
    valid_low  <= dfi_rddata_valid_w0;
    valid_high <= dfi_rddata_valid_w1;
    data_low   <= dfi_rddata_w0;
    data_high  <= dfi_rddata_w1;
    check_low  <= dfi_rddata_ecc_w0;
    check_high <= dfi_rddata_ecc_w1;
  end

  // BURST TRACKING
  logic half;
  logic both;
  logic take;
  logic decode;
  logic correct;

  // A cycle with one valid bit is a PHY fault and is no cycle of any burst.
  assign both    = valid_low & valid_high;
  assign take    = both & expect_valid;
  assign decode  = take & ~expect_discard;
  assign consume = take & half;
  assign correct = expect_fill | correction_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half      <= 1'b0;
      discarded <= 1'b0;
    end else begin
      half      <= half ^ take;
      discarded <= (valid_low ^ valid_high) | (both & ~expect_valid) | (take & expect_discard);
    end
  end

  // WORD DECODERS
  logic [127:0]     corrected;
  logic [1:0][1:0]  word_class;
  logic [1:0][7:0]  syndrome;
  logic [1:0][4:0]  address_bit;

  syndrome_classifier u_word_low (
    .data             (data_low),
    .check            (check_low),
    .address_part     (expect_syndrome[{half, 1'b0}]),
    .word             ({half, 1'b0}),
    .correct          (correct),
    .corrected_data   (corrected[63:0]),
    .word_class       (word_class[0]),
    .syndrome         (syndrome[0]),
    .address_bit      (address_bit[0])
  );

  syndrome_classifier u_word_high (
    .data             (data_high),
    .check            (check_high),
    .address_part     (expect_syndrome[{half, 1'b1}]),
    .word             ({half, 1'b1}),
    .correct          (correct),
    .corrected_data   (corrected[127:64]),
    .word_class       (word_class[1]),
    .syndrome         (syndrome[1]),
    .address_bit      (address_bit[1])
  );

  // DECODED HALF REGISTER
  logic decoded_correct;
  logic decoded_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= decode;
    end
  end

  clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_fill        <= expect_fill;
    decoded_half        <= half;
    decoded_target      <= expect_target;
    decoded_burst       <= expect_burst;
    decoded_correct     <= correction_enable;
    decoded_data        <= corrected;
    decoded_class       <= word_class;
    decoded_syndrome    <= syndrome;
    decoded_address_bit <= address_bit;
  end

  // STATUS OF A HOST READ
  logic [1:0][1:0] word_status;
  logic [1:0]      half_status;
  logic [1:0]      first_status;
  logic            read_half;

  for (genvar j = 0; j < 2; j++) begin : g_status
    always_comb begin
      case (decoded_class[j])
        2'd0:    word_status[j] = STATUS_CLEAN;
        2'd1:    word_status[j] = decoded_correct ? STATUS_CORRECTED : STATUS_UNCORRECTABLE;
        default: word_status[j] = STATUS_UNCORRECTABLE;
      endcase
    end
  end

  assign half_status = (word_status[0][1] | word_status[1][1]) ? STATUS_UNCORRECTABLE
                     : (word_status[0][0] | word_status[1][0]) ? STATUS_CORRECTED
                     : STATUS_CLEAN;
  assign read_half   = decoded_valid & ~decoded_fill;

  always_ff @(posedge clk) begin
    if (read_half & ~decoded_half) begin
      first_status <= half_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= read_half & decoded_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_half & decoded_half) begin
      completion_slot   <= decoded_target[RETURN_SLOT_BITS-1:0];
      completion_status <= (first_status[1] | half_status[1]) ? STATUS_UNCORRECTABLE
                         : (first_status[0] | half_status[0]) ? STATUS_CORRECTED
                         : STATUS_CLEAN;
    end
  end

  // WORD COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected     <= 2'd0;
      count_uncorrectable <= 2'd0;
      count_address_fault <= 2'd0;
    end else begin
      count_corrected     <= decoded_valid ? 2'(decoded_class[0] == 2'd1) + 2'(decoded_class[1] == 2'd1) : 2'd0;
      count_uncorrectable <= decoded_valid ? 2'(decoded_class[0] == 2'd2) + 2'(decoded_class[1] == 2'd2) : 2'd0;
      count_address_fault <= decoded_valid ? 2'(decoded_class[0] == 2'd3) + 2'(decoded_class[1] == 2'd3) : 2'd0;
    end
  end

endmodule
