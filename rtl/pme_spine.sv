module pme_spine (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              adv_early,
  output logic              adv_front,
  output logic [3:0]        adv_tile,
  output logic              adv_collector,
  input  logic              txt_valid,
  input  logic [7:0]        txt_keep,
  input  logic              txt_last,
  input  logic [3:0][63:0]  tile_found,
  input  logic [3:0][191:0] tile_lane,
  output logic              hit_valid,
  output logic [7:0]        hit_keep,
  output logic              hit_last,
  output logic [255:0]      hit_found,
  output logic [767:0]      hit_lane,
  output logic              pipeline_busy,
  input  logic [3:0]        cfg_tile_valid,
  input  logic              cfg_collector_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  input  logic              cfg_flush,
  input  logic              cfg_clear,
  output logic [3:0]        tile_cfg_valid,
  output logic              collector_cfg_valid,
  output logic              spine_cfg_write,
  output logic [7:0]        spine_cfg_addr,
  output logic [31:0]       spine_cfg_wdata,
  output logic              spine_cfg_flush,
  output logic              spine_cfg_clear,
  input  logic [3:0][31:0]  tile_cfg_rdata,
  input  logic [3:0]        tile_cfg_busy,
  input  logic [31:0]       collector_cfg_rdata,
  input  logic              collector_idle,
  output logic [3:0][31:0]  tile_rdata,
  output logic [3:0]        tile_busy,
  output logic [31:0]       collector_rdata,
  output logic              collector_empty
);

  // adv: one register at mid-spine, then one beside each user
  logic adv_middle;
  logic adv_spine;

  always_ff @(posedge clk) begin
    adv_middle <= adv_early;
  end

  always_ff @(posedge clk) begin
    adv_front <= adv_middle;
    adv_tile <= {4{adv_middle}};
    adv_collector <= adv_middle;
    adv_spine <= adv_middle;
  end

  // stages 3 to 7: metadata beside the tiles
  logic meta_clk;
  logic [4:0] meta_valid;
  logic [4:0][7:0] meta_keep;
  logic [4:0] meta_last;

  pme_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (adv_spine | rst),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (rst) begin
      meta_valid <= '0;
      hit_valid <= 1'b0;
    end else begin
      meta_valid <= {meta_valid[3:0], txt_valid};
      hit_valid <= meta_valid[4];
    end
  end

  always_ff @(posedge meta_clk) begin
    meta_keep <= {meta_keep[3:0], txt_keep};
    meta_last <= {meta_last[3:0], txt_last};
    hit_keep <= meta_keep[4];
    hit_last <= meta_last[4];
  end

  // stage 8: hits of each tile
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic hit_clk;

    pme_clock_gate u_hit_gate (
      .clk         (clk),
      .enable      (adv_spine),
      .test_enable (scan_en),
      .gated_clk   (hit_clk)
    );

    logic [63:0] found;
    logic [191:0] lane;

    always_ff @(posedge hit_clk) begin
      found <= tile_found[tile];
      lane <= tile_lane[tile];
    end

    assign hit_found[64*tile +: 64] = found;
    assign hit_lane[192*tile +: 192] = lane;
  end

  // a beat leaving stage 8 takes up to four cycles to show in the collector's registered idle
  logic [3:0] hit_recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_recent <= '0;
    end else begin
      hit_recent <= {hit_recent[2:0], hit_valid};
    end
  end

  assign pipeline_busy = txt_valid || (|meta_valid) || hit_valid || (|hit_recent);

  // configuration bus, registered once
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_cfg_valid <= '0;
      collector_cfg_valid <= 1'b0;
      spine_cfg_flush <= 1'b0;
      spine_cfg_clear <= 1'b0;
    end else begin
      tile_cfg_valid <= cfg_tile_valid;
      collector_cfg_valid <= cfg_collector_valid;
      spine_cfg_flush <= cfg_flush;
      spine_cfg_clear <= cfg_clear;
    end
  end

  always_ff @(posedge clk) begin
    spine_cfg_write <= cfg_write;
    spine_cfg_addr <= cfg_addr;
    spine_cfg_wdata <= cfg_wdata;
  end

  // returns from the partitions, registered once
  always_ff @(posedge clk) begin
    tile_rdata <= tile_cfg_rdata;
    collector_rdata <= collector_cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_busy <= '0;
      collector_empty <= 1'b1;
    end else begin
      tile_busy <= tile_cfg_busy;
      collector_empty <= collector_idle;
    end
  end

endmodule
