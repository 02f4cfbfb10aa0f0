module mudet_qr
  import mudet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  tone_t tone,
  input  logic symbol_start,
  input  logic packet_start,
  input  logic read,
  input  logic write,
  input  logic [10:0] address,
  input  logic [233:0] write_data,
  output logic [233:0] read_data,
  output logic fresh,
  output logic measured,
  input  logic test_enable
);

  // Bit 233 of a word marks a channel of this packet and bit 232 (the order bit of a channel)
  // marks a word that only notes an HE-LTF 1 tone of this packet. Both are in the last macro,
  // which alone takes the notes, their reads and the group clears.
  localparam int CHANNEL_BIT = 233;
  localparam int NOTE_BIT = 232;

  // symbol after HE-LTF 1
  logic after_training;
  logic second_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_training <= 1'b0;
      second_symbol <= 1'b0;
    end else if (packet_start) begin
      after_training <= 1'b1;
      second_symbol <= 1'b0;
    end else if (symbol_start) begin
      after_training <= 1'b0;
      second_symbol <= after_training;
    end
  end

  // HE-LTF 1 notes and their reads by HE-LTF 2, in the cycle after the tone
  logic note_write;
  logic note_read;
  logic [10:0] note_bin;
  logic [4:2] note_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      note_write <= 1'b0;
      note_read <= 1'b0;
    end else begin
      note_write <= tone.valid && tone.in_unit && tone.tag == TAG_LTF1;
      note_read <= tone.valid && tone.in_unit && tone.tag == TAG_LTF2;
    end
  end

  always_ff @(posedge clk) begin
    if (tone.valid) begin
      note_bin <= tone.bin;
    end
  end

  // One flag per group of four bins marks a group whose words were all written since the
  // packet start. The first note in a group clears the group's other three words in the
  // free cycles of its slot, ahead of any later note, so that a word of a flagged group is
  // always of this packet and the store needs no clearing of its own.
  logic [10:0] flag_bin;
  logic flag;

  assign flag_bin = (note_write || note_read) ? note_bin : address;

  mudet_group_flags u_flags (
    .clk(clk),
    .clear(rst || packet_start),
    .set(note_write),
    .set_group(note_bin[10:2]),
    .group(flag_bin[10:2]),
    .flag(flag),
    .test_enable(test_enable)
  );

  logic [8:0] clear_group;
  logic [3:0] clear_pending;
  logic [1:0] clear_offset;
  logic clear_write;

  always_comb begin
    clear_offset = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (clear_pending[b]) clear_offset = 2'(b);
    end
  end

  assign clear_write = clear_pending != '0 && !read && !write && !note_write && !note_read;

  always_ff @(posedge clk) begin
    if (rst || packet_start) begin
      clear_pending <= '0;
    end else if (note_write && !flag) begin
      clear_pending <= ~(4'b0001 << note_bin[1:0]);
    end else if (clear_write) begin
      clear_pending[clear_offset] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (note_write && !flag) begin
      clear_group <= note_bin[10:2];
    end
  end

  // macros
  logic [10:0] macro_address;
  logic [233:0] macro_data;
  logic last_enable;
  logic last_write;

  always_comb begin
    macro_address = address;
    macro_data = write_data;
    if (note_write || note_read) begin
      macro_address = note_bin;
    end else if (clear_write) begin
      macro_address = {clear_group, clear_offset};
    end
    if (!write) begin
      macro_data[CHANNEL_BIT] = 1'b0;
      macro_data[NOTE_BIT] = note_write;
    end
  end

  assign last_enable = read || write || note_write || note_read || clear_write;
  assign last_write = write || note_write || clear_write;

  for (genvar m = 0; m < 6; m++) begin : g_macro
    mem_2048x39 u_mem (
      .clk(clk),
      .test_enable(test_enable),
      .enable((m == 5) ? last_enable : read || write),
      .write((m == 5) ? last_write : write),
      .address(macro_address),
      .write_data(macro_data[39*m +: 39]),
      .read_data(read_data[39*m +: 39])
    );
  end

  // HE-LTF 1 of the bin was taken in this packet, for the HE-LTF 2 tone read in cycle 1
  logic note_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      note_pipe <= '0;
    end else begin
      note_pipe <= {note_pipe[3:2], note_read};
    end
  end

  always_ff @(posedge clk) begin
    if (note_read) begin
      note_flag <= flag && second_symbol;
    end
    if (note_pipe[4]) begin
      measured <= note_flag && read_data[NOTE_BIT] && !read_data[CHANNEL_BIT];
    end
  end

  // the fetched word can only be of this packet when its group is flagged
  always_ff @(posedge clk) begin
    if (read) begin
      fresh <= flag;
    end
  end

endmodule
