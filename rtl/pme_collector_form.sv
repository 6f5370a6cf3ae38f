module pme_collector_form (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         take_ready,
  input  logic [11:0]  take_select,
  input  logic [79:0]  take_count,
  input  logic         take_last,
  output logic         take,
  output logic [11:0]  found_select,
  input  logic [255:0] found_data,
  output logic [11:0]  read_select,
  input  logic [767:0] read_lane,
  input  logic [7:0]   read_keep,
  input  logic [23:0]  read_base,
  output logic         release_entry,
  input  logic         flush,
  input  logic         record_write,
  input  logic [31:0]  record_wdata,
  output logic [31:0]  record,
  input  logic         room,
  output logic [2:0]   reserve,
  output logic         write_valid,
  output logic [3:0]   write_slots,
  output logic         write_hv,
  output logic [255:0] write_data,
  output logic         busy
);

  logic [4:0]   group_count [16];
  logic [5:0]   quad_offset [16];
  logic [6:0]   quad_sum [4];

  logic         count_valid;
  logic [11:0]  count_select;
  logic         count_last;
  logic [5:0]   count_offset [16];
  logic [6:0]   count_quad [4];
  logic         count_clk;
  logic         count_move;

  logic [7:0]   quad_before [4];
  logic [7:0]   group_before [16];

  logic         prefix_valid;
  logic [11:0]  prefix_select;
  logic         prefix_last;
  logic [255:0] prefix_found;
  logic [7:0]   prefix_before [16];
  logic [8:0]   prefix_total;
  logic         prefix_clk;

  logic [4:0]   bit_prefix [5][256];
  logic [4:0]   bit_rank [256];
  logic [2:0]   next_window [256];
  logic [1:0]   next_slot [256];

  logic         window_valid;
  logic         window_hv;
  logic [11:0]  window_select;
  logic         window_last;
  logic [8:0]   window_total;
  logic [5:0]   window_index;
  logic [5:0]   window_base [16];
  logic [4:0]   window_step [16];
  logic [2:0]   bit_window [256];
  logic [1:0]   bit_slot [256];
  logic         window_clk;

  logic [255:0] in_window;
  logic [3:0]   slot_valid;
  logic         final_window;
  logic         emit;
  logic         emit_events;
  logic         emit_hv;
  logic         window_done;
  logic         window_load;
  logic [7:0]   chunk_hit [4];
  logic [4:0]   chunk_low [4][8];
  logic [2:0]   chunk_lane [4][8];
  logic [2:0]   lane_ahead [8];

  logic         pick_valid;
  logic         pick_hv;
  logic [3:0]   pick_slots;
  logic [7:0]   pick_hit [4];
  logic [4:0]   pick_low [4][8];
  logic [2:0]   pick_lane [4][8];
  logic [2:0]   pick_ahead [8];
  logic [23:0]  pick_base;
  logic [31:0]  pick_record;
  logic         pick_clk;

  logic [7:0]   slot_literal [4];
  logic [2:0]   slot_ahead [4];

  logic [255:0] hitvec;
  logic [255:0] hitvec_hold;
  logic         hold_clk;

  logic         event_valid;
  logic         event_hv;
  logic [3:0]   event_slots;
  logic [7:0]   event_literal [4];
  logic [2:0]   event_ahead [4];
  logic [23:0]  event_base;
  logic [31:0]  event_record;
  logic         event_clk;

  // count stage: group counts of the queue head, summed within each quad of groups
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_count[group] = take_count[5 * group +: 5];
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_offset[4 * quad] = '0;
      quad_offset[4 * quad + 1] = 6'(group_count[4 * quad]);
      quad_offset[4 * quad + 2] = 6'(group_count[4 * quad]) + 6'(group_count[4 * quad + 1]);
      quad_offset[4 * quad + 3] = (6'(group_count[4 * quad]) + 6'(group_count[4 * quad + 1]))
        + 6'(group_count[4 * quad + 2]);
      quad_sum[quad] = (7'(group_count[4 * quad]) + 7'(group_count[4 * quad + 1]))
        + (7'(group_count[4 * quad + 2]) + 7'(group_count[4 * quad + 3]));
    end
  end

  assign take = take_ready && (!count_valid || count_move);
  assign count_move = count_valid && (!prefix_valid || window_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else if (take) begin
      count_valid <= 1'b1;
    end else if (count_move) begin
      count_valid <= 1'b0;
    end
  end

  pme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_select <= take_select;
    count_last <= take_last;
    count_offset <= quad_offset;
    count_quad <= quad_sum;
  end

  // prefix stage: hits ahead of each group, and the hits themselves from the queue
  assign found_select = count_select;

  always_comb begin
    quad_before[0] = '0;
    quad_before[1] = 8'(count_quad[0]);
    quad_before[2] = 8'(count_quad[0]) + 8'(count_quad[1]);
    quad_before[3] = (8'(count_quad[0]) + 8'(count_quad[1])) + 8'(count_quad[2]);
    for (int group = 0; group < 16; group++) begin
      group_before[group] = quad_before[group / 4] + 8'(count_offset[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_valid <= 1'b0;
    end else if (count_move) begin
      prefix_valid <= 1'b1;
    end else if (window_load) begin
      prefix_valid <= 1'b0;
    end
  end

  pme_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (count_move),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    prefix_select <= count_select;
    prefix_last <= count_last;
    prefix_found <= found_data;
    prefix_before <= group_before;
    prefix_total <= (9'(count_quad[0]) + 9'(count_quad[1])) + (9'(count_quad[2]) + 9'(count_quad[3]));
  end

  // rank of each hit within its group, then window and slot
  // Window 7 marks a literal without a hit, since steps stop at 4.
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      bit_prefix[0][bit_index] = 5'(prefix_found[bit_index]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 0; bit_index < 256; bit_index++) begin
        if (((bit_index >> level) & 1) != 0) begin
          bit_prefix[level + 1][bit_index] = bit_prefix[level][bit_index]
            + bit_prefix[level][(bit_index & ~((2 << level) - 1)) + (1 << level) - 1];
        end else begin
          bit_prefix[level + 1][bit_index] = bit_prefix[level][bit_index];
        end
      end
    end
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if ((bit_index % 16) == 0) begin
        bit_rank[bit_index] = 5'(prefix_before[bit_index / 16][1:0]);
      end else begin
        bit_rank[bit_index] = 5'(bit_prefix[4][bit_index - 1][3:0]) + 5'(prefix_before[bit_index / 16][1:0]);
      end
      next_window[bit_index] = prefix_found[bit_index] ? bit_rank[bit_index][4:2] : 3'd7;
      next_slot[bit_index] = bit_rank[bit_index][1:0];
    end
  end

  // window stage
  assign slot_valid[0] = {1'b0, window_index, 2'd0} < window_total;
  assign slot_valid[1] = {1'b0, window_index, 2'd1} < window_total;
  assign slot_valid[2] = {1'b0, window_index, 2'd2} < window_total;
  assign slot_valid[3] = {1'b0, window_index, 2'd3} < window_total;
  assign final_window = ({1'b0, window_index, 2'b11} + 9'd1) >= window_total;
  assign emit = window_valid && room;
  assign emit_events = emit && !window_hv;
  assign emit_hv = emit && window_hv;
  assign window_done = emit_hv || (emit_events && final_window && !window_last);

  // A beat never loads in the cycle that emits hit-vector words, so hitvec
  // is either cleared or added to in one cycle, never both.
  assign window_load = prefix_valid && (!window_valid || (emit_events && final_window && !window_last));

  assign release_entry = window_done;
  assign read_select = window_select;

  always_comb begin
    reserve = '0;
    if (emit_hv) begin
      reserve = 3'd4;
    end else if (emit_events) begin
      for (int slot = 0; slot < 4; slot++) begin
        reserve = reserve + 3'(slot_valid[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_hv <= 1'b0;
      window_index <= '0;
    end else if (window_load) begin
      window_valid <= 1'b1;
      window_hv <= (prefix_total == '0);
      window_index <= '0;
    end else begin
      if (window_done) begin
        window_valid <= 1'b0;
      end
      if (emit_events && final_window && window_last) begin
        window_hv <= 1'b1;
      end
      if (emit_events) begin
        window_index <= window_index + 6'd1;
      end
    end
  end

  // one-hot distance from each group's first window to the current one
  always_ff @(posedge clk) begin
    if (window_load) begin
      for (int group = 0; group < 16; group++) begin
        window_step[group] <= {4'd0, prefix_before[group][7:2] == '0};
      end
    end else if (emit_events) begin
      for (int group = 0; group < 16; group++) begin
        window_step[group] <= {window_step[group][3:0], (window_index + 6'd1) == window_base[group]};
      end
    end
  end

  pme_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_select <= prefix_select;
    window_last <= prefix_last;
    window_total <= prefix_total;
    for (int group = 0; group < 16; group++) begin
      window_base[group] <= prefix_before[group][7:2];
    end
    bit_window <= next_window;
    bit_slot <= next_slot;
  end

  // hits of the window, encoded per chunk of 32 literals
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      in_window[bit_index] = (bit_window[bit_index] < 3'd5)
        && window_step[bit_index / 16][bit_window[bit_index]];
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        chunk_hit[slot][chunk] = 1'b0;
        chunk_low[slot][chunk] = '0;
        chunk_lane[slot][chunk] = '0;
        for (int offset = 0; offset < 32; offset++) begin
          if (in_window[32 * chunk + offset] && (bit_slot[32 * chunk + offset] == 2'(slot))) begin
            chunk_hit[slot][chunk] = 1'b1;
            chunk_low[slot][chunk] = chunk_low[slot][chunk] | 5'(offset);
            chunk_lane[slot][chunk] = chunk_lane[slot][chunk] | read_lane[3 * (32 * chunk + offset) +: 3];
          end
        end
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] below;
      below = read_keep & ((8'd1 << lane) - 8'd1);
      lane_ahead[lane] = '0;
      for (int index = 0; index < 8; index++) begin
        lane_ahead[lane] = lane_ahead[lane] + 3'(below[index]);
      end
    end
  end

  // hit vector of the record in formation, and a copy for the words on their way to the buffer
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hitvec <= '0;
    end else if (window_load) begin
      hitvec <= hitvec | prefix_found;
    end else if (emit_hv) begin
      hitvec <= '0;
    end
  end

  pme_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (emit_hv),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hitvec_hold <= hitvec;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record <= '0;
    end else if (record_write) begin
      record <= record_wdata;
    end else if (emit_hv) begin
      record <= record + 32'd1;
    end
  end

  // pick stage
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= emit;
    end
  end

  pme_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_hv <= window_hv;
    pick_slots <= window_hv ? 4'b1111 : slot_valid;
    pick_hit <= chunk_hit;
    pick_low <= chunk_low;
    pick_lane <= chunk_lane;
    pick_ahead <= lane_ahead;
    pick_base <= read_base;
    pick_record <= record;
  end

  // literal and lane of each slot
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [2:0] lane;
      slot_literal[slot] = '0;
      lane = '0;
      for (int chunk = 0; chunk < 8; chunk++) begin
        if (pick_hit[slot][chunk]) begin
          slot_literal[slot][7:5] = slot_literal[slot][7:5] | 3'(chunk);
        end
        slot_literal[slot][4:0] = slot_literal[slot][4:0] | pick_low[slot][chunk];
        lane = lane | pick_lane[slot][chunk];
      end
      slot_ahead[slot] = pick_ahead[lane];
    end
  end

  // event stage
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= pick_valid;
    end
  end

  pme_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_hv <= pick_hv;
    event_slots <= pick_slots;
    event_literal <= slot_literal;
    event_ahead <= slot_ahead;
    event_base <= pick_base;
    event_record <= pick_record;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [24:0] offset;
      offset = {1'b0, event_base} + 25'(event_ahead[slot]);
      if (offset[24]) begin
        offset = {1'b0, {24{1'b1}}};
      end
      if (event_hv) begin
        write_data[64 * slot +: 64] = hitvec_hold[64 * slot +: 64];
      end else begin
        write_data[64 * slot +: 64] = {event_literal[slot], event_record, offset[23:0]};
      end
    end
  end

  assign write_valid = event_valid;
  assign write_slots = event_slots;
  assign write_hv = event_hv;
  assign busy = count_valid || prefix_valid || window_valid || pick_valid || event_valid;

endmodule
