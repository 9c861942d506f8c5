package markab_tb_pkg;

  import markab_code_pkg::*;

  // WORD CLASSES
  localparam logic [2:0] CLASS_CLEAN         = 3'd0;
  localparam logic [2:0] CLASS_SINGLE        = 3'd1;
  localparam logic [2:0] CLASS_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] CLASS_ADDRESS       = 3'd3;
  localparam logic [2:0] CLASS_REJECTED      = 3'd4;

  // CONFIGURATION REGISTERS
  localparam int REG_CONTROL             = 0;
  localparam int REG_INJECT              = 1;
  localparam int REG_FLUSH_DELAY         = 2;
  localparam int REG_COUNT_CORRECTED     = 3;
  localparam int REG_COUNT_UNCORRECTABLE = 4;
  localparam int REG_COUNT_ADDRESS_FAULT = 5;
  localparam int REG_COUNT_REJECTED      = 6;
  localparam int REG_COUNT_DISCARDED     = 7;
  localparam int REG_COUNT_IGNORED_GRANT = 8;
  localparam int REG_LOG_COUNT           = 9;
  localparam int REG_LOG                 = 16;

  // Uncorrectable on purpose: even, not the poison pattern and not a weight-2 address column.
  localparam logic [7:0] GARBAGE_CHECK = 8'h3F;

  typedef struct packed {
    logic [2:0]  word_class;
    logic [7:0]  syndrome;
    logic [4:0]  address_bit;
    logic [63:0] corrected;
  } decoded_t;

  // ADDRESSES
  function automatic logic [24:0] make_burst(logic rank, logic [2:0] bank, logic [14:0] row, logic [5:0] column);
    /* verilator no_inline_task */
    return {rank, bank, row, column};
  endfunction

  function automatic logic [24:0] burst_of(logic [31:0] address);
    /* verilator no_inline_task */
    return {address[29], address[7:5], address[28:14], address[13:8]};
  endfunction

  function automatic logic [31:0] host_address(logic [24:0] burst, logic half);
    /* verilator no_inline_task */
    return {2'b00, burst[24], burst[20:6], burst[5:0], burst[23:21], half, 4'b0000};
  endfunction

  function automatic logic [2:0] bank_of(logic [24:0] burst);
    /* verilator no_inline_task */
    return burst[23:21];
  endfunction

  // CODE
  function automatic logic [7:0] check_bits(logic [63:0] data, logic [1:0] word, logic [24:0] burst, logic fold);
    /* verilator no_inline_task */
    return data_syndrome(data) ^ (fold ? address_syndrome(word, burst) : 8'h00);
  endfunction

  function automatic logic [7:0] address_part(logic [1:0] word, logic [24:0] burst, logic fold);
    /* verilator no_inline_task */
    return fold ? address_syndrome(word, burst) : 8'h00;
  endfunction

  function automatic decoded_t decode_word(logic [71:0] stored, logic [1:0] word, logic [24:0] burst, logic fold);
    /* verilator no_inline_task */
    decoded_t result;
    logic [71:0] flips;
    logic [26:0] named;
    result.syndrome = check_bits(stored[63:0], word, burst, fold) ^ stored[71:64];
    result.corrected = stored[63:0];
    result.address_bit = 5'd0;
    flips = flip_mask(result.syndrome);
    named = address_match(word, result.syndrome);
    if (result.syndrome == 8'h00) begin
      result.word_class = CLASS_CLEAN;
    end else if (flips != '0) begin
      result.word_class = CLASS_SINGLE;
      result.corrected = stored[63:0] ^ flips[63:0];
    end else if (named != '0) begin
      result.word_class = CLASS_ADDRESS;
      for (int i = 0; i < 27; i++)
        if (named[i])
          result.address_bit = 5'(i);
    end else begin
      result.word_class = CLASS_UNCORRECTABLE;
    end
    return result;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Content of a DRAM word that no burst has written since power-up.
  function automatic logic [63:0] power_up_data(logic [24:0] burst, logic [1:0] word);
    /* verilator no_inline_task */
    return mix64({37'h0ACE1, burst, word});
  endfunction

  function automatic logic [255:0] power_up_burst(logic [24:0] burst);
    /* verilator no_inline_task */
    logic [255:0] data;
    for (int w = 0; w < 4; w++)
      data[64*w +: 64] = power_up_data(burst, 2'(w));
    return data;
  endfunction

  function automatic logic [31:0] expand_enables(logic [15:0] be, logic half);
    /* verilator no_inline_task */
    return half ? {be, 16'h0000} : {16'h0000, be};
  endfunction

  function automatic logic [255:0] byte_mask(logic [31:0] enables);
    /* verilator no_inline_task */
    logic [255:0] mask;
    for (int i = 0; i < 32; i++)
      mask[8*i +: 8] = {8{enables[i]}};
    return mask;
  endfunction

  // Errors that read alike up to their first number are of one kind.
  function automatic string error_kind(string message);
    /* verilator no_inline_task */
    for (int i = 0; i < message.len(); i++)
      if (message[i] >= "0" && message[i] <= "9")
        return message.substr(0, i);
    return message;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    /* verilator no_inline_task */
    int count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

endpackage
