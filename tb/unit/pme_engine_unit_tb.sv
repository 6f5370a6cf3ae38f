`timescale 1ps / 1ps

module pme_engine_unit_tb;

  localparam int CLK_PERIOD = 900;
  localparam int RING_PERIOD = 5000;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] RECORD = 16'h2000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [55:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [55:0] ring_out_data;
  logic [20:0] scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;

  // +ring_phase moves the ring clock against the core clock
  initial begin
    int phase;
    if (!$value$plusargs("ring_phase=%d", phase)) begin
      phase = 1234;
    end
    #(phase);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  pme_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  function automatic logic [55:0] make_frame(logic [3:0] hop, logic [1:0] kind, logic refused, logic restart,
                                             logic [15:0] address, logic [31:0] data);
    return {hop, kind, refused, restart, address, data};
  endfunction

  // text source and event sink
  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
  } beat_t;

  beat_t text_queue[$];
  logic [64:0] words[$];
  int beats_accepted = 0;

  always @(negedge clk) begin
    if (!s_axis_tvalid && text_queue.size() > 0) begin
      s_axis_tdata <= text_queue[0].data;
      s_axis_tkeep <= text_queue[0].keep;
      s_axis_tlast <= text_queue[0].last;
      s_axis_tvalid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(text_queue.pop_front());
      beats_accepted++;
      s_axis_tvalid <= 1'b0;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      words.push_back({m_axis_tuser, m_axis_tdata});
    end
  end

  // ports that must be quiet from the fourth clk edge after rst_n falls
  int core_reset_edges;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if ($time > CLK_PERIOD && !rst_n && core_reset_edges >= 4 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      $error("text ports active during core reset at %0t", $time);
      errors++;
    end
  end

  // no control output is unknown once the first reset has been released
  always @(posedge clk) begin
    if ($time > 100000 && $isunknown({s_axis_tready, m_axis_tvalid, ring_out_valid, scan_out})) begin
      $error("unknown control output at %0t", $time);
      errors++;
    end
  end

  // ring output quiet from the second ring_clk edge after ring_rst_n falls until it rises
  // the output is read before the edge updates it, so the edge after the rise checks the cycle across the rise
  int ring_reset_edges;

  always @(posedge ring_clk) begin
    if ($time > 20000 && ring_reset_edges >= 2 && ring_out_valid !== 1'b0) begin
      $error("ring_out_valid high during ring reset at %0t", $time);
      errors++;
    end
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // ring master: slots are driven after the falling edge and results come back two edges later
  typedef enum {RESULT_EMPTY, RESULT_TAKEN, RESULT_REFUSED, RESULT_PASSED} result_t;

  logic slot_valid[2];
  logic [55:0] slot_frame[2];
  int slot_id[2];
  logic slot_core_reset[2];
  logic [2:0] ring_reset_history = '1;
  logic ring_reset_fell = 1'b0;
  result_t results[int];
  logic [15:0] outstanding_address[$];
  logic [32:0] responses[$];
  int next_id = 0;
  int current_id = -1;

  always @(negedge ring_rst_n) begin
    ring_reset_fell = 1'b1;
  end

  always @(posedge ring_clk) begin
    logic [55:0] frame;
    logic [55:0] expected;
    logic request;

    ring_reset_history = {ring_reset_history[1:0], ring_reset_fell || !ring_rst_n};
    ring_reset_fell = 1'b0;
    frame = slot_frame[1];
    request = slot_valid[1] && !frame[51] && !frame[49];

    // frames that meet a ring reset are lost
    if (ring_reset_history != '0) begin
    end else if (!slot_valid[1] || (request && frame[55:52] == 4'd0)) begin
      if (slot_valid[1] && ring_out_valid && ring_out_data == {frame[55:50], 1'b1, frame[48:0]}) begin
        results[slot_id[1]] = RESULT_REFUSED;
      end else begin
        if (slot_valid[1]) begin
          results[slot_id[1]] = RESULT_TAKEN;
          if (slot_core_reset[1]) begin
            $error("request %h taken during core reset", frame);
            errors++;
          end
          if (frame[50]) begin
            outstanding_address.push_back(frame[47:32]);
            if (outstanding_address.size() > 1) begin
              $error("two reads taken without a response");
              errors++;
            end
          end
        end
        if (ring_out_valid) begin
          if (ring_out_data[55:50] != {4'd0, KIND_RESPONSE} || ring_out_data[48]) begin
            $error("unexpected frame %h in a free slot", ring_out_data);
            errors++;
          end else if (outstanding_address.size() == 0) begin
            $error("response %h without a read", ring_out_data);
            errors++;
          end else begin
            if (ring_out_data[47:32] != outstanding_address[0]) begin
              $error("response address %h, read %h", ring_out_data[47:32], outstanding_address[0]);
              errors++;
            end
            void'(outstanding_address.pop_front());
            responses.push_back({ring_out_data[49], ring_out_data[31:0]});
          end
        end
      end
    end else begin
      expected = request ? {frame[55:52] - 4'd1, frame[51:0]} : frame;
      if (!ring_out_valid || ring_out_data != expected) begin
        $error("frame %h came out as %b %h", frame, ring_out_valid, ring_out_data);
        errors++;
      end
      results[slot_id[1]] = RESULT_PASSED;
    end

    slot_valid[1] = slot_valid[0];
    slot_frame[1] = slot_frame[0];
    slot_id[1] = slot_id[0];
    slot_core_reset[1] = slot_core_reset[0];
    slot_valid[0] = ring_in_valid;
    slot_frame[0] = ring_in_data;
    slot_id[0] = current_id;
    slot_core_reset[0] = !rst_n;
    current_id = -1;
    ring_in_valid <= 1'b0;
  end

  task automatic drive_slot(input logic valid, input logic [55:0] frame, output int id);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = frame;
    id = next_id;
    current_id = next_id;
    next_id++;
  endtask

  task automatic wait_result(input int id, output result_t result);
    while (!results.exists(id)) begin
      @(posedge ring_clk);
      #1;
    end
    result = results[id];
  endtask

  task automatic idle_slots(input int count);
    int id;
    repeat (count) begin
      drive_slot(1'b0, '0, id);
    end
  endtask

  // sends frames in consecutive slots and resends from the first refused one, with restart, until all are taken
  task automatic burst(input logic [55:0] frames[$], input int gap);
    int ids[$];
    int first;
    int id;
    logic resend;
    result_t result;

    first = 0;
    resend = 1'b0;
    while (first < frames.size()) begin
      ids = {};
      for (int index = first; index < frames.size(); index++) begin
        logic [55:0] frame;
        frame = frames[index];
        if (resend) begin
          frame[48] = index == first;
        end
        drive_slot(1'b1, frame, id);
        ids.push_back(id);
      end
      idle_slots(1);
      first = frames.size();
      foreach (ids[index]) begin
        wait_result(ids[index], result);
        if (result == RESULT_REFUSED && first == frames.size()) begin
          first = first - ids.size() + index;
        end
      end
      if (first < frames.size()) begin
        resend = 1'b1;
        idle_slots(gap);
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frames[$];
    frames = {make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, address, data)};
    burst(frames, 2);
  endtask

  task automatic read_register(input logic [15:0] address, output logic refused, output logic [31:0] data);
    logic [55:0] frames[$];
    frames = {make_frame(4'd0, KIND_READ, 1'b0, 1'b0, address, '0)};
    burst(frames, 2);
    while (responses.size() == 0) begin
      idle_slots(1);
    end
    {refused, data} = responses.pop_front();
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic refused;
    logic [31:0] data;
    read_register(address, refused, data);
    if (refused || data !== expected) begin
      $error("%s: read %h gave %b %h, expected %h", what, address, refused, data, expected);
      errors++;
    end
  endtask

  task automatic wait_stopped();
    logic refused;
    logic [31:0] data;
    do begin
      read_register(STATUS, refused, data);
    end while (refused || !data[0]);
  endtask

  function automatic logic [15:0] tile_address(int tile, int offset);
    return 16'h1000 + 16'(tile) * 16'h100 + 16'(offset);
  endfunction

  // engine stopped with a record's hit-vector words stuck behind a stalled sink
  task automatic hold_draining();
    beat_t beat;
    write_register(CTRL, 32'h1);
    @(negedge clk);
    m_axis_tready = 1'b0;
    beat = '{data: 64'h2020202020202020, keep: 8'hFF, last: 1'b1};
    text_queue.push_back(beat);
    wait (text_queue.size() == 0);
    write_register(CTRL, 32'h0);
  endtask

  task automatic release_sink();
    @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (40) @(posedge clk);
    words = {};
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // checks
  task automatic test_pass_through();
    logic [55:0] frames[$];
    int id;
    result_t result;
    $display("pass-through");
    frames = {make_frame(4'd3, KIND_WRITE, 1'b0, 1'b0, 16'h0001, 32'h11111111),
              make_frame(4'd5, KIND_RESPONSE, 1'b0, 1'b0, 16'h0002, 32'h22222222),
              make_frame(4'd0, 2'd3, 1'b0, 1'b0, 16'h0003, 32'h33333333),
              make_frame(4'd0, KIND_WRITE, 1'b1, 1'b0, 16'h0004, 32'h44444444),
              make_frame(4'd1, KIND_READ, 1'b0, 1'b1, 16'h0005, 32'h55555555)};
    foreach (frames[index]) begin
      drive_slot(1'b1, frames[index], id);
    end
    idle_slots(1);
    wait_result(id, result);
    if (result != RESULT_PASSED) begin
      $error("pass-through frame not passed");
      errors++;
    end
  endtask

  task automatic test_registers();
    $display("registers and clear");
    write_register(CTRL, 32'h2);
    expect_register(STATUS, 32'h1, "status after clear");
    write_register(CTRL, 32'h1);
    expect_register(CTRL, 32'h1, "run set");
    write_register(RECORD, 32'h5);
    expect_register(STATUS, 32'h4, "table write dropped while running");
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h0, "error cleared");
    write_register(CTRL, 32'h3);
    expect_register(STATUS, 32'h4, "clear dropped while running");
    write_register(STATUS, 32'h4);
    write_register(CTRL, 32'h0);
    wait_stopped();
    expect_register(16'h0300, 32'h0, "unlisted address");
  endtask

  task automatic test_match();
    beat_t beat;
    $display("one-byte literal");
    write_register(16'h0141, 32'h1);
    write_register(tile_address(0, 0), 32'h1);
    write_register(tile_address(0, 8), 32'h1);
    write_register(tile_address(0, 8'h40), 32'h2);
    write_register(RECORD, 32'h7);
    expect_register(tile_address(0, 8'h40), 32'h2, "segment readback");
    expect_register(RECORD, 32'h7, "record readback");
    words = {};
    write_register(CTRL, 32'h1);
    beat = '{data: 64'h7878787878784178, keep: 8'hFF, last: 1'b1};
    text_queue.push_back(beat);
    repeat (60) @(posedge clk);
    if (words.size() != 5 || words[0] != {1'b0, 8'd0, 32'd7, 24'd1} || words[1] != {1'b1, 64'd1} ||
        words[4] != {1'b1, 64'd0}) begin
      $error("literal event: %0d words, first %h", words.size(), words.size() > 0 ? words[0] : '0);
      errors++;
    end
    write_register(CTRL, 32'h0);
    wait_stopped();
  endtask

  task automatic test_outstanding_read();
    logic [55:0] frames[$];
    logic refused;
    logic [31:0] data;
    int id;
    result_t first_result;
    result_t second_result;
    $display("one outstanding read");
    drive_slot(1'b1, make_frame(4'd0, KIND_READ, 1'b0, 1'b0, STATUS, '0), id);
    drive_slot(1'b1, make_frame(4'd0, KIND_READ, 1'b0, 1'b0, CTRL, '0), id);
    // passing frames keep the slots full, so the response waits for a free one
    repeat (6) begin
      drive_slot(1'b1, make_frame(4'd2, KIND_WRITE, 1'b0, 1'b0, 16'h0000, 32'h0), id);
    end
    idle_slots(4);
    wait_result(id - 7, first_result);
    wait_result(id - 6, second_result);
    if (first_result != RESULT_TAKEN || second_result != RESULT_REFUSED) begin
      $error("second read not refused while the first is outstanding");
      errors++;
    end
    if (responses.size() != 1) begin
      $error("%0d responses for one read", responses.size());
      errors++;
    end
    responses = {};
    // locked: refused without restart, taken with it
    drive_slot(1'b1, make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, tile_address(1, 0), 32'h1), id);
    idle_slots(1);
    wait_result(id, first_result);
    if (first_result != RESULT_REFUSED) begin
      $error("locked station took a request without restart");
      errors++;
    end
    frames = {make_frame(4'd0, KIND_READ, 1'b0, 1'b1, CTRL, '0)};
    burst(frames, 2);
    while (responses.size() == 0) begin
      idle_slots(1);
    end
    {refused, data} = responses.pop_front();
    if (refused || data != 32'h0) begin
      $error("read after restart gave %b %h", refused, data);
      errors++;
    end
  endtask

  task automatic test_queue_full();
    logic [55:0] frames[$];
    int ids[$];
    int id;
    result_t result;
    $display("queue full and refusal lock");
    hold_draining();
    for (int index = 0; index < 12; index++) begin
      drive_slot(1'b1, make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, tile_address(1, index % 8), 32'h100 + index), id);
      ids.push_back(id);
    end
    idle_slots(2);
    foreach (ids[index]) begin
      wait_result(ids[index], result);
      if (result != (index < 8 ? RESULT_TAKEN : RESULT_REFUSED)) begin
        $error("queue full: frame %0d gave %s", index, result.name());
        errors++;
      end
    end
    release_sink();
    drive_slot(1'b1, make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, tile_address(1, 0), 32'h1), id);
    idle_slots(1);
    wait_result(id, result);
    if (result != RESULT_REFUSED) begin
      $error("lock released without restart");
      errors++;
    end
    for (int index = 8; index < 12; index++) begin
      frames.push_back(make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, tile_address(1, index % 8), 32'h100 + index));
    end
    burst(frames, 2);
    for (int word = 0; word < 8; word++) begin
      expect_register(tile_address(1, word), word < 4 ? 32'h108 + word : 32'h100 + word, "posted write order");
    end
  endtask

  task automatic test_lost_read();
    int id;
    logic refused;
    logic [31:0] data;
    $display("read lost to a core reset");
    drive_slot(1'b1, make_frame(4'd0, KIND_READ, 1'b0, 1'b0, CTRL, '0), id);
    @(posedge ring_clk);
    @(posedge clk);
    pulse_core_reset(1);
    while (responses.size() == 0) begin
      idle_slots(1);
    end
    {refused, data} = responses.pop_front();
    if (!refused || data != 32'h0) begin
      $error("lost read answered with %b %h", refused, data);
      errors++;
    end
    expect_register(STATUS, 32'h1, "status after core reset");
  endtask

  task automatic test_core_reset(input int cycles);
    logic [55:0] frames[$];
    beat_t beat;
    int id;
    $display("core reset of %0d cycles with writes in flight", cycles);
    hold_draining();
    // four writes wait at the head, so the queue still has room when the reset comes
    for (int word = 0; word < 4; word++) begin
      frames.push_back(make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, tile_address(2, word), 32'hA0 + word));
    end
    burst(frames, 2);
    frames = {};
    for (int index = 0; index < 10; index++) begin
      frames.push_back(make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, tile_address(3, 0), 32'hC00 + index));
    end
    fork
      burst(frames, 0);
      begin
        repeat (3) @(posedge ring_clk);
        pulse_core_reset(cycles);
        // a beat offered from the first cycle after reset is taken once run is set
        beat = '{data: 64'h2020202020202020, keep: 8'hFF, last: 1'b1};
        text_queue.push_back(beat);
        @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join
    // first frame after the reset: a passing frame and a request
    drive_slot(1'b1, make_frame(4'd1, KIND_WRITE, 1'b0, 1'b0, 16'h0, 32'h0), id);
    words = {};
    write_register(CTRL, 32'h1);
    repeat (60) @(posedge clk);
    if (words.size() != 4 || words[3][64] !== 1'b1) begin
      $error("beat offered after core reset gave %0d words", words.size());
      errors++;
    end
    write_register(CTRL, 32'h0);
    for (int word = 0; word < 8; word++) begin
      expect_register(tile_address(2, word), 32'h0, "queued write replayed after core reset");
    end
    expect_register(tile_address(3, 0), 32'hC09, "last write after core reset");
  endtask

  task automatic test_ring_reset();
    logic [55:0] frames[$];
    beat_t beat;
    int accepted;
    int id;
    $display("ring reset with text flowing");
    write_register(CTRL, 32'h1);
    words = {};
    accepted = beats_accepted;
    beat = '{data: 64'h2020202020202020, keep: 8'hFF, last: 1'b1};
    repeat (200) text_queue.push_back(beat);
    // status writes of 0 change nothing, and the last write is dropped because run is set, which marks it done
    for (int index = 0; index < 5; index++) begin
      frames.push_back(make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, STATUS, 32'h0));
    end
    frames.push_back(make_frame(4'd0, KIND_WRITE, 1'b0, 1'b0, RECORD, 32'h0));
    repeat (2) begin
      drive_slot(1'b1, frames[0], id);
      void'(frames.pop_front());
    end
    @(posedge ring_clk);
    #100;
    ring_rst_n = 1'b0;

    // frames for the next engine in the slots of the reset, which the station drops
    repeat (3) begin
      drive_slot(1'b1, make_frame(4'd1, KIND_WRITE, 1'b0, 1'b0, 16'h0, 32'h1), id);
    end
    @(posedge ring_clk);
    #100;
    ring_rst_n = 1'b1;

    // the slot that the first edge after the reset samples
    drive_slot(1'b1, make_frame(4'd1, KIND_WRITE, 1'b0, 1'b0, 16'h0, 32'h0), id);
    burst(frames, 1);
    wait (text_queue.size() == 0);
    repeat (1000) @(posedge clk);
    if (beats_accepted - accepted != 200 || words.size() != 800) begin
      $error("text during ring reset: %0d beats, %0d words", beats_accepted - accepted, words.size());
      errors++;
    end
    expect_register(CTRL, 32'h1, "run kept over ring reset");
    expect_register(STATUS, 32'h4, "write after ring reset");
    write_register(STATUS, 32'h4);
    write_register(CTRL, 32'h0);
    wait_stopped();
  endtask

  initial begin
    for (int index = 0; index < 2; index++) begin
      slot_valid[index] = 1'b0;
      slot_id[index] = -1;
      slot_core_reset[index] = 1'b0;
    end
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    idle_slots(2);

    test_pass_through();
    test_registers();
    test_match();
    test_outstanding_read();
    test_queue_full();
    test_lost_read();
    test_core_reset(1);
    test_core_reset(5);
    test_core_reset(20);
    test_ring_reset();

    idle_slots(4);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("timeout");
    $finish;
  end

endmodule
