// Host request port: skid register, operation decode and steering to the partitions.
module host_intake
  import markab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,                 // every partition has left reset

  // HOST REQUEST PORT
  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic [1:0]            host_req_op,
  input  logic [31:0]           host_req_addr,
  input  logic [127:0]          host_req_wdata,
  input  logic [15:0]           host_req_be,
  input  logic [7:0]            host_req_tag,

  // PARTITION REQUESTS
  output logic [3:0]                  req_valid,
  output logic [3:0]                  req_read,
  output logic [3:0][BURST_BITS-1:0]  req_burst,
  output logic [3:0]                  req_half,
  output logic [3:0][127:0]           req_wdata,
  output logic [3:0][15:0]            req_be,
  input  logic [3:0]            req_credit,

  // READ QUEUE AND RETURN BUFFER
  input  logic                  read_space,           // one entry free
  input  logic                  read_space_two,       // two entries free
  input  logic                  response_space,
  input  logic                  response_space_two,
  output logic                  read_push,
  output logic [BURST_BITS-1:0] read_burst,
  output logic                  response_push,
  output logic                  response_rejected,
  output logic                  response_config,
  output logic [7:0]            response_tag,

  // CONFIGURATION
  input  logic                  config_read_done,
  output logic                  config_write,
  output logic                  config_read,
  output logic [5:0]            config_index,
  output logic [31:0]           config_data,
  output logic                  write_taken,

  // REJECTIONS
  output logic                  reject_valid,
  output logic [BURST_BITS-1:0] reject_address
);

  localparam int CREDIT_BITS = $clog2(REQUEST_QUEUE_DEPTH + 1);

  // HEAD AND SKID REGISTERS
  logic         head_valid;
  logic [1:0]   head_op;
  logic [31:2]  head_addr;
  logic [127:0] head_wdata;
  logic [15:0]  head_be;
  logic         head_has_bytes;  // some byte enable set
  logic [7:0]   head_tag;

  logic         ready_q;
  logic         skid_valid;
  logic [1:0]   skid_op;
  logic [31:2]  skid_addr;
  logic [127:0] skid_wdata;
  logic [15:0]  skid_be;
  logic [7:0]   skid_tag;

  logic         accept;
  logic         dispatch;
  logic         head_free;
  logic         skid_next;
  logic         head_clk;
  logic         skid_clk;

  // The reset register masks ready in the first cycle of a reset, before the
  // ready register itself has cleared, so that no request is taken and lost.
  assign host_req_ready = ready_q & rst_n;
  assign accept    = host_req_valid & host_req_ready;
  assign head_free = ~head_valid | dispatch;
  assign skid_next = ~head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid     <= skid_next;
      ready_q        <= open & ~skid_next;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (host_req_ready & ~head_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_op    <= skid_valid ? skid_op    : host_req_op;
    head_addr  <= skid_valid ? skid_addr  : host_req_addr[31:2];
    head_wdata <= skid_valid ? skid_wdata : host_req_wdata;
    head_be    <= skid_valid ? skid_be    : host_req_be;
    head_tag   <= skid_valid ? skid_tag   : host_req_tag;
  end

  // The byte enables also load the partitions' request copies across the spine, so the
  // dispatch decision takes their OR from a register of its own that stays beside it.
  always_ff @(posedge head_clk) begin
    head_has_bytes <= skid_valid ? |skid_be : |host_req_be;
  end

  always_ff @(posedge skid_clk) begin
    skid_op    <= host_req_op;
    skid_addr  <= host_req_addr[31:2];
    skid_wdata <= host_req_wdata;
    skid_be    <= host_req_be;
    skid_tag   <= host_req_tag;
  end

  // DECODE
  logic                  is_write;
  logic                  is_read;
  logic                  is_config_write;
  logic                  is_config_read;
  logic                  out_of_range;
  logic                  forward_write;
  logic                  forward_read;
  logic                  rejected;
  logic                  needs_response;
  logic [1:0]            partition;
  logic [BURST_BITS-1:0] burst;

  assign is_write        = head_op == OP_WRITE;
  assign is_read         = head_op == OP_READ;
  assign is_config_write = head_op == OP_CONFIG_WRITE;
  assign is_config_read  = head_op == OP_CONFIG_READ;
  assign out_of_range    = |head_addr[31:30];
  assign forward_write   = is_write & ~out_of_range & head_has_bytes;
  assign forward_read    = is_read & ~out_of_range;
  assign rejected        = (is_write | is_read) & out_of_range;
  assign needs_response  = is_read | is_config_read;
  assign partition       = head_addr[6:5];
  assign burst           = {head_addr[29], head_addr[7:5], head_addr[28:14], head_addr[13:8]};

  // DISPATCH
  // The space checks count the request still held in the dispatch register,
  // because every effect of a request is taken from there one cycle later.
  logic                  config_read_pending;
  logic [3:0]            has_credit;
  logic                  can_go;
  logic                  forward;
  logic                  sent_read;
  logic                  sent_response;
  logic                  sent_config_read;

  assign can_go = ~config_read_pending
                & ~sent_config_read
                & (~(forward_write | forward_read) | has_credit[partition])
                & (~forward_read | (sent_read ? read_space_two : read_space))
                & (~needs_response | (sent_response ? response_space_two : response_space));

  assign dispatch = head_valid & can_go;
  assign forward  = dispatch & (forward_write | forward_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_read_pending <= 1'b0;
    end else if (sent_config_read) begin
      config_read_pending <= 1'b1;
    end else if (config_read_done) begin
      config_read_pending <= 1'b0;
    end
  end

  // DISPATCH REGISTER
  logic       sent_config_write;
  logic       sent_write;
  logic       sent_rejected;
  logic       sent_response_config;
  logic       sent_response_rejected;
  logic                  sent_half;
  logic [1:0]            sent_index_low;
  logic [BURST_BITS-1:0] sent_burst;
  logic [31:0]           sent_data;
  logic [7:0]            sent_tag;
  logic                  sent_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid         <= 4'b0000;
      sent_read         <= 1'b0;
      sent_response     <= 1'b0;
      sent_config_read  <= 1'b0;
      sent_config_write <= 1'b0;
      sent_write        <= 1'b0;
      sent_rejected     <= 1'b0;
    end else begin
      req_valid         <= {4{forward}} & (4'b0001 << partition);
      sent_read         <= dispatch & forward_read;
      sent_response     <= dispatch & needs_response;
      sent_config_read  <= dispatch & is_config_read;
      sent_config_write <= dispatch & is_config_write;
      sent_write        <= dispatch & is_write;
      sent_rejected     <= dispatch & rejected;
    end
  end

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent_burst             <= burst;
    sent_half              <= head_addr[4];
    sent_data              <= head_wdata[31:0];
    sent_index_low         <= head_addr[3:2];
    sent_tag               <= head_tag;
    sent_response_config   <= is_config_read;
    sent_response_rejected <= out_of_range & ~is_config_read;
  end

  // PARTITION REQUEST REGISTERS
  // Every partition has its own copy of the request, loaded only for that partition,
  // so that the layout can place each copy at its partition's pins. A single register
  // driving all four partitions across the die missed their input budget.
  for (genvar p = 0; p < 4; p++) begin : g_request
    logic request_clk;

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (forward & (partition == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      req_read[p]  <= is_read;
      req_burst[p] <= burst;
      req_half[p]  <= head_addr[4];
      req_wdata[p] <= head_wdata;
      req_be[p]    <= head_be;
    end
  end

  assign read_push         = sent_read;
  assign read_burst        = sent_burst;
  assign response_push     = sent_response;
  assign response_rejected = sent_response_rejected;
  assign response_config   = sent_response_config;
  assign response_tag      = sent_tag;
  assign config_write      = sent_config_write;
  assign config_read       = sent_config_read;
  assign config_index      = {sent_burst[BANK_LSB +: 3], sent_half, sent_index_low};
  assign config_data       = sent_data;
  assign write_taken       = sent_write;
  assign reject_valid      = sent_rejected;
  assign reject_address    = {sent_burst[RANK_LSB], sent_burst[ROW_LSB +: 15], sent_burst[COLUMN_LSB +: 6], sent_burst[BANK_LSB +: 3]};

  // CREDITS
  logic [3:0]                  credit_return;
  logic [3:0][CREDIT_BITS-1:0] credit;

  // Credits are taken only once the partitions are out of reset, because a
  // partition still runs for a few cycles after the top has entered reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'b0000;
    end else begin
      credit_return <= {4{open}} & req_credit;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic spend;

    assign spend         = forward & (partition == 2'(p));
    assign has_credit[p] = (|credit[p]) | credit_return[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_BITS'(REQUEST_QUEUE_DEPTH);
      end else begin
        credit[p] <= credit[p] - CREDIT_BITS'(spend) + CREDIT_BITS'(credit_return[p]);
      end
    end
  end

endmodule
