// ----------------------------------------------------------------------------
// mqd_ahb_cdc.sv  Register access crossing between hclk and clk_core
// ----------------------------------------------------------------------------

module mqd_ahb_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hclk_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic        start,
  input  logic [1:0]  start_target,
  input  logic        start_write,
  input  logic [7:0]  start_index,
  input  logic [63:0] start_write_data,
  output logic        awake,
  output logic        idle,
  output logic        done,
  output logic        done_error,
  output logic [63:0] done_read_data,
  output logic        core_ready_hclk,

  input  logic        core_ready,
  output logic        limits_request,
  output logic        limits_write,
  output logic [7:0]  limits_class,
  output logic [63:0] limits_write_data,
  input  logic        limits_done,
  input  logic [63:0] limits_read_data,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_session,
  output logic [63:0] table_write_data,
  input  logic        table_done,
  input  logic [63:0] table_read_data,
  output logic [3:0]  counter_index,
  input  logic [31:0] counter_value
);

  localparam logic [1:0] TARGET_COUNTER = 2'd0;
  localparam logic [1:0] TARGET_LIMITS  = 2'd1;
  localparam logic [1:0] TARGET_TABLE   = 2'd2;

  typedef struct packed {
    logic [1:0]  target;
    logic        write;
    logic [7:0]  index;
    logic [63:0] data;
  } access_t;

  // Each of these is a single flop, since all of them cross
  logic    ready;
  logic    request;
  logic    acknowledge;
  logic    hclk_in_reset;
  logic    core_in_reset;
  access_t access;
  logic    response_error;
  logic [63:0] response_data;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic request_core;
  logic hclk_reset_core;
  logic core_reset_seen_core;
  logic acknowledge_hclk;
  logic core_reset_hclk;
  logic hclk_reset_seen_hclk;

  mqd_sync2 u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_core)
  );

  mqd_sync2 u_hclk_reset_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (hclk_in_reset),
    .q     (hclk_reset_core)
  );

  mqd_sync2 u_core_seen_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (core_reset_hclk),
    .q     (core_reset_seen_core)
  );

  mqd_sync2 u_acknowledge_sync (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  mqd_sync2 u_core_reset_sync (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     (core_in_reset),
    .q     (core_reset_hclk)
  );

  mqd_sync2 u_hclk_seen_sync (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     (hclk_reset_core),
    .q     (hclk_reset_seen_hclk)
  );

  mqd_sync2 u_ready_sync (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     (ready),
    .q     (core_ready_hclk)
  );

  // ==========================================================================
  // hclk side
  // ==========================================================================

  // The hclk end stays in reset until the core end has seen that reset, or
  // is itself in reset, and has dropped its acknowledge. While either end is
  // in reset no request is raised, and a pending access ends with an error.
  //
  // The core end clears core_in_reset only once this end has reflected it,
  // which cannot happen while hclk is in reset or stopped. The flag can then
  // arrive here after the sweep, together with the core's ready. The
  // crossing is kept busy in that state and the slave holds the access with
  // wait states until the flag falls. A start while blocked_hclk is set
  // therefore ends with an error only while the core is in reset or in its
  // sweep.
  logic blocked_hclk;
  logic finish;
  logic access_clk;
  logic result_clk;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      hclk_in_reset <= 1'b1;
    end else if ((hclk_reset_seen_hclk | core_reset_hclk) & ~acknowledge_hclk) begin
      hclk_in_reset <= 1'b0;
    end
  end

  assign awake        = ~hclk_in_reset;
  assign blocked_hclk = hclk_in_reset | core_reset_hclk;
  assign idle         = ~request & ~acknowledge_hclk & ~(core_reset_hclk & core_ready_hclk);
  assign finish       = (start & blocked_hclk) | (request & (blocked_hclk | acknowledge_hclk));

  // request also takes hresetn directly. The slave's bus state clears
  // between edges when hresetn falls, and a start cut there must not raise
  // a request ahead of the synchronized reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (hclk_reset) begin
      request <= 1'b0;
    end else if (start & ~blocked_hclk) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      done       <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done <= finish;
      if (finish) begin
        done_error <= blocked_hclk | response_error;
      end
    end
  end

  mqd_clock_gate u_access_gate (
    .clk         (hclk),
    .enable      (start & ~blocked_hclk),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access.target <= start_target;
    access.write  <= start_write;
    access.index  <= start_index;
    access.data   <= start_write_data;
  end

  mqd_clock_gate u_result_gate (
    .clk         (hclk),
    .enable      (request & acknowledge_hclk),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    done_read_data <= response_data;
  end

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DISPATCH,
    CORE_WAIT,
    CORE_ANSWER
  } core_state_t;

  core_state_t state;
  logic        blocked_core;
  logic        aborted;
  access_t     held;
  logic        held_clk;
  logic        response_clk;
  logic        capture;
  logic        respond;
  logic        target_done;
  logic [63:0] target_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_in_reset <= 1'b1;
    end else if (core_reset_seen_core & ~request_core) begin
      core_in_reset <= 1'b0;
    end
  end

  assign blocked_core = core_in_reset | hclk_reset_core;
  assign capture      = (state == CORE_IDLE) & request_core & ~blocked_core;
  assign target_done  = (held.target == TARGET_LIMITS) ? limits_done : table_done;
  assign target_data  = (held.target == TARGET_LIMITS) ? limits_read_data : table_read_data;

  always_comb begin
    respond = 1'b0;
    case (state)
      CORE_DISPATCH: respond = ~blocked_core & (~ready | (held.target == TARGET_COUNTER));
      CORE_WAIT:     respond = target_done;
      default:       respond = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state          <= CORE_IDLE;
      acknowledge    <= 1'b0;
      aborted        <= 1'b0;
      limits_request <= 1'b0;
      table_request  <= 1'b0;
    end else begin
      case (state)
        CORE_IDLE: begin
          aborted <= 1'b0;
          if (capture) begin
            state <= CORE_DISPATCH;
          end
        end
        CORE_DISPATCH: begin
          if (blocked_core) begin
            state <= CORE_IDLE;
          end else if (!ready || held.target == TARGET_COUNTER) begin
            state       <= CORE_ANSWER;
            acknowledge <= 1'b1;
          end else begin
            state          <= CORE_WAIT;
            limits_request <= held.target == TARGET_LIMITS;
            table_request  <= held.target == TARGET_TABLE;
          end
        end
        CORE_WAIT: begin
          if (blocked_core) begin
            aborted <= 1'b1;
          end
          if (target_done) begin
            limits_request <= 1'b0;
            table_request  <= 1'b0;
            if (aborted || blocked_core) begin
              state <= CORE_IDLE;
            end else begin
              state       <= CORE_ANSWER;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_core || blocked_core) begin
            state       <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  mqd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= access;
  end

  mqd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= (state == CORE_DISPATCH) & ~ready;
    response_data  <= (state == CORE_DISPATCH) ? {32'd0, counter_value} : target_data;
  end

  assign limits_write      = held.write;
  assign limits_class      = held.index;
  assign limits_write_data = held.data;
  assign table_write       = held.write;
  assign table_session     = held.index;
  assign table_write_data  = held.data;
  assign counter_index     = held.index[3:0];

endmodule
