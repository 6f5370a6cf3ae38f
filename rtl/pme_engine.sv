module pme_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        ring_in_valid,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [55:0] ring_out_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // reset synchronisers
  logic core_reset;
  logic ring_reset;
  logic core_reset_ring;

  pme_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset       (core_reset)
  );

  pme_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .reset       (ring_reset)
  );

  // the station sees a core reset on its own clock from the first edge after rst_n falls
  pme_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .rst_n       (rst_n),
    .reset       (core_reset_ring)
  );

  // core reset, one register per partition
  logic core_in_reset;
  logic rst_front;
  logic rst_spine;
  logic rst_control;
  logic [3:0] rst_tile;
  logic rst_collector;

  // two stages, so the last register can stand beside its partition's pin, 350 um from the synchroniser
  logic rst_middle;

  always_ff @(posedge clk) begin
    rst_middle <= core_in_reset;
  end

  always_ff @(posedge clk) begin
    rst_front <= rst_middle;
    rst_spine <= rst_middle;
    rst_control <= rst_middle;
    rst_tile <= {4{rst_middle}};
    rst_collector <= rst_middle;
  end

  // ring station and the queue into the core
  logic req_core;
  logic ack_core;
  logic req_ring;
  logic ack_ring;
  logic ring_clear;
  logic core_clear;
  logic push;
  logic [48:0] push_entry;
  logic full;
  logic response_arrived;
  logic [31:0] response_data_ring;
  logic pop;
  logic head_valid;
  logic [48:0] head_entry;
  logic response_send;
  logic [31:0] response_data;

  pme_ring_station u_station (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .core_reset       (core_reset_ring),
    .req_core         (req_core),
    .ack_core         (ack_core),
    .req_ring         (req_ring),
    .ack_ring         (ack_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .crossing_clear   (ring_clear),
    .push             (push),
    .push_entry       (push_entry),
    .full             (full),
    .response_arrived (response_arrived),
    .response_data    (response_data_ring)
  );

  pme_ring_queue u_queue (
    .ring_clk           (ring_clk),
    .ring_clear         (ring_clear),
    .push               (push),
    .push_entry         (push_entry),
    .full               (full),
    .response_arrived   (response_arrived),
    .response_data_ring (response_data_ring),
    .clk                (clk),
    .core_clear         (core_clear),
    .pop                (pop),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .response_send      (response_send),
    .response_data      (response_data)
  );

  // control
  logic run;
  logic stage1_valid;
  logic pipeline_busy;
  logic collector_empty;
  logic class_write;
  logic [7:0] class_address;
  logic [23:0] class_data;
  logic [3:0] cfg_tile_valid;
  logic cfg_collector_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_flush;
  logic cfg_clear;
  logic [3:0][31:0] tile_rdata;
  logic [3:0] tile_busy;
  logic [31:0] collector_rdata;

  pme_control u_control (
    .clk                 (clk),
    .reset               (core_reset),
    .rst                 (rst_control),
    .in_reset            (core_in_reset),
    .req_ring            (req_ring),
    .ack_ring            (ack_ring),
    .req_core            (req_core),
    .ack_core            (ack_core),
    .crossing_clear      (core_clear),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .pop                 (pop),
    .response_send       (response_send),
    .response_data       (response_data),
    .run                 (run),
    .stage1_valid        (stage1_valid),
    .pipeline_busy       (pipeline_busy),
    .collector_empty     (collector_empty),
    .class_write         (class_write),
    .class_address       (class_address),
    .class_data          (class_data),
    .cfg_tile_valid      (cfg_tile_valid),
    .cfg_collector_valid (cfg_collector_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_flush           (cfg_flush),
    .cfg_clear           (cfg_clear),
    .tile_rdata          (tile_rdata),
    .tile_busy           (tile_busy),
    .collector_rdata     (collector_rdata)
  );

  // front end: stages 1 and 2
  logic adv_front;
  logic [3:0][47:0] cls_code;
  logic txt_valid;
  logic [7:0] txt_keep;
  logic txt_last;
  logic [3:0] tile_txt_valid;
  logic [3:0][7:0] tile_txt_keep;
  logic [3:0] tile_txt_last;

  pme_front_end u_front_end (
    .clk           (clk),
    .rst           (rst_front),
    .adv           (adv_front),
    .run           (run),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .class_write   (class_write),
    .class_address (class_address),
    .class_data    (class_data),
    .cls_code      (cls_code),
    .txt_valid     (txt_valid),
    .txt_keep      (txt_keep),
    .txt_last      (txt_last),
    .tile_txt_valid (tile_txt_valid),
    .tile_txt_keep  (tile_txt_keep),
    .tile_txt_last  (tile_txt_last),
    .stage1_valid  (stage1_valid)
  );

  // spine: adv, stage 8 and the configuration bus
  logic adv_early;
  logic [3:0] adv_tile;
  logic adv_collector;
  logic [3:0][63:0] tile_found;
  logic [3:0][191:0] tile_lane;
  logic hit_valid;
  logic [7:0] hit_keep;
  logic hit_last;
  logic [255:0] hit_found;
  logic [767:0] hit_lane;
  logic [3:0] tile_cfg_valid;
  logic collector_cfg_valid;
  logic spine_cfg_write;
  logic [7:0] spine_cfg_addr;
  logic [31:0] spine_cfg_wdata;
  logic spine_cfg_flush;
  logic spine_cfg_clear;
  logic [3:0][31:0] tile_cfg_rdata;
  logic [3:0] tile_cfg_busy;
  logic [31:0] collector_cfg_rdata;
  logic collector_idle;

  pme_spine u_spine (
    .clk                 (clk),
    .rst                 (rst_spine),
    .scan_en             (scan_en),
    .adv_early           (adv_early),
    .adv_front           (adv_front),
    .adv_tile            (adv_tile),
    .adv_collector       (adv_collector),
    .txt_valid           (txt_valid),
    .txt_keep            (txt_keep),
    .txt_last            (txt_last),
    .tile_found          (tile_found),
    .tile_lane           (tile_lane),
    .hit_valid           (hit_valid),
    .hit_keep            (hit_keep),
    .hit_last            (hit_last),
    .hit_found           (hit_found),
    .hit_lane            (hit_lane),
    .pipeline_busy       (pipeline_busy),
    .cfg_tile_valid      (cfg_tile_valid),
    .cfg_collector_valid (cfg_collector_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_flush           (cfg_flush),
    .cfg_clear           (cfg_clear),
    .tile_cfg_valid      (tile_cfg_valid),
    .collector_cfg_valid (collector_cfg_valid),
    .spine_cfg_write     (spine_cfg_write),
    .spine_cfg_addr      (spine_cfg_addr),
    .spine_cfg_wdata     (spine_cfg_wdata),
    .spine_cfg_flush     (spine_cfg_flush),
    .spine_cfg_clear     (spine_cfg_clear),
    .tile_cfg_rdata      (tile_cfg_rdata),
    .tile_cfg_busy       (tile_cfg_busy),
    .collector_cfg_rdata (collector_cfg_rdata),
    .collector_idle      (collector_idle),
    .tile_rdata          (tile_rdata),
    .tile_busy           (tile_busy),
    .collector_rdata     (collector_rdata),
    .collector_empty     (collector_empty)
  );

  // match tiles
  pme_tile u_tile0 (
    .clk       (clk),
    .rst       (rst_tile[0]),
    .adv       (adv_tile[0]),
    .cls_code  (cls_code[0]),
    .txt_valid (tile_txt_valid[0]),
    .txt_keep  (tile_txt_keep[0]),
    .txt_last  (tile_txt_last[0]),
    .cfg_valid (tile_cfg_valid[0]),
    .cfg_write (spine_cfg_write),
    .cfg_addr  (spine_cfg_addr),
    .cfg_wdata (spine_cfg_wdata),
    .cfg_flush (spine_cfg_flush),
    .cfg_clear (spine_cfg_clear),
    .cfg_rdata (tile_cfg_rdata[0]),
    .cfg_busy  (tile_cfg_busy[0]),
    .hit_found (tile_found[0]),
    .hit_lane  (tile_lane[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  pme_tile u_tile1 (
    .clk       (clk),
    .rst       (rst_tile[1]),
    .adv       (adv_tile[1]),
    .cls_code  (cls_code[1]),
    .txt_valid (tile_txt_valid[1]),
    .txt_keep  (tile_txt_keep[1]),
    .txt_last  (tile_txt_last[1]),
    .cfg_valid (tile_cfg_valid[1]),
    .cfg_write (spine_cfg_write),
    .cfg_addr  (spine_cfg_addr),
    .cfg_wdata (spine_cfg_wdata),
    .cfg_flush (spine_cfg_flush),
    .cfg_clear (spine_cfg_clear),
    .cfg_rdata (tile_cfg_rdata[1]),
    .cfg_busy  (tile_cfg_busy[1]),
    .hit_found (tile_found[1]),
    .hit_lane  (tile_lane[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  pme_tile u_tile2 (
    .clk       (clk),
    .rst       (rst_tile[2]),
    .adv       (adv_tile[2]),
    .cls_code  (cls_code[2]),
    .txt_valid (tile_txt_valid[2]),
    .txt_keep  (tile_txt_keep[2]),
    .txt_last  (tile_txt_last[2]),
    .cfg_valid (tile_cfg_valid[2]),
    .cfg_write (spine_cfg_write),
    .cfg_addr  (spine_cfg_addr),
    .cfg_wdata (spine_cfg_wdata),
    .cfg_flush (spine_cfg_flush),
    .cfg_clear (spine_cfg_clear),
    .cfg_rdata (tile_cfg_rdata[2]),
    .cfg_busy  (tile_cfg_busy[2]),
    .hit_found (tile_found[2]),
    .hit_lane  (tile_lane[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  pme_tile u_tile3 (
    .clk       (clk),
    .rst       (rst_tile[3]),
    .adv       (adv_tile[3]),
    .cls_code  (cls_code[3]),
    .txt_valid (tile_txt_valid[3]),
    .txt_keep  (tile_txt_keep[3]),
    .txt_last  (tile_txt_last[3]),
    .cfg_valid (tile_cfg_valid[3]),
    .cfg_write (spine_cfg_write),
    .cfg_addr  (spine_cfg_addr),
    .cfg_wdata (spine_cfg_wdata),
    .cfg_flush (spine_cfg_flush),
    .cfg_clear (spine_cfg_clear),
    .cfg_rdata (tile_cfg_rdata[3]),
    .cfg_busy  (tile_cfg_busy[3]),
    .hit_found (tile_found[3]),
    .hit_lane  (tile_lane[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // match collector
  logic collector_tvalid;

  pme_collector u_collector (
    .clk           (clk),
    .rst           (rst_collector),
    .adv           (adv_collector),
    .adv_early     (adv_early),
    .hit_valid     (hit_valid),
    .hit_keep      (hit_keep),
    .hit_last      (hit_last),
    .hit_found     (hit_found),
    .hit_lane      (hit_lane),
    .cfg_valid     (collector_cfg_valid),
    .cfg_write     (spine_cfg_write),
    .cfg_addr      (spine_cfg_addr),
    .cfg_wdata     (spine_cfg_wdata),
    .cfg_flush     (spine_cfg_flush),
    .cfg_rdata     (collector_cfg_rdata),
    .idle          (collector_idle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (collector_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:16]),
    .scan_out      (scan_out[17:16])
  );

  assign m_axis_tvalid = collector_tvalid;

  // the top's own chains are stitched in the layout
  assign scan_out[20:18] = '0;

endmodule
