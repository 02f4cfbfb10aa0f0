module mudet_product_sum #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 6,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a0,
  input  logic signed [B_WIDTH-1:0] b0,
  input  logic signed [A_WIDTH-1:0] a1,
  input  logic signed [B_WIDTH-1:0] b1,
  output logic [OUT_WIDTH-1:0] sum,
  output logic [OUT_WIDTH-1:0] carry
);

  // a0 b0 + a1 b1 is (sum + carry) mod 2^OUT_WIDTH, with the same rule for its users as
  // mudet_partial
  localparam int ROWS = 2 * B_WIDTH + 1;

  // Baugh-Wooley rows of both products, their two constants folded into one row
  localparam logic [OUT_WIDTH-1:0] CORRECTION = OUT_WIDTH'((A_WIDTH + B_WIDTH + 1)'(1) << A_WIDTH)
                                              + OUT_WIDTH'((A_WIDTH + B_WIDTH + 1)'(1) << B_WIDTH)
                                              - OUT_WIDTH'((A_WIDTH + B_WIDTH + 1)'(1) << (A_WIDTH + B_WIDTH));

  logic [OUT_WIDTH-1:0] rows [ROWS];
  logic signed [A_WIDTH-1:0] a [2];
  logic signed [B_WIDTH-1:0] b [2];

  assign a[0] = a0;
  assign a[1] = a1;
  assign b[0] = b0;
  assign b[1] = b1;

  for (genvar p = 0; p < 2; p++) begin : g_product
    for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
      logic [A_WIDTH-1:0] bits;

      assign bits = a[p] & {A_WIDTH{b[p][j]}};

      if (j < B_WIDTH - 1) begin : g_plain
        assign rows[B_WIDTH * p + j] = OUT_WIDTH'({~bits[A_WIDTH-1], bits[A_WIDTH-2:0]}) << j;
      end else begin : g_sign
        assign rows[B_WIDTH * p + j] = OUT_WIDTH'({bits[A_WIDTH-1], ~bits[A_WIDTH-2:0]}) << j;
      end
    end
  end

  assign rows[2 * B_WIDTH] = CORRECTION;

  mudet_row_sum #(
    .WIDTH(OUT_WIDTH),
    .ROWS(ROWS)
  ) u_rows (
    .clk(clk),
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
