module pme_collector_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_found,
  input  logic [767:0] push_lane,
  input  logic [7:0]   push_keep,
  input  logic         push_last,
  input  logic [23:0]  push_base,
  input  logic         take,
  output logic         take_ready,
  output logic [11:0]  take_select,
  output logic [255:0] take_found,
  output logic         take_last,
  input  logic [11:0]  read_select,
  output logic [767:0] read_lane,
  output logic [7:0]   read_keep,
  output logic [23:0]  read_base,
  input  logic         release_entry,
  output logic [3:0]   count
);

  localparam int ENTRIES = 12;

  logic [255:0] take_found_term [ENTRIES];
  logic         take_last_term [ENTRIES];
  logic [767:0] read_lane_term [ENTRIES];
  logic [7:0]   read_keep_term [ENTRIES];
  logic [23:0]  read_base_term [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [3:0] write_entry;
  logic [3:0] waiting;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
      take_select <= 12'd1;
      count <= '0;
      waiting <= '0;
    end else begin
      if (push) begin
        write_entry <= (write_entry == 4'(ENTRIES - 1)) ? '0 : write_entry + 4'd1;
      end
      if (take) begin
        take_select <= {take_select[ENTRIES-2:0], take_select[ENTRIES-1]};
      end
      count <= count + 4'(push) - 4'(release_entry);
      waiting <= waiting + 4'(push) - 4'(take);
    end
  end

  assign take_ready = (waiting != '0);

  // entry storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [255:0] found;
    logic [767:0] lane;
    logic [7:0]   keep;
    logic         last;
    logic [23:0]  base;

    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_entry == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      found <= push_found;
      lane <= push_lane;
      keep <= push_keep;
      last <= push_last;
      base <= push_base;
    end

    assign take_found_term[entry] = take_select[entry] ? found : '0;
    assign take_last_term[entry] = take_select[entry] && last;
    assign read_lane_term[entry] = read_select[entry] ? lane : '0;
    assign read_keep_term[entry] = read_select[entry] ? keep : '0;
    assign read_base_term[entry] = read_select[entry] ? base : '0;
  end

  // read ports
  always_comb begin
    take_found = '0;
    take_last = 1'b0;
    read_lane = '0;
    read_keep = '0;
    read_base = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      take_found = take_found | take_found_term[entry];
      take_last = take_last | take_last_term[entry];
      read_lane = read_lane | read_lane_term[entry];
      read_keep = read_keep | read_keep_term[entry];
      read_base = read_base | read_base_term[entry];
    end
  end

endmodule
