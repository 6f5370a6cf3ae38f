`timescale 1ns / 1ps

module pme_tb;

  import pme_model_pkg::*;
  import pme_tb_pkg::*;

  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;

  logic clk = 0;
  logic ring_clk = 0;
  // both resets fall just after time 0, so the synchronisers see an edge
  logic rst_n = 1;
  logic ring_rst_n = 1;

  logic [63:0] s_tdata = 0;
  logic [7:0] s_tkeep = 0;
  logic s_tlast = 0;
  logic s_tvalid = 0;
  wire s_tready;

  wire [63:0] m_tdata;
  wire m_tuser;
  wire m_tlast;
  wire m_tvalid;
  logic m_tready = 0;

  logic ring_in_valid = 0;
  logic [55:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [55:0] ring_out_data;

  logic scan_en = 0;
  logic [20:0] scan_in = 0;
  wire [20:0] scan_out;

  pme_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_tdata),
    .s_axis_tkeep(s_tkeep),
    .s_axis_tlast(s_tlast),
    .s_axis_tvalid(s_tvalid),
    .s_axis_tready(s_tready),
    .m_axis_tdata(m_tdata),
    .m_axis_tuser(m_tuser),
    .m_axis_tlast(m_tlast),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tready(m_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scoreboard board;
  ring_master master;
  literal_set literals;
  text_source text;

  int cycle = 0;
  bit checking = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    tb_log::test_name = test_name;
    tb_random::seed(seed, test_name);
    board = new();
    master = new(board);
    literals = new();
    text = new();
    ring_period_ns = 5.0;
    // the ring phase is never a multiple of 50 ps, so no ring edge meets a clk edge
    ring_phase_ns = 0.137 + 0.311 * (seed % 7);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period_ns / 2.0);
        end
      end
    join_none
  end

  // text source

  int source_gap_percent = 0;
  bit run_possible = 0;
  int measured_beats = 0;
  int measure_first = -1;
  int measure_last = -1;
  int probe_cycle = -1;
  int probe_latency_max = 0;
  int probe_count = 0;
  int core_low_count = 0;
  int reset_tail = 0;
  bit offered_probe = 0;
  bit offered_measure = 0;
  bit next_valid = 0;
  bit [63:0] next_data = 0;
  bit [7:0] next_keep = 0;
  bit next_last = 0;
  bit next_ready = 0;

  // inputs change half a cycle after the edge, clear of any clock-gate or clock-tree delta race
  always @(negedge clk) begin
    s_tvalid <= next_valid;
    s_tdata <= next_data;
    s_tkeep <= next_keep;
    s_tlast <= next_last;
    m_tready <= next_ready;
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= master.drive_valid || master.drive_noise;
    ring_in_data <= master.drive_valid ? master.drive_frame : {tb_random::next(), tb_random::next()};
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tb_log::cycle = cycle;

    // the synchronised core reset reaches the ports within four edges
    if (!rst_n && core_low_count >= 4) begin
      if (s_tready === 1'b1)
        tb_log::fail("s_axis_tready high while the core is in reset");
      if (m_tvalid === 1'b1)
        tb_log::fail("m_axis_tvalid high while the core is in reset");
    end
    if (checking && rst_n && reset_tail == 0 && !run_possible && s_tready === 1'b1)
      tb_log::fail("s_axis_tready high while run is clear");
    core_low_count <= rst_n ? 0 : core_low_count + 1;

    // a short reset reaches the core through its synchroniser after rst_n has risen
    if (reset_tail > 0) begin
      reset_tail <= reset_tail - 1;
      if (reset_tail == 1)
        board.observed_epoch++;
    end

    // accepted beat
    if (s_tvalid && s_tready === 1'b1 && (text.beats.size() == 0 || s_tdata != text.beats[0].data || s_tkeep != text.beats[0].keep))
      tb_log::fail("bench: the beat on s_axis is not the one offered");
    if (s_tvalid && s_tready === 1'b1) begin
      if (rst_n && reset_tail == 0 && checking) begin
        board.add_beat($realtime, s_tdata, s_tkeep, s_tlast);
        if (offered_measure) begin
          if (measure_first < 0)
            measure_first = cycle;
          measure_last = cycle;
          measured_beats++;
        end
        if (offered_probe)
          probe_cycle = cycle;
      end
      void'(text.beats.pop_front());
    end

    // an offered beat stays until it is taken
    if (!s_tvalid || s_tready === 1'b1) begin
      if (text.beats.size() > 0 && !tb_random::chance(source_gap_percent)) begin
        next_valid = 1;
        next_data = text.beats[0].data;
        next_keep = text.beats[0].keep;
        next_last = text.beats[0].last;
        offered_probe <= text.beats[0].probe;
        offered_measure <= text.beats[0].measure;
      end else begin
        next_valid = 0;
        next_data = {tb_random::next(), tb_random::next()};
        next_keep = 8'(tb_random::next());
        next_last = 1'(tb_random::next());
      end
    end

    board.advance(master.earliest_unresolved());
  end

  // event sink

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_TOGGLE,
    SINK_BURSTS,
    SINK_STALL
  } sink_mode_t;

  sink_mode_t sink_mode = SINK_STALL;
  int sink_ready_percent = 50;
  int sink_stall_left = 0;
  bit held_valid = 0;
  bit [65:0] held_word = 0;

  always @(posedge clk) begin
    // word held while not ready
    if (checking && rst_n && core_low_count == 0 && reset_tail == 0 && held_valid) begin
      if (m_tvalid !== 1'b1)
        tb_log::fail("m_axis_tvalid fell before the word was taken");
      else if ({m_tuser, m_tlast, m_tdata} !== held_word)
        tb_log::fail($sformatf("m_axis word changed while not ready: %s to %s", word_text(held_word), word_text({m_tuser, m_tlast, m_tdata})));
    end
    held_valid <= m_tvalid === 1'b1 && !m_tready && rst_n;
    held_word <= {m_tuser, m_tlast, m_tdata};

    // taken word
    if (checking && m_tvalid === 1'b1 && m_tready) begin
      board.add_observed({m_tuser, m_tlast, m_tdata});
      if (probe_cycle >= 0 && !m_tuser) begin
        $display("first event %0d cycles after its beat", cycle - probe_cycle);
        if (cycle - probe_cycle > probe_latency_max)
          probe_latency_max = cycle - probe_cycle;
        probe_count++;
        probe_cycle = -1;
      end
    end

    case (sink_mode)
      SINK_READY: next_ready = 1;
      SINK_RANDOM: next_ready = tb_random::chance(sink_ready_percent);
      SINK_TOGGLE: next_ready = !m_tready;
      SINK_BURSTS: begin
        if (sink_stall_left > 0) begin
          sink_stall_left <= sink_stall_left - 1;
          next_ready = 0;
        end else begin
          next_ready = 1;
          if (tb_random::chance(10))
            sink_stall_left <= 1 + tb_random::below(20);
          else if (tb_random::chance(20))
            sink_stall_left <= 1;
        end
      end
      default: next_ready = 0;
    endcase
  end

  // ring master

  int ring_low_count = 0;

  // the count is that of the edge before, so the edge after ring_rst_n rises checks the output across the rise
  always @(posedge ring_clk) begin
    if (ring_low_count >= 2 && ring_out_valid !== 1'b0)
      tb_log::fail("ring_out_valid not low during the ring reset");
    ring_low_count <= ring_rst_n ? 0 : ring_low_count + 1;
    master.step(ring_out_valid === 1'b1, ring_out_data, !rst_n, !ring_rst_n, checking, $realtime);
    board.advance(master.earliest_unresolved());
  end

  // waits

  task automatic ring_idle(int limit_cycles = 100000);
    int start;
    start = cycle;
    while (master.busy()) begin
      @(posedge ring_clk);
      if (cycle - start > limit_cycles) begin
        tb_log::fail($sformatf("ring traffic not done after %0d cycles (%0d requests left, %0d refusals)",
                               limit_cycles, master.request_queue.size(), master.refusals));
        break;
      end
    end
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    ring_idle();
    master.read(address);
    ring_idle();
    data = master.last_read_data;
  endtask

  task automatic wait_stopped();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[0] && !status[1])
        return;
      repeat (4) @(posedge ring_clk);
    end
    tb_log::fail("the engine did not report stopped");
  endtask

  task automatic wait_text_sent(int limit_cycles = 100000);
    int start;
    start = cycle;
    while (text.beats.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        tb_log::fail($sformatf("%0d beats not accepted after %0d cycles", text.beats.size(), limit_cycles));
        break;
      end
    end
  endtask

  // every accepted beat placed and every expected word seen
  task automatic drain(int limit_cycles = 20000);
    int start;
    wait_text_sent();
    start = cycle;
    while (!board.settled()) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        tb_log::fail($sformatf("%0d words not seen after %0d cycles (%0d seen so far)",
                               board.expected_queue.size(), limit_cycles, board.words_compared));
        if (board.expected_queue.size() > 0)
          $display("next expected word: %s of epoch %0d, output epoch %0d, %0d beats not placed",
                   word_text(board.expected_queue[0].word), board.expected_queue[0].epoch, board.observed_epoch, board.core_queue.size());
        break;
      end
    end
    repeat (30) @(posedge clk);
    if (board.observed_queue.size() > 0)
      tb_log::fail($sformatf("%0d words beyond the expected ones", board.observed_queue.size()));
  endtask

  // configuration

  task automatic set_run(bit run);
    master.write(ADDR_CTRL, {31'd0, run});
    if (run)
      run_possible = 1;
  endtask

  // clear if asked, load the literal set, start
  task automatic configure(bit clear, bit start = 1);
    bit [31:0] status;
    if (clear) begin
      master.write(ADDR_CTRL, 32'h2);
      literals.held_cleared();
      // this read waits behind the clear, so the clear has ended and the engine is still stopped
      read_register(ADDR_STATUS, status);
      if (!master.last_read_refused && status[1:0] != 2'b01)
        tb_log::fail($sformatf("STATUS %08h after a clear, expected stopped and not clearing", status));
    end
    literals.load(master);
    if (start)
      set_run(1);
    ring_idle();
  endtask

  // frames taken since both sides last cleared the queue pointers
  int queue_base = 0;

  // the clear holds the queue head, so the load behind it fills the queue; the padding
  // puts that head at a read pointer that is a multiple of eight, where a wrong full
  // flag would let later frames overwrite waiting ones
  task automatic clear_at_queue_wrap();
    int taken;
    ring_idle();
    taken = (master.frames_taken - queue_base) % 8;
    repeat ((15 - taken) % 8)
      master.write(ADDR_STATUS, 32'h0);
    master.write(ADDR_CTRL, 32'h2);
    literals.held_cleared();

    // a distinct word in every staging register first, read back, so a lost or repeated frame shows
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 8; w++) begin
        literals.held_stage[t][w] = tb_random::next();
        master.write(ADDR_TILE + 16'(256 * t + w), literals.held_stage[t][w]);
      end
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 8; w++)
        master.read(ADDR_TILE + 16'(256 * t + w));

    literals.load(master);
    set_run(1);
    ring_idle();
  endtask

  task automatic stop_engine();
    set_run(0);
    wait_stopped();
    run_possible = 0;
  endtask

  // resets

  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1;
    #(2.1);
    rst_n = 1;
    repeat (2) @(posedge clk);
    checking = 1;
    queue_base = master.frames_taken;
    literals.held_after_reset();
    configure(1);
  endtask

  task automatic core_reset(int width_cycles);
    @(posedge clk);
    #(period_ns * (0.1 + 0.08 * tb_random::below(10)));
    rst_n = 0;
    $display("core reset of %0d cycles at %0.3f ns (cycle %0d)", width_cycles, $realtime, cycle);
    board.add_reset($realtime);
    run_possible = 0;
    repeat (width_cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
    reset_tail = 5;
    literals.held_after_reset();
  endtask

  // literal sets

  task automatic workload_literals();
    literals.clear();
    void'(literals.add(0, 0, "ERROR"));
    void'(literals.add(0, 1, "WARN"));
    void'(literals.add(0, 2, "FATAL"));
    void'(literals.add(0, 3, "TIMEOUT"));
    void'(literals.add(0, 4, "CONNECTION RESET"));
    void'(literals.add(0, 6, "E42"));
    void'(literals.add(1, 0, "ERR"));
    void'(literals.add(1, 1, "RROR"));
    void'(literals.add(1, 2, "OR:"));
    void'(literals.add(1, 3, "ID="));
    void'(literals.add(1, 4, "USER=ROOT"));
    void'(literals.add(1, 6, "PANIC: KERNEL"));
    void'(literals.add(2, 10, "ROOT"));
    void'(literals.add(2, 11, "KERNEL"));
    void'(literals.add(2, 12, "="));
    void'(literals.add(2, 13, "DISK FULL ON /VAR"));
    void'(literals.add(2, 63, "0X"));
    void'(literals.add(3, 0, "404"));
    void'(literals.add(3, 1, "500"));
    void'(literals.add(3, 2, "GET /"));
    void'(literals.add(3, 3, "HTTP/1.1"));
    void'(literals.add(3, 40, "SEGFAULT AT 0X0000"));
    text.phrases = '{"ERROR: ID=7 USER=ROOT ", "GET /INDEX HTTP/1.1 404 ", "PANIC: KERNEL SEGFAULT AT 0X0000 ",
                     "DISK FULL ON /VAR ", "WARN TIMEOUT ", "FATAL E42 ", "CONNECTION RESET ", "500 ", "ERR ",
                     "HTTP/1.1 500 ", "ID=ROOT "};
  endtask

  // tests

  task automatic test_workload();
    real gbps;
    real words_per_beat;
    int words_before;
    int beats_before;
    workload_literals();
    sink_mode = SINK_READY;
    power_on();

    // first event latency, one lone beat at a time
    for (int i = 0; i < 6; i++) begin
      text.string_beat(i % 2 ? "xx 404 x" : "ERRORxyz", 8'hFF, i == 5, 1);
      wait_text_sent();
      repeat (40) @(posedge clk);
    end
    drain();

    // sustained text
    words_before = board.model.events + 4 * board.model.records;
    beats_before = board.model.beats;
    text.records(160, 80, 260, 14, 0, 1);
    drain(40000);
    gbps = 8.0 * measured_beats / ((measure_last - measure_first + 1) * period_ns);
    words_per_beat = real'(board.model.events + 4 * board.model.records - words_before) / (board.model.beats - beats_before);
    $display("workload: %0d beats in %0d cycles, %0.3f words a beat", measured_beats, measure_last - measure_first + 1, words_per_beat);
    if (words_per_beat >= 1.0)
      tb_log::fail("the workload averages a word a beat or more");
    if (probe_count < 6)
      tb_log::fail($sformatf("only %0d latency probes seen", probe_count));
    $display("FIGURE text_gbps %0.3f", gbps);
    $display("FIGURE first_event_cycles %0d", probe_latency_max);
    stop_engine();
  endtask

  task automatic test_stalls();
    string chosen[$];
    literals.random_fill(chosen);
    // each literal whole, and with its last byte missing or changed
    text.phrases.delete();
    foreach (chosen[i]) begin
      text.phrases.push_back(chosen[i]);
      text.phrases.push_back({chosen[i], chosen[i]});
      if (chosen[i].len() > 1) begin
        text.phrases.push_back(chosen[i].substr(0, chosen[i].len() - 2));
        text.phrases.push_back({chosen[i].substr(0, chosen[i].len() - 2), "z"});
      end
    end
    sink_mode = SINK_RANDOM;
    power_on();
    source_gap_percent = 30;
    for (int round = 0; round < 5; round++) begin
      sink_mode = sink_mode_t'(round % 3 + 1);
      sink_ready_percent = 20 + 20 * round;
      text.records(16, 20, 180, 12, round % 2 ? 25 : 0);
      wait_text_sent();
      source_gap_percent = tb_random::below(60);
    end
    sink_mode = SINK_READY;
    drain();
    stop_engine();
  endtask

  // each literal whole, doubled, cut short, with one byte changed and partly in lower case
  task automatic random_phrases(ref string chosen[$], input string alphabet, input string decoys);
    text.phrases.delete();
    foreach (chosen[i]) begin
      string word;
      string changed;
      word = chosen[i];
      text.phrases.push_back(word);
      text.phrases.push_back({word, word});
      if (word.len() > 1) begin
        text.phrases.push_back(word.substr(0, word.len() - 2));
        changed = word;
        changed[tb_random::below(word.len())] = alphabet[tb_random::below(alphabet.len())];
        text.phrases.push_back(changed);
        changed = word;
        for (int j = 0; j < word.len(); j++)
          if (tb_random::chance(30))
            changed[j] = word[j] | 8'h20;
        text.phrases.push_back(changed);
      end
      if (decoys.len() > 0) begin
        changed = word;
        changed[tb_random::below(word.len())] = decoys[tb_random::below(decoys.len())];
        text.phrases.push_back(changed);
      end
    end
  endtask

  task automatic random_text(ref string chosen[$], input string alphabet);
    source_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 40 + tb_random::below(40);
    text.mixed_records(30, 40, 300, alphabet, 25);
    wait_text_sent();
    source_gap_percent = tb_random::below(30);
    sink_mode = SINK_BURSTS;
    text.every_lane(chosen, 30);
    wait_text_sent();
    source_gap_percent = 5;
    sink_mode = SINK_READY;
    text.every_cut(chosen, 30);
    drain(100000);
  endtask

  task automatic test_random();
    string chosen[$];
    string alphabet;
    string decoys;
    bit [63:0] starts[4];

    // every tile full of random literals, some bytes sharing a class
    alphabet = "ABCDEFGHIJKL";
    literals.clear();
    for (int t = 0; t < 4; t++) begin
      literals.random_starts(starts[t]);
      literals.random_layout(t, starts[t], alphabet, chosen);
      for (int i = t % 3; i < alphabet.len(); i += 3)
        literals.share_class(t, alphabet[i] | 8'h20, alphabet[i]);
    end
    random_phrases(chosen, alphabet, "");
    sink_mode = SINK_RANDOM;
    power_on();
    random_text(chosen, alphabet);

    // every row is set before the clear and the new set leaves the decoy bytes' rows
    // at zero, so a row that the clear misses gives false hits; the new layout chains
    // every segment boundary that the first one did not
    stop_engine();
    literals.fill_rows();
    literals.load(master);
    ring_idle();
    alphabet = "GHIJKLMNOPQR";
    decoys = "#$%&";
    literals.clear();
    chosen.delete();
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < decoys.len(); i++)
        void'(literals.class_of(t, decoys[i]));
      literals.random_layout(t, ~starts[t] | 64'd1, alphabet, chosen);
      for (int i = (t + 1) % 3; i < alphabet.len(); i += 3)
        literals.share_class(t, alphabet[i] | 8'h20, alphabet[i]);
    end
    random_phrases(chosen, alphabet, decoys);
    clear_at_queue_wrap();
    random_text(chosen, alphabet);

    // one-byte literals: every literal at every lane, among a varying number of other hits
    stop_engine();
    alphabet = "ABCDEFGHIJKLMNOP";
    literals.clear();
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 64; s++) begin
        void'(literals.add(t, s, $sformatf("%c", alphabet[tb_random::below(alphabet.len())])));
        if (tb_random::chance(30))
          literals.add_choice(t, 8 * s, alphabet[tb_random::below(alphabet.len())]);
      end
    configure(1);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 90;
    text.lane_beats(400, alphabet);
    drain(100000);
    stop_engine();
  endtask

  task automatic test_nulls();
    workload_literals();
    sink_mode = SINK_BURSTS;
    power_on();

    // ERR in lanes 3 to 5 of a 0x3F beat, OR in the next beat
    text.string_beat("abcERRZZ", 8'h3F, 0);
    text.string_beat("OR: idle", 8'hFF, 1);
    // null lanes inside literals, and a beat with no valid byte
    text.string_beat("xEzRzRzO", 8'b1010_1011, 0);
    text.string_beat("EEEEEEEE", 8'h00, 0);
    text.string_beat("RqqqqqqE", 8'h01, 0);
    text.string_beat("404  500", 8'hE7, 1);
    // a tlast beat with no valid byte ends the record after its bytes
    text.string_beat("ab WARN ", 8'hFF, 0);
    text.string_beat("TIMEOUT ", 8'h00, 1);
    // an empty record, one-byte records and a one-byte literal
    text.string_beat("ROOT=ROO", 8'h00, 1);
    text.string_beat("=zzzzzzz", 8'h01, 1);
    text.string_beat("q=zzzzzz", 8'h01, 1);
    text.beat(0, 8'h00, 1);
    // records with sparse lanes
    for (int r = 0; r < 6; r++)
      text.records(5, 10, 110, 30, 10 + 12 * r);
    drain();
    stop_engine();
  endtask

  task automatic test_long();
    string chosen[$];
    int lengths[4];

    // every tile full, with literals of 8, 16, 24 and 512 bytes, then the lengths rotate
    sink_mode = SINK_READY;
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: lengths = '{8, 512, 24, 16};
        1: lengths = '{16, 24, 512, 8};
        default: lengths = '{24, 16, 8, 512};
      endcase
      literals.clear();
      chosen.delete();
      for (int t = 0; t < 4; t++)
        literals.fill_tile(t, lengths[t], chosen);
      if (phase == 0) begin
        // a 20-byte literal over three segments, and the chain bit of segment 0, which is ignored
        literals.remove(2, 5, 3);
        void'(literals.add(2, 5, "TWENTY BYTE LITERAL!"));
        chosen.push_back("TWENTY BYTE LITERAL!");
        literals.want_segment[2][0][0] = 1;
        power_on();
      end else begin
        stop_engine();
        configure(1);
      end
      text.every_lane(chosen, 30);
      drain(60000);
    end

    // 256 literals of one byte, all hit by one beat, with the sink stalled
    stop_engine();
    literals.clear();
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 64; s++) begin
        void'(literals.add(t, s, s % 2 ? "Z" : "Y"));
        literals.add_choice(t, 8 * s, "*");
      end
    configure(1);
    sink_mode = SINK_STALL;
    text.string_beat("*zzzzzzz", 8'hFF, 1);
    for (int r = 0; r < 24; r++)
      text.string_beat(r % 8 == 0 ? "ZY.ZY.ZY" : "zZ......", r % 3 == 0 ? 8'h07 : 8'hFF, 1);
    repeat (300) @(posedge clk);
    sink_mode = SINK_BURSTS;
    drain();
    stop_engine();
  endtask

  task automatic test_burst();
    real gbps;
    literals.clear();
    void'(literals.add(0, 0, "QR"));
    void'(literals.add(0, 1, "QRS"));
    void'(literals.add(0, 2, "RST"));
    void'(literals.add(0, 3, "STU"));
    void'(literals.add(1, 0, "TUV"));
    void'(literals.add(1, 1, "UVW"));
    void'(literals.add(1, 2, "VWX"));
    void'(literals.add(1, 3, "QRSTU"));
    void'(literals.add(2, 0, "RS"));
    void'(literals.add(2, 1, "ST"));
    void'(literals.add(2, 2, "TU"));
    void'(literals.add(2, 3, "UV"));
    void'(literals.add(3, 0, "VW"));
    void'(literals.add(3, 1, "WX"));
    void'(literals.add(3, 2, "X"));
    void'(literals.add(3, 3, "Q"));
    sink_mode = SINK_READY;
    power_on();

    // eight beats of 16 literal ends each, then 152 quiet beats
    for (int block = 0; block < 6; block++) begin
      byte unsigned bytes[$];
      for (int b = 0; b < 8; b++)
        text.append(bytes, "QRSTUVWX");
      text.append_filler(bytes, 8 * 152);
      text.bytes(bytes, 1, 0, 1);
    end
    drain();
    gbps = 8.0 * measured_beats / ((measure_last - measure_first + 1) * period_ns);
    $display("burst: %0d beats in %0d cycles", measured_beats, measure_last - measure_first + 1);
    $display("FIGURE burst_text_gbps %0.3f", gbps);
    if (gbps < 8.8)
      tb_log::fail($sformatf("the burst pattern runs at %0.3f GB/s, below 8.8", gbps));

    // 0.75 words a beat for 3,200 beats, more than the event buffer can absorb unless it drains a word every cycle
    measured_beats = 0;
    measure_first = -1;
    measure_last = -1;
    for (int record = 0; record < 200; record++) begin
      byte unsigned bytes[$];
      for (int b = 0; b < 16; b++)
        text.append(bytes, b % 2 ? "zzzzzzzz" : "Xzzzzzzz");
      text.bytes(bytes, 1, 0, 1);
    end
    drain();
    gbps = 8.0 * measured_beats / ((measure_last - measure_first + 1) * period_ns);
    $display("sustained: %0d beats in %0d cycles, %0.3f GB/s", measured_beats, measure_last - measure_first + 1, gbps);
    if (gbps < 8.8)
      tb_log::fail($sformatf("0.75 words a beat runs at %0.3f GB/s, below 8.8", gbps));
    stop_engine();
  endtask

  task automatic test_core_reset();
    int widths[3] = '{1, 5, 20};
    workload_literals();
    sink_mode = SINK_BURSTS;
    power_on();
    for (int i = 0; i < 3; i++) begin
      // text flowing, writes and a read in flight
      text.records(20, 40, 200, 20, 0);
      repeat (200 + tb_random::below(200)) @(posedge clk);
      for (int n = 0; n < 6; n++)
        master.write(ADDR_STATUS, 32'h4);
      if (i == 1) begin
        // a read held behind a table write that waits for the stalled engine to drain
        sink_mode = SINK_STALL;
        repeat (30) @(posedge clk);
        set_run(0);
        master.write(ADDR_TILE + 16'h0140, 32'h3);
        master.read(ADDR_CTRL);
        repeat (12) @(posedge ring_clk);
        if (!master.read_busy)
          tb_log::fail("the read held behind the stalled engine was answered");
      end else begin
        master.read(ADDR_CTRL);
      end
      for (int n = 0; n < 6; n++)
        master.write(ADDR_TILE + 16'h0140 + 16'(n), 32'(n));
      repeat (3 + 2 * i) @(posedge ring_clk);
      for (int n = 0; n < 4; n++)
        master.pass_queue.push_back(make_frame(4'(2 + n), n % 2, 0, 0, ADDR_CTRL, 32'(n)));
      core_reset(widths[i]);
      sink_mode = SINK_BURSTS;
      // the source keeps its beat offered and the master its frames
      configure(1);
      wait_text_sent();
    end
    drain();
    stop_engine();
  endtask

  // a ring reset over `edges` ring_clk edges that rises `phase_ns` after the last of them, with a frame in the slot
  // that the next edge samples: kind 0 a write to this engine, 1 a read of it, 2 a read for the engine two further
  // down, 3 a write for the next one
  task automatic opening_slot(int edges, real phase_ns, int kind, bit [31:0] value);
    bit [15:0] address;
    int refusals;
    address = ADDR_TILE + 16'h0003;
    ring_idle();
    refusals = master.refusals;
    @(posedge ring_clk);
    #(phase_ns - 0.06);
    ring_rst_n = 0;
    $display("ring reset over %0d edges, rising %0.2f ns after the last, first frame of kind %0d", edges, phase_ns, kind);

    // queued after the fall, so the master holds them until the last edge of the reset
    master.release_edge = edges;
    case (kind)
      0: master.write(address, value);
      1: master.read(address);
      2: master.pass_queue.push_back(make_frame(4'd2, 1, 0, 0, address, 32'h0));
      default: master.pass_queue.push_back(make_frame(4'd1, 0, 0, 0, address, value));
    endcase
    repeat (edges) @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1;
    queue_base = master.frames_taken;

    if (kind < 2) begin
      // the probe arrives long after the handshake, so only the lock from the first refusal can refuse it
      master.quiet = 12;
      master.probe_lock_slots = 1;
      master.write(address + 16'h1, ~value);
      literals.held_stage[0][4] = ~value;
      if (kind == 0)
        literals.held_stage[0][3] = value;
      master.read(address);
      master.read(address + 16'h1);
      ring_idle();
      master.probe_lock_slots = 0;
      if (master.refusals - refusals < 2)
        tb_log::fail($sformatf("%0d refusals after a request in the first slot after the ring reset, expected the request's and the probe's",
                               master.refusals - refusals));
    end else begin
      // requests in the slots right behind, refused until the handshake ends and then taken once
      for (int w = 0; w < 8; w++) begin
        literals.held_stage[0][w] = value ^ 32'(w);
        master.write(ADDR_TILE + 16'(w), literals.held_stage[0][w]);
      end
      for (int w = 0; w < 8; w++)
        master.read(ADDR_TILE + 16'(w));
      ring_idle();
    end
  endtask

  task automatic test_ring_reset();
    bit [31:0] data;
    int widths[3] = '{1, 3, 24};
    // the middle phase stays clear of the falling edge, where the slots are driven, because Verilator 5.046 can miss
    // a ring_clk edge in the step in which another process wakes from a delay
    real phases[3] = '{0.12, 2.37, 4.88};
    workload_literals();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    power_on();
    for (int i = 0; i < 2; i++) begin
      text.records(20, 40, 200, 20, 0);
      repeat (300) @(posedge clk);
      // only writes without effect and passing frames may be lost
      for (int n = 0; n < 4; n++)
        master.write(ADDR_STATUS, 32'h0);
      ring_idle();
      // every slot holds a frame for another engine when the reset falls
      for (int n = 0; n < 12; n++)
        master.pass_queue.push_back(make_frame(4'(1 + n), 0, 0, 0, 16'h1234, 32'(n)));
      repeat (6) @(posedge ring_clk);
      #(0.7 + i);
      ring_rst_n = 0;
      $display("ring reset at %0.3f ns", $realtime);
      repeat (1 + 3 * i) @(posedge ring_clk);
      #(1.1);
      ring_rst_n = 1;
      queue_base = master.frames_taken;
      master.request_queue.delete();
      master.next_send = 0;
      master.pass_queue.delete();
      // the first frame after the reset passes to the next engine
      master.pass_queue.push_back(make_frame(4'd1, 0, 0, 0, 16'h0042, 32'hC0FF_EE00 + i));
      while (master.pass_queue.size() > 0)
        @(posedge ring_clk);
      master.read(ADDR_CTRL);
      master.write(ADDR_STATUS, 32'h4);
      master.read(ADDR_TILE + 16'h0003);
      ring_idle();
    end
    drain();

    // every kind of first frame after resets of each width, rising at each phase of ring_clk
    stop_engine();
    for (int w = 0; w < 3; w++)
      for (int p = 0; p < 3; p++)
        for (int kind = 0; kind < 4; kind++)
          opening_slot(widths[w], phases[p], kind, 32'h5550 | 32'(12 * w + 4 * p + kind) << 16);

    // a clear and reload with the queue filling from the pointers that the ring reset left
    clear_at_queue_wrap();
    text.records(10, 40, 200, 30, 10);
    drain();
    stop_engine();
    read_register(ADDR_RECORD, data);
  endtask

  task automatic test_control();
    byte unsigned bytes[$];
    bit [31:0] status;
    workload_literals();
    void'(literals.add(2, 20, "0123456789"));
    sink_mode = SINK_READY;
    power_on();

    // register map
    for (int w = 0; w < 8; w++) begin
      master.read(ADDR_TILE + 16'(w));
      master.read(ADDR_TILE + 16'h0300 + 16'(w));
    end
    for (int s = 0; s < 64; s += 7)
      master.read(ADDR_TILE + 16'h0140 + 16'(s));
    master.read(ADDR_CTRL);
    master.read(ADDR_STATUS);
    master.read(ADDR_CLASS + 16'h45);
    master.read(ADDR_TILE + 16'h0208);
    master.read(ADDR_TILE + 16'h0380);
    master.read(ADDR_TILE + 16'h03FF);
    master.read(ADDR_TILE + 16'h0009);
    master.read(ADDR_TILE + 16'h0400);
    master.read(16'h0002);
    master.read(16'h2001);
    master.read(16'hFFFF);
    ring_idle();

    // a table write with run set is dropped and sets error
    text.records(4, 30, 80, 30, 0);
    master.write(ADDR_TILE + 16'h0040, 32'h0);
    master.write(ADDR_TILE + 16'h0001, 32'hFFFF_FFFF);
    master.write(ADDR_CTRL, 32'h3);
    master.read(ADDR_STATUS);
    master.read(ADDR_TILE + 16'h0040);
    master.read(ADDR_TILE + 16'h0001);
    master.write(ADDR_STATUS, 32'h3);
    master.read(ADDR_STATUS);
    master.write(ADDR_STATUS, 32'h4);
    master.read(ADDR_STATUS);
    // restart with no lock has no effect
    master.write(ADDR_STATUS, 32'h0, 1);
    master.read(ADDR_CTRL);
    // writes to reserved and unlisted addresses are ignored, and are no table writes
    master.write(16'h0002, 32'h1);
    master.write(ADDR_TILE + 16'h0380, 32'hFFFF_FFFF);
    master.write(ADDR_TILE + 16'h0109, 32'h7);
    master.write(ADDR_TILE + 16'h0400, 32'h7);
    master.write(16'h2001, 32'h7);
    master.read(ADDR_STATUS);
    master.read(ADDR_TILE + 16'h0380);
    master.read(ADDR_CTRL);
    ring_idle();
    drain();

    // stop mid-record, reload the same segments, resume
    bytes.delete();
    text.append(bytes, "ab 0123456789 ERROR cd 012345678");
    text.bytes(bytes, 0, 0);
    wait_text_sent();
    stop_engine();
    literals.remove(2, 20, 2);
    void'(literals.add(2, 20, "ABCDEFGHI9"));
    literals.load(master);
    master.read(ADDR_TILE + 16'h0254);
    set_run(1);
    ring_idle();
    bytes.delete();
    text.append(bytes, "9 ABCDEFGHI9 0123456789");
    text.bytes(bytes, 1, 0);
    drain();

    // stop with the sink stalled and reload at once: the writes wait, the queue fills and refuses
    text.records(6, 60, 120, 40, 0);
    sink_mode = SINK_STALL;
    repeat (60) @(posedge clk);
    master.probe_lock_slots = 8;
    set_run(0);
    literals.clear();
    void'(literals.add(0, 0, "XYZZY"));
    void'(literals.add(1, 7, "PLUGH PLOVER"));
    void'(literals.add(3, 30, "ERROR"));
    text.phrases = '{"XYZZY ", "PLUGH PLOVER ", "ERROR "};
    literals.load(master);
    for (int t = 0; t < 4; t++)
      master.read(ADDR_TILE + 16'(256 * t + 16'h40));
    set_run(1);
    while (master.refusals == 0 && tb_log::failures == 0)
      @(posedge ring_clk);
    repeat (40) @(posedge ring_clk);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    ring_idle();
    master.probe_lock_slots = 0;
    text.records(6, 60, 120, 40, 0);
    drain();

    // stopped stays clear while a record's words wait behind the stalled sink, and is set once they have left
    sink_mode = SINK_STALL;
    repeat (24)
      text.string_beat("ERRORxyz", 8'hFF, 0);
    text.beat(0, 8'h00, 1);
    wait_text_sent();
    set_run(0);
    for (int i = 0; i < 3; i++) begin
      read_register(ADDR_STATUS, status);
      if (m_tvalid !== 1'b1)
        tb_log::fail("no word waits on m_axis behind the stalled sink");
      else if (status[0])
        tb_log::fail("STATUS reads stopped while the event buffer holds words");
    end
    sink_mode = SINK_READY;
    drain();
    read_register(ADDR_STATUS, status);
    if (status[1:0] != 2'b01)
      tb_log::fail($sformatf("STATUS %08h after the event buffer drained, expected stopped and not clearing", status));
    set_run(1);
    ring_idle();

    // stops right behind a lone beat with hits, with a RECORD and a CLASS write waiting for the drain
    sink_mode = SINK_READY;
    for (int i = 0; i < 16; i++) begin
      source_gap_percent = 92;
      repeat (40)
        text.string_beat("ERR 404 ", 8'hFF, 0);
      repeat (20 + tb_random::below(200)) @(posedge clk);
      set_run(0);
      master.write(ADDR_RECORD, 32'(1000 * i));
      master.write(ADDR_CLASS + 16'h45, {8'd0, literals.held_class[8'h45]});
      ring_idle();
      set_run(1);
      ring_idle();
    end
    source_gap_percent = 0;
    text.beat(0, 8'h00, 1);
    drain();

    // clear, then no hits until a reload
    stop_engine();
    master.write(ADDR_CTRL, 32'h2);
    literals.held_cleared();
    master.read(ADDR_STATUS);
    master.read(ADDR_TILE + 16'h0040);
    set_run(1);
    ring_idle();
    text.records(3, 40, 80, 50, 0);
    drain();
    stop_engine();
    configure(0);
    text.records(3, 40, 80, 50, 0);
    drain();

    // two reads at once: the second is refused, and the writes behind it must be refused too
    master.overlap_reads = 1;
    master.probe_lock_slots = 4;
    master.read(ADDR_TILE + 16'h0040);
    master.read(ADDR_TILE + 16'h0147);
    master.write(ADDR_CTRL, 32'h1);
    master.write(ADDR_STATUS, 32'h0);
    master.write(ADDR_STATUS, 32'h4);
    master.read(ADDR_CTRL);
    ring_idle();
    master.overlap_reads = 0;
    master.probe_lock_slots = 0;

    // frames for other engines, responses and reserved kinds pass
    master.pass_queue = '{make_frame(4'd15, 1, 0, 0, 16'h0001, 32'h0), make_frame(4'd0, 2, 0, 0, 16'h0001, 32'h1234_5678),
                          make_frame(4'd3, 2, 1, 0, 16'h0001, 32'h0), make_frame(4'd0, 3, 0, 0, 16'h0000, 32'h3),
                          make_frame(4'd0, 0, 1, 0, 16'h0000, 32'h0), make_frame(4'd0, 1, 1, 1, 16'h2000, 32'h0),
                          make_frame(4'd2, 0, 0, 1, 16'h0000, 32'h2)};
    ring_idle();

    // a clear with run set is dropped
    master.write(ADDR_CTRL, 32'h3);
    master.read(ADDR_STATUS);
    master.write(ADDR_STATUS, 32'h4);
    ring_idle();
    text.records(3, 40, 80, 50, 0);
    drain();
    stop_engine();
  endtask

  task automatic test_counters();
    bit [31:0] data;
    workload_literals();
    sink_mode = SINK_TOGGLE;
    power_on();
    stop_engine();
    master.write(ADDR_RECORD, 32'hFFFF_FFF0);
    master.read(ADDR_RECORD);
    set_run(1);
    ring_idle();
    // short records across the wrap of the record number
    for (int r = 0; r < 40; r++)
      text.string_beat(r % 3 ? "ERR 500 " : "xxxxxxxx", r % 5 ? 8'hFF : 8'h0F, 1);
    text.records(10, 8, 40, 50, 0);
    drain();
    stop_engine();
    read_register(ADDR_RECORD, data);
    // the end offset saturates at 2^24-1, which needs over two million beats in one record and is left to an assertion
  endtask

  // watchdog and main sequence

  initial begin
    #(300_000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

  initial begin
    #(0.002);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "random": test_random();
      "nulls": test_nulls();
      "long": test_long();
      "burst": test_burst();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "control": test_control();
      "counters": test_counters();
      default: tb_log::fail($sformatf("no test named %s", test_name));
    endcase
    ring_idle();
    if (board.response_expected.size() > 0 || board.response_observed.size() > 0)
      tb_log::fail($sformatf("%0d read responses missing, %0d unexpected", board.response_expected.size(), board.response_observed.size()));
    if (board.model.unknown_table_beats > 0)
      tb_log::fail($sformatf("%0d beats met tables that were never cleared or written", board.model.unknown_table_beats));
    $display("%s: %0d beats, %0d records, %0d events, %0d words compared, %0d frames taken, %0d refused",
             test_name, board.model.beats, board.model.records, board.model.events, board.words_compared,
             master.frames_taken, master.refusals);
    if (tb_log::failures > 0)
      $display("BENCH FAIL: %0d failures in test %s", tb_log::failures, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
