// Check bits of one 64-bit word, with the address and poison part precomputed.
module write_buffer_encoder
  import markab_code_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  address_part,
  output logic [7:0]  check
);

  assign check = data_syndrome(data) ^ address_part;

endmodule
