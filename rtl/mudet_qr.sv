module mudet_qr
  import mudet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  range_t [3:0] ranges,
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
  // which alone takes the sweep, the notes and their reads.
  localparam int CHANNEL_BIT = 233;
  localparam int NOTE_BIT = 232;

  // unit bounds
  logic [10:0] first_bin;
  logic [10:0] last_bin;

  always_comb begin
    first_bin = ranges[3].first;
    for (int r = 2; r >= 0; r--) begin
      if (ranges[r].enable) first_bin = ranges[r].first;
    end
    last_bin = ranges[0].last;
    for (int r = 1; r < 4; r++) begin
      if (ranges[r].enable) last_bin = ranges[r].last;
    end
  end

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

  // Sweep of the unit after a packet start, one bin in every cycle that no other access takes.
  // It runs ahead of HE-LTF 1 from the bin of the starting tone, so that every note of this
  // packet is written after the sweep has cleared the bin. An accepted HE-LTF 1 tone at or
  // ahead of the sweep moves the sweep to the bin after it, and the bins that it passes over
  // had no HE-LTF 1 tone accepted in this packet. Those bins and the bins below the starting
  // one are not written but count as not swept, which is all that their use needs. Should a
  // third such jump find both ranges taken, the sweep carries on in order and may only lose
  // notes.
  localparam int RANGES = 2;

  logic sweep_arm;
  logic sweep_on;
  logic sweep_write;
  logic [11:0] sweep_bin;
  logic [10:0] sweep_origin;
  logic [10:0] start_bin;
  logic jump;
  logic jump_gap;
  logic jump_held;
  logic [RANGES-1:0] skip_on;
  logic [10:0] skip_first [RANGES];
  logic [10:0] skip_last [RANGES];

  assign sweep_write = sweep_on && sweep_bin <= {1'b0, last_bin} && !read && !write && !note_write && !note_read;
  assign jump = tone.valid && tone.in_unit && tone.tag == TAG_LTF1 && !packet_start && after_training
                && sweep_on && {1'b0, tone.bin} >= sweep_bin;
  assign jump_gap = {1'b0, tone.bin} > sweep_bin;
  assign jump_held = jump && (!jump_gap || skip_on != '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_arm <= 1'b0;
      sweep_on <= 1'b0;
      skip_on <= '0;
    end else if (packet_start) begin
      sweep_arm <= 1'b1;
      sweep_on <= 1'b0;
      skip_on <= '0;
    end else begin
      sweep_arm <= 1'b0;
      if (sweep_arm) begin
        sweep_on <= 1'b1;
      end
      if (jump_held && jump_gap) begin
        skip_on[skip_on[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      start_bin <= tone.bin;
    end
    if (jump_held && jump_gap) begin
      skip_first[skip_on[0]] <= sweep_bin[10:0];
      skip_last[skip_on[0]] <= tone.bin - 11'd1;
    end
    if (sweep_arm) begin
      sweep_origin <= (start_bin > first_bin) ? start_bin : first_bin;
      sweep_bin <= {1'b0, (start_bin > first_bin) ? start_bin : first_bin};
    end else if (jump_held) begin
      sweep_bin <= {1'b0, tone.bin} + 12'd1;
    end else if (sweep_write) begin
      sweep_bin <= sweep_bin + 12'd1;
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
    end else if (sweep_write) begin
      macro_address = sweep_bin[10:0];
    end
    if (!write) begin
      macro_data[CHANNEL_BIT] = 1'b0;
      macro_data[NOTE_BIT] = note_write;
    end
  end

  assign last_enable = read || write || note_write || note_read || sweep_write;
  assign last_write = write || note_write || sweep_write;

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

  // The bin of a read counts as swept once the sweep has issued its write. Note reads and
  // fetches have phases of their own, so one check on the macro address serves both.
  logic swept;

  always_comb begin
    swept = sweep_on && macro_address >= sweep_origin && {1'b0, macro_address} < sweep_bin;
    for (int r = 0; r < RANGES; r++) begin
      if (skip_on[r] && macro_address >= skip_first[r] && macro_address <= skip_last[r]) swept = 1'b0;
    end
  end

  // HE-LTF 1 of the bin was taken in this packet, for the HE-LTF 2 tone read in cycle 1
  logic note_swept;

  always_ff @(posedge clk) begin
    if (rst) begin
      note_pipe <= '0;
    end else begin
      note_pipe <= {note_pipe[3:2], note_read};
    end
  end

  always_ff @(posedge clk) begin
    if (note_read) begin
      note_swept <= swept && second_symbol;
    end
    if (note_pipe[4]) begin
      measured <= note_swept && read_data[NOTE_BIT] && !read_data[CHANNEL_BIT];
    end
  end

  // the fetched word can only be of this packet once its bin has been swept
  always_ff @(posedge clk) begin
    if (read) begin
      fresh <= swept;
    end
  end

endmodule
