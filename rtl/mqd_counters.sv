// ----------------------------------------------------------------------------
// mqd_counters.sv  Event counters read over the register crossing
// ----------------------------------------------------------------------------

module mqd_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        message_accepted,
  input  logic        message_gap,
  input  logic        message_duplicate,
  input  logic        message_closed,
  input  logic [1:0]  message_malformed,
  input  logic        hunt_discard,
  input  logic [1:0]  entry_accepted,
  input  logic [1:0]  entry_rejected,
  input  logic [3:0]  entry_series,
  input  logic [1:0]  single_error,
  input  logic [1:0]  double_error,
  input  logic        resend_queued,
  input  logic        bank_conflict,

  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  localparam int COUNTERS = 12;

  // Event increments, registered to keep the adders off the event logic.
  // Packed, so that synthesis and the sign-off rtl check name their flops
  // alike.
  logic [COUNTERS-1:0][3:0] increment;
  logic [COUNTERS-1:0][3:0] increment_next;

  always_comb begin
    increment_next[0]  = {3'd0, message_accepted};
    increment_next[1]  = {3'd0, message_gap};
    increment_next[2]  = {3'd0, message_duplicate};
    increment_next[3]  = {3'd0, message_closed};
    increment_next[4]  = {2'd0, message_malformed} + {3'd0, hunt_discard};
    increment_next[5]  = {2'd0, entry_accepted};
    increment_next[6]  = {2'd0, entry_rejected};
    increment_next[7]  = entry_series;
    increment_next[8]  = {2'd0, single_error};
    increment_next[9]  = {2'd0, double_error};
    increment_next[10] = {3'd0, resend_queued};
    increment_next[11] = {3'd0, bank_conflict};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= increment_next[i];
      end
    end
  end

  // Counters, each clocked only when it counts
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    mqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (increment[i] != 4'd0)),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= 32'd0;
      end else begin
        value <= value + {28'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // Read port
  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_index == 4'(i)) begin
        read_value = count[i];
      end
    end
  end

endmodule
