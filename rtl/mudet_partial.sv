module mudet_partial #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 12,
  parameter int LOW_WIDTH = 6
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] low,
  output logic signed [A_WIDTH+B_WIDTH-1:0] high
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0] low_product;
  logic signed [PRODUCT_WIDTH-LOW_WIDTH-1:0] high_product;

  // the product is low + high, split so that each half fits one cycle
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  assign low = PRODUCT_WIDTH'(low_product);
  assign high = {high_product, {LOW_WIDTH{1'b0}}};

endmodule
