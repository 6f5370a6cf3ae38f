module pme_ring_queue (
  input  logic        ring_clk,
  input  logic        ring_clear,
  input  logic        push,
  input  logic [48:0] push_entry,
  output logic        full,
  output logic        response_arrived,
  output logic [31:0] response_data_ring,
  input  logic        clk,
  input  logic        core_clear,
  input  logic        pop,
  output logic        head_valid,
  output logic [48:0] head_entry,
  input  logic        response_send,
  input  logic [31:0] response_data
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // ring side: storage and write pointer
  logic [48:0] entries [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_ring;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge ring_clk) begin
    if (push) begin
      entries[write_pointer[2:0]] <= push_entry;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  pme_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (read_gray),
    .q     (read_gray_ring)
  );

  assign full = write_gray == {~read_gray_ring[3:2], read_gray_ring[1:0]};

  // core side: read pointer and head register
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_core;
  logic not_empty;

  assign read_pointer_next = read_pointer + 4'd1;

  pme_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk),
    .clear (core_clear),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign not_empty = read_gray != write_gray_core;

  // the head keeps its entry in the queue until it is popped, so the queue holds exactly DEPTH requests
  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      head_valid <= 1'b0;
    end else if (not_empty) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid && not_empty) begin
      head_entry <= entries[read_pointer[2:0]];
    end
  end

  // response return: data held, toggle synchronised
  logic response_toggle;
  logic [31:0] response_hold;
  logic toggle_ring;
  logic toggle_seen;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      response_toggle <= 1'b0;
    end else if (response_send) begin
      response_toggle <= !response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (response_send) begin
      response_hold <= response_data;
    end
  end

  pme_sync #(
    .WIDTH (1)
  ) u_response_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (response_toggle),
    .q     (toggle_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_ring;
    end
  end

  assign response_arrived = toggle_ring != toggle_seen;
  assign response_data_ring = response_hold;

endmodule
