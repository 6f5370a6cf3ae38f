module pme_tile_config #(
  parameter int SEGMENTS = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  input  logic                  cfg_flush,
  input  logic                  cfg_clear,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_busy,
  output logic [255:0]          staging,
  output logic [SEGMENTS-1:0]   chain,
  output logic [SEGMENTS-1:0]   end_enable,
  output logic [3*SEGMENTS-1:0] end_offset,
  output logic [1:0]            table_write,
  output logic [5:0]            table_row,
  output logic                  state_clear
);

  localparam logic [7:0] TABLE_OFFSET = 8'h08;

  logic read_request;
  logic write_request;
  logic clear_start;
  logic clearing;
  logic [5:0] clear_row;
  logic flush_pending;
  logic table_request;
  logic [7:0] staging_update;
  logic [7:0] staging_clk;
  logic [SEGMENTS-1:0] segment_write;
  logic [SEGMENTS-1:0][4:0] segment;
  logic [63:0][4:0] segment_view;
  logic [31:0] read_data;

  // request decode
  assign read_request = cfg_valid & ~cfg_write;
  assign write_request = cfg_valid & cfg_write & ~cfg_clear & ~clearing;
  assign clear_start = cfg_clear & ~clearing;
  assign table_request = write_request & (cfg_addr == TABLE_OFFSET);

  // staging words
  for (genvar word = 0; word < 8; word++) begin : g_staging
    assign staging_update[word] = rst | clear_start | (write_request & (cfg_addr == 8'(word)));

    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_update[word]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge staging_clk[word]) begin
      if (rst || clear_start) begin
        value <= '0;
      end else begin
        value <= cfg_wdata;
      end
    end

    assign staging[32*word +: 32] = value;
  end

  // segment registers
  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
    assign segment_write[index] = write_request & (cfg_addr == 8'(64 + index));

    always_ff @(posedge clk) begin
      if (rst || clear_start) begin
        segment[index] <= '0;
      end else if (segment_write[index]) begin
        segment[index] <= cfg_wdata[4:0];
      end
    end

    assign end_enable[index] = segment[index][1];
    assign end_offset[3*index +: 3] = segment[index][4:2];
    assign segment_view[index] = segment[index];
  end

  for (genvar index = SEGMENTS; index < 64; index++) begin : g_absent
    assign segment_view[index] = '0;
  end

  // segment 0 always starts a literal, whatever its chain bit holds
  assign chain[0] = 1'b0;

  for (genvar index = 1; index < SEGMENTS; index++) begin : g_chain
    assign chain[index] = segment[index][0];
  end

  // table writes and clear
  assign table_write[0] = clearing | (table_request & ~cfg_wdata[6]);
  assign table_write[1] = clearing | (table_request & cfg_wdata[6]);
  assign table_row = clearing ? clear_row : cfg_wdata[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (clear_row == 6'd63) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
    end
  end

  assign cfg_busy = clearing;

  // match state clear
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= cfg_flush;
    end
  end

  assign state_clear = rst | flush_pending | clearing;

  // read data
  always_comb begin
    read_data = '0;
    if (cfg_addr[7:3] == 5'd0) begin
      read_data = staging[32*cfg_addr[2:0] +: 32];
    end
    if (cfg_addr[7:6] == 2'b01) begin
      read_data = {27'd0, segment_view[cfg_addr[5:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !read_request) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // The hold check from the staging register to the table write data is
  // moved by one cycle, which is safe only while this rule holds.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((|staging_update) && (|table_write)));
    end
  end

endmodule
