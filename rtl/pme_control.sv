module pme_control (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst,
  output logic             in_reset,
  input  logic             req_ring,
  input  logic             ack_ring,
  output logic             req_core,
  output logic             ack_core,
  output logic             crossing_clear,
  input  logic             head_valid,
  input  logic [48:0]      head_entry,
  output logic             pop,
  output logic             response_send,
  output logic [31:0]      response_data,
  output logic             run,
  input  logic             stage1_valid,
  input  logic             pipeline_busy,
  input  logic             collector_empty,
  output logic             class_write,
  output logic [7:0]       class_address,
  output logic [23:0]      class_data,
  output logic [3:0]       cfg_tile_valid,
  output logic             cfg_collector_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  output logic             cfg_flush,
  output logic             cfg_clear,
  input  logic [3:0][31:0] tile_rdata,
  input  logic [3:0]       tile_busy,
  input  logic [31:0]      collector_rdata
);

  // reset handshake with the ring side
  logic crossing_ready;

  pme_reset_handshake u_handshake (
    .clk        (clk),
    .own_reset  (reset),
    .early_hold (1'b0),
    .req_other  (req_ring),
    .ack_other  (ack_ring),
    .req        (req_core),
    .ack        (ack_core),
    .ready      (crossing_ready),
    .clear      (crossing_clear),
    .in_reset   (in_reset)
  );

  // head decode
  logic is_read;
  logic [15:0] address;
  logic [31:0] data;
  logic [7:0] offset;
  logic [1:0] tile_index;
  logic select_ctrl;
  logic select_status;
  logic select_class;
  logic select_tile;
  logic select_record;
  logic tile_table;
  logic tile_reload;
  logic table_write;
  logic reload;

  assign is_read = head_entry[48];
  assign address = head_entry[47:32];
  assign data = head_entry[31:0];
  assign offset = address[7:0];
  assign tile_index = address[9:8];

  assign select_ctrl = address == 16'h0000;
  assign select_status = address == 16'h0001;
  assign select_class = address[15:8] == 8'h01;
  assign select_tile = address[15:10] == 6'b000100;
  assign select_record = address == 16'h2000;

  // staging words, table rows and segments follow the table-write rules, the rest of a tile window does not
  assign tile_table = offset <= 8'h08 || offset[7:6] == 2'b01;
  assign tile_reload = offset == 8'h08 || offset[7:6] == 2'b01;
  assign table_write = !is_read && (select_class || (select_tile && tile_table) || select_record);
  assign reload = !is_read && (select_class || (select_tile && tile_reload));

  // the collector's idle arrives through a spine register, so the pipeline must look empty for three cycles
  logic [2:0] empty_history;
  logic stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_history <= '1;
    end else begin
      empty_history <= {empty_history[1:0], !run && !stage1_valid && !pipeline_busy && collector_empty};
    end
  end

  assign stopped = !run && (&empty_history);

  // head execution
  logic clear_wait;
  logic class_clearing;
  logic tile_clearing;
  logic clearing;
  logic head_ready;
  logic drain_wait;
  logic execute;
  logic execute_write;
  logic dropped;

  assign clearing = class_clearing || tile_clearing;
  assign head_ready = head_valid && crossing_ready && !clear_wait && !clearing;
  assign drain_wait = table_write && !run && !stopped;
  assign execute = head_ready && !drain_wait;
  assign execute_write = execute && !is_read && !(table_write && run);
  assign dropped = execute && table_write && run;
  assign pop = execute;

  // control and status registers
  logic error;
  logic clear_start;

  assign clear_start = clear_wait && stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      clear_wait <= 1'b0;
    end else if (execute_write && select_ctrl) begin
      run <= data[0];
      clear_wait <= data[1] && !data[0];
    end else if (clear_start) begin
      clear_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end else if (dropped || (execute_write && select_ctrl && data[1] && data[0])) begin
      error <= 1'b1;
    end else if (execute_write && select_status && data[2]) begin
      error <= 1'b0;
    end
  end

  // clear: class map row by row here, tables and segments in the tiles
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_clearing <= 1'b0;
      tile_clearing <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      class_clearing <= 1'b1;
      clear_row <= '0;
    end else if (class_clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        class_clearing <= 1'b0;
        tile_clearing <= 1'b1;
      end
    end else if (tile_clearing && tile_busy == '0) begin
      tile_clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_write <= 1'b0;
    end else begin
      class_write <= class_clearing || (execute_write && table_write && select_class);
    end
  end

  always_ff @(posedge clk) begin
    if (class_clearing) begin
      class_address <= clear_row;
      class_data <= '0;
    end else begin
      class_address <= address[7:0];
      class_data <= data[23:0];
    end
  end

  // configuration bus to the tiles and the collector
  logic issue_tile;
  logic issue_collector;

  assign issue_tile = execute && select_tile && (is_read || execute_write);
  assign issue_collector = execute && select_record && (is_read || execute_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_tile_valid <= '0;
      cfg_collector_valid <= 1'b0;
      cfg_flush <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        cfg_tile_valid[tile] <= issue_tile && tile_index == tile[1:0];
      end
      cfg_collector_valid <= issue_collector;
      cfg_flush <= clear_start || (execute_write && reload);
      cfg_clear <= clear_start;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= !is_read;
    cfg_addr <= select_record ? 8'h00 : offset;
    cfg_wdata <= data;
  end

  // reads: local registers now, partitions after the spine and back
  logic [4:0] read_stage;
  logic [5:0] read_source;
  logic [2:0] read_local;
  logic read_issue;

  assign read_issue = execute && is_read;

  always_ff @(posedge clk) begin
    if (rst || !crossing_ready) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[3:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_source[3:0] <= select_tile ? 4'b0001 << tile_index : 4'b0000;
      read_source[4] <= select_record;
      read_source[5] <= !select_tile && !select_record;
      if (select_ctrl) begin
        read_local <= {2'd0, run};
      end else if (select_status) begin
        read_local <= {error, clearing, stopped};
      end else begin
        read_local <= '0;
      end
    end
  end

  always_comb begin
    response_data = read_source[5] ? {29'd0, read_local} : '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (read_source[tile]) begin
        response_data = response_data | tile_rdata[tile];
      end
    end
    if (read_source[4]) begin
      response_data = response_data | collector_rdata;
    end
  end

  assign response_send = read_stage[4] && crossing_ready;

endmodule
