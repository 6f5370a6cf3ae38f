`timescale 1ns / 1ps

module pme_collector_idle_tb;

  typedef struct packed {
    logic         valid;
    logic [7:0]   keep;
    logic         last;
    logic [255:0] found;
    logic [767:0] lane;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         adv = 1'b0;
  logic         adv_middle = 1'b0;
  logic         adv_early;
  logic         hit_valid = 1'b0;
  logic [7:0]   hit_keep = '0;
  logic         hit_last = 1'b0;
  logic [255:0] hit_found = '0;
  logic [767:0] hit_lane = '0;
  logic [31:0]  cfg_rdata;
  logic         idle;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [1:0]   scan_out;

  pme_collector dut (
    .clk           (clk),
    .rst           (rst),
    .adv           (adv),
    .adv_early     (adv_early),
    .hit_valid     (hit_valid),
    .hit_keep      (hit_keep),
    .hit_last      (hit_last),
    .hit_found     (hit_found),
    .hit_lane      (hit_lane),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (8'h00),
    .cfg_wdata     (32'h0),
    .cfg_flush     (1'b0),
    .cfg_rdata     (cfg_rdata),
    .idle          (idle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  always #0.45 clk = ~clk;

  beat_t       source [$];
  logic [65:0] expected [$];
  int          entered [$];
  int          ready_percent = 100;
  int          cycle = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          idle_cycles = 0;
  logic [31:0] model_record = '0;
  logic [23:0] model_bytes = '0;
  logic [255:0] model_hitvec = '0;

  // reference model, fed with every beat that the collector takes
  function automatic int ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      total += int'(value[lane]);
    end
    return total;
  endfunction

  function automatic logic [23:0] saturate(input logic [23:0] base, input int ahead);
    logic [24:0] sum;
    sum = {1'b0, base} + 25'(ahead);
    return sum[24] ? 24'hFF_FFFF : sum[23:0];
  endfunction

  task automatic model_beat(input beat_t beat);
    for (int literal = 0; literal < 256; literal++) begin
      if (beat.found[literal]) begin
        logic [7:0] below;
        below = beat.keep & ((8'd1 << beat.lane[3 * literal +: 3]) - 8'd1);
        expected.push_back({1'b0, 1'b0, 8'(literal), model_record, saturate(model_bytes, ones(below))});
        entered.push_back(cycle);
        model_hitvec[literal] = 1'b1;
      end
    end
    model_bytes = beat.last ? 24'd0 : saturate(model_bytes, ones(beat.keep));
    if (beat.last) begin
      for (int word = 0; word < 4; word++) begin
        expected.push_back({1'b1, word == 3, model_hitvec[64 * word +: 64]});
        entered.push_back(cycle);
      end
      model_record = model_record + 32'd1;
      model_hitvec = '0;
    end
  endtask

  // adv through two registers and the stage 8 register, as in the top
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      adv_middle <= 1'b0;
      adv <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      adv_middle <= adv_early;
      adv <= adv_middle;
      if (adv) begin
        if (hit_valid) begin
          model_beat({hit_valid, hit_keep, hit_last, hit_found, hit_lane});
        end
        if (source.size() > 0) begin
          beat_t beat;
          beat = source.pop_front();
          hit_valid <= beat.valid;
          hit_keep <= beat.keep;
          hit_last <= beat.last;
          hit_found <= beat.found;
          hit_lane <= beat.lane;
        end else begin
          hit_valid <= 1'b0;
          hit_found <= '0;
        end
      end
    end
  end

  // sink and scoreboard
  always @(posedge clk) begin
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $error("unexpected word %h user %b last %b", m_axis_tdata, m_axis_tuser, m_axis_tlast);
        errors++;
      end else begin
        logic [65:0] want;
        want = expected.pop_front();
        void'(entered.pop_front());
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== want) begin
          $error("word %0d: %b %b %h, expected %b %b %h", words_checked, m_axis_tuser, m_axis_tlast,
                 m_axis_tdata, want[65], want[64], want[63:0]);
          errors++;
        end
      end
      words_checked++;
    end
    m_axis_tready <= !rst && $urandom_range(99) < ready_percent;
  end

  // idle is registered, so it falls in the second cycle after a beat enters and stays low
  // until the beat's last word has left the output register
  always @(negedge clk) begin
    if (!rst) begin
      if (idle && m_axis_tvalid) begin
        $error("idle with a word on m_axis");
        errors++;
      end
      if (idle && expected.size() > 0 && cycle - entered[0] >= 1) begin
        $error("idle with %0d words still to leave", expected.size());
        errors++;
      end
      if (idle) begin
        idle_cycles++;
      end
    end
  end

  // a beat with the given number of hits, each in one of its valid lanes
  function automatic beat_t make_beat(input logic [7:0] keep, input logic last, input int hits);
    beat_t beat;
    int lanes [$];
    beat = '0;
    beat.valid = 1'b1;
    beat.keep = keep;
    beat.last = last;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        lanes.push_back(lane);
      end
    end
    if (lanes.size() > 0) begin
      for (int count = 0; count < hits; count++) begin
        int literal;
        literal = $urandom_range(255);
        beat.found[literal] = 1'b1;
        beat.lane[3 * literal +: 3] = 3'(lanes[$urandom_range(lanes.size() - 1)]);
      end
    end
    return beat;
  endfunction

  task automatic bubbles(input int count);
    repeat (count) begin
      source.push_back('0);
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((source.size() != 0 || expected.size() != 0 || hit_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (6) @(posedge clk);
    if (expected.size() != 0 || !idle) begin
      $error("not idle after the drain, %0d words still expected", expected.size());
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if (idle !== 1'b1 || m_axis_tvalid !== 1'b0 || adv_early !== 1'b1) begin
      $error("after reset: idle %b tvalid %b adv_early %b", idle, m_axis_tvalid, adv_early);
      errors++;
    end

    // lone beats into an empty collector, each drained before the next
    for (int index = 0; index < 48; index++) begin
      source.push_back(make_beat(index % 3 ? 8'($urandom) : 8'hFF, index % 4 == 0, index % 5));
      bubbles(8 + $urandom_range(24));
    end
    drain(4000);

    // records back to back with sink stalls, then a lone hit behind a full buffer
    ready_percent = 50;
    for (int record = 0; record < 30; record++) begin
      int beats;
      beats = 1 + $urandom_range(5);
      for (int index = 0; index < beats; index++) begin
        source.push_back(make_beat($urandom_range(3) ? 8'hFF : 8'($urandom), index == beats - 1,
                                   $urandom_range(9) < 6 ? 0 : $urandom_range(1, 6)));
      end
    end
    drain(20000);
    ready_percent = 0;
    for (int index = 0; index < 2; index++) begin
      beat_t beat;
      beat = make_beat(8'hFF, 1'b1, 0);
      beat.found = '1;
      beat.lane = {256{3'($urandom)}};
      source.push_back(beat);
    end
    bubbles(20);
    source.push_back(make_beat(8'h80, 1'b1, 1));
    repeat (600) @(posedge clk);
    ready_percent = 100;
    drain(4000);

    if (words_checked < 600 || idle_cycles < 200) begin
      $error("only %0d words and %0d idle cycles seen", words_checked, idle_cycles);
      errors++;
    end
    $display("words %0d idle cycles %0d errors %0d", words_checked, idle_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
