module pme_collector_form (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         take_ready,
  input  logic [11:0]  take_select,
  input  logic [255:0] take_found,
  input  logic         take_last,
  output logic         take,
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

  logic         rank_valid;
  logic [11:0]  rank_select;
  logic         rank_last;
  logic [255:0] rank_found;
  logic [4:0]   rank_count [16];
  logic [4:0]   group_count [16];
  logic         rank_clk;

  logic [8:0]   group_prefix [5][16];
  logic [4:0]   bit_prefix [5][256];
  logic [7:0]   group_before [16];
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
  logic [2:0]   bit_window [256];
  logic [1:0]   bit_slot [256];
  logic         window_clk;

  logic [6:0]   group_distance [16];
  logic [7:0]   group_select [16];
  logic [255:0] in_window;
  logic [3:0]   slot_valid;
  logic [7:0]   slot_literal [4];
  logic [2:0]   slot_lane [4];
  logic         final_window;
  logic         emit;
  logic         emit_events;
  logic         emit_hv;
  logic         window_done;
  logic         window_load;

  logic [255:0] hitvec;
  logic         hitvec_clear;

  logic         event_valid;
  logic         event_hv;
  logic [3:0]   event_slots;
  logic [7:0]   event_literal [4];
  logic [2:0]   event_lane [4];
  logic [7:0]   event_keep;
  logic [23:0]  event_base;
  logic [31:0]  event_record;
  logic         event_clk;

  // rank stage
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_count[group] = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        group_count[group] = group_count[group] + 5'(take_found[16 * group + bit_index]);
      end
    end
  end

  assign take = take_ready && (!rank_valid || window_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
    end else if (take) begin
      rank_valid <= 1'b1;
    end else if (window_load) begin
      rank_valid <= 1'b0;
    end
  end

  pme_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_select <= take_select;
    rank_last <= take_last;
    rank_found <= take_found;
    rank_count <= group_count;
  end

  // prefix counts over groups and within each group
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_prefix[0][group] = 9'(rank_count[group]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int group = 0; group < 16; group++) begin
        if (((group >> level) & 1) != 0) begin
          group_prefix[level + 1][group] = group_prefix[level][group]
            + group_prefix[level][(group & ~((2 << level) - 1)) + (1 << level) - 1];
        end else begin
          group_prefix[level + 1][group] = group_prefix[level][group];
        end
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      bit_prefix[0][bit_index] = 5'(rank_found[bit_index]);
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
  end

  // window and slot of each hit
  // Window 7 marks a literal without a hit, since steps stop at 4.
  always_comb begin
    group_before[0] = '0;
    for (int group = 1; group < 16; group++) begin
      group_before[group] = group_prefix[4][group - 1][7:0];
    end
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if ((bit_index % 16) == 0) begin
        bit_rank[bit_index] = 5'(group_before[bit_index / 16][1:0]);
      end else begin
        bit_rank[bit_index] = 5'(bit_prefix[4][bit_index - 1][3:0]) + 5'(group_before[bit_index / 16][1:0]);
      end
      next_window[bit_index] = rank_found[bit_index] ? bit_rank[bit_index][4:2] : 3'd7;
      next_slot[bit_index] = bit_rank[bit_index][1:0];
    end
  end

  // window stage
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_distance[group] = {1'b0, window_index} - {1'b0, window_base[group]};
      for (int step = 0; step < 8; step++) begin
        group_select[group][step] = (step < 5) && (group_distance[group] == 7'(step));
      end
    end
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      in_window[bit_index] = group_select[bit_index / 16][bit_window[bit_index]];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_valid[slot] = {1'b0, window_index, 2'(slot)} < window_total;
      slot_literal[slot] = '0;
      slot_lane[slot] = '0;
      for (int bit_index = 0; bit_index < 256; bit_index++) begin
        if (in_window[bit_index] && (bit_slot[bit_index] == 2'(slot))) begin
          slot_literal[slot] = slot_literal[slot] | 8'(bit_index);
          slot_lane[slot] = slot_lane[slot] | read_lane[3 * bit_index +: 3];
        end
      end
    end
  end

  assign final_window = ({1'b0, window_index, 2'b11} + 9'd1) >= window_total;
  assign emit = window_valid && room;
  assign emit_events = emit && !window_hv;
  assign emit_hv = emit && window_hv;
  assign window_done = emit_hv || (emit_events && final_window && !window_last);

  // A beat never loads in the cycle that emits hit-vector words, because the
  // event stage reads those words from hitvec one cycle later.
  assign window_load = rank_valid && (!window_valid || (emit_events && final_window && !window_last));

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
      window_hv <= (group_prefix[4][15] == '0);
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

  pme_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_select <= rank_select;
    window_last <= rank_last;
    window_total <= group_prefix[4][15];
    for (int group = 0; group < 16; group++) begin
      window_base[group] <= group_before[group][7:2];
    end
    bit_window <= next_window;
    bit_slot <= next_slot;
  end

  // hit vector of the record in formation
  assign hitvec_clear = event_valid && event_hv;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hitvec <= '0;
    end else if (window_load) begin
      hitvec <= (hitvec_clear ? '0 : hitvec) | rank_found;
    end else if (hitvec_clear) begin
      hitvec <= '0;
    end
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

  // event stage
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= emit;
    end
  end

  pme_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_hv <= window_hv;
    event_slots <= window_hv ? 4'b1111 : slot_valid;
    event_literal <= slot_literal;
    event_lane <= slot_lane;
    event_keep <= read_keep;
    event_base <= read_base;
    event_record <= record;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0]  below;
      logic [3:0]  ahead;
      logic [24:0] offset;
      below = event_keep & ((8'd1 << event_lane[slot]) - 8'd1);
      ahead = '0;
      for (int lane = 0; lane < 8; lane++) begin
        ahead = ahead + 4'(below[lane]);
      end
      offset = {1'b0, event_base} + 25'(ahead);
      if (offset[24]) begin
        offset = {1'b0, {24{1'b1}}};
      end
      if (event_hv) begin
        write_data[64 * slot +: 64] = hitvec[64 * slot +: 64];
      end else begin
        write_data[64 * slot +: 64] = {event_literal[slot], event_record, offset[23:0]};
      end
    end
  end

  assign write_valid = event_valid;
  assign write_slots = event_slots;
  assign write_hv = event_hv;
  assign busy = rank_valid || window_valid || event_valid;

endmodule
