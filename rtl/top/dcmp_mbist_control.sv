module dcmp_mbist_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       request,
  input  logic       engine_busy,
  output logic       hold,
  output logic       active,

  output logic [7:0] mbist_req,
  input  logic [7:0] mbist_ack,
  input  logic [7:0] mbist_fail,

  output logic       done,
  output logic       refused,
  output logic [7:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FINISHED,
    REFUSED,
    WITHDRAW
  } state_t;

  state_t     state;
  logic [7:0] ack_q;
  logic [7:0] fail_q;
  logic [2:0] withdraw_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= mbist_ack;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= mbist_fail;
  end

  // a request is judged once, in IDLE, against slices that run or wait and descriptors already queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          fail <= '0;
          if (request) begin
            state <= engine_busy ? REFUSED : RUN;
          end
        end
        RUN: begin
          if (!request) begin
            state <= WITHDRAW;
          end else if (&ack_q) begin
            state <= FINISHED;
            fail <= fail_q;
          end
        end
        FINISHED: begin
          if (!request) begin
            state <= WITHDRAW;
          end
        end
        REFUSED: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        // A test stopped midway shows no acknowledge, so the wait also covers the slices' own port
        // registers before dispatch may start them.
        WITHDRAW: begin
          if (ack_q == 8'd0 && withdraw_wait == 3'd7) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdraw_wait <= 3'd0;
    end else if (state != WITHDRAW) begin
      withdraw_wait <= 3'd0;
    end else if (withdraw_wait != 3'd7) begin
      withdraw_wait <= withdraw_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_req <= '0;
    end else begin
      mbist_req <= {8{(state == RUN) | (state == FINISHED)}};
    end
  end

  // dispatch stops as soon as a request is seen, so nothing starts in the cycle it is judged
  assign active = (state == RUN) | (state == FINISHED) | (state == WITHDRAW);
  assign hold = (request & (state == IDLE)) | active;
  assign done = (state == FINISHED);
  assign refused = (state == REFUSED);

endmodule
