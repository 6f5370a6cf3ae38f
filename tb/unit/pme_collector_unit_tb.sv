module pme_collector_unit_tb;

  typedef struct packed {
    logic         valid;
    logic [7:0]   keep;
    logic         last;
    logic [255:0] found;
    logic [767:0] lane;
  } beat_t;

  logic         clk;
  logic         rst;
  logic         adv;
  logic         adv_middle;
  logic         adv_early;
  logic         hit_valid;
  logic [7:0]   hit_keep;
  logic         hit_last;
  logic [255:0] hit_found;
  logic [767:0] hit_lane;
  logic         cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_flush;
  logic [31:0]  cfg_rdata;
  logic         idle;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [1:0]   scan_out;

  beat_t        source [$];
  logic [65:0]  expected [$];
  int           ready_percent;
  int           errors;
  int           words_checked;
  int           beats_taken;
  int           stall_cycles;
  bit           count_stalls;
  bit           measure_rate;
  longint       last_word_time;
  int           idle_gaps;
  longint       first_event_time;
  longint       push_time;
  logic         read_pending;
  logic [31:0]  read_value;
  logic [31:0]  model_record;
  logic [23:0]  model_bytes;
  logic [255:0] model_hitvec;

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
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_flush     (cfg_flush),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference model, fed with every beat taken at the spine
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
        logic [2:0] lane;
        logic [7:0] below;
        lane = beat.lane[3 * literal +: 3];
        below = beat.keep & ((8'd1 << lane) - 8'd1);
        expected.push_back({1'b0, 1'b0, 8'(literal), model_record, saturate(model_bytes, ones(below))});
        model_hitvec[literal] = 1'b1;
      end
    end
    model_bytes = beat.last ? 24'd0 : saturate(model_bytes, ones(beat.keep));
    if (beat.last) begin
      for (int word = 0; word < 4; word++) begin
        expected.push_back({1'b1, word == 3, model_hitvec[64 * word +: 64]});
      end
      model_record = model_record + 32'd1;
      model_hitvec = '0;
    end
  endtask

  // top-level adv registers and spine
  always @(posedge clk) begin
    if (rst) begin
      adv_middle <= 1'b0;
      adv <= 1'b0;
      hit_valid <= 1'b0;
      hit_keep <= '0;
      hit_last <= 1'b0;
      hit_found <= '0;
      hit_lane <= '0;
    end else begin
      adv_middle <= adv_early;
      adv <= adv_middle;
      if (adv) begin
        if (hit_valid) begin
          model_beat({hit_valid, hit_keep, hit_last, hit_found, hit_lane});
          beats_taken++;
          if (push_time < 0 && hit_found != '0) begin
            push_time = $time;
          end
        end
        if (source.size() > 0) begin
          beat_t beat;
          beat = source.pop_front();
          hit_valid <= beat.valid;
          hit_keep <= beat.keep;
          hit_last <= beat.last;
          hit_found <= beat.valid ? beat.found : '0;
          hit_lane <= beat.valid ? beat.lane : '0;
        end else begin
          hit_valid <= 1'b0;
          hit_found <= '0;
          hit_lane <= '0;
        end
      end
    end
  end

  // sink and scoreboard
  always @(posedge clk) begin
    if (rst) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ($urandom_range(99) < ready_percent);
      if (m_axis_tvalid && m_axis_tready) begin
        if (first_event_time < 0) begin
          first_event_time = $time;
        end
        if (expected.size() == 0) begin
          $display("ERROR unexpected word %h user %b last %b", m_axis_tdata, m_axis_tuser, m_axis_tlast);
          errors++;
        end else begin
          logic [65:0] want;
          want = expected.pop_front();
          if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== want) begin
            $display("ERROR word %0d got %b %b %h want %b %b %h", words_checked,
                     m_axis_tuser, m_axis_tlast, m_axis_tdata, want[65], want[64], want[63:0]);
            errors++;
          end
        end
        words_checked++;
        if (measure_rate && last_word_time >= 0 && $time - last_word_time > 10) begin
          idle_gaps++;
        end
        last_word_time = $time;
      end
      if (count_stalls && !adv) begin
        stall_cycles++;
      end
      if (dut.queue_count > 4'd12 || (dut.push && dut.queue_count == 4'd12 && !dut.release_entry)) begin
        $display("ERROR hit queue overflow");
        errors++;
      end
    end
  end

  // the top's stopped detection: the collector's idle through one spine register,
  // with each beat held busy for four cycles after it leaves stage 8
  // This runs on the falling edge, half a cycle after the values it samples settle,
  // so that the queues of the source and the model can be read without a race.
  logic       spine_empty;
  logic [3:0] spine_recent;
  logic [2:0] empty_history;

  always @(negedge clk) begin
    if (rst) begin
      spine_empty <= 1'b1;
      spine_recent <= '0;
      empty_history <= '0;
    end else begin
      if ((&empty_history) && (expected.size() != 0 || m_axis_tvalid)) begin
        $display("ERROR stopped with %0d words still to leave", expected.size());
        errors++;
      end
      spine_empty <= idle;
      spine_recent <= {spine_recent[2:0], hit_valid};
      empty_history <= {empty_history[1:0],
                        (source.size() == 0) && !hit_valid && (spine_recent == '0) && spine_empty};
    end
  end

  // configuration reads return data two cycles after the request
  logic read_issued;

  always @(posedge clk) begin
    if (read_pending) begin
      read_value <= cfg_rdata;
    end
    read_issued <= cfg_valid && !cfg_write;
    read_pending <= read_issued;
  end

  // stimulus
  function automatic beat_t make_beat(input logic [7:0] keep, input logic last, input int hits);
    beat_t beat;
    int lanes [$];
    beat.valid = 1'b1;
    beat.keep = keep;
    beat.last = last;
    beat.found = '0;
    beat.lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        lanes.push_back(lane);
      end
    end
    if (lanes.size() == 0) begin
      return beat;
    end
    for (int count = 0; count < hits; count++) begin
      int literal;
      literal = $urandom_range(255);
      beat.found[literal] = 1'b1;
      beat.lane[3 * literal +: 3] = 3'(lanes[$urandom_range(lanes.size() - 1)]);
    end
    return beat;
  endfunction

  function automatic beat_t bubble();
    beat_t beat;
    beat = '0;
    return beat;
  endfunction

  function automatic int random_hits();
    int pick;
    pick = $urandom_range(99);
    if (pick < 60) return 0;
    if (pick < 85) return 1;
    if (pick < 97) return $urandom_range(4, 2);
    return $urandom_range(20, 5);
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((source.size() != 0 || expected.size() != 0 || !idle || hit_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR drain timed out with %0d words expected", expected.size());
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic cfg_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    @(posedge clk);
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] want);
    read_value <= 32'hDEAD_BEEF;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= addr;
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (3) @(posedge clk);
    if (read_value !== want) begin
      $display("ERROR read of %h gave %h want %h", addr, read_value, want);
      errors++;
    end
  endtask

  task automatic random_records(input int records, input int max_beats);
    for (int record = 0; record < records; record++) begin
      int beats;
      beats = $urandom_range(max_beats, 1);
      for (int beat = 0; beat < beats; beat++) begin
        logic [7:0] keep;
        keep = ($urandom_range(3) == 0) ? 8'($urandom) : 8'hFF;
        if ($urandom_range(9) == 0) begin
          source.push_back(bubble());
        end
        source.push_back(make_beat(keep, beat == beats - 1, random_hits()));
      end
    end
  endtask

  initial begin
    beat_t beat;
    errors = 0;
    words_checked = 0;
    beats_taken = 0;
    stall_cycles = 0;
    count_stalls = 1'b0;
    measure_rate = 1'b0;
    last_word_time = -1;
    idle_gaps = 0;
    first_event_time = -1;
    push_time = -1;
    ready_percent = 100;
    model_record = '0;
    model_bytes = '0;
    model_hitvec = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_flush = 1'b0;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    if ($isunknown({idle, adv_early, cfg_rdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
      $display("ERROR unknown control output after reset");
      errors++;
    end
    if (!idle || m_axis_tvalid || !adv_early) begin
      $display("ERROR state after reset: idle %b tvalid %b adv_early %b", idle, m_axis_tvalid, adv_early);
      errors++;
    end

    // one hit
    beat = make_beat(8'hFF, 1'b1, 0);
    beat.found[5] = 1'b1;
    beat.lane[15 +: 3] = 3'd3;
    source.push_back(beat);
    drain(200);
    $display("cycles from the spine to m_axis: %0d", (first_event_time - push_time) / 10);
    if ((first_event_time - push_time) / 10 > 11) begin
      $display("ERROR first event later than 11 cycles after the spine");
      errors++;
    end

    // every literal in one beat
    beat = make_beat(8'hFF, 1'b1, 0);
    beat.found = '1;
    for (int literal = 0; literal < 256; literal++) begin
      beat.lane[3 * literal +: 3] = 3'($urandom);
    end
    source.push_back(beat);
    measure_rate = 1'b1;
    last_word_time = -1;
    drain(2000);
    measure_rate = 1'b0;
    if (idle_gaps != 0) begin
      $display("ERROR output idle for %0d cycles within a beat", idle_gaps);
      errors++;
    end

    // empty record and a record of null bytes only
    source.push_back(make_beat(8'h00, 1'b1, 0));
    source.push_back(make_beat(8'h00, 1'b0, 0));
    source.push_back(make_beat(8'hF0, 1'b1, 3));
    drain(200);

    // random records, full-rate sink
    random_records(60, 12);
    drain(20000);

    // random records, random sink stalls
    ready_percent = 40;
    random_records(80, 10);
    drain(40000);
    ready_percent = 100;

    // sink stalled after a full beat, then one-beat records
    beat = make_beat(8'hFF, 1'b1, 0);
    beat.found = '1;
    source.push_back(beat);
    for (int record = 0; record < 40; record++) begin
      source.push_back(make_beat(8'($urandom), 1'b1, $urandom_range(2)));
    end
    ready_percent = 0;
    repeat (300) @(posedge clk);
    ready_percent = 70;
    drain(40000);
    ready_percent = 100;

    // eight beats of sixteen hits, quiet beats and single hits must not stall text
    for (int index = 0; index < 8; index++) begin
      beat = make_beat(8'hFF, 1'b0, 0);
      for (int hit = 0; hit < 16; hit++) begin
        beat.found[16 * index + hit] = 1'b1;
      end
      source.push_back(beat);
    end
    for (int index = 0; index < 40; index++) begin
      source.push_back(make_beat(8'hFF, index == 39, 0));
    end
    for (int index = 0; index < 64; index++) begin
      source.push_back(make_beat(8'hFF, index == 63, 1));
    end
    count_stalls = 1'b1;
    while (source.size() != 0) begin
      @(posedge clk);
    end
    count_stalls = 1'b0;
    if (stall_cycles != 0) begin
      $display("ERROR burst stalled text for %0d cycles", stall_cycles);
      errors++;
    end
    drain(2000);

    // record number wraps from a loaded start
    cfg_access(1'b1, 8'h00, 32'hFFFF_FFFE);
    model_record = 32'hFFFF_FFFE;
    check_read(8'h00, 32'hFFFF_FFFE);
    for (int record = 0; record < 3; record++) begin
      source.push_back(make_beat(8'hFF, 1'b1, 1));
    end
    drain(400);
    check_read(8'h00, 32'h0000_0001);
    check_read(8'h04, 32'h0000_0000);

    // flush clears the hit vector and keeps the byte count
    beat = make_beat(8'hFF, 1'b0, 0);
    beat.found[200] = 1'b1;
    beat.lane[600 +: 3] = 3'd2;
    source.push_back(beat);
    drain(200);
    cfg_flush <= 1'b1;
    @(posedge clk);
    cfg_flush <= 1'b0;
    model_hitvec = '0;
    @(posedge clk);
    source.push_back(make_beat(8'h3C, 1'b1, 2));
    drain(200);

    // end offset saturates
    source.push_back(make_beat(8'hFF, 1'b0, 1));
    drain(200);
    force dut.record_bytes = 24'hFF_FFFA;
    @(posedge clk);
    release dut.record_bytes;
    model_bytes = 24'hFF_FFFA;
    for (int index = 0; index < 4; index++) begin
      beat = make_beat(8'hFF, index == 3, 0);
      for (int literal = 0; literal < 8; literal++) begin
        beat.found[literal + 8 * index] = 1'b1;
        beat.lane[3 * (literal + 8 * index) +: 3] = 3'(literal);
      end
      source.push_back(beat);
    end
    drain(400);

    // reset in mid-traffic, then a read and a beat in the first cycle after it
    ready_percent = 50;
    random_records(40, 8);
    repeat (150) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    source.delete();
    repeat (2) @(posedge clk);
    if (m_axis_tvalid !== 1'b0) begin
      $display("ERROR m_axis_tvalid high in reset");
      errors++;
    end
    expected.delete();
    model_record = '0;
    model_bytes = '0;
    model_hitvec = '0;
    rst <= 1'b0;
    read_value <= 32'hDEAD_BEEF;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= 8'h00;
    source.push_back(make_beat(8'hFF, 1'b1, 2));
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (3) @(posedge clk);
    if (read_value !== 32'h0) begin
      $display("ERROR RECORD after reset %h", read_value);
      errors++;
    end
    random_records(20, 6);
    drain(20000);

    $display("beats taken %0d, words checked %0d, errors %0d", beats_taken, words_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "timeout");
  end

endmodule
