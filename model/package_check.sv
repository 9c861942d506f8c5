// Compares the generated code package with the vectors written by the reference model.
module package_check;
  import markab_code_pkg::*;

  string       cases;
  int          file;
  int          fields;
  int          vectors;
  int          errors;
  string       line;

  logic [63:0] data;
  logic [63:0] corrected;
  logic [63:0] expected_data;
  logic [24:0] burst;
  logic [1:0]  word;
  logic        fold;
  logic        poison;
  logic        correct;
  logic [7:0]  check;
  logic [7:0]  syndrome;
  logic [7:0]  expected_syndrome;
  logic [3:0]  expected_class;
  logic [7:0]  expected_bit;
  logic [7:0]  flipped;
  logic [7:0]  flipped_column;
  logic [7:0]  bit_index;
  logic [3:0]  word_class;
  logic [71:0] mask;
  logic [26:0] match;

  // DECODE ONE WORD
  function automatic logic [7:0] one_hot_index(input logic [71:0] vector);
    for (int index = 0; index < 72; index++) begin
      if (vector[index]) begin
        return 8'(index);
      end
    end
    return 8'hFF;
  endfunction

  task automatic classify(input logic [63:0] word_data, input logic [7:0] word_check);
    syndrome = data_syndrome(word_data) ^ word_check ^ (fold ? address_syndrome(word, burst) : 8'h00);
    mask = flip_mask(syndrome);
    match = address_match(word, syndrome);
    corrected = word_data;
    bit_index = 8'hFF;
    if (syndrome == 8'h00) begin
      word_class = 4'd0;
    end else if (mask != '0) begin
      word_class = 4'd1;
      bit_index = one_hot_index(mask);
      if (correct && bit_index < 8'd64) begin
        corrected = word_data ^ (64'd1 << bit_index);
      end
    end else if (match != '0) begin
      word_class = 4'd3;
      bit_index = one_hot_index({45'd0, match});
    end else begin
      word_class = 4'd2;
    end
  endtask

  task automatic open_case(input string name);
    file = $fopen({cases, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/%s", cases, name);
    end
    void'($fgets(line, file));
    if (line.substr(0, 1) != "//") begin
      $fatal(1, "%s has no header line", name);
    end
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("mismatch in %s at vector %0d", what, vectors);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "../tests/cases";
    end

    // CHECK BITS
    open_case("code_vectors.txt");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", data, burst, word, fold, poison, check);
      if (fields != 6) begin
        $fatal(1, "code_vectors.txt: unreadable line after vector %0d", vectors);
      end
      vectors++;
      if ((data_syndrome(data) ^ (fold ? address_syndrome(word, burst) : 8'h00) ^ (poison ? POISON : 8'h00)) !== check) begin
        fail("code_vectors.txt");
      end
    end
    $fclose(file);

    // SYNDROMES AND CLASSES
    open_case("syndrome_vectors.txt");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", data, check, burst, word, fold, correct,
                       expected_class, expected_syndrome, expected_data, expected_bit);
      if (fields != 10) begin
        $fatal(1, "syndrome_vectors.txt: unreadable line after vector %0d", vectors);
      end
      vectors++;
      classify(data, check);
      if (syndrome !== expected_syndrome || word_class !== expected_class
          || corrected !== expected_data || bit_index !== expected_bit) begin
        fail("syndrome_vectors.txt");
      end
    end
    $fclose(file);

    // POISON ALIASING
    open_case("poison_flips.txt");
    correct = 1'b1;
    fold = 1'b1;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", flipped, expected_bit, expected_syndrome, data, check, burst, word);
      if (fields != 7) begin
        $fatal(1, "poison_flips.txt: unreadable line after vector %0d", vectors);
      end
      vectors++;
      classify(data, check);
      if (flipped < 8'd64) begin
        flipped_column = data_syndrome(64'd1 << flipped);
      end else begin
        flipped_column = 8'd1 << (flipped - 8'd64);
      end
      if (word_class !== 4'd1 || bit_index !== expected_bit || syndrome !== expected_syndrome
          || (syndrome ^ POISON) !== flipped_column) begin
        fail("poison_flips.txt");
      end
    end
    $fclose(file);

    $display("package check: %0d vectors, %0d mismatches", vectors, errors);
    if (errors != 0 || vectors == 0) begin
      $fatal(1, "package check failed");
    end
    $finish;
  end

endmodule
