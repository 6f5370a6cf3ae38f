package pme_tb_pkg;

  import pme_model_pkg::*;

  // failures and random numbers, shared by every part of the bench

  class tb_log;
    static int failures = 0;
    static int cycle = 0;
    static string test_name = "";

    static function void fail(string message);
      failures++;
      $display("MISMATCH at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
      if (failures >= 10) begin
        $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
        $finish;
      end
    endfunction
  endclass

  class tb_random;
    static bit [31:0] state = 32'h1234_5678;

    static function void seed(int unsigned value, string name);
      state = 32'h9E37_79B9 ^ value;
      for (int i = 0; i < name.len(); i++)
        state = state * 31 + name[i];
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    static function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // frame fields: hop 55:52, kind 51:50, refused 49, restart 48, address 47:32, data 31:0

  function automatic bit [55:0] make_frame(bit [3:0] hop, bit [1:0] kind, bit refused, bit restart, bit [15:0] address, bit [31:0] data);
    return {hop, kind, refused, restart, address, data};
  endfunction

  function automatic bit is_request(bit [55:0] frame);
    return frame[55:52] == 0 && frame[51:50] <= 1 && !frame[49];
  endfunction

  function automatic bit [55:0] passed_frame(bit [55:0] frame);
    if (frame[51:50] <= 1 && !frame[49] && frame[55:52] != 0)
      return {frame[55:52] - 4'd1, frame[51:0]};
    return frame;
  endfunction

  function automatic string word_text(word_t word);
    return $sformatf("tuser %0d tlast %0d tdata %016h", word[65], word[64], word[63:0]);
  endfunction

  // the core side in time order, merged with the frames that the station took

  typedef struct {
    realtime time_ns;
    bit is_reset;
    bit [63:0] data;
    bit [7:0] keep;
    bit last;
  } core_event_t;

  typedef struct {
    realtime time_ns;
    bit [55:0] frame;
  } take_t;

  typedef struct {
    int epoch;
    word_t word;
  } tagged_word_t;

  typedef struct {
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit may_refuse;
  } response_t;

  class scoreboard;
    pme_model model;
    core_event_t core_queue[$];
    take_t take_queue[$];
    tagged_word_t expected_queue[$];
    tagged_word_t observed_queue[$];
    response_t response_expected[$];
    bit [55:0] response_observed[$];
    int model_epoch;
    int observed_epoch;
    int words_compared;

    function new();
      model = new();
      model_epoch = 0;
      observed_epoch = 0;
      words_compared = 0;
    endfunction

    function void add_beat(realtime time_ns, bit [63:0] data, bit [7:0] keep, bit last);
      core_event_t item;
      item.time_ns = time_ns;
      item.is_reset = 0;
      item.data = data;
      item.keep = keep;
      item.last = last;
      core_queue.push_back(item);
    endfunction

    function void add_reset(realtime time_ns);
      core_event_t item;
      item.time_ns = time_ns;
      item.is_reset = 1;
      item.data = 0;
      item.keep = 0;
      item.last = 0;
      core_queue.push_back(item);
    endfunction

    function void add_take(realtime time_ns, bit [55:0] frame);
      take_t take;
      take.time_ns = time_ns;
      take.frame = frame;
      take_queue.push_back(take);
    endfunction

    function void add_observed(word_t word);
      tagged_word_t seen;
      seen.epoch = observed_epoch;
      seen.word = word;
      observed_queue.push_back(seen);
    endfunction

    function void process_take(take_t take);
      bit [15:0] address;
      address = take.frame[47:32];
      if (take.frame[51:50] == 0) begin
        model.write(address, take.frame[31:0]);
      end else begin
        response_t response;
        response.address = address;
        model.read(address, response.data, response.mask);
        response.may_refuse = 0;
        response_expected.push_back(response);
      end
    endfunction

    function void process_core(core_event_t item);
      if (item.is_reset) begin
        model.core_reset();
        model_epoch++;
        foreach (response_expected[i])
          response_expected[i].may_refuse = 1;
        return;
      end
      model.beat(item.data, item.keep, item.last);
      while (model.expected.size() > 0) begin
        tagged_word_t item_word;
        item_word.epoch = model_epoch;
        item_word.word = model.expected.pop_front();
        expected_queue.push_back(item_word);
      end
    endfunction

    // a beat is placed once every frame sampled before it has a known fate
    function void advance(realtime unresolved);
      forever begin
        if (take_queue.size() > 0 && (core_queue.size() == 0 || take_queue[0].time_ns < core_queue[0].time_ns))
          process_take(take_queue.pop_front());
        else if (core_queue.size() > 0 && core_queue[0].time_ns < unresolved)
          process_core(core_queue.pop_front());
        else
          break;
      end
      compare_words();
      compare_responses();
    endfunction

    function void compare_words();
      // words of a core that has been reset since are lost
      while (expected_queue.size() > 0 && expected_queue[0].epoch < observed_epoch)
        void'(expected_queue.pop_front());
      while (observed_queue.size() > 0) begin
        tagged_word_t seen;
        seen = observed_queue[0];
        while (expected_queue.size() > 0 && expected_queue[0].epoch < seen.epoch)
          void'(expected_queue.pop_front());
        if (expected_queue.size() == 0 && model_epoch == seen.epoch)
          break;
        if (expected_queue.size() == 0 || expected_queue[0].epoch > seen.epoch) begin
          tb_log::fail($sformatf("word with no expected word before the reset: %s", word_text(seen.word)));
        end else begin
          if (expected_queue[0].word != seen.word)
            tb_log::fail($sformatf("output word %0d: expected %s, seen %s", words_compared,
                                   word_text(expected_queue[0].word), word_text(seen.word)));
          void'(expected_queue.pop_front());
          words_compared++;
        end
        void'(observed_queue.pop_front());
      end
    endfunction

    function void compare_responses();
      while (response_expected.size() > 0 && response_observed.size() > 0) begin
        response_t wanted;
        bit [55:0] seen;
        wanted = response_expected.pop_front();
        seen = response_observed.pop_front();
        if (seen[47:32] != wanted.address)
          tb_log::fail($sformatf("response for address %04h, expected one for %04h", seen[47:32], wanted.address));
        else if (seen[49] && !wanted.may_refuse)
          tb_log::fail($sformatf("refused response to the read of %04h with no core reset", seen[47:32]));
        else if (seen[49] && seen[31:0] != 0)
          tb_log::fail($sformatf("refused response to the read of %04h carries data %08h", seen[47:32], seen[31:0]));
        else if (!seen[49] && (seen[31:0] & wanted.mask) != (wanted.data & wanted.mask))
          tb_log::fail($sformatf("read of %04h returned %08h, expected %08h (mask %08h)", seen[47:32], seen[31:0], wanted.data, wanted.mask));
      end
    endfunction

    function bit settled();
      return core_queue.size() == 0 && take_queue.size() == 0 && expected_queue.size() == 0 && observed_queue.size() == 0;
    endfunction
  endclass

  // the ring master: sends requests in order, resends from the first refused one with restart set

  typedef struct {
    bit [55:0] frame;
    int tag;
  } request_t;

  class ring_master;
    scoreboard board;
    request_t request_queue[$];
    bit [55:0] pass_queue[$];
    int next_send;
    int next_tag;
    bit rewind_pending;
    bit restart_next;
    bit locked;
    realtime lock_time;
    bit read_busy;
    bit overlap_reads;
    int probe_lock_slots;
    int probe_left;
    int gap_percent;
    int quiet;
    int lenient;
    bit in_reset;
    int reset_edges;
    int release_edge;
    int refusals;
    int frames_taken;
    int responses_seen;
    bit [31:0] last_read_data;
    bit last_read_refused;

    // slots that the station sampled at the last two edges, [0] the older
    bit history_valid[2];
    bit [55:0] history_frame[2];
    realtime history_time[2];
    int history_tag[2];
    bit history_pass[2];
    bit history_core_reset[2];
    bit history_opening[2];

    bit drive_valid;
    bit [55:0] drive_frame;
    int drive_tag;
    bit drive_pass;
    bit drive_noise;

    function new(scoreboard board_handle);
      board = board_handle;
      next_send = 0;
      next_tag = 0;
      rewind_pending = 0;
      restart_next = 0;
      locked = 0;
      lock_time = 0;
      read_busy = 0;
      overlap_reads = 0;
      probe_lock_slots = 0;
      probe_left = 0;
      gap_percent = 0;
      quiet = 0;
      lenient = 0;
      in_reset = 0;
      reset_edges = 0;
      release_edge = 0;
      refusals = 0;
      frames_taken = 0;
      responses_seen = 0;
      last_read_data = 0;
      last_read_refused = 0;
      drive_valid = 0;
      drive_frame = 0;
      drive_tag = -1;
      drive_pass = 0;
      drive_noise = 0;
      for (int i = 0; i < 2; i++) begin
        history_valid[i] = 0;
        history_frame[i] = 0;
        history_time[i] = 0;
        history_tag[i] = -1;
        history_pass[i] = 0;
        history_core_reset[i] = 0;
        history_opening[i] = 0;
      end
    endfunction

    function void write(bit [15:0] address, bit [31:0] data, bit restart = 0);
      request_t request;
      request.frame = make_frame(0, 0, 0, restart, address, data);
      request.tag = next_tag++;
      request_queue.push_back(request);
    endfunction

    function void read(bit [15:0] address);
      request_t request;
      request.frame = make_frame(0, 1, 0, 0, address, 0);
      request.tag = next_tag++;
      request_queue.push_back(request);
    endfunction

    function int in_flight();
      int count;
      count = 0;
      for (int i = 0; i < 2; i++)
        if (history_valid[i] && !history_pass[i])
          count++;
      if (drive_valid && !drive_pass)
        count++;
      return count;
    endfunction

    function bit busy();
      return request_queue.size() > 0 || read_busy || rewind_pending || pass_queue.size() > 0 || in_flight() > 0;
    endfunction

    function realtime earliest_unresolved();
      realtime earliest;
      earliest = 1.0e12;
      for (int i = 1; i >= 0; i--)
        if (history_valid[i] && !history_pass[i])
          earliest = history_time[i];
      return earliest;
    endfunction

    function void take_response(bit [55:0] frame);
      if (frame[55:52] != 0 || frame[51:50] != 2) begin
        tb_log::fail($sformatf("frame %014h on ring_out from no frame that was sent", frame));
        return;
      end
      board.response_observed.push_back(frame);
      responses_seen++;
      last_read_data = frame[31:0];
      last_read_refused = frame[49];
      read_busy = 0;
    endfunction

    // the slot that the station sampled two edges ago against what ring_out shows now
    function void resolve(bit out_valid, bit [55:0] out_frame);
      bit [55:0] frame;
      frame = history_frame[0];
      if (lenient > 0) begin
        // a frame in the station when the ring reset fell may come out or be lost
        lenient--;
        if (out_valid && !(history_valid[0] && (out_frame == passed_frame(frame) || out_frame == (frame | (56'd1 << 49)))))
          tb_log::fail($sformatf("frame %014h on ring_out across the ring reset, from no frame that was sent", out_frame));
        return;
      end
      if (history_valid[0] && history_pass[0]) begin
        if (!out_valid || out_frame != passed_frame(frame))
          tb_log::fail($sformatf("frame %014h should pass as %014h, ring_out %0d %014h", frame, passed_frame(frame), out_valid, out_frame));
        return;
      end
      if (history_valid[0]) begin
        // the first slot after a ring reset meets the reset handshake, so its request must be refused; the run goes on
        // as if it had been
        if (history_opening[0] && !(out_valid && out_frame == (frame | (56'd1 << 49)))) begin
          tb_log::fail($sformatf("request %014h from the first slot after the ring reset not refused, ring_out %0d %014h",
                                 frame, out_valid, out_frame));
          if (out_valid)
            take_response(out_frame);
        end
        if (history_opening[0] || (out_valid && out_frame == (frame | (56'd1 << 49)))) begin
          refusals++;
          if (!locked) begin
            locked = 1;
            lock_time = history_time[0];
          end
          rewind_pending = 1;
          if (frame[51:50] == 1)
            read_busy = 0;
          if (probe_lock_slots > 0 && probe_left == 0)
            probe_left = probe_lock_slots;
          return;
        end
        if (locked && !frame[48] && history_time[0] > lock_time)
          tb_log::fail($sformatf("frame %014h taken while the station is locked", frame));
        if (frame[48])
          locked = 0;
        if (history_core_reset[0])
          tb_log::fail($sformatf("frame %014h taken while the core is in reset", frame));
        if (request_queue.size() == 0 || request_queue[0].tag != history_tag[0]) begin
          tb_log::fail($sformatf("frame %014h taken out of order", frame));
        end else begin
          void'(request_queue.pop_front());
          next_send--;
          board.add_take(history_time[0], frame);
          frames_taken++;
        end
      end
      if (out_valid)
        take_response(out_frame);
    endfunction

    // requests sent and not yet confirmed are lost with the ring reset
    function void ring_reset();
      while (next_send > 0) begin
        void'(request_queue.pop_front());
        next_send--;
      end
      rewind_pending = 0;
      restart_next = 0;
      locked = 0;
      read_busy = 0;
      probe_left = 0;
      lenient = 3;
      reset_edges = 0;
    endfunction

    // one ring edge: out_* are the values before the edge, the result is the next slot
    function void step(bit out_valid, bit [55:0] out_frame, bit core_in_reset, bit ring_in_reset, bit checking, realtime now);
      bit opening;
      opening = in_reset && !ring_in_reset;
      if (ring_in_reset && !in_reset)
        ring_reset();
      in_reset = ring_in_reset;
      if (checking)
        resolve(out_valid, out_frame);

      history_valid[0] = history_valid[1];
      history_frame[0] = history_frame[1];
      history_time[0] = history_time[1];
      history_tag[0] = history_tag[1];
      history_pass[0] = history_pass[1];
      history_core_reset[0] = history_core_reset[1];
      history_opening[0] = history_opening[1];
      history_valid[1] = drive_valid;
      history_frame[1] = drive_frame;
      history_time[1] = now;
      history_tag[1] = drive_tag;
      history_pass[1] = drive_pass;
      history_core_reset[1] = core_in_reset;
      history_opening[1] = opening;

      if (ring_in_reset) begin
        drive_valid = 0;
        drive_pass = 0;
        drive_tag = -1;
        // the test raises ring_rst_n before the edge after release_edge, so that edge samples the slot filled here,
        // and the slots before it carry random frames that the station must drop
        reset_edges++;
        drive_noise = reset_edges < release_edge;
        if (reset_edges != release_edge)
          return;
        release_edge = 0;
      end
      drive_noise = 0;

      if (rewind_pending && in_flight() == 0 && probe_left == 0) begin
        rewind_pending = 0;
        next_send = 0;
        restart_next = 1;
      end
      drive_valid = 0;
      drive_pass = 0;
      drive_tag = -1;
      if (quiet > 0) begin
        quiet--;
      end else if (rewind_pending && probe_left == 0 && pass_queue.size() > 0) begin
        // a refusal locks only requests for this engine, so frames for others go on
        drive_valid = 1;
        drive_pass = 1;
        drive_frame = pass_queue.pop_front();
      end else if (rewind_pending && probe_left > 0) begin
        // keep sending behind a refusal: every one of these must be refused too
        probe_left--;
        if (next_send < request_queue.size() && request_queue[next_send].frame[51:50] == 0) begin
          drive_valid = 1;
          drive_frame = request_queue[next_send].frame;
          drive_tag = request_queue[next_send].tag;
          next_send++;
        end
      end else if (!rewind_pending && !tb_random::chance(gap_percent)) begin
        if (next_send < request_queue.size()) begin
          bit [55:0] frame;
          frame = request_queue[next_send].frame;
          if (frame[51:50] != 1 || !read_busy || overlap_reads) begin
            if (restart_next) begin
              frame[48] = 1;
              restart_next = 0;
            end
            if (frame[51:50] == 1)
              read_busy = 1;
            drive_valid = 1;
            drive_frame = frame;
            drive_tag = request_queue[next_send].tag;
            next_send++;
          end
        end else if (pass_queue.size() > 0) begin
          drive_valid = 1;
          drive_pass = 1;
          drive_frame = pass_queue.pop_front();
        end
      end
    endfunction
  endclass

  // literal sets: what the bench means to load, and what the engine holds as far as the bench wrote it

  class literal_set;
    bit [23:0] want_class[256];
    bit [511:0] want_row[4][64];
    bit [4:0] want_segment[4][64];
    int next_class[4];
    bit [23:0] held_class[256];
    bit [511:0] held_row[4][64];
    bit [4:0] held_segment[4][64];
    bit [31:0] held_stage[4][8];

    function new();
      clear();
      held_after_reset();
    endfunction

    function void clear();
      for (int b = 0; b < 256; b++)
        want_class[b] = 0;
      for (int t = 0; t < 4; t++) begin
        for (int c = 0; c < 64; c++)
          want_row[t][c] = 0;
        for (int s = 0; s < 64; s++)
          want_segment[t][s] = 0;
        next_class[t] = 1 + 17 * t;
      end
    endfunction

    function int class_of(int t, byte unsigned value);
      int code;
      code = want_class[value][6*t +: 6];
      if (code == 0) begin
        code = next_class[t];
        next_class[t] = next_class[t] == 63 ? 1 : next_class[t] + 1;
        want_class[value][6*t +: 6] = code;
      end
      return code;
    endfunction

    // a literal from its first segment on, numbered by its last segment
    function int add(int t, int first_segment, string text);
      int length;
      int last_segment;
      length = text.len();
      for (int j = 0; j < length; j++)
        want_row[t][class_of(t, text[j])][8*first_segment + j] = 1;
      last_segment = first_segment + (length - 1) / 8;
      for (int s = first_segment; s <= last_segment; s++)
        want_segment[t][s] = {4'd0, s != first_segment};
      want_segment[t][last_segment] = {3'((length - 1) % 8), 1'b1, last_segment != first_segment};
      return 64 * t + last_segment;
    endfunction

    // literals of A to H packed through every tile, some chained over several segments
    function void random_fill(ref string chosen[$]);
      clear();
      chosen.delete();
      for (int t = 0; t < 4; t++) begin
        int s;
        s = tb_random::below(2);
        while (s < 64) begin
          int length;
          string text;
          length = tb_random::chance(10) ? 1 : (tb_random::chance(25) ? 9 + tb_random::below(16) : 2 + tb_random::below(7));
          if (s + (length + 7) / 8 > 64)
            break;
          text = "";
          for (int j = 0; j < length; j++)
            text = $sformatf("%s%c", text, 8'h41 + tb_random::below(8));
          void'(add(t, s, text));
          chosen.push_back(text);
          s += (length + 7) / 8 + (tb_random::chance(15) ? 1 : 0);
        end
      end
    endfunction

    // a tile packed with literals of one length, chained where longer than a segment
    function void fill_tile(int t, int length, ref string chosen[$]);
      int s;
      s = 0;
      while (s < 64) begin
        string text;
        int size;
        size = s + (length + 7) / 8 > 64 ? 8 * (64 - s) : length;
        text = "";
        for (int j = 0; j < size; j++)
          text = $sformatf("%s%c", text, 8'h41 + tb_random::below(16));
        void'(add(t, s, text));
        chosen.push_back(text);
        s += (size + 7) / 8;
      end
    endfunction

    // one more byte accepted at a position
    function void add_choice(int t, int position, byte unsigned value);
      want_row[t][class_of(t, value)][position] = 1;
    endfunction

    // first segments of literals one to five segments long
    // the result is an output, because a 64-bit return value built in this loop comes back as 0 in Verilator 5.046
    function void random_starts(output bit [63:0] starts);
      int s;
      starts = 0;
      s = 0;
      while (s < 64) begin
        starts[s] = 1;
        s += 1 + tb_random::below(5);
      end
    endfunction

    // a literal from each start to the next, with a random end offset and a second byte at a few positions
    function void random_layout(int t, bit [63:0] starts, string alphabet, ref string chosen[$]);
      int s;
      s = 0;
      while (s < 64) begin
        int next;
        int length;
        string text;
        next = s + 1;
        while (next < 64 && !starts[next])
          next++;
        length = 8 * (next - s - 1) + 1 + tb_random::below(8);
        // one-byte literals hit nearly every beat of such text, so most become longer
        if (length < 3 && tb_random::chance(80))
          length = 3 + tb_random::below(6);
        text = "";
        for (int j = 0; j < length; j++)
          text = $sformatf("%s%c", text, alphabet[tb_random::below(alphabet.len())]);
        void'(add(t, s, text));
        for (int j = 0; j < length; j++)
          if (tb_random::chance(8))
            add_choice(t, 8 * s + j, alphabet[tb_random::below(alphabet.len())]);
        chosen.push_back(text);
        s = next;
      end
    endfunction

    function void share_class(int t, byte unsigned value, byte unsigned other);
      want_class[value][6*t +: 6] = class_of(t, other);
    endfunction

    // every bit of every row, so that a row which a later clear misses shows in matching
    function void fill_rows();
      for (int t = 0; t < 4; t++)
        for (int c = 0; c < 64; c++)
          want_row[t][c] = '1;
    endfunction

    function void remove(int t, int first_segment, int segments);
      for (int c = 0; c < 64; c++)
        for (int p = 8 * first_segment; p < 8 * (first_segment + segments); p++)
          want_row[t][c][p] = 0;
      for (int s = first_segment; s < first_segment + segments; s++)
        want_segment[t][s] = 0;
    endfunction

    // the clear also zeroes the staging words
    function void held_cleared();
      for (int b = 0; b < 256; b++)
        held_class[b] = 0;
      for (int t = 0; t < 4; t++) begin
        for (int w = 0; w < 8; w++)
          held_stage[t][w] = 0;
        for (int c = 0; c < 64; c++)
          held_row[t][c] = 0;
        for (int s = 0; s < 64; s++)
          held_segment[t][s] = 0;
      end
    endfunction

    function void held_after_reset();
      held_cleared();
    endfunction

    // writes every difference between the wanted and the held contents
    function void load(ring_master master);
      for (int b = 0; b < 256; b++)
        if (want_class[b] != held_class[b]) begin
          master.write(ADDR_CLASS + 16'(b), {8'd0, want_class[b]});
          held_class[b] = want_class[b];
        end
      for (int t = 0; t < 4; t++) begin
        bit [15:0] base;
        base = ADDR_TILE + 16'(t * 256);
        for (int half = 0; half < 2; half++)
          for (int c = 0; c < 64; c++)
            if (want_row[t][c][256*half +: 256] != held_row[t][c][256*half +: 256]) begin
              for (int w = 0; w < 8; w++)
                if (held_stage[t][w] != want_row[t][c][256*half + 32*w +: 32]) begin
                  held_stage[t][w] = want_row[t][c][256*half + 32*w +: 32];
                  master.write(base + 16'(w), held_stage[t][w]);
                end
              master.write(base + 16'h08, 32'(64 * half + c));
              held_row[t][c][256*half +: 256] = want_row[t][c][256*half +: 256];
            end
        for (int s = 0; s < 64; s++)
          if (want_segment[t][s] != held_segment[t][s]) begin
            master.write(base + 16'h40 + 16'(s), {27'd0, want_segment[t][s]});
            held_segment[t][s] = want_segment[t][s];
          end
      end
    endfunction
  endclass

  // text beats waiting for the source

  typedef struct {
    bit [63:0] data;
    bit [7:0] keep;
    bit last;
    bit measure;
    bit probe;
  } beat_t;

  class text_source;
    beat_t beats[$];
    string phrases[$];

    function byte unsigned filler();
      int pick;
      pick = tb_random::below(30);
      return pick < 26 ? 8'h61 + pick : (pick < 29 ? 8'h20 : 8'h2E);
    endfunction

    function byte unsigned noise();
      return 8'h21 + tb_random::below(94);
    endfunction

    // no literal set gives these bytes a class
    function byte unsigned junk();
      return 8'h80 + tb_random::below(128);
    endfunction

    function void beat(bit [63:0] data, bit [7:0] keep, bit last, bit probe = 0, bit measure = 0);
      beat_t item;
      item.data = data;
      item.keep = keep;
      item.last = last;
      item.measure = measure;
      item.probe = probe;
      beats.push_back(item);
    endfunction

    function void string_beat(string text, bit [7:0] keep, bit last, bit probe = 0);
      bit [63:0] data;
      data = 0;
      for (int i = 0; i < 8 && i < text.len(); i++)
        data[8*i +: 8] = text[i];
      beat(data, keep, last, probe);
    endfunction

    // packs bytes into beats, with noise in the null lanes of a sparse beat
    function void bytes(ref byte unsigned text[$], input bit last, input int sparse_percent, input bit measure = 0);
      int index;
      index = 0;
      do begin
        bit [63:0] data;
        bit [7:0] keep;
        data = 0;
        keep = 0;
        for (int k = 0; k < 8; k++) begin
          if (index < text.size() && !tb_random::chance(sparse_percent)) begin
            keep[k] = 1;
            data[8*k +: 8] = text[index];
            index++;
          end else begin
            data[8*k +: 8] = noise();
          end
        end
        beat(data, keep, last && index >= text.size(), 0, measure);
      end while (index < text.size());
    endfunction

    function void append(ref byte unsigned text[$], input string value);
      for (int i = 0; i < value.len(); i++)
        text.push_back(value[i]);
    endfunction

    function void append_filler(ref byte unsigned text[$], input int count);
      for (int i = 0; i < count; i++)
        text.push_back(filler());
    endfunction

    // filler, then the literal with its last byte in the given lane of a full beat
    function void place(ref byte unsigned text[$], input string literal, input int lane);
      append_filler(text, (lane - (text.size() + literal.len() - 1) % 8 + 16) % 8 + 8 * tb_random::below(2));
      append(text, literal);
    endfunction

    // every literal once with its last byte in each lane, a few to a record
    function void every_lane(ref string chosen[$], input int sparse_percent);
      byte unsigned text[$];
      foreach (chosen[i])
        for (int lane = 0; lane < 8; lane++) begin
          place(text, chosen[i], (lane + i) % 8);
          if (text.size() > 200 || (i == chosen.size() - 1 && lane == 7)) begin
            bytes(text, 1, tb_random::chance(25) ? sparse_percent : 0);
            text.delete();
          end
        end
    endfunction

    // the given valid bytes in random lanes, noise in the others
    function void scattered(ref byte unsigned valid[$], input bit last);
      bit [63:0] data;
      bit [7:0] keep;
      int index;
      keep = 0;
      while ($countones(keep) < valid.size())
        keep[tb_random::below(8)] = 1;
      data = 0;
      index = 0;
      for (int k = 0; k < 8; k++) begin
        if (keep[k]) begin
          data[8*k +: 8] = valid[index];
          index++;
        end else begin
          data[8*k +: 8] = noise();
        end
      end
      beat(data, keep, last);
    endfunction

    // the literal cut before byte `cut`: the first part ends in packed slot `slot` of a beat
    // that junk fills up (and a whole junk beat follows slot 7), and the rest opens the next
    // beat, so no hit may follow
    function void split(string literal, int cut, int slot, int sparse_percent);
      byte unsigned text[$];
      byte unsigned valid[$];
      int ahead;
      int count;
      ahead = cut > slot + 1 ? cut - slot - 1 : 0;
      for (int j = 0; j < ahead; j++)
        text.push_back(literal[j]);
      if (ahead > 0)
        bytes(text, 0, sparse_percent);
      for (int j = cut; j < slot + 1; j++)
        valid.push_back(junk());
      for (int j = ahead; j < cut; j++)
        valid.push_back(literal[j]);
      count = slot == 7 ? 8 : slot + 2 + tb_random::below(7 - slot);
      while (valid.size() < count)
        valid.push_back(junk());
      scattered(valid, 0);
      if (slot == 7) begin
        valid.delete();
        repeat (1 + tb_random::below(8))
          valid.push_back(junk());
        scattered(valid, 0);
      end
      text.delete();
      for (int j = cut; j < literal.len(); j++)
        text.push_back(literal[j]);
      repeat (1 + tb_random::below(4))
        text.push_back(junk());
      bytes(text, 0, sparse_percent);
    endfunction

    // every cut of every literal, with the first part ending in each slot in turn
    function void every_cut(ref string chosen[$], input int sparse_percent);
      int count;
      count = 0;
      foreach (chosen[i]) begin
        int turn;
        turn = tb_random::below(8);
        for (int cut = 1; cut < chosen[i].len(); cut++) begin
          split(chosen[i], cut, (cut - 1 + turn) % 8, tb_random::chance(30) ? sparse_percent : 0);
          count++;
          if (count % 6 == 0) begin
            byte unsigned valid[$];
            repeat (tb_random::below(3))
              valid.push_back(junk());
            scattered(valid, 1);
          end
        end
      end
      beat(0, 8'h00, 1);
    endfunction

    // records of literal pieces and the literals' own bytes, some in lower case
    function void mixed_records(int count, int min_bytes, int max_bytes, string alphabet, int sparse_percent);
      for (int r = 0; r < count; r++) begin
        byte unsigned text[$];
        int length;
        length = min_bytes + tb_random::below(max_bytes - min_bytes + 1);
        while (text.size() < length) begin
          int pick;
          pick = tb_random::below(100);
          if (pick < 45 && phrases.size() > 0) begin
            append(text, phrases[tb_random::below(phrases.size())]);
          end else if (pick < 75) begin
            repeat (1 + tb_random::below(6))
              text.push_back(alphabet[tb_random::below(alphabet.len())]);
          end else if (pick < 90) begin
            repeat (1 + tb_random::below(4))
              text.push_back(alphabet[tb_random::below(alphabet.len())] | 8'h20);
          end else begin
            text.push_back(tb_random::chance(50) ? 8'h20 : junk());
          end
        end
        bytes(text, 1, tb_random::chance(40) ? sparse_percent : 0);
      end
    endfunction

    // random letters in full beats, beats with a null lane or two, and beats with one lane or the upper lanes alone
    function void lane_beats(int count, string alphabet);
      for (int i = 0; i < count; i++) begin
        bit [63:0] data;
        bit [7:0] keep;
        case (tb_random::below(5))
          0: keep = 8'(tb_random::next());
          1: keep = 8'd1 << tb_random::below(8);
          2: keep = (8'(tb_random::next()) & 8'hF0) | (8'd1 << (4 + tb_random::below(4)));
          3: keep = 8'hFF;
          default: keep = ~((8'd1 << tb_random::below(8)) | (8'd1 << tb_random::below(8)));
        endcase
        for (int k = 0; k < 8; k++)
          data[8*k +: 8] = alphabet[tb_random::below(alphabet.len())];
        beat(data, keep, i == count - 1 || tb_random::chance(10));
      end
    endfunction

    // log lines with bursts of hits
    function void record_text(ref byte unsigned text[$], input int length, input int phrase_percent);
      while (text.size() < length) begin
        if (phrases.size() > 0 && tb_random::chance(phrase_percent))
          append(text, phrases[tb_random::below(phrases.size())]);
        else
          append_filler(text, 1 + tb_random::below(12));
      end
    endfunction

    function void records(int count, int min_bytes, int max_bytes, int phrase_percent, int sparse_percent, bit measure = 0);
      for (int r = 0; r < count; r++) begin
        byte unsigned text[$];
        record_text(text, min_bytes + tb_random::below(max_bytes - min_bytes + 1), phrase_percent);
        bytes(text, 1, sparse_percent, measure);
      end
    endfunction
  endclass

endpackage
