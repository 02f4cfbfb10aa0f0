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
  output logic [23:0] channel [8]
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

  always_ff @(posedge clk) begin
    if (first) begin
      first_bin_q <= tone.bin;
      first_data_q <= tone.data;
    end
    if (first_q) begin
      ltf_write_address <= first_bin_q;
      ltf_write_data <= first_data_q;
    end
  end

  // HE-LTF 2 against the stored HE-LTF 1
  assign ltf_read = second;
  assign ltf_read_address = tone.bin;

  logic [4:1] second_q;
  logic negative_q;
  logic [95:0] second_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= '0;
    end else begin
      second_q <= {second_q[3:1], second};
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      negative_q <= negative;
      second_data_q <= tone.data;
    end
  end

  // both symbols times the LTF sign, registered where the stored word arrives
  logic signed [12:0] first_signed [8];
  logic signed [12:0] second_signed [8];

  always_ff @(posedge clk) begin
    if (second_q[3]) begin
      for (int k = 0; k < 8; k++) begin
        first_signed[k] <= negative_q ? -13'($signed(ltf_read_data[12*k +: 12])) : 13'($signed(ltf_read_data[12*k +: 12]));
        second_signed[k] <= negative_q ? -13'($signed(second_data_q[12*k +: 12])) : 13'($signed(second_data_q[12*k +: 12]));
      end
    end
  end

  // user 0 from the difference, user 1 from the sum
  logic signed [11:0] user0 [8];
  logic signed [11:0] user1 [8];

  for (genvar k = 0; k < 8; k++) begin : g_despread
    mudet_round_shift #(.IN_WIDTH(14), .OUT_WIDTH(12), .SHIFT_WIDTH(1)) u_user0 (
      .value(14'(first_signed[k]) - 14'(second_signed[k])),
      .shift(1'b1),
      .result(user0[k])
    );

    mudet_round_shift #(.IN_WIDTH(14), .OUT_WIDTH(12), .SHIFT_WIDTH(1)) u_user1 (
      .value(14'(first_signed[k]) + 14'(second_signed[k])),
      .shift(1'b1),
      .result(user1[k])
    );
  end

  always_ff @(posedge clk) begin
    if (second_q[4]) begin
      for (int r = 0; r < 4; r++) begin
        channel[r] <= {user0[2*r+1], user0[2*r]};
        channel[4+r] <= {user1[2*r+1], user1[2*r]};
      end
    end
  end

endmodule
