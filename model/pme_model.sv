package pme_model_pkg;

  localparam int TILES = 4;
  localparam int POSITIONS = 512;
  localparam int SEGMENTS = POSITIONS / 8;
  localparam int LITERALS = TILES * SEGMENTS;
  localparam bit [23:0] OFFSET_MAX = 24'hFF_FFFF;

  // register word addresses
  localparam bit [15:0] ADDR_CTRL = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0001;
  localparam bit [15:0] ADDR_CLASS = 16'h0100;
  localparam bit [15:0] ADDR_TILE = 16'h1000;
  localparam bit [15:0] ADDR_RECORD = 16'h2000;

  typedef enum int {
    OP_CLASS,
    OP_TABLE,
    OP_SEGMENT,
    OP_RECORD,
    OP_CLEAR
  } op_kind_t;

  typedef struct {
    op_kind_t kind;
    int tile;
    int index;
    bit [31:0] data;
    bit [255:0] row;
  } op_t;

  // output word: {tuser, tlast, tdata}
  typedef bit [65:0] word_t;

  class pme_model;

    // register view, in the order the ring delivers frames
    bit run;
    bit error;
    bit [31:0] stage[TILES][8];
    bit [4:0] segment[TILES][SEGMENTS];
    bit record_pending;
    bit [31:0] record_written;

    // table writes that wait for the engine to stop
    op_t pending[$];

    // matching engine
    bit [23:0] class_map[256];
    bit [POSITIONS-1:0] table_row[TILES][64];
    bit [4:0] engine_segment[TILES][SEGMENTS];
    bit [POSITIONS-1:0] start_mask[TILES];
    bit [POSITIONS-1:0] link_mask[TILES];
    bit [POSITIONS-1:0] end_mask[TILES];
    bit [POSITIONS-1:0] state[TILES];
    bit [LITERALS-1:0] hit_vector;
    bit [31:0] record;
    bit [31:0] byte_count;
    bit tables_known;

    word_t expected[$];
    int beats;
    int records;
    int events;
    int unknown_table_beats;

    function new();
      core_reset();
      beats = 0;
      records = 0;
      events = 0;
      unknown_table_beats = 0;
    endfunction

    // registers return to reset values, the class map and tables become unknown
    function void core_reset();
      run = 0;
      error = 0;
      record_pending = 0;
      record_written = 0;
      pending.delete();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < 8; w++)
          stage[t][w] = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
          segment[t][s] = 0;
          engine_segment[t][s] = 0;
        end
        state[t] = 0;
      end
      apply_segments();
      hit_vector = 0;
      record = 0;
      byte_count = 0;
      tables_known = 0;
      expected.delete();
    endfunction

    function void update_masks();
      for (int t = 0; t < TILES; t++) begin
        start_mask[t] = 0;
        link_mask[t] = 0;
        end_mask[t] = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
          bit chain;
          chain = segment_chain(t, s);
          for (int i = 1; i < 8; i++)
            link_mask[t][8*s+i] = 1;
          link_mask[t][8*s] = chain;
          start_mask[t][8*s] = !chain;
        end
      end
    endfunction

    function bit segment_chain(int t, int s);
      return s != 0 && engine_segment[t][s][0];
    endfunction

    function void apply_segments();
      update_masks();
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < SEGMENTS; s++)
          if (engine_segment[t][s][1])
            end_mask[t][8*s + engine_segment[t][s][4:2]] = 1;
    endfunction

    function bit is_table_write(bit [15:0] address);
      if (address >= ADDR_CLASS && address < ADDR_CLASS + 16'h100)
        return 1;
      if (address == ADDR_RECORD)
        return 1;
      if (address >= ADDR_TILE && address < ADDR_TILE + 16'h400) begin
        bit [7:0] offset;
        offset = address[7:0];
        return offset <= 8'h08 || (offset >= 8'h40 && offset < 8'h80);
      end
      return 0;
    endfunction

    // a write frame taken by the station, in ring order
    function void write(bit [15:0] address, bit [31:0] data);
      if (address == ADDR_CTRL) begin
        if (data[0]) begin
          apply_pending();
          run = 1;
          if (data[1])
            error = 1;
        end else begin
          run = 0;
          if (data[1]) begin
            op_t op;
            op.kind = OP_CLEAR;
            pending.push_back(op);
            for (int t = 0; t < TILES; t++) begin
              for (int w = 0; w < 8; w++)
                stage[t][w] = 0;
              for (int s = 0; s < SEGMENTS; s++)
                segment[t][s] = 0;
            end
          end
        end
        return;
      end
      if (address == ADDR_STATUS) begin
        if (data[2])
          error = 0;
        return;
      end
      if (!is_table_write(address))
        return;
      if (run) begin
        error = 1;
        return;
      end
      begin
        op_t op;
        op.data = data;
        op.tile = (address - ADDR_TILE) >> 8;
        if (address < ADDR_TILE) begin
          op.kind = OP_CLASS;
          op.index = address[7:0];
          pending.push_back(op);
        end else if (address == ADDR_RECORD) begin
          op.kind = OP_RECORD;
          record_pending = 1;
          record_written = data;
          pending.push_back(op);
        end else if (address[7:0] < 8'h08) begin
          stage[op.tile][address[2:0]] = data;
        end else if (address[7:0] == 8'h08) begin
          op.kind = OP_TABLE;
          op.index = data[6:0];
          for (int w = 0; w < 8; w++)
            op.row[32*w +: 32] = stage[op.tile][w];
          pending.push_back(op);
        end else begin
          op.kind = OP_SEGMENT;
          op.index = address[5:0];
          segment[op.tile][op.index] = data[4:0];
          pending.push_back(op);
        end
      end
    endfunction

    // every op here runs while the engine is stopped, so it lands between two beats
    function void apply_pending();
      bit segments_changed;
      segments_changed = 0;
      while (pending.size() > 0) begin
        op_t op;
        op = pending.pop_front();
        case (op.kind)
          OP_CLASS: class_map[op.index] = op.data[23:0];
          OP_TABLE: begin
            if (op.index[6])
              table_row[op.tile][op.index[5:0]][511:256] = op.row;
            else
              table_row[op.tile][op.index[5:0]][255:0] = op.row;
          end
          OP_SEGMENT: begin
            engine_segment[op.tile][op.index] = op.data[4:0];
            segments_changed = 1;
          end
          OP_RECORD: begin
            record = op.data;
            record_pending = 0;
          end
          OP_CLEAR: begin
            for (int b = 0; b < 256; b++)
              class_map[b] = 0;
            for (int t = 0; t < TILES; t++) begin
              for (int c = 0; c < 64; c++)
                table_row[t][c] = 0;
              for (int s = 0; s < SEGMENTS; s++)
                engine_segment[t][s] = 0;
            end
            segments_changed = 1;
            tables_known = 1;
          end
        endcase
        if (op.kind != OP_RECORD) begin
          for (int t = 0; t < TILES; t++)
            state[t] = 0;
          hit_vector = 0;
        end
      end
      if (segments_changed)
        apply_segments();
    endfunction

    // expected read data and the bits that are determined
    function void read(bit [15:0] address, output bit [31:0] data, output bit [31:0] mask);
      data = 0;
      mask = 32'hFFFF_FFFF;
      if (address == ADDR_CTRL) begin
        data[0] = run;
      end else if (address == ADDR_STATUS) begin
        data[2] = error;
        // stopped and clearing depend on timing unless run is set
        if (!run)
          mask[1:0] = 0;
      end else if (address == ADDR_RECORD) begin
        data = record_pending ? record_written : record;
      end else if (address >= ADDR_TILE && address < ADDR_TILE + 16'h400) begin
        int t;
        t = (address - ADDR_TILE) >> 8;
        if (address[7:0] < 8'h08)
          data = stage[t][address[2:0]];
        else if (address[7:0] >= 8'h40 && address[7:0] < 8'h80)
          data[4:0] = segment[t][address[5:0]];
      end
    endfunction

    // one accepted beat
    function void beat(bit [63:0] tdata, bit [7:0] tkeep, bit tlast);
      bit [LITERALS-1:0] beat_hit;
      bit [23:0] hit_offset[LITERALS];
      beats++;
      if (!tables_known && tkeep != 0)
        unknown_table_beats++;
      beat_hit = 0;
      for (int k = 0; k < 8; k++) begin
        bit [7:0] value;
        bit [23:0] offset;
        if (!tkeep[k])
          continue;
        value = tdata[8*k +: 8];
        offset = byte_count > OFFSET_MAX ? OFFSET_MAX : byte_count[23:0];
        for (int t = 0; t < TILES; t++) begin
          bit [5:0] code;
          bit [POSITIONS-1:0] ended;
          code = class_map[value][6*t +: 6];
          state[t] = table_row[t][code] & (start_mask[t] | (link_mask[t] & (state[t] << 1)));
          ended = state[t] & end_mask[t];
          if (ended != 0)
            for (int s = 0; s < SEGMENTS; s++)
              if (ended[8*s +: 8] != 0 && !beat_hit[64*t+s]) begin
                beat_hit[64*t+s] = 1;
                hit_offset[64*t+s] = offset;
              end
        end
        if (byte_count != 32'hFFFF_FFFF)
          byte_count++;
      end
      for (int n = 0; n < LITERALS; n++)
        if (beat_hit[n]) begin
          expected.push_back({2'b00, n[7:0], record, hit_offset[n]});
          events++;
        end
      hit_vector |= beat_hit;
      if (tlast) begin
        for (int w = 0; w < 4; w++)
          expected.push_back({1'b1, w == 3, hit_vector[64*w +: 64]});
        record++;
        records++;
        byte_count = 0;
        hit_vector = 0;
        for (int t = 0; t < TILES; t++)
          state[t] = 0;
      end
    endfunction

  endclass

endpackage
