module mudet_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 13,
  parameter int SLICES = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE_WIDTH = (B_WIDTH + SLICES - 1) / SLICES;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [SLICES*SLICE_WIDTH-1:0] b_wide;
  logic signed [PARTIAL_WIDTH-1:0] partial [SLICES];
  logic enable_q;

  assign b_wide = (SLICES * SLICE_WIDTH)'(b);

  // partial products, the top slice carries the sign
  always_ff @(posedge clk) begin
    enable_q <= enable;
    if (enable) begin
      for (int s = 0; s < SLICES - 1; s++) begin
        partial[s] <= a * $signed({1'b0, b_wide[s*SLICE_WIDTH +: SLICE_WIDTH]});
      end
      partial[SLICES-1] <= a * $signed(b_wide[(SLICES-1)*SLICE_WIDTH +: SLICE_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      product <= sum_partials(partial);
    end
  end

  function automatic logic signed [PRODUCT_WIDTH-1:0] sum_partials(input logic signed [PARTIAL_WIDTH-1:0] parts [SLICES]);
    logic signed [PRODUCT_WIDTH+SLICE_WIDTH-1:0] total;
    total = '0;
    for (int s = 0; s < SLICES; s++) begin
      total = total + ((PRODUCT_WIDTH + SLICE_WIDTH)'(parts[s]) <<< (s * SLICE_WIDTH));
    end
    return total[PRODUCT_WIDTH-1:0];
  endfunction

endmodule
