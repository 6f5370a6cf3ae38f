module pme_collector (
  input  logic         clk,
  input  logic         rst,
  input  logic         adv,
  output logic         adv_early,
  input  logic         hit_valid,
  input  logic [7:0]   hit_keep,
  input  logic         hit_last,
  input  logic [255:0] hit_found,
  input  logic [767:0] hit_lane,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_flush,
  output logic [31:0]  cfg_rdata,
  output logic         idle,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  logic         in_valid;
  logic [7:0]   in_keep;
  logic         in_last;
  logic [255:0] in_found;
  logic [767:0] in_lane;
  logic         input_clk;
  logic         push;
  logic [3:0]   beat_bytes;
  logic [24:0]  byte_sum;
  logic [23:0]  record_bytes;
  logic [3:0]   queue_count;
  logic         take_ready;
  logic         take;
  logic [11:0]  take_select;
  logic [79:0]  take_count;
  logic         take_last;
  logic [11:0]  found_select;
  logic [255:0] found_data;
  logic [11:0]  read_select;
  logic [767:0] read_lane;
  logic [7:0]   read_keep;
  logic [23:0]  read_base;
  logic         release_entry;
  logic         record_write;
  logic [31:0]  record;
  logic         room;
  logic [2:0]   reserve;
  logic         write_valid;
  logic [3:0]   write_slots;
  logic         write_hv;
  logic [255:0] write_data;
  logic         form_busy;
  logic         buffer_empty;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // input register
  // Stage 8 sits up to 650 um away, so nothing but a register may follow the hit pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= adv && hit_valid;
    end
  end

  pme_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (adv && hit_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_keep <= hit_keep;
    in_last <= hit_last;
    in_found <= hit_found;
    in_lane <= hit_lane;
  end

  // byte count of the record
  assign push = in_valid && ((|in_found) || in_last);

  always_comb begin
    beat_bytes = '0;
    for (int lane = 0; lane < 8; lane++) begin
      beat_bytes = beat_bytes + 4'(in_keep[lane]);
    end
    byte_sum = {1'b0, record_bytes} + 25'(beat_bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_bytes <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        record_bytes <= '0;
      end else if (byte_sum[24]) begin
        record_bytes <= '1;
      end else begin
        record_bytes <= byte_sum[23:0];
      end
    end
  end

  // advance look-ahead
  // The top delays adv_early by two registers, so once this is decided a beat can
  // still wait in the input register and four more can arrive. The queue keeps
  // room for all of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      adv_early <= 1'b0;
    end else begin
      adv_early <= (5'(queue_count) + 5'(push) + 5'(adv)) <= 5'd9;
    end
  end

  // hit queue
  pme_collector_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (push),
    .push_found    (in_found),
    .push_lane     (in_lane),
    .push_keep     (in_keep),
    .push_last     (in_last),
    .push_base     (record_bytes),
    .take          (take),
    .take_ready    (take_ready),
    .take_select   (take_select),
    .take_count    (take_count),
    .take_last     (take_last),
    .found_select  (found_select),
    .found_data    (found_data),
    .read_select   (read_select),
    .read_lane     (read_lane),
    .read_keep     (read_keep),
    .read_base     (read_base),
    .release_entry (release_entry),
    .count         (queue_count)
  );

  // configuration requests are registered at the pins, as in the tiles, so reads return after the same latency
  logic request_valid;
  logic request_write;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;
  logic request_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_flush <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
      request_flush <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // event formation
  pme_collector_form u_form (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .take_ready    (take_ready),
    .take_select   (take_select),
    .take_count    (take_count),
    .take_last     (take_last),
    .take          (take),
    .found_select  (found_select),
    .found_data    (found_data),
    .read_select   (read_select),
    .read_lane     (read_lane),
    .read_keep     (read_keep),
    .read_base     (read_base),
    .release_entry (release_entry),
    .flush         (request_flush),
    .record_write  (record_write),
    .record_wdata  (request_wdata),
    .record        (record),
    .room          (room),
    .reserve       (reserve),
    .write_valid   (write_valid),
    .write_slots   (write_slots),
    .write_hv      (write_hv),
    .write_data    (write_data),
    .busy          (form_busy)
  );

  // event buffer and output
  pme_collector_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .reserve       (reserve),
    .room          (room),
    .write_valid   (write_valid),
    .write_slots   (write_slots),
    .write_hv      (write_hv),
    .write_data    (write_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .empty         (buffer_empty)
  );

  // configuration
  assign record_write = request_valid && request_write && (request_addr == 8'h00);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (request_valid && !request_write && (request_addr == 8'h00)) begin
      cfg_rdata <= record;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // idle is registered, so the path to the spine starts at a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !in_valid && (queue_count == '0) && !form_busy && buffer_empty;
    end
  end

endmodule
