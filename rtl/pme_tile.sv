module pme_tile #(
  parameter int POSITIONS = 512
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         adv,
  input  logic [47:0]  cls_code,
  input  logic         txt_valid,
  input  logic [7:0]   txt_keep,
  input  logic         txt_last,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_flush,
  input  logic         cfg_clear,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_busy,
  output logic [63:0]  hit_found,
  output logic [191:0] hit_lane,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int SEGMENTS = POSITIONS / 8;
  localparam int HALVES = (POSITIONS + 255) / 256;
  localparam int STATE_GROUPS = (SEGMENTS + 7) / 8;
  localparam int OUTPUT_GROUPS = (SEGMENTS + 15) / 16;

  logic [255:0] staging;
  logic [SEGMENTS-1:0] chain;
  logic [SEGMENTS-1:0] end_enable;
  logic [3*SEGMENTS-1:0] end_offset;
  logic [1:0] table_write;
  logic [5:0] table_row;
  logic state_clear;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration requests are registered at the pins, so decode and read select get a whole cycle
  logic request_valid;
  logic request_write;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;
  logic request_flush;
  logic request_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_flush <= 1'b0;
      request_clear <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
      request_flush <= cfg_flush;
      request_clear <= cfg_clear;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // configuration
  pme_tile_config #(
    .SEGMENTS (SEGMENTS)
  ) u_config (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_valid   (request_valid),
    .cfg_write   (request_write),
    .cfg_addr    (request_addr),
    .cfg_wdata   (request_wdata),
    .cfg_flush   (request_flush),
    .cfg_clear   (request_clear),
    .cfg_rdata   (cfg_rdata),
    .cfg_busy    (cfg_busy),
    .staging     (staging),
    .chain       (chain),
    .end_enable  (end_enable),
    .end_offset  (end_offset),
    .table_write (table_write),
    .table_row   (table_row),
    .state_clear (state_clear)
  );

  // packing selects
  // slot j takes the j-th valid byte; the selects are worked out from the keep pins, so that after the
  // stage 3 register the table address is only a mux
  logic [7:0][7:0] next_select;
  logic [7:0] next_slot_valid;

  always_comb begin
    int count;
    next_select = '0;
    next_slot_valid = '0;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (txt_valid && txt_keep[lane]) begin
        next_select[count][lane] = 1'b1;
        next_slot_valid[count] = 1'b1;
        count = count + 1;
      end
    end
  end

  // stage 3: class input register
  logic stage3_clk;
  logic [47:0] class_code;
  logic [7:0] lane_valid3;
  logic [7:0][7:0] slot_select;
  logic [7:0] slot_valid3;
  logic last3;

  pme_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    class_code <= cls_code;
  end

  always_ff @(posedge stage3_clk) begin
    if (rst) begin
      lane_valid3 <= '0;
      slot_select <= '0;
      slot_valid3 <= '0;
      last3 <= 1'b0;
    end else begin
      lane_valid3 <= txt_keep & {8{txt_valid}};
      slot_select <= next_select;
      slot_valid3 <= next_slot_valid;
      last3 <= txt_valid & txt_last;
    end
  end

  // valid bytes packed into the lowest slots
  logic [47:0] slot_code;

  always_comb begin
    slot_code = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (slot_select[slot][lane]) begin
          slot_code[6*slot +: 6] = slot_code[6*slot +: 6] | class_code[6*lane +: 6];
        end
      end
    end
  end

  // stage 4: table read
  logic [HALVES-1:0][7:0][255:0] table_data;
  logic stage4_clk;
  logic [7:0] lane_valid4;
  logic [7:0] slot_valid4;
  logic last4;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic enable;

    assign enable = adv | table_write[half];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic [5:0] address;

      assign address = table_write[half] ? table_row : slot_code[6*lane +: 6];

      pme_table_ram u_table (
        .clk   (clk),
        .ce    (enable),
        .we    (table_write[half]),
        .addr  (address),
        .wdata (staging),
        .rdata (table_data[half][lane])
      );
    end
  end

  pme_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (rst) begin
      lane_valid4 <= '0;
      slot_valid4 <= '0;
      last4 <= 1'b0;
    end else begin
      lane_valid4 <= lane_valid3;
      slot_valid4 <= slot_valid3;
      last4 <= last3;
    end
  end

  // stage 5: mask registers
  logic [7:0][POSITIONS-1:0] mask;
  logic stage5_clk;
  logic [7:0] lane_valid5;
  logic [7:0] slot_valid5;
  logic last5;

  for (genvar half = 0; half < HALVES; half++) begin : g_mask_half
    localparam int WIDTH = (half == HALVES - 1) ? POSITIONS - 256 * half : 256;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic gated_clk;
      logic [WIDTH-1:0] value;

      pme_clock_gate u_gate (
        .clk         (clk),
        .enable      (adv),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= table_data[half][lane][WIDTH-1:0];
      end

      assign mask[lane][256*half +: WIDTH] = value;
    end
  end

  pme_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (rst) begin
      lane_valid5 <= '0;
      slot_valid5 <= '0;
      last5 <= 1'b0;
    end else begin
      lane_valid5 <= lane_valid4;
      slot_valid5 <= slot_valid4;
      last5 <= last4;
    end
  end

  // stage 6: state vector and slot hits
  logic [STATE_GROUPS-1:0] state_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SEGMENTS-1:0][7:0] carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SEGMENTS-1:0][7:0] slot_hit;
  logic stage6_clk;
  logic [7:0] lane_valid6;

  pme_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    if (rst) begin
      lane_valid6 <= '0;
    end else begin
      lane_valid6 <= lane_valid5;
    end
  end

  for (genvar group = 0; group < STATE_GROUPS; group++) begin : g_state_gate
    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (adv | state_clear),
      .test_enable (scan_en),
      .gated_clk   (state_clk[group])
    );
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic [63:0] segment_mask;
    logic [7:0] carry_in;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign segment_mask[8*lane +: 8] = mask[lane][8*segment +: 8];
    end

    if (segment == 0) begin : g_first
      assign carry_in = '0;
    end else begin : g_next
      assign carry_in = carry[segment-1];
    end

    pme_tile_segment u_segment (
      .clk        (state_clk[segment/8]),
      .clear      (state_clear),
      .slot_valid (slot_valid5),
      .beat_last  (last5),
      .chain      (chain[segment]),
      .end_enable (end_enable[segment]),
      .end_offset (end_offset[3*segment +: 3]),
      .mask       (segment_mask),
      .carry_in   (carry_in),
      .carry_out  (carry[segment]),
      .slot_hit   (slot_hit[segment])
    );
  end

  // stage 7: hit output register
  logic [OUTPUT_GROUPS-1:0] output_clk;
  logic [7:0][2:0] slot_lane;

  for (genvar group = 0; group < OUTPUT_GROUPS; group++) begin : g_output_gate
    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (adv | rst),
      .test_enable (scan_en),
      .gated_clk   (output_clk[group])
    );
  end

  // byte lane of each slot
  always_comb begin
    int count;
    slot_lane = '0;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_valid6[lane]) begin
        slot_lane[count] = 3'(lane);
        count = count + 1;
      end
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_output
    logic [7:0] first_hit;
    logic [2:0] first_lane;
    logic found;
    logic [2:0] lane;

    assign first_hit = slot_hit[segment] & ~(slot_hit[segment] - 8'd1);

    always_comb begin
      first_lane = '0;
      for (int slot = 0; slot < 8; slot++) begin
        first_lane = first_lane | (slot_lane[slot] & {3{first_hit[slot]}});
      end
    end

    always_ff @(posedge output_clk[segment/16]) begin
      if (rst) begin
        found <= 1'b0;
        lane <= '0;
      end else begin
        found <= |slot_hit[segment];
        lane <= first_lane;
      end
    end

    assign hit_found[segment] = found;
    assign hit_lane[3*segment +: 3] = lane;
  end

  for (genvar segment = SEGMENTS; segment < 64; segment++) begin : g_absent
    assign hit_found[segment] = 1'b0;
    assign hit_lane[3*segment +: 3] = '0;
  end

endmodule
