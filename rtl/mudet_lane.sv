module mudet_lane
  import mudet_pkg::*;
#(
  parameter bit ACCUMULATE = 1'b1
) (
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
  output logic signed [15:0] out [4],
  input  logic test_enable
);

  localparam logic [1:0] MODE_OUT = 2'd0;
  localparam logic [1:0] MODE_CLEAR = 2'd1;
  localparam logic [1:0] MODE_ACCUMULATE = 2'd2;

  localparam logic [1:0] WIDTH_10 = 2'd0;
  localparam logic [1:0] WIDTH_12 = 2'd1;

  // operand registers
  logic operand_clk;
  logic signed [15:0] x_q [4];
  logic signed [12:0] y_q [4];
  logic [3:0] negate_q;
  logic signed [11:0] init_q [2];
  logic [3:0] init_shift_q;
  logic [1:0] mode_q;
  logic [1:0][5:0] out_shift_q;
  logic [1:0] round_enable_q;
  logic [1:0][29:0] round_below_q;
  logic [1:0] out_width_q;
  logic [3:0] bypass_shift_q;
  logic load_q;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load;
    end
  end

  // output shifts are clamped at 32, since no product reaches 2^27 and every larger shift gives zero
  always_ff @(posedge operand_clk) begin
    for (int i = 0; i < 4; i++) begin
      x_q[i] <= x[i];
      y_q[i] <= y[i];
    end
    negate_q <= negate;
    init_q <= init;
    init_shift_q <= init_shift;
    mode_q <= ACCUMULATE ? mode : {1'b0, mode[0]};
    for (int k = 0; k < 2; k++) begin
      automatic logic [5:0] shift = (out_shift[k] > 6'd32) ? 6'd32 : out_shift[k];
      out_shift_q[k] <= shift;
      round_enable_q[k] <= mode == MODE_OUT && shift > 6'd4;
      round_below_q[k] <= ~(30'h3fffffff << (shift - 6'd5));
    end
    out_width_q <= out_width;
    bypass_shift_q <= 4'(bypass_shift - 6'd3);
  end

  // rounding half or initial value, the half taken from the registered mask of the bits below it
  logic signed [29:0] addend [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      automatic logic negative = x_q[i][15] ^ y_q[i][12] ^ negate_q[i];
      automatic logic [29:0] below = round_below_q[i / 2];
      addend[i] = '0;
      if (round_enable_q[i / 2]) begin
        addend[i] = negative ? below : {below[28:0], 1'b1} & ~below;
      end
      if (mode_q == MODE_CLEAR && i % 2 == 0) begin
        addend[i] = 30'(init_q[i / 2]) <<< init_shift_q;
      end
    end
  end

  // wide sums end in a Kogge-Stone adder, because the ripple carry that synthesis picks does not fit the cycle
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int level = 0; level < 5; level++) begin
      automatic int span = 1 << level;
      for (int i = 31; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[30:0], 1'b0};
  endfunction

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // radix-4 Booth rows, negated with the product, and the addend reduced to carry-save form
  function automatic logic [59:0] booth_tree(input logic signed [15:0] a, input logic signed [12:0] b, input logic flip,
                                             input logic signed [29:0] extra);
    logic [14:0] bits;
    logic [31:0] rows [9];
    logic [63:0] level1 [3];
    logic [63:0] level2 [2];
    logic [63:0] level3;
    logic [63:0] level4;
    bits = {b[12], b, 1'b0};
    rows[7] = '0;
    rows[8] = 32'(extra);
    for (int j = 0; j < 7; j++) begin
      automatic logic [2:0] triple = bits[2*j +: 3];
      automatic logic one = triple[1] ^ triple[0];
      automatic logic two = (triple == 3'b100) || (triple == 3'b011);
      automatic logic sign = triple[2] ^ flip;
      automatic logic signed [16:0] magnitude = two ? {a, 1'b0} : one ? {a[15], a} : 17'sd0;
      automatic logic signed [16:0] row = magnitude ^ {17{sign}};
      rows[j] = 32'(row) << (2 * j);
      rows[7][2 * j] = sign;
    end
    for (int k = 0; k < 3; k++) begin
      level1[k] = carry_save(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level2[0] = carry_save(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    level2[1] = carry_save(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
    level3 = carry_save(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
    level4 = carry_save(level3[31:0], level3[63:32], level2[1][63:32]);
    return {level4[61:32], level4[29:0]};
  endfunction

  // multipliers, the carry-propagate add is left to the second stage
  // packed, because as arrays they became memories whose flops synthesis renumbered
  logic [3:0][29:0] sum_p1;
  logic [3:0][29:0] carry_p1;
  logic [1:0] mode_p1;
  logic [1:0][5:0] out_shift_p1;
  logic [1:0] out_width_p1;
  logic [3:0] bypass_shift_p1;
  logic valid_p1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p1 <= 1'b0;
    end else begin
      valid_p1 <= load_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      automatic logic [59:0] tree = booth_tree(x_q[i], y_q[i], negate_q[i], addend[i]);
      sum_p1[i] <= tree[29:0];
      carry_p1[i] <= tree[59:30];
    end
    mode_p1 <= mode_q;
    out_shift_p1 <= out_shift_q;
    out_width_p1 <= out_width_q;
    bypass_shift_p1 <= bypass_shift_q;
  end

  logic signed [29:0] product_p2 [4];
  logic add_p2;
  logic round_p2;
  logic [1:0][5:0] out_shift_p2;
  logic [1:0] out_width_p2;
  logic [3:0] bypass_shift_p2;
  logic valid_p2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p2 <= 1'b0;
    end else begin
      valid_p2 <= valid_p1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_p2[i] <= 30'(prefix_add(32'(sum_p1[i]), 32'(carry_p1[i])));
    end
    add_p2 <= mode_p1 == MODE_ACCUMULATE;
    round_p2 <= mode_p1 == MODE_OUT;
    out_shift_p2 <= out_shift_p1;
    out_width_p2 <= out_width_p1;
    bypass_shift_p2 <= bypass_shift_p1;
  end

  // accumulators
  logic accumulate;
  logic acc_clk;
  logic [3:0] acc_shift;

  logic [29:0] base_re;
  logic [29:0] base_im;
  logic [63:0] sum_re;
  logic [63:0] sum_im;

  assign accumulate = valid_p2 && !round_p2;
  assign base_re = add_p2 ? acc_re : '0;
  assign base_im = add_p2 ? acc_im : '0;
  assign sum_re = carry_save(32'(base_re), 32'(product_p2[0]), 32'(product_p2[1]));
  assign sum_im = carry_save(32'(base_im), 32'(product_p2[2]), 32'(product_p2[3]));

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(test_enable),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= 30'(prefix_add(sum_re[31:0], sum_re[63:32]));
    acc_im <= 30'(prefix_add(sum_im[31:0], sum_im[63:32]));
    acc_shift <= bypass_shift_p2;
  end

  // accumulator bypass, shifted first and rounded from the half and sticky bits
  function automatic logic signed [15:0] bypass(input logic signed [29:0] value, input logic [3:0] shift);
    logic signed [31:0] scaled;
    logic signed [31:0] truncated;
    logic sticky;
    logic increment;
    scaled = {value, 2'b00};
    truncated = scaled >>> shift;
    sticky = (scaled & ~(32'hffffffff << shift)) != '0;
    increment = truncated[0] && (!value[29] || sticky);
    if (truncated[31:16] != {16{truncated[16]}}) begin
      return value[29] ? -16'sd32768 : 16'sd32767;
    end
    if (increment && truncated[16:1] == 16'h7fff) begin
      return 16'sd32767;
    end
    return truncated[16:1] + 16'(increment);
  endfunction

  assign bypass_re = bypass(acc_re, acc_shift);
  assign bypass_im = bypass(acc_im, acc_shift);

  // rounded products, the half is already added
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_p2 && round_p2;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      automatic logic signed [33:0] shifted = $signed({product_p2[i], 4'd0}) >>> out_shift_p2[i / 2];
      automatic int bits = (out_width_p2 == WIDTH_10) ? 10 : (out_width_p2 == WIDTH_12) ? 12 : 16;
      automatic logic signed [33:0] high = (34'sd1 <<< (bits - 1)) - 34'sd1;
      if (shifted > high) begin
        out[i] <= 16'(high);
      end else if (shifted < -high - 34'sd1) begin
        out[i] <= 16'(-high - 34'sd1);
      end else begin
        out[i] <= 16'(shifted);
      end
    end
  end

endmodule
