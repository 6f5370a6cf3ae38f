module pme_reset_handshake (
  input  logic clk,
  input  logic own_reset,
  input  logic early_hold,
  input  logic req_other,
  input  logic ack_other,
  output logic req,
  output logic ack,
  output logic ready,
  output logic clear,
  output logic in_reset
);

  typedef enum logic [2:0] {
    RUN,
    WAIT,
    REQUEST,
    CLEAR,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t state_next;
  logic req_seen;
  logic ack_seen;

  pme_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     ({req_other, ack_other}),
    .q     ({req_seen, ack_seen})
  );

  // next state
  always_comb begin
    state_next = state;
    if (own_reset) begin
      if (state == CLEAR || req_seen || ack_seen) begin
        state_next = CLEAR;
      end else begin
        state_next = REQUEST;
      end
    end else begin
      case (state)
        RUN: begin
          if (req_seen) begin
            state_next = ACKNOWLEDGE;
          end else if (early_hold) begin
            state_next = WAIT;
          end
        end
        WAIT: begin
          if (req_seen) begin
            state_next = ACKNOWLEDGE;
          end
        end
        REQUEST: begin
          if (req_seen || ack_seen) begin
            state_next = CLEAR;
          end
        end
        CLEAR: begin
          if (ack_seen) begin
            state_next = req_seen ? ACKNOWLEDGE : RUN;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_seen) begin
            state_next = RUN;
          end
        end
        default: state_next = REQUEST;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // handshake outputs
  // ack rises one cycle after the state, so the crossing registers are already cleared when the other side sees it
  always_ff @(posedge clk) begin
    req <= state_next == REQUEST || state_next == CLEAR;
    ack <= (state == CLEAR || state == ACKNOWLEDGE) && (state_next == CLEAR || state_next == ACKNOWLEDGE);
  end

  assign ready = state == RUN;
  assign clear = state == CLEAR || state == ACKNOWLEDGE;
  assign in_reset = own_reset || state == REQUEST || state == CLEAR;

endmodule
