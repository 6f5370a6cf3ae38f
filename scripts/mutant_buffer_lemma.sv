module mutant_buffer_lemma (
  (* net = "u_buffer.write_pointer" *) input logic [9:0] g_write_pointer,
  (* net = "u_buffer.read_pointer" *) input logic [9:0] g_read_pointer,
  (* net = "u_buffer.reserved" *) input logic [9:0] g_reserved,
  (* net = "u_form.pick_valid" *) input logic g_pick_valid,
  (* net = "u_form.pick_slots" *) input logic [3:0] g_pick_slots,
  (* net = "u_form.event_valid" *) input logic g_event_valid,
  (* net = "u_form.event_slots" *) input logic [3:0] g_event_slots,
  (* net = "u_buffer.g_bank[3].u_ram.u_ram.memory[*]" *) input logic [8191:0] g_bank3,
  (* net = "u_buffer.g_bank[3].u_ram.u_ram.memory[*]" *) input logic [8191:0] m_bank3,
  (* net = "u_buffer.hv_flag[3]" *) input logic [127:0] g_flag3,
  (* net = "u_buffer.hv_flag[3]" *) input logic [127:0] m_flag3,
  output logic [4:0] holds
);

  logic [10:0] stored;
  logic [10:0] pick_words;
  logic [10:0] event_words;
  logic pick_packed;
  logic event_packed;
  logic [127:0] word_ok;

  // words written and not yet read, and words on their way to the buffer
  assign stored = {1'b0, g_write_pointer - g_read_pointer};
  assign pick_words = g_pick_valid ? g_pick_slots[0] + g_pick_slots[1] + g_pick_slots[2] + g_pick_slots[3] : 11'd0;
  assign event_words = g_event_valid ? g_event_slots[0] + g_event_slots[1] + g_event_slots[2] + g_event_slots[3] : 11'd0;

  // slots fill from slot 0 up
  assign pick_packed = (g_pick_slots & (g_pick_slots + 4'd1)) == 4'd0;
  assign event_packed = (g_event_slots & (g_event_slots + 4'd1)) == 4'd0;

  // bank 3 holds word 4 * address + 3, and only stored words must agree
  // the flag array is read as one word a bank, with address 0 in its top bit
  genvar address;
  for (address = 0; address < 128; address = address + 1) begin : g_word
    wire [8:0] distance = 4 * address + 3 - g_read_pointer[8:0];
    assign word_ok[address] = ({2'b00, distance} >= stored)
      || ((g_bank3[64 * address +: 64] == m_bank3[64 * address +: 64]) && (g_flag3[127 - address] == m_flag3[127 - address]));
  end

  // one bit a rule
  assign holds[0] = &word_ok;
  assign holds[1] = !g_event_valid || (event_packed && (stored <= 11'd508));
  assign holds[2] = !g_pick_valid || (pick_packed && (stored + event_words <= 11'd508));
  assign holds[3] = {1'b0, g_reserved} == stored + pick_words + event_words;
  assign holds[4] = stored <= 11'd512;

endmodule
