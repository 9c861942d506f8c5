// Read return buffer: response order, tags and status in flops, read data in four SRAMs.
module return_buffer
  import markab_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_pin,  // reset pin, for the checks only
  input  logic                        scan_en,

  // ALLOCATION IN RESPONSE ORDER
  input  logic                        push,
  input  logic                        push_rejected,
  input  logic                        push_config,
  input  logic [7:0]                  push_tag,
  output logic [RETURN_SLOT_BITS-1:0] push_slot,
  output logic                        space,
  output logic                        space_two,

  // DECODED READ DATA
  input  logic                        write_valid,
  input  logic [RETURN_SLOT_BITS:0]   write_row,          // slot and half
  input  logic [127:0]                write_data,
  input  logic                        completion_valid,
  input  logic [RETURN_SLOT_BITS-1:0] completion_slot,
  input  logic [1:0]                  completion_status,

  // RESPONSE BEATS
  output logic                        beat_valid,
  output logic [7:0]                  beat_tag,
  output logic [1:0]                  beat_status,
  output logic                        beat_last,
  output logic                        beat_config,
  output logic                        beat_rejected,
  output logic [127:0]                beat_data,
  input  logic                        taken_last,         // last beat of the oldest slot left the port
  input  logic                        stalled             // the port held its beat in the last cycle
);

  localparam int SLOT_BITS = RETURN_SLOT_BITS;

  // RING POINTERS
  logic [SLOT_BITS:0] alloc_pointer;
  logic [SLOT_BITS:0] free_pointer;

  logic [SLOT_BITS:0] used_next;

  assign push_slot = alloc_pointer[SLOT_BITS-1:0];
  assign used_next = alloc_pointer - free_pointer + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(taken_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      free_pointer  <= '0;
      space         <= 1'b1;
      space_two     <= 1'b1;
    end else begin
      alloc_pointer <= alloc_pointer + (SLOT_BITS + 1)'(push);
      free_pointer  <= free_pointer + (SLOT_BITS + 1)'(taken_last);
      space         <= ~used_next[SLOT_BITS];
      space_two     <= ~used_next[SLOT_BITS] & ~(&used_next[SLOT_BITS-1:0]);
    end
  end

  // SLOT STATE
  logic [7:0]                      slot_tag      [RETURN_BUFFER_BURSTS];
  logic                            slot_config   [RETURN_BUFFER_BURSTS];
  logic                            slot_rejected [RETURN_BUFFER_BURSTS];
  logic [1:0]                      slot_status   [RETURN_BUFFER_BURSTS];
  logic [RETURN_BUFFER_BURSTS-1:0] slot_ready;

  // One clock gate per slot replaces the hold multiplexers of its ten bits.
  for (genvar i = 0; i < RETURN_BUFFER_BURSTS; i++) begin : g_slot
    logic       allocate;
    logic       complete;
    logic       release_slot;
    logic       slot_clk;
    logic [7:0] tag;
    logic       config_read;
    logic       rejected;

    assign allocate     = push & (push_slot == SLOT_BITS'(i));
    assign complete     = completion_valid & (completion_slot == SLOT_BITS'(i));
    assign release_slot = taken_last & (free_pointer[SLOT_BITS-1:0] == SLOT_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag         <= push_tag;
      config_read <= push_config;
      rejected    <= push_rejected;
    end

    assign slot_tag[i]      = tag;
    assign slot_config[i]   = config_read;
    assign slot_rejected[i] = rejected;

    always_ff @(posedge clk) begin
      if (complete) begin
        slot_status[i] <= completion_status;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ready[i] <= 1'b0;
      end else begin
        slot_ready[i] <= (slot_ready[i] & ~release_slot) | complete | (allocate & (push_rejected | push_config));
      end
    end
  end

  // ISSUE
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 issue_half;
  logic                 issue_config;
  logic                 issue_rejected;
  logic                 issue_last;
  logic                 issue;
  logic                 lost;
  logic [SLOT_BITS:0]   replay_pointer;
  logic                 read_enable;
  logic [SLOT_BITS:0]   read_address;

  // Read a beat again from its slot when the port could not take it. This
  // keeps host_rsp_ready on the port's own registers.
  assign issue_config   = slot_config[issue_slot];
  assign issue_rejected = slot_rejected[issue_slot];
  assign issue_last     = issue_config | issue_half;
  assign issue          = slot_ready[issue_slot] & ~lost & ~stalled;
  assign read_enable    = issue & ~issue_config & ~issue_rejected;
  assign read_address   = {issue_slot, issue_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
      issue_half <= 1'b0;
    end else if (lost) begin
      issue_slot <= replay_pointer[SLOT_BITS:1];
      issue_half <= replay_pointer[0];
    end else if (issue) begin
      issue_slot <= issue_slot + SLOT_BITS'(issue_last);
      issue_half <= ~issue_last;
    end
  end

  // SRAM READ STAGE
  logic               read_valid;
  logic [7:0]         read_tag;
  logic [1:0]         read_status;
  logic               read_last;
  logic               read_config;
  logic               read_rejected;
  logic [SLOT_BITS:0] read_pointer;
  logic               read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag      <= slot_tag[issue_slot];
    read_status   <= issue_rejected ? STATUS_REJECTED : (issue_config ? STATUS_CLEAN : slot_status[issue_slot]);
    read_last     <= issue_last;
    read_config   <= issue_config;
    read_rejected <= issue_rejected;
    read_pointer  <= read_address;
  end

  // DATA SRAMS
  logic [127:0] sram_data;

  for (genvar k = 0; k < 4; k++) begin : g_sram

    sram_2p_256x32 u_sram (
      .clk           (clk),
      .write_enable  (write_valid),
      .write_address (write_row),
      .write_data    (write_data[32*k +: 32]),
      .write_mask    (32'hFFFF_FFFF),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (sram_data[32*k +: 32])
    );
  end

  // CAPTURE STAGE
  logic               capture_valid;
  logic [SLOT_BITS:0] capture_pointer;
  logic               offered;
  logic               meta_clk;
  logic               capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      offered       <= 1'b0;
    end else begin
      capture_valid <= read_valid & ~lost;
      offered       <= beat_valid;
    end
  end

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    beat_tag        <= read_tag;
    beat_status     <= read_status;
    beat_last       <= read_last;
    beat_config     <= read_config;
    beat_rejected   <= read_rejected;
    capture_pointer <= read_pointer;
  end

  // The capture register sits beside the SRAM pins.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid & ~read_config & ~read_rejected),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_data <= sram_data;
  end

  // REPLAY
  always_ff @(posedge clk) begin
    replay_pointer <= capture_pointer;
  end

  assign lost       = offered & stalled;
  assign beat_valid = capture_valid & ~lost;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) ~(write_valid & read_enable & (write_row == read_address)));
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) push |-> space);
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) completion_valid |-> ~slot_ready[completion_slot]);

endmodule
