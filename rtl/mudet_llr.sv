module mudet_llr (
  input  logic clk,
  input  logic signed [17:0] y,
  input  logic [15:0] weight,
  input  logic [2:0] modulation,
  output logic [4:0][5:0] llr
);

  import mudet_pkg::*;

  logic [2:0] bits;
  logic [5:0] levels;

  always_comb begin
    case (modulation)
      MOD_BPSK: bits = 3'd1;
      MOD_QPSK: bits = 3'd1;
      MOD_QAM16: bits = 3'd2;
      MOD_QAM64: bits = 3'd3;
      MOD_QAM256: bits = 3'd4;
      MOD_QAM1024: bits = 3'd5;
      default: bits = 3'd0;
    endcase
  end

  assign levels = 6'd1 << bits;

  logic [15:0] weight_1;
  logic [15:0] weight_2;

  always_ff @(posedge clk) begin
    weight_1 <= weight;
    weight_2 <= weight_1;
  end

  logic [4:0] in_range;
  logic [4:0] index;
  logic high_clamp;
  logic low_clamp;

  assign high_clamp = y >= $signed({1'b0, levels, 8'd0});
  assign low_clamp = y < -$signed({1'b0, levels, 8'd0});

  // nearest point and its gray code
  // inside the grid the index is y / 512 + levels / 2, which is the lower bits of y / 512
  // with the top one inverted
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      if (3'(j + 1) < bits) begin
        in_range[j] = y[9 + j];
      end else if (3'(j + 1) == bits) begin
        in_range[j] = !y[9 + j];
      end else begin
        in_range[j] = 1'b0;
      end
    end
  end

  always_comb begin
    if (low_clamp) begin
      index = 5'd0;
    end else if (high_clamp) begin
      index = 5'(levels - 6'd1);
    end else begin
      index = in_range;
    end
  end

  logic [4:0] gray_1;
  logic [4:0] gray_2;
  logic [4:0] gray_3;
  logic [4:0] gray_4;
  logic [4:0] gray_5;
  logic negative_1;

  always_ff @(posedge clk) begin
    gray_1 <= index ^ (index >> 1);
    gray_2 <= gray_1;
    gray_3 <= gray_2;
    gray_4 <= gray_3;
    gray_5 <= gray_4;
    negative_1 <= y[17];
  end

  // y times weight, two bits wider than the product so that the rounded rows can be
  // added modulo 2^29 after the shift
  logic [36:0] scaled_sum;
  logic [36:0] scaled_carry;

  mudet_partial #(
    .A_WIDTH(18),
    .B_WIDTH(17),
    .OUT_WIDTH(37)
  ) u_scaled (
    .clk(clk),
    .a(y),
    .b($signed({1'b0, weight})),
    .sum(scaled_sum),
    .carry(scaled_carry)
  );

  // round by the carry of the low byte, which can be 0, 1 or 2, and keep two rows
  // the sign of the product is the sign of y, so the rounding bias is known
  logic [9:0] round_low;
  logic [1:0] round_carry;
  logic [28:0] scaled_a;
  logic [28:0] scaled_b;

  assign round_low = {2'b0, scaled_sum[7:0]} + {2'b0, scaled_carry[7:0]} + 10'd128 - {9'd0, negative_1};
  assign round_carry = round_low[9:8];
  assign scaled_a = scaled_sum[36:8] ^ scaled_carry[36:8] ^ {27'd0, round_carry};
  assign scaled_b = ((scaled_sum[36:8] & scaled_carry[36:8]) | (scaled_sum[36:8] & {27'd0, round_carry})
                     | (scaled_carry[36:8] & {27'd0, round_carry})) << 1;

  for (genvar j = 0; j < 5; j++) begin : g_unit
    localparam logic signed [18:0] HALF_PERIOD = 19'sd1 <<< (j + 9);
    localparam logic signed [7:0] HALF_GRID = 8'sd1 <<< (j + 1);

    logic signed [18:0] distance;
    logic signed [7:0] boundary;
    logic signed [18:0] limit;
    logic signed [7:0] limit_grid;
    logic signed [10:0] cell_grid;

    assign limit = $signed({1'b0, levels, 12'd0}) >>> 4;
    assign limit_grid = $signed({2'b0, levels}) - HALF_GRID;
    assign cell_grid = $signed({y[17:j + 10], 1'b1, {(j + 1){1'b0}}});

    // distance to the nearest flip boundary of this bit
    always_comb begin
      if (bits == 3'(j + 1)) begin
        distance = 19'(y);
        boundary = 8'sd0;
      end else if (high_clamp) begin
        distance = 19'(y) - (limit - HALF_PERIOD);
        boundary = limit_grid;
      end else if (low_clamp) begin
        distance = 19'(y) + (limit - HALF_PERIOD);
        boundary = -limit_grid;
      end else begin
        distance = 19'($signed({~y[j + 9], y[j + 8:0]}));
        boundary = cell_grid[7:0];
      end
    end

    logic signed [18:0] distance_1;
    logic signed [7:0] boundary_1;

    always_ff @(posedge clk) begin
      distance_1 <= distance;
      boundary_1 <= boundary;
    end

    logic above;
    logic [18:0] magnitude;
    logic [9:0] half_count;
    logic [4:0] count;
    logic signed [7:0] offset;

    assign above = ~distance_1[18];
    assign magnitude = above ? distance_1 : -distance_1;
    assign half_count = magnitude[18:9];
    assign count = (half_count >= 10'(1 << j)) ? 5'(1 << j) : 5'(half_count + 10'd1);
    assign offset = (above ? -boundary_1 : boundary_1) - $signed({3'd0, count}) + 8'sd1;

    logic above_2;
    logic [28:0] signed_a_2;
    logic [28:0] signed_b_2;
    logic [4:0] count_2;
    logic [4:0] count_3;
    logic [4:0] count_4;
    logic signed [7:0] offset_2;

    always_ff @(posedge clk) begin
      above_2 <= above;
      signed_a_2 <= scaled_a ^ {29{!above}};
      signed_b_2 <= scaled_b ^ {29{!above}};
      count_2 <= count;
      count_3 <= count_2;
      count_4 <= count_3;
      offset_2 <= offset;
    end

    // sigma Y - offset W as one carry-save sum: Baugh-Wooley rows of the negated offset times W,
    // and the two rows of Y, inverted for sigma = -1 with the two this needs in bit 1 of the
    // constant row. each unit inverts its own copy of Y in the stage before, because the sign
    // would otherwise drive 58 gates in front of the tree.
    localparam logic [28:0] CORRECTION = (29'd1 << 16) + (29'd1 << 7) - (29'd1 << 24);

    logic [28:0] rows [11];
    logic [28:0] excess_sum_3;
    logic [28:0] excess_carry_3;

    for (genvar i = 0; i < 8; i++) begin : g_row
      logic [15:0] terms;

      assign terms = weight_2 & {16{offset_2[i]}};

      if (i < 7) begin : g_plain
        assign rows[i] = 29'({1'b1, terms}) << i;
      end else begin : g_sign
        assign rows[i] = 29'({1'b0, ~terms}) << i;
      end
    end

    assign rows[8] = signed_a_2;
    assign rows[9] = signed_b_2;
    assign rows[10] = CORRECTION | {27'd0, !above_2, 1'b0};

    mudet_row_sum #(
      .WIDTH(29),
      .ROWS(11)
    ) u_excess (
      .clk(clk),
      .rows(rows),
      .sum(excess_sum_3),
      .carry(excess_carry_3)
    );

    // X is known to lie in 0 to 2^28, so only its low eleven bits are added. the upper rows
    // give zero for a carry-in of 0 when a ^ b == (a | b) << 1, and for a carry-in of 1 when
    // b == ~a.
    logic [11:0] excess_low;
    logic [17:0] upper_sum;
    logic [17:0] upper_carry;
    logic zero_0;
    logic zero_1;
    logic clamp;

    assign excess_low = {1'b0, excess_sum_3[10:0]} + {1'b0, excess_carry_3[10:0]};
    assign upper_sum = excess_sum_3[28:11];
    assign upper_carry = excess_carry_3[28:11];
    assign zero_0 = (upper_sum ^ upper_carry) == ((upper_sum | upper_carry) << 1);
    assign zero_1 = (upper_sum ^ upper_carry) == 18'h3ffff;
    assign clamp = excess_low[11] ? !zero_1 : !zero_0;

    // never negative, clamped where the LLR saturates anyway
    logic [10:0] excess_4;

    always_ff @(posedge clk) begin
      excess_4 <= clamp ? 11'd2047 : excess_low[10:0];
    end

    logic [15:0] product;
    logic [17:0] product_5;
    logic [10:0] rounded;
    logic [4:0] saturated;

    assign product = count_4 * excess_4;

    always_ff @(posedge clk) begin
      product_5 <= {product, 2'b00};
    end

    // the last step is left to the user of the unit, which registers it
    assign rounded = 11'((product_5 + 18'd128) >> 8);
    assign saturated = (|rounded[10:5]) ? 5'd31 : rounded[4:0];
    assign llr[j] = gray_5[j] ? -$signed({1'b0, saturated}) : $signed({1'b0, saturated});
  end

endmodule
