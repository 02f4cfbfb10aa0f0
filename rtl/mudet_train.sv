module mudet_train
  import mudet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  tone_t tone,
  output logic ltf_read,
  output logic [10:0] ltf_read_address,
  input  logic [95:0] ltf_read_data,
  output logic ltf_write,
  output logic [10:0] ltf_write_address,
  output logic [95:0] ltf_write_data,
  output logic [23:0] channel [8],
  input  logic test_enable
);

  logic first;
  logic second;
  logic negative;

  assign first = tone.valid && tone.in_unit && tone.tag == TAG_LTF1;
  assign second = tone.valid && tone.in_unit && tone.tag == TAG_LTF2;

  mudet_ltf_table u_ltf_table (
    .bin(tone.bin),
    .negative(negative)
  );

  // HE-LTF 1 to the tone buffer, two register stages for the long bus
  logic first_q;
  logic first_clk;
  logic first_q_clk;
  logic [10:0] first_bin_q;
  logic [95:0] first_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      ltf_write <= 1'b0;
    end else begin
      first_q <= first;
      ltf_write <= first_q;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(first_q),
    .test_enable(test_enable),
    .gated_clk(first_q_clk)
  );

  always_ff @(posedge first_clk) begin
    first_bin_q <= tone.bin;
    first_data_q <= tone.data;
  end

  always_ff @(posedge first_q_clk) begin
    ltf_write_address <= first_bin_q;
    ltf_write_data <= first_data_q;
  end

  // HE-LTF 2 against the stored HE-LTF 1
  assign ltf_read = second;
  assign ltf_read_address = tone.bin;

  logic [4:1] second_q;
  logic second_clk;
  logic sign_clk;
  logic channel_clk;
  logic negative_q;
  logic [95:0] second_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= '0;
    end else begin
      second_q <= {second_q[3:1], second};
    end
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  clock_gate u_sign_gate (
    .clk(clk),
    .enable(second_q[3]),
    .test_enable(test_enable),
    .gated_clk(sign_clk)
  );

  clock_gate u_channel_gate (
    .clk(clk),
    .enable(second_q[4]),
    .test_enable(test_enable),
    .gated_clk(channel_clk)
  );

  always_ff @(posedge second_clk) begin
    negative_q <= negative;
    second_data_q <= tone.data;
  end

  // a negative LTF sign inverts both samples, and the dropped ones cancel in the difference and return as 2 in the sum
  // packed, because as arrays they became memories whose flops synthesis renumbered
  logic [7:0][13:0] difference;
  logic [7:0][13:0] total;

  always_ff @(posedge sign_clk) begin
    for (int k = 0; k < 8; k++) begin
      automatic logic signed [12:0] first_sample = 13'($signed(ltf_read_data[12*k +: 12])) ^ {13{negative_q}};
      automatic logic signed [12:0] second_sample = 13'($signed(second_data_q[12*k +: 12])) ^ {13{negative_q}};
      difference[k] <= 14'(first_sample) - 14'(second_sample);
      total[k] <= 14'(first_sample) + 14'(second_sample) + (negative_q ? 14'sd2 : 14'sd0);
    end
  end

  // user 0 from the difference, user 1 from the sum
  logic signed [11:0] user0 [8];
  logic signed [11:0] user1 [8];

  for (genvar k = 0; k < 8; k++) begin : g_despread
    mudet_round_shift #(.IN_WIDTH(14), .OUT_WIDTH(12), .SHIFT_WIDTH(1)) u_user0 (
      .value(difference[k]),
      .shift(1'b1),
      .result(user0[k])
    );

    mudet_round_shift #(.IN_WIDTH(14), .OUT_WIDTH(12), .SHIFT_WIDTH(1)) u_user1 (
      .value(total[k]),
      .shift(1'b1),
      .result(user1[k])
    );
  end

  always_ff @(posedge channel_clk) begin
    for (int r = 0; r < 4; r++) begin
      channel[r] <= {user0[2*r+1], user0[2*r]};
      channel[4+r] <= {user1[2*r+1], user1[2*r]};
    end
  end

endmodule
