`timescale 1ns / 1ps

module reset_check_tb;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  // idle inputs
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  logic ring_in_valid = 0;
  logic [55:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [55:0] ring_out_data;
  logic scan_en = 0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  pme_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.45 clk = !clk;
  always #2.5 ring_clk = !ring_clk;

  // control outputs of the top and of the partitions
  localparam int OUTPUTS = 16;
  localparam string NAME [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "ring_out_valid",
    "u_collector.adv_early", "u_collector.idle",
    "u_tile0.cfg_busy", "u_tile1.cfg_busy", "u_tile2.cfg_busy", "u_tile3.cfg_busy",
    "u_tile0.hit_found", "u_tile1.hit_found", "u_tile2.hit_found", "u_tile3.hit_found",
    "u_collector.m_axis_tvalid"
  };

  logic [OUTPUTS-1:0] unknown;

  always_comb begin
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(m_axis_tuser);
    unknown[4] = $isunknown(ring_out_valid);
    unknown[5] = $isunknown(dut.u_collector.adv_early);
    unknown[6] = $isunknown(dut.u_collector.idle);
    unknown[7] = $isunknown(dut.u_tile0.cfg_busy);
    unknown[8] = $isunknown(dut.u_tile1.cfg_busy);
    unknown[9] = $isunknown(dut.u_tile2.cfg_busy);
    unknown[10] = $isunknown(dut.u_tile3.cfg_busy);
    unknown[11] = $isunknown(dut.u_tile0.hit_found);
    unknown[12] = $isunknown(dut.u_tile1.hit_found);
    unknown[13] = $isunknown(dut.u_tile2.hit_found);
    unknown[14] = $isunknown(dut.u_tile3.hit_found);
    unknown[15] = $isunknown(dut.u_collector.m_axis_tvalid);
  end

  // samples before every rising edge of either clock once the resets have acted
  bit judging = 0;
  int samples = 0;
  int count [OUTPUTS];
  realtime first [OUTPUTS];

  task automatic sample();
    if (judging) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (count[index] == 0) begin
            first[index] = $realtime;
          end
          count[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge ring_clk) sample();

  realtime judged_from;
  int failed;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      count[index] = 0;
    end

    // both resets fall together and are held for eight ring cycles
    #1.3;
    rst_n = 0;
    ring_rst_n = 0;

    // the ring side needs three of its edges to act, the core side five of its own
    #20;
    judging = 1;
    judged_from = $realtime;
    #20;

    // released apart, the ring first
    ring_rst_n = 1;
    #3.1;
    rst_n = 1;

    // the core leaves reset a few ring cycles later, while the sink is first stalled and then ready
    repeat (400) @(posedge clk);
    m_axis_tready = 1;
    repeat (200) @(posedge clk);
    @(negedge clk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (count[index] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.2f ns", NAME[index], count[index], samples,
                 first[index]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("reset check FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("reset check PASS: %0d control outputs known in %0d samples from %0.2f to %0.2f ns", OUTPUTS, samples,
               judged_from, $realtime);
    end
    $finish;
  end

endmodule
