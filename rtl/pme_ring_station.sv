module pme_ring_station (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset,
  input  logic        req_core,
  input  logic        ack_core,
  output logic        req_ring,
  output logic        ack_ring,
  input  logic        ring_in_valid,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [55:0] ring_out_data,
  output logic        crossing_clear,
  output logic        push,
  output logic [48:0] push_entry,
  input  logic        full,
  input  logic        response_arrived,
  input  logic [31:0] response_data
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  // reset handshake with the core side
  logic crossing_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  pme_reset_handshake u_handshake (
    .clk        (ring_clk),
    .own_reset  (ring_reset),
    .early_hold (core_reset),
    .req_other  (req_core),
    .ack_other  (ack_core),
    .req        (req_ring),
    .ack        (ack_ring),
    .ready      (crossing_ready),
    .clear      (crossing_clear),
    .in_reset   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // input slot
  // the slot registers have no reset, so a frame in the first cycle after ring_rst_n rises is sampled, and the
  // output slot below passes or refuses it
  logic in_valid;
  logic [55:0] in_frame;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_frame <= ring_in_data;
  end

  // frame fields
  logic [3:0] hop;
  logic [1:0] kind;
  logic refused;
  logic restart;
  logic [15:0] address;
  logic [31:0] data;

  assign hop = in_frame[55:52];
  assign kind = in_frame[51:50];
  assign refused = in_frame[49];
  assign restart = in_frame[48];
  assign address = in_frame[47:32];
  assign data = in_frame[31:0];

  // take or refuse
  logic locked;
  logic outstanding;
  logic request;
  logic for_engine;
  logic is_read;
  logic core_available;
  logic blocked;
  logic take;
  logic refuse;

  assign request = in_valid && !kind[1] && !refused;
  assign for_engine = request && hop == 4'd0;
  assign is_read = kind == KIND_READ;
  assign core_available = crossing_ready && !core_reset;
  assign blocked = !core_available || full || (is_read && outstanding) || (locked && !restart);
  assign take = for_engine && !blocked;
  assign refuse = for_engine && blocked;

  assign push = take;
  assign push_entry = {is_read, address, data};

  // a refusal locks even while the synchronised reset is still asserted
  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      locked <= 1'b1;
    end else if (ring_reset || take) begin
      locked <= 1'b0;
    end
  end

  // outstanding read and its response
  logic response_ready;
  logic response_refused;
  logic [31:0] response_word;
  logic [15:0] read_address;
  logic send_response;
  logic response_due;

  assign send_response = response_ready && (!in_valid || take);
  assign response_due = outstanding && !response_ready && (!core_available || response_arrived);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      outstanding <= 1'b0;
      response_ready <= 1'b0;
    end else if (send_response) begin
      outstanding <= 1'b0;
      response_ready <= 1'b0;
    end else if (take && is_read) begin
      outstanding <= 1'b1;
    end else if (response_due) begin
      response_ready <= 1'b1;
    end
  end

  // a read lost to a core reset is answered as refused with data 0
  always_ff @(posedge ring_clk) begin
    if (take && is_read) begin
      read_address <= address;
    end
    if (response_due) begin
      response_refused <= !core_available;
      response_word <= core_available ? response_data : '0;
    end
  end

  // output slot
  // the slot's valid is masked by the synchronised reset after the register rather than cleared before it: the reset
  // leaves the synchroniser's last stage at the second edge after ring_rst_n rises, the edge that moves a frame sampled
  // at the first one into this slot, so that frame comes out (refused, if it is for this engine) and is not lost
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    out_valid <= (in_valid && !take) || send_response;
  end

  always_ff @(posedge ring_clk) begin
    if (send_response) begin
      ring_out_data <= {4'd0, KIND_RESPONSE, response_refused, 1'b0, read_address, response_word};
    end else if (request && hop != 4'd0) begin
      ring_out_data <= {hop - 4'd1, in_frame[51:0]};
    end else if (refuse) begin
      ring_out_data <= {in_frame[55:50], 1'b1, in_frame[48:0]};
    end else begin
      ring_out_data <= in_frame;
    end
  end

  assign ring_out_valid = out_valid && !ring_reset;

endmodule
