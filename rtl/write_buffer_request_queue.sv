// In-order queue of write beats and read lookups, paid for by credits at the top.
module write_buffer_request_queue
  import markab_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // REQUEST PORT
  input  logic                  req_valid,
  input  logic                  req_read,
  input  logic [BURST_BITS-1:0] req_burst,
  input  logic                  req_half,
  input  logic [127:0]          req_wdata,
  input  logic [15:0]           req_be,
  output logic                  req_credit,

  // HEAD
  input  logic                  write_allowed,   // port A and an entry are free for a write
  output logic                  pop,
  output logic                  head_read,
  output logic [BURST_BITS-1:0] head_burst,
  output logic                  head_half,
  output logic [127:0]          head_wdata,
  output logic [15:0]           head_be
);

  localparam int SLOTS        = REQUEST_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic                  read;
    logic [BURST_BITS-1:0] burst;
    logic                  half;
    logic [127:0]          wdata;
    logic [15:0]           be;
  } request_t;

  logic                    incoming_valid;
  request_t                incoming;
  request_t                slot [SLOTS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    head_valid;
  request_t                head;
  logic                    push;
  logic                    take_slot;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    incoming_valid <= req_valid;
    incoming.read <= req_read;
    incoming.burst <= req_burst;
    incoming.half <= req_half;
    incoming.wdata <= req_wdata;
    incoming.be <= req_be;
  end

  // HEAD AND POP
  // An empty queue hands the input register straight to the lookup, which
  // keeps the credit loop at two partition cycles.
  assign empty = count == '0;
  assign head = empty ? incoming : slot[read_pointer];
  assign head_valid = incoming_valid | ~empty;
  assign pop = head_valid & ~reset & (head.read | write_allowed);
  assign push = incoming_valid & ~(empty & pop);
  assign take_slot = pop & ~empty;

  assign head_read = head.read;
  assign head_burst = head.burst;
  assign head_half = head.half;
  assign head_wdata = head.wdata;
  assign head_be = head.be;

  // SLOTS
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic     slot_clk;
    request_t slot_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= incoming;
    end

    assign slot[index] = slot_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (take_slot) begin
        read_pointer <= read_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(take_slot);
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    req_credit <= pop;
  end

endmodule
