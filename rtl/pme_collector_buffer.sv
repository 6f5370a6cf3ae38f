module pme_collector_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   reserve,
  output logic         room,
  input  logic         write_valid,
  input  logic [3:0]   write_slots,
  input  logic         write_hv,
  input  logic [255:0] write_data,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         empty
);

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  reserved;
  logic [2:0]  write_count;
  logic [3:0]  bank_write;
  logic [6:0]  bank_waddr [4];
  logic [63:0] bank_wdata [4];
  logic [3:0]  bank_read;
  logic [63:0] bank_rdata [4];
  logic        hv_flag [4][128];
  logic        available;
  logic        read_start;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic        read_hv;
  logic [63:0] read_data;
  logic        read_last;
  logic [1:0]  hv_count;
  logic        next_hv;
  logic        forward;
  logic        pop;
  logic        out_load;
  logic        skid_load;
  logic        skid_valid;
  logic [63:0] skid_tdata;
  logic        skid_tuser;
  logic        skid_tlast;

  // room for a full window, counting words still in formation
  assign room = (reserved <= 10'd508);

  // write side, word n into bank n mod 4
  always_comb begin
    write_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      write_count = write_count + 3'(write_slots[slot] && write_valid);
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] slot;
      slot = 2'(bank) - write_pointer[1:0];
      bank_write[bank] = write_valid && write_slots[slot];
      bank_waddr[bank] = write_pointer[8:2] + 7'(2'(bank) < write_pointer[1:0]);
      bank_wdata[bank] = write_data[64 * slot +: 64];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pme_event_ram u_ram (
      .clk   (clk),
      .write (bank_write[bank]),
      .waddr (bank_waddr[bank]),
      .wdata (bank_wdata[bank]),
      .read  (bank_read[bank]),
      .raddr (read_pointer[8:2]),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank]) begin
        hv_flag[bank][bank_waddr[bank]] <= write_hv;
      end
    end
  end

  // read side
  // The SRAM output holds while ren_in is low, so it serves as a pipeline stage.
  // A read starts only when the output and skid registers can take the word
  // already there, which keeps m_axis_tready away from every SRAM pin.
  assign available = (write_pointer != read_pointer);
  assign forward = read_valid && !(m_axis_tvalid && skid_valid);
  assign read_start = available && (!read_valid || forward);
  assign next_hv = hv_flag[read_pointer[1:0]][read_pointer[8:2]];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = read_start && (read_pointer[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      read_valid <= 1'b0;
      hv_count <= '0;
    end else begin
      write_pointer <= write_pointer + 10'(write_count);
      reserved <= reserved + 10'(reserve) - 10'(read_start);
      if (read_start) begin
        read_pointer <= read_pointer + 10'd1;
        read_valid <= 1'b1;
      end else if (forward) begin
        read_valid <= 1'b0;
      end
      if (forward && read_hv) begin
        hv_count <= hv_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= read_pointer[1:0];
      read_hv <= next_hv;
    end
  end

  assign read_data = bank_rdata[read_bank];
  assign read_last = read_hv && (hv_count == 2'd3);

  // output register and skid register
  assign pop = m_axis_tvalid && m_axis_tready;
  assign out_load = m_axis_tvalid ? (pop && (skid_valid || forward)) : forward;
  assign skid_load = m_axis_tvalid && !skid_valid && !pop && forward;

  // m_axis_tready reaches these registers as a plain enable, not through a clock gate, because its port budget
  // leaves room for the hold delay that the path needs only when it ends at a leaf flop
  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= skid_valid ? skid_tdata : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_tdata <= read_data;
      skid_tuser <= read_hv;
      skid_tlast <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tuser <= skid_valid ? skid_tuser : read_hv;
        m_axis_tlast <= skid_valid ? skid_tlast : read_last;
      end else if (pop) begin
        m_axis_tvalid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

  assign empty = (reserved == '0) && !read_valid && !m_axis_tvalid;

endmodule
