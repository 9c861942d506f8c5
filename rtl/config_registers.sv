// Configuration registers, event counters and the value returned by a configuration read.
module config_registers (
  input  logic        clk,
  input  logic        rst_n,

  // REQUESTS FROM THE HOST PORT
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  index,
  input  logic [31:0] write_data,
  input  logic        write_taken,          // a write beat left the intake

  // EVENTS
  input  logic [1:0]  corrected,
  input  logic [1:0]  uncorrectable,
  input  logic [1:0]  address_fault,
  input  logic        rejected,
  input  logic        discarded,
  input  logic        write_ignored,
  input  logic        read_ignored,

  // OTHER REGISTERS
  input  logic [7:0]  inject_pending,
  input  logic [3:0]  log_count,
  input  logic [31:0] log_word,
  output logic [3:0]  log_index,

  // SETTINGS
  output logic        correction_enable,
  output logic        fold_enable,
  output logic [7:0]  flush_delay,
  output logic        inject_write,
  output logic [7:0]  inject_value,

  // READ VALUE
  output logic [31:0] read_data
);

  // REGISTER INDICES
  localparam logic [5:0] CONTROL             = 6'd0;
  localparam logic [5:0] INJECT              = 6'd1;
  localparam logic [5:0] FLUSH_DELAY         = 6'd2;
  localparam logic [5:0] COUNT_CORRECTED     = 6'd3;
  localparam logic [5:0] COUNT_UNCORRECTABLE = 6'd4;
  localparam logic [5:0] COUNT_ADDRESS_FAULT = 6'd5;
  localparam logic [5:0] COUNT_REJECTED      = 6'd6;
  localparam logic [5:0] COUNT_DISCARDED     = 6'd7;
  localparam logic [5:0] COUNT_IGNORED_GRANT = 6'd8;
  localparam logic [5:0] LOG_COUNT           = 6'd9;

  // SETTINGS
  logic fold_locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_enable <= 1'b1;
      fold_enable       <= 1'b1;
      fold_locked       <= 1'b0;
      flush_delay       <= 8'd32;
    end else begin
      fold_locked <= fold_locked | write_taken;
      if (write & (index == CONTROL)) begin
        correction_enable <= write_data[0];
        if (!fold_locked) begin
          fold_enable <= write_data[1];
        end
      end
      if (write & (index == FLUSH_DELAY)) begin
        flush_delay <= write_data[7:0];
      end
    end
  end

  // INJECT lives beside the DFI write port, which clears it when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_write <= 1'b0;
    end else begin
      inject_write <= write & (index == INJECT);
    end
  end

  always_ff @(posedge clk) begin
    if (write & (index == INJECT)) begin
      inject_value <= write_data[7:0];
    end
  end

  // COUNTERS
  logic [5:0][1:0]  increment;
  logic [5:0][15:0] count;
  logic [1:0]       ignored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored <= 2'd0;
    end else begin
      ignored <= 2'(write_ignored) + 2'(read_ignored);
    end
  end

  assign increment[0] = corrected;
  assign increment[1] = uncorrectable;
  assign increment[2] = address_fault;
  assign increment[3] = {1'b0, rejected};
  assign increment[4] = {1'b0, discarded};
  assign increment[5] = ignored;

  for (genvar c = 0; c < 6; c++) begin : g_count
    logic [16:0] sum;

    assign sum = {1'b0, count[c]} + 17'(increment[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[c] <= 16'd0;
      end else begin
        count[c] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // READ VALUE
  logic [5:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 6'd0;
    end else if (read) begin
      read_index <= index;
    end
  end

  assign log_index = read_index[3:0];

  always_ff @(posedge clk) begin
    case (read_index)
      CONTROL:             read_data <= {30'd0, fold_enable, correction_enable};
      INJECT:              read_data <= {24'd0, inject_pending};
      FLUSH_DELAY:         read_data <= {24'd0, flush_delay};
      COUNT_CORRECTED:     read_data <= {16'd0, count[0]};
      COUNT_UNCORRECTABLE: read_data <= {16'd0, count[1]};
      COUNT_ADDRESS_FAULT: read_data <= {16'd0, count[2]};
      COUNT_REJECTED:      read_data <= {16'd0, count[3]};
      COUNT_DISCARDED:     read_data <= {16'd0, count[4]};
      COUNT_IGNORED_GRANT: read_data <= {16'd0, count[5]};
      LOG_COUNT:           read_data <= {28'd0, log_count};
      default:             read_data <= (read_index[5:4] == 2'b01) ? log_word : 32'd0;
    endcase
  end

endmodule
