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

  logic signed [8:0] half_grid;
  logic signed [9:0] index_sum;
  logic [4:0] index;
  logic high_clamp;
  logic low_clamp;

  assign half_grid = y[17:9];
  assign index_sum = half_grid + $signed({1'b0, levels[5:1]});
  assign high_clamp = y >= $signed({1'b0, levels, 8'd0});
  assign low_clamp = y < -$signed({1'b0, levels, 8'd0});

  // nearest point and its gray code
  always_comb begin
    if (index_sum < 0) begin
      index = 5'd0;
    end else if (index_sum >= $signed({4'd0, levels})) begin
      index = 5'(levels - 6'd1);
    end else begin
      index = index_sum[4:0];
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

  // y times weight
  logic [34:0] scaled_sum;
  logic [34:0] scaled_carry;
  logic signed [34:0] scaled_total;
  logic signed [26:0] scaled_2;

  mudet_partial #(
    .A_WIDTH(18),
    .B_WIDTH(17),
    .OUT_WIDTH(35)
  ) u_scaled (
    .clk(clk),
    .a(y),
    .b($signed({1'b0, weight})),
    .sum(scaled_sum),
    .carry(scaled_carry)
  );

  // the sign of the product is the sign of y, so the rounding bias is known
  assign scaled_total = scaled_sum + scaled_carry + 35'sd128 - $signed({1'b0, negative_1});

  always_ff @(posedge clk) begin
    scaled_2 <= scaled_total[34:8];
  end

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
    assign offset = (above ? boundary_1 : -boundary_1) + $signed({3'd0, count}) - 8'sd1;

    logic above_2;
    logic [4:0] count_2;
    logic [4:0] count_3;
    logic [4:0] count_4;
    logic signed [7:0] offset_2;
    logic signed [24:0] offset_scaled_3;
    logic signed [27:0] signed_scaled_3;

    always_ff @(posedge clk) begin
      above_2 <= above;
      count_2 <= count;
      count_3 <= count_2;
      count_4 <= count_3;
      offset_2 <= offset;
      offset_scaled_3 <= offset_2 * $signed({1'b0, weight_2});
      signed_scaled_3 <= above_2 ? 28'(scaled_2) : -28'(scaled_2);
    end

    // excess over the nearest competitor, never negative, clamped where the LLR saturates anyway
    logic signed [28:0] excess;
    logic [10:0] excess_4;

    assign excess = 29'(signed_scaled_3) - 29'(offset_scaled_3);

    always_ff @(posedge clk) begin
      excess_4 <= (|excess[27:11]) ? 11'd2047 : excess[10:0];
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
