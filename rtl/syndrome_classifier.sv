// Syndrome, class and correction of one 72-bit code word read from the DRAM.
module syndrome_classifier
  import markab_code_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  input  logic [7:0]  address_part,       // zero when folding is off
  input  logic [1:0]  word,
  input  logic        correct,
  output logic [63:0] corrected_data,
  output logic [1:0]  word_class,         // 0 clean, 1 single-bit, 2 uncorrectable, 3 address fault
  output logic [7:0]  syndrome,
  output logic [4:0]  address_bit         // folded address bit named by an address fault
);

  logic [71:0] flips;
  logic [26:0] address_hits;

  assign syndrome       = data_syndrome(data) ^ check ^ address_part;
  assign flips          = flip_mask(syndrome);
  assign address_hits        = address_match(word, syndrome);
  assign corrected_data = correct ? data ^ flips[63:0] : data;

  // CLASS
  always_comb begin
    if (syndrome == 8'h00) begin
      word_class = 2'd0;
    end else if (|flips) begin
      word_class = 2'd1;
    end else if (|address_hits) begin
      word_class = 2'd3;
    end else begin
      word_class = 2'd2;
    end
  end

  // ADDRESS BIT
  always_comb begin
    address_bit = 5'd0;
    for (int i = 0; i < 27; i++) begin
      address_bit = address_bit | (address_hits[i] ? 5'(i) : 5'd0);
    end
  end

endmodule
