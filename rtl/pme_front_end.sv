module pme_front_end (
  input  logic             clk,
  input  logic             rst,
  input  logic             adv,
  input  logic             run,
  input  logic             scan_en,
  input  logic [63:0]      s_axis_tdata,
  input  logic [7:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             class_write,
  input  logic [7:0]       class_address,
  input  logic [23:0]      class_data,
  output logic [3:0][47:0] cls_code,
  output logic             txt_valid,
  output logic [7:0]       txt_keep,
  output logic             txt_last,
  output logic [3:0]       tile_txt_valid,
  output logic [3:0][7:0]  tile_txt_keep,
  output logic [3:0]       tile_txt_last,
  output logic             stage1_valid
);

  // input gate follows run one cycle later
  logic input_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_open <= 1'b0;
    end else begin
      input_open <= run;
    end
  end

  assign s_axis_tready = adv && input_open;

  // stage 1: input register
  logic stage1_clk;
  logic [63:0] stage1_data;
  logic [7:0] stage1_keep;
  logic stage1_last;

  pme_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= s_axis_tdata;
    stage1_keep <= s_axis_tkeep;
    stage1_last <= s_axis_tlast;
  end

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  // stage 2: class map read, one memory per lane
  logic [7:0][31:0] class_word;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0] address;

    assign address = class_write ? class_address : stage1_data[8*lane +: 8];

    pme_class_ram u_class (
      .clk   (clk),
      .ce    (adv | class_write),
      .we    (class_write),
      .addr  (address),
      .wdata ({8'd0, class_data}),
      .rdata (class_word[lane])
    );
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign cls_code[tile][6*lane +: 6] = class_word[lane][6*tile +: 6];
    end
  end

  // stage 2: beat metadata
  logic stage2_clk;

  pme_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      txt_valid <= 1'b0;
    end else begin
      txt_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    txt_keep <= stage1_keep;
    txt_last <= stage1_last;
  end

  // stage 2 metadata, one copy for each tile
  // each copy stands beside its tile's pins, so the tile gets most of the cycle to work out its packing selects
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_copy
    logic copy_clk;
    logic copy_valid;
    logic [7:0] copy_keep;
    logic copy_last;

    pme_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (adv | rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= stage1_valid;
      end
    end

    always_ff @(posedge copy_clk) begin
      copy_keep <= stage1_keep;
      copy_last <= stage1_last;
    end

    assign tile_txt_valid[tile] = copy_valid;
    assign tile_txt_keep[tile] = copy_keep;
    assign tile_txt_last[tile] = copy_last;
  end

endmodule
