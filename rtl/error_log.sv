// Error log of the last eight records, newest first.
module error_log
  import markab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REJECTED REQUESTS
  input  logic                  reject_valid,
  input  logic [BURST_BITS-1:0] reject_address,

  // DECODED HALF
  input  logic                  decoded_valid,
  input  logic                  decoded_fill,
  input  logic                  decoded_half,
  input  logic [BURST_BITS-1:0] decoded_burst,
  input  logic [1:0][1:0]       decoded_class,
  input  logic [1:0][7:0]       decoded_syndrome,
  input  logic [1:0][4:0]       decoded_address_bit,

  // CONFIGURATION READ
  input  logic [3:0]            read_index,       // record in [3:1], high word in [0]
  output logic [3:0]            log_count,
  output logic [31:0]           read_word
);

  localparam int DEPTH       = 8;
  localparam int LOW_BITS    = 31;
  localparam int RECORD_BITS = LOW_BITS + 13;

  // NEW RECORDS
  logic                   reject_new;
  logic                   low_new;
  logic                   high_new;
  logic [RECORD_BITS-1:0] reject_record;
  logic [RECORD_BITS-1:0] low_record;
  logic [RECORD_BITS-1:0] high_record;

  assign reject_new    = reject_valid;
  assign low_new       = decoded_valid & (decoded_class[0] != 2'd0);
  assign high_new      = decoded_valid & (decoded_class[1] != 2'd0);
  assign reject_record = {13'd0, 1'b0, 3'd4, 2'd0, reject_address};
  assign low_record    = {decoded_address_bit[0], decoded_syndrome[0], decoded_fill, 1'b0, decoded_class[0], decoded_half, 1'b0, decoded_burst};
  assign high_record   = {decoded_address_bit[1], decoded_syndrome[1], decoded_fill, 1'b0, decoded_class[1], decoded_half, 1'b1, decoded_burst};

  // Newest first. The higher word of a DFI cycle is newer than the lower one,
  // and a rejection counts as older than both.
  logic [1:0]             added;
  logic [RECORD_BITS-1:0] newest;
  logic [RECORD_BITS-1:0] second;

  assign added  = 2'(reject_new) + 2'(low_new) + 2'(high_new);
  assign newest = high_new ? high_record : (low_new ? low_record : reject_record);
  assign second = (high_new & low_new) ? low_record : reject_record;

  // RECORDS
  logic [RECORD_BITS-1:0] record [DEPTH];
  logic                   record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (added != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  for (genvar k = 0; k < DEPTH; k++) begin : g_record
    logic [RECORD_BITS-1:0] stored;
    logic [RECORD_BITS-1:0] shift_one;
    logic [RECORD_BITS-1:0] shift_two;
    logic [RECORD_BITS-1:0] shift_three;

    if (k == 0) begin : g_newest
      assign shift_one   = newest;
      assign shift_two   = newest;
      assign shift_three = newest;
    end else if (k == 1) begin : g_second
      assign shift_one   = record[0];
      assign shift_two   = second;
      assign shift_three = second;
    end else if (k == 2) begin : g_third
      assign shift_one   = record[1];
      assign shift_two   = record[0];
      assign shift_three = reject_record;
    end else begin : g_older
      assign shift_one   = record[k-1];
      assign shift_two   = record[k-2];
      assign shift_three = record[k-3];
    end

    always_ff @(posedge record_clk) begin
      case (added)
        2'd1:    stored <= shift_one;
        2'd2:    stored <= shift_two;
        default: stored <= shift_three;
      endcase
    end

    assign record[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_count <= 4'd0;
    end else if (log_count + 4'(added) > 4'(DEPTH)) begin
      log_count <= 4'(DEPTH);
    end else begin
      log_count <= log_count + 4'(added);
    end
  end

  // READ PORT
  logic [2:0]             read_record;
  logic [RECORD_BITS-1:0] selected;

  assign read_record = read_index[3:1];
  assign selected    = record[read_record];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else if ({1'b0, read_record} >= log_count) begin
      read_word <= 32'd0;
    end else if (read_index[0]) begin
      read_word <= {19'd0, selected[RECORD_BITS-1:LOW_BITS]};
    end else begin
      read_word <= {1'b0, selected[LOW_BITS-1:0]};
    end
  end

endmodule
