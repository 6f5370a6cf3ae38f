`timescale 1ns / 1ps

module pme_tile_unit_tb;

  localparam int POSITIONS = 512;
  localparam int SEGMENTS = POSITIONS / 8;
  localparam int LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         adv = 1'b0;
  logic [47:0]  cls_code = '0;
  logic         txt_valid = 1'b0;
  logic [7:0]   txt_keep = '0;
  logic         txt_last = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_flush = 1'b0;
  logic         cfg_clear = 1'b0;
  logic [31:0]  cfg_rdata;
  logic         cfg_busy;
  logic [63:0]  hit_found;
  logic [191:0] hit_lane;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  pme_tile dut (
    .clk       (clk),
    .rst       (rst),
    .adv       (adv),
    .cls_code  (cls_code),
    .txt_valid (txt_valid),
    .txt_keep  (txt_keep),
    .txt_last  (txt_last),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_flush (cfg_flush),
    .cfg_clear (cfg_clear),
    .cfg_rdata (cfg_rdata),
    .cfg_busy  (cfg_busy),
    .hit_found (hit_found),
    .hit_lane  (hit_lane),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.45 clk = ~clk;

  // literal set: each position accepts a set of classes
  typedef struct {
    int first_segment;
    int length;
    logic [63:0] accept [$];
  } literal_t;

  literal_t literals [$];
  logic [SEGMENTS-1:0] end_of_literal;
  int literal_at_end [SEGMENTS];
  logic [63:0] history [$];
  int errors = 0;
  int beats = 0;
  int hits_seen = 0;

  typedef struct {
    logic [63:0]  found;
    logic [191:0] lane;
  } result_t;

  result_t expected [$];

  // reference model, by literal and valid byte
  function automatic result_t model_beat(input logic valid, input logic [7:0] keep, input logic last,
                                         input logic [47:0] codes);
    result_t result;
    result.found = '0;
    result.lane = '0;
    if (valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (keep[lane]) begin
          logic [63:0] code_bit;
          code_bit = 64'd1 << codes[6*lane +: 6];
          history.push_back(code_bit);
          foreach (literals[index]) begin
            int segment;
            int length;
            bit match;
            length = literals[index].length;
            segment = literals[index].first_segment + (length - 1) / 8;
            match = history.size() >= length;
            for (int position = 0; position < length && match; position++) begin
              if ((history[history.size() - length + position] & literals[index].accept[position]) == 0) begin
                match = 1'b0;
              end
            end
            if (match && !result.found[segment]) begin
              result.found[segment] = 1'b1;
              result.lane[3*segment +: 3] = 3'(lane);
            end
          end
        end
      end
      if (last) begin
        history.delete();
      end
    end
    return result;
  endfunction

  // configuration access
  task automatic cfg_put(input logic [7:0] address, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic cfg_get(input logic [7:0] address, output logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic cfg_check(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    cfg_get(address, data);
    if (data !== want) begin
      $error("%s: read 0x%02h gave 0x%08h, expected 0x%08h", what, address, data, want);
      errors++;
    end
  endtask

  task automatic run_clear();
    int cycles;
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    @(negedge clk);
    cycles = 0;
    while (cfg_busy === 1'b1) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles < 64 || cycles > 130) begin
      $error("clear took %0d cycles", cycles);
      errors++;
    end
    literals.delete();
    history.delete();
  endtask

  // place a literal from a first segment and write its segment registers
  task automatic add_literal(input int first_segment, input logic [63:0] accept [$]);
    literal_t literal;
    int last_segment;
    literal.first_segment = first_segment;
    literal.length = accept.size();
    literal.accept = accept;
    last_segment = first_segment + (accept.size() - 1) / 8;
    for (int segment = first_segment; segment <= last_segment; segment++) begin
      logic [31:0] value;
      value = '0;
      value[0] = segment != first_segment;
      if (segment == last_segment) begin
        value[1] = 1'b1;
        value[4:2] = 3'((accept.size() - 1) % 8);
      end
      cfg_put(8'(64 + segment), value);
    end
    literals.push_back(literal);
  endtask

  // write every table row that has a bit set
  task automatic load_tables();
    for (int half = 0; half < 2; half++) begin
      for (int code = 0; code < 64; code++) begin
        logic [255:0] row;
        row = '0;
        foreach (literals[index]) begin
          for (int position = 0; position < literals[index].length; position++) begin
            int bit_index;
            bit_index = 8 * literals[index].first_segment + position - 256 * half;
            if (bit_index >= 0 && bit_index < 256 && literals[index].accept[position][code]) begin
              row[bit_index] = 1'b1;
            end
          end
        end
        if (row != 0) begin
          for (int word = 0; word < 8; word++) begin
            cfg_put(8'(word), row[32*word +: 32]);
          end
          cfg_put(8'h08, {25'd0, 1'(half), 6'(code)});
        end
      end
    end
  endtask

  // one cycle of text; checks the beat that leaves stage 7
  task automatic cycle(input logic advance, input logic valid, input logic [7:0] keep, input logic last,
                       input logic [47:0] codes);
    adv = advance;
    txt_valid = valid;
    txt_keep = keep;
    txt_last = last;
    cls_code = codes;
    if (advance) begin
      result_t want;
      want = expected.pop_front();
      if (hit_found !== want.found || hit_lane !== want.lane) begin
        $error("beat %0d: hit_found %h lane %h, expected %h lane %h", beats, hit_found, hit_lane,
               want.found, want.lane);
        errors++;
      end
      hits_seen += $countones(hit_found);
      expected.push_back(model_beat(valid, keep, last, codes));
      beats++;
    end
    @(negedge clk);
    adv = 1'b0;
  endtask

  task automatic drain();
    for (int index = 0; index < LATENCY + 1; index++) begin
      cycle(1'b1, 1'b0, 8'h00, 1'b0, '0);
    end
  endtask

  task automatic restart_model();
    result_t idle;
    idle.found = '0;
    idle.lane = '0;
    expected.delete();
    for (int index = 0; index < LATENCY; index++) begin
      expected.push_back(idle);
    end
  endtask

  function automatic logic [47:0] pack(input int codes [8]);
    logic [47:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[6*lane +: 6] = 6'(codes[lane]);
    end
    return value;
  endfunction

  function automatic logic [63:0] one(input int code);
    return 64'd1 << code;
  endfunction

  // random text with literals planted in it
  int pending [$];

  function automatic int next_code();
    if (pending.size() == 0) begin
      if ($urandom_range(0, 9) < 4 && literals.size() > 0) begin
        int index;
        index = $urandom_range(0, literals.size() - 1);
        for (int position = 0; position < literals[index].length; position++) begin
          int code;
          do begin
            code = $urandom_range(0, 63);
          end while (!literals[index].accept[position][code]);
          pending.push_back(code);
        end
      end else begin
        int count;
        count = $urandom_range(1, 6);
        for (int index = 0; index < count; index++) begin
          pending.push_back($urandom_range(0, 7));
        end
      end
    end
    return pending.pop_front();
  endfunction

  task automatic random_text(input int count);
    for (int index = 0; index < count; index++) begin
      logic advance;
      logic valid;
      logic [7:0] keep;
      logic last;
      logic [47:0] codes;
      advance = $urandom_range(0, 9) < 8;
      valid = $urandom_range(0, 9) < 9;
      keep = $urandom_range(0, 9) < 6 ? 8'hFF : 8'($urandom_range(0, 255));
      last = $urandom_range(0, 29) == 0;
      codes = {$urandom, $urandom};
      for (int lane = 0; lane < 8; lane++) begin
        if (valid && keep[lane] && advance) begin
          codes[6*lane +: 6] = 6'(next_code());
        end
      end
      cycle(advance, valid, keep, last, codes);
    end
  endtask

  initial begin
    logic [31:0] data;
    int codes [8];
    logic [63:0] accept [$];

    // reset and register file
    restart_model();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (cfg_busy !== 1'b0 || hit_found !== '0 || hit_lane !== '0 || scan_out !== '0) begin
      $error("outputs not idle after reset");
      errors++;
    end
    run_clear();
    cfg_put(8'h03, 32'hDEAD_BEEF);
    cfg_check(8'h03, 32'hDEAD_BEEF, "staging word");
    cfg_check(8'h02, 32'h0000_0000, "staging word");
    cfg_put(8'h45, 32'hFFFF_FFFF);
    cfg_check(8'h45, 32'h0000_001F, "segment register");
    cfg_put(8'h90, 32'h1234_5678);
    cfg_check(8'h90, 32'h0, "reserved offset");
    cfg_check(8'h08, 32'h0, "table offset");
    cfg_check(8'h20, 32'h0, "unlisted offset");
    cfg_put(8'h08, 32'h0000_0005);
    cfg_put(8'h03, 32'h0);
    cfg_put(8'h08, 32'h0000_0045);
    cfg_check(8'h03, 32'h0, "staging word after table write");
    cfg_put(8'h07, 32'h8000_0001);
    run_clear();
    cfg_check(8'h45, 32'h0, "segment register after clear");
    cfg_check(8'h07, 32'h0, "staging word after clear");

    // literals: 8 bytes, 20 bytes over three segments, short ones, one over the
    // table halves, a position accepting two classes, and a duplicate
    accept = '{one(1), one(2), one(3), one(4), one(5), one(6), one(7), one(8)};
    add_literal(0, accept);
    accept.delete();
    for (int index = 0; index < 20; index++) begin
      accept.push_back(one(10 + index % 5));
    end
    add_literal(1, accept);
    accept = '{one(20), one(21), one(22), one(23), one(24)};
    add_literal(4, accept);
    accept = '{one(7)};
    add_literal(5, accept);
    accept = '{one(3), one(3)};
    add_literal(6, accept);
    accept = '{one(1), one(2), one(3), one(4), one(5), one(6), one(7), one(8)};
    add_literal(7, accept);
    accept = '{one(30) | one(31), one(32), one(33)};
    add_literal(10, accept);
    accept.delete();
    for (int index = 0; index < 12; index++) begin
      accept.push_back(one(40 + index));
    end
    add_literal(31, accept);
    accept = '{one(60), one(61), one(62)};
    add_literal(63, accept);
    load_tables();

    // 8-byte literal in one beat
    codes = '{1, 2, 3, 4, 5, 6, 7, 8};
    cycle(1'b1, 1'b1, 8'hFF, 1'b1, pack(codes));

    // 20-byte literal over three beats, with null lanes and a stall inside
    codes = '{0, 0, 0, 10, 11, 12, 13, 14};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));
    codes = '{10, 11, 50, 12, 13, 14, 10, 11};
    cycle(1'b1, 1'b1, 8'hFB, 1'b0, pack(codes));
    cycle(1'b0, 1'b1, 8'hFF, 1'b0, '1);
    cycle(1'b1, 1'b0, 8'hFF, 1'b0, '1);
    codes = '{12, 13, 14, 10, 11, 12, 13, 14};
    cycle(1'b1, 1'b1, 8'h7F, 1'b0, pack(codes));
    codes = '{50, 50, 50, 50, 50, 50, 50, 10};
    cycle(1'b1, 1'b1, 8'h80, 1'b0, pack(codes));

    // 8-byte literal over a beat boundary
    codes = '{0, 0, 0, 0, 0, 1, 2, 3};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));
    codes = '{4, 5, 6, 7, 8, 0, 0, 0};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));

    // a record end cuts the literal
    codes = '{0, 0, 0, 0, 1, 2, 3, 4};
    cycle(1'b1, 1'b1, 8'hFF, 1'b1, pack(codes));
    codes = '{5, 6, 7, 8, 0, 0, 0, 0};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));

    // an empty tlast beat ends the record too
    codes = '{0, 0, 0, 0, 1, 2, 3, 4};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));
    cycle(1'b1, 1'b1, 8'h00, 1'b1, '1);
    codes = '{5, 6, 7, 8, 0, 0, 0, 0};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));

    // flush between two halves of a match
    codes = '{0, 0, 0, 0, 1, 2, 3, 4};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));
    drain();
    cfg_flush = 1'b1;
    @(negedge clk);
    cfg_flush = 1'b0;
    history.delete();
    codes = '{5, 6, 7, 8, 0, 0, 0, 0};
    cycle(1'b1, 1'b1, 8'hFF, 1'b0, pack(codes));
    drain();

    // random text
    random_text(4000);
    drain();

    // reset in mid-traffic, then reload the segments only
    random_text(20);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    restart_model();
    history.delete();
    pending.delete();
    cfg_check(8'h40, 32'h0, "segment register after reset");
    cfg_check(8'h03, 32'h0, "staging word after reset");
    begin
      literal_t saved [$];
      saved = literals;
      literals.delete();
      random_text(30);
      drain();
      foreach (saved[index]) begin
        add_literal(saved[index].first_segment, saved[index].accept);
      end
    end
    cfg_flush = 1'b1;
    @(negedge clk);
    cfg_flush = 1'b0;
    history.delete();
    pending.delete();
    random_text(2000);
    drain();

    // a one-byte literal in every segment, each hit by the first valid byte of a beat in every lane
    run_clear();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      accept = '{one(segment)};
      add_literal(segment, accept);
    end
    load_tables();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [7:0] keep;
        logic [47:0] random_codes;
        keep = (8'($urandom) & ~((8'd2 << lane) - 8'd1)) | (8'd1 << lane);
        random_codes = {$urandom, $urandom};
        random_codes[6*lane +: 6] = 6'(segment);
        cycle(1'b1, 1'b1, keep, 1'b0, random_codes);
      end
    end
    drain();

    // clear while text is stopped, then nothing hits
    run_clear();
    random_text(200);
    drain();

    if (hits_seen < 500) begin
      $error("only %0d hits seen", hits_seen);
      errors++;
    end
    $display("beats %0d hits %0d errors %0d", beats, hits_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
