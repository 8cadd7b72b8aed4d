// ----------------------------------------------------------------------------
// mqd_ingress.sv  Ingress port register, skid buffer and header hunt
// ----------------------------------------------------------------------------

module mqd_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         swept,

  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic         word_valid,
  input  logic         word_take,
  output logic [127:0] word_data,
  output logic [15:0]  word_keep,
  output logic         word_last,
  output logic         word_header,

  output logic         hunt_discard
);

  typedef struct packed {
    logic         header;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  logic  ready;
  logic  hunting;
  logic  hunt_run;
  logic  head_valid;
  logic  skid_valid;
  beat_t head;
  beat_t skid;
  beat_t port;

  logic  accept;
  logic  capture;
  logic  discard;
  logic  head_free;
  logic  head_load;
  logic  skid_load;
  logic  skid_valid_next;
  logic  head_clk;
  logic  skid_clk;

  // Port handshake
  assign in_tready = ready & ~reset;
  assign accept    = in_tvalid & in_tready;
  assign capture   = accept & (in_tuser | ~hunting);
  assign discard   = accept & ~in_tuser & hunting;

  assign port.header = in_tuser;
  assign port.last   = in_tlast;
  assign port.keep   = in_tkeep;
  assign port.data   = in_tdata;

  // Head and skid loads
  assign head_free       = ~head_valid | word_take;
  assign head_load       = head_free & (skid_valid | capture);
  assign skid_load       = ~skid_valid & ~head_free & capture;
  assign skid_valid_next = skid_valid ? ~head_free : skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= swept & ~skid_valid_next;
      head_valid <= head_free ? (skid_valid | capture) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  mqd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  mqd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : port;
  end

  always_ff @(posedge skid_clk) begin
    skid <= port;
  end

  // Header hunt
  // A word with in_tuser is always a header. Other words are dropped from a
  // reset or an in_tlast until the next header, and each run of dropped words
  // is reported once.
  always_ff @(posedge clk) begin
    if (reset) begin
      hunting  <= 1'b1;
      hunt_run <= 1'b0;
    end else if (accept) begin
      hunting  <= in_tlast | (hunting & ~in_tuser);
      hunt_run <= discard & ~in_tlast;
    end
  end

  assign hunt_discard = discard & ~hunt_run;

  assign word_valid  = head_valid;
  assign word_data   = head.data;
  assign word_keep   = head.keep;
  assign word_last   = head.last;
  assign word_header = head.header;

endmodule
