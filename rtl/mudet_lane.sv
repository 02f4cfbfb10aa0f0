module mudet_lane
  import mudet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic signed [15:0] x [4],
  input  logic signed [12:0] y [4],
  input  logic [3:0] negate,
  input  logic [1:0] mode,
  input  logic signed [11:0] init [2],
  input  logic [3:0] init_shift,
  input  logic [1:0][5:0] out_shift,
  input  logic [1:0] out_width,
  input  logic [5:0] bypass_shift,
  output logic signed [29:0] acc_re,
  output logic signed [29:0] acc_im,
  output logic signed [15:0] bypass_re,
  output logic signed [15:0] bypass_im,
  output logic out_valid,
  output logic signed [15:0] out [4]
);

  localparam logic [1:0] MODE_OUT = 2'd0;
  localparam logic [1:0] MODE_ACCUMULATE = 2'd2;

  localparam logic [1:0] WIDTH_10 = 2'd0;
  localparam logic [1:0] WIDTH_12 = 2'd1;

  // operand registers
  logic signed [15:0] x_q [4];
  logic signed [12:0] y_q [4];
  logic signed [11:0] init_q [2];
  logic [3:0] init_shift_q;
  logic [1:0] mode_q;
  logic [1:0][5:0] out_shift_q;
  logic [1:0] out_width_q;
  logic [5:0] bypass_shift_q;
  logic load_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        x_q[i] <= x[i];
        y_q[i] <= negate[i] ? -y[i] : y[i];
      end
      init_q <= init;
      init_shift_q <= init_shift;
      mode_q <= mode;
      out_shift_q <= out_shift;
      out_width_q <= out_width;
      bypass_shift_q <= bypass_shift;
    end
  end

  // first multiplier stage: two partial products per multiplier
  logic signed [22:0] high_p1 [4];
  logic signed [21:0] low_p1 [4];
  logic signed [25:0] init_p1 [2];
  logic [1:0] mode_p1;
  logic [1:0][5:0] out_shift_p1;
  logic [1:0] out_width_p1;
  logic [5:0] bypass_shift_p1;
  logic valid_p1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p1 <= 1'b0;
    end else begin
      valid_p1 <= load_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      for (int i = 0; i < 4; i++) begin
        high_p1[i] <= x_q[i] * $signed(y_q[i][12:6]);
        low_p1[i] <= x_q[i] * $signed({1'b0, y_q[i][5:0]});
      end
      for (int i = 0; i < 2; i++) begin
        init_p1[i] <= 26'(init_q[i]) <<< init_shift_q;
      end
      mode_p1 <= mode_q;
      out_shift_p1 <= out_shift_q;
      out_width_p1 <= out_width_q;
      bypass_shift_p1 <= bypass_shift_q;
    end
  end

  // second multiplier stage: full products
  logic signed [28:0] product_p2 [4];
  logic signed [25:0] init_p2 [2];
  logic [1:0] mode_p2;
  logic [1:0][5:0] out_shift_p2;
  logic [1:0] out_width_p2;
  logic [5:0] bypass_shift_p2;
  logic valid_p2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p2 <= 1'b0;
    end else begin
      valid_p2 <= valid_p1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p1) begin
      for (int i = 0; i < 4; i++) begin
        product_p2[i] <= (29'(high_p1[i]) <<< 6) + 29'(low_p1[i]);
      end
      init_p2 <= init_p1;
      mode_p2 <= mode_p1;
      out_shift_p2 <= out_shift_p1;
      out_width_p2 <= out_width_p1;
      bypass_shift_p2 <= bypass_shift_p1;
    end
  end

  // accumulators
  logic accumulate;
  logic signed [29:0] base_re;
  logic signed [29:0] base_im;
  logic [5:0] acc_shift;

  assign accumulate = valid_p2 && mode_p2 != MODE_OUT;
  assign base_re = (mode_p2 == MODE_ACCUMULATE) ? acc_re : 30'(init_p2[0]);
  assign base_im = (mode_p2 == MODE_ACCUMULATE) ? acc_im : 30'(init_p2[1]);

  always_ff @(posedge clk) begin
    if (accumulate) begin
      acc_re <= base_re + 30'(product_p2[0]) + 30'(product_p2[1]);
      acc_im <= base_im + 30'(product_p2[2]) + 30'(product_p2[3]);
      acc_shift <= bypass_shift_p2;
    end
  end

  // accumulator bypass to the operands
  mudet_round_shift #(.IN_WIDTH(34), .OUT_WIDTH(16), .SHIFT_WIDTH(6)) u_bypass_re (
    .value({acc_re, 4'd0}),
    .shift(acc_shift),
    .result(bypass_re)
  );

  mudet_round_shift #(.IN_WIDTH(34), .OUT_WIDTH(16), .SHIFT_WIDTH(6)) u_bypass_im (
    .value({acc_im, 4'd0}),
    .shift(acc_shift),
    .result(bypass_im)
  );

  // scaled products
  logic signed [15:0] rounded [4];

  for (genvar i = 0; i < 4; i++) begin : g_scale
    mudet_round_shift #(.IN_WIDTH(37), .OUT_WIDTH(16), .SHIFT_WIDTH(6)) u_round (
      .value({{4{product_p2[i][28]}}, product_p2[i], 4'd0}),
      .shift(out_shift_p2[i/2]),
      .result(rounded[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_p2 && mode_p2 == MODE_OUT;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p2 && mode_p2 == MODE_OUT) begin
      for (int i = 0; i < 4; i++) begin
        if (out_width_p2 == WIDTH_10) begin
          out[i] <= (rounded[i] > 16'sd511) ? 16'sd511 : (rounded[i] < -16'sd512) ? -16'sd512 : rounded[i];
        end else if (out_width_p2 == WIDTH_12) begin
          out[i] <= (rounded[i] > 16'sd2047) ? 16'sd2047 : (rounded[i] < -16'sd2048) ? -16'sd2048 : rounded[i];
        end else begin
          out[i] <= rounded[i];
        end
      end
    end
  end

endmodule
