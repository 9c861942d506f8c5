// Lowest set bit of a request vector, as a one-hot grant and its index.
module write_buffer_first #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] below;   // a request sits below this bit

  // PREFIX OR
  always_comb begin
    below = request << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign grant = request & ~below;

  // ENCODE
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (grant[position]) begin
        index = index | INDEX_BITS'(position);
      end
    end
  end

endmodule
