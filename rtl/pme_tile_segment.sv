module pme_tile_segment (
  input  logic        clk,
  input  logic        clear,
  input  logic [7:0]  slot_valid,
  input  logic        beat_last,
  input  logic        chain,
  input  logic        end_enable,
  input  logic [2:0]  end_offset,
  input  logic [63:0] mask,
  input  logic [7:0]  carry_in,
  output logic [7:0]  carry_out,
  output logic [7:0]  slot_hit
);

  logic [7:0] state;
  logic [7:0] start;
  logic [7:0] step [8];
  logic [7:0] next_state;
  logic [7:0] slot_match;
  logic [8:0] final_slot;

  assign start = {7'd0, ~chain};

  // Valid bytes arrive packed into the lowest slots, so the chain runs through
  // all eight slots without a bypass and the byte count only selects the result.
  always_comb begin
    logic [7:0] current;
    logic [7:0] linked;
    current = state;
    for (int slot = 0; slot < 8; slot++) begin
      carry_out[slot] = current[7];
      linked = {current[6:0], carry_in[slot] & chain};
      current = mask[8*slot +: 8] & (start | linked);
      step[slot] = current;
    end
  end

  // hits and next state
  assign final_slot[0] = ~slot_valid[0];
  assign final_slot[8] = slot_valid[7];

  for (genvar slot = 1; slot < 8; slot++) begin : g_final
    assign final_slot[slot] = slot_valid[slot-1] & ~slot_valid[slot];
  end

  always_comb begin
    next_state = state & {8{final_slot[0]}};
    for (int slot = 0; slot < 8; slot++) begin
      next_state = next_state | (step[slot] & {8{final_slot[slot+1]}});
      slot_match[slot] = slot_valid[slot] & end_enable & step[slot][end_offset];
    end
  end

  always_ff @(posedge clk) begin
    if (clear || beat_last) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_hit <= '0;
    end else begin
      slot_hit <= slot_match;
    end
  end

endmodule
