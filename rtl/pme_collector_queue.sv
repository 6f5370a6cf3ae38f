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
  output logic [79:0]  take_count,
  output logic         take_last,
  input  logic [11:0]  found_select,
  output logic [255:0] found_data,
  input  logic [11:0]  read_select,
  output logic [767:0] read_lane,
  output logic [7:0]   read_keep,
  output logic [23:0]  read_base,
  input  logic         release_entry,
  output logic [3:0]   count
);

  localparam int ENTRIES = 12;

  logic [79:0]  push_count;
  logic [79:0]  take_count_term [ENTRIES];
  logic         take_last_term [ENTRIES];
  logic [255:0] found_term [ENTRIES];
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

  // hits in each group of 16 literals, counted on the way in
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      logic [4:0] partial [5][16];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        partial[0][bit_index] = 5'(push_found[16 * group + bit_index]);
      end
      for (int level = 0; level < 4; level++) begin
        for (int index = 0; index < 16; index++) begin
          if (index < (8 >> level)) begin
            partial[level + 1][index] = partial[level][2 * index] + partial[level][2 * index + 1];
          end else begin
            partial[level + 1][index] = '0;
          end
        end
      end
      push_count[5 * group +: 5] = partial[4][0];
    end
  end

  // entry storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [255:0] found;
    logic [79:0]  group_count;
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
      group_count <= push_count;
      lane <= push_lane;
      keep <= push_keep;
      last <= push_last;
      base <= push_base;
    end

    assign take_count_term[entry] = take_select[entry] ? group_count : '0;
    assign take_last_term[entry] = take_select[entry] && last;
    assign found_term[entry] = found_select[entry] ? found : '0;
    assign read_lane_term[entry] = read_select[entry] ? lane : '0;
    assign read_keep_term[entry] = read_select[entry] ? keep : '0;
    assign read_base_term[entry] = read_select[entry] ? base : '0;
  end

  // read ports
  always_comb begin
    take_count = '0;
    take_last = 1'b0;
    found_data = '0;
    read_lane = '0;
    read_keep = '0;
    read_base = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      take_count = take_count | take_count_term[entry];
      take_last = take_last | take_last_term[entry];
      found_data = found_data | found_term[entry];
      read_lane = read_lane | read_lane_term[entry];
      read_keep = read_keep | read_keep_term[entry];
      read_base = read_base | read_base_term[entry];
    end
  end

endmodule
