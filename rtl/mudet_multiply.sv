module mudet_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 13,
  parameter int SLICES = 2,
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic clk,
  input  logic enable,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic [PRODUCT_WIDTH-1:0] addend,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE_WIDTH = (B_WIDTH + SLICES - 1) / SLICES;
  localparam int DIGITS = SLICE_WIDTH / 2 + 1;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE_WIDTH + 1;

  logic signed [SLICES*SLICE_WIDTH-1:0] b_wide;
  logic signed [PARTIAL_WIDTH-1:0] partial [SLICES];
  logic [PRODUCT_WIDTH-1:0] addend_q;
  logic enable_q;

  assign b_wide = (SLICES * SLICE_WIDTH)'(b);

  // radix-4 Booth partial product of one slice, extended by a zero bit for an unsigned slice or by its sign for the top one
  function automatic logic signed [PARTIAL_WIDTH-1:0] booth(input logic signed [A_WIDTH-1:0] x, input logic [SLICE_WIDTH-1:0] slice, input logic top);
    logic [2*DIGITS:0] bits;
    logic signed [PARTIAL_WIDTH-1:0] total;
    bits = {{(2 * DIGITS - SLICE_WIDTH){top & slice[SLICE_WIDTH-1]}}, slice, 1'b0};
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      automatic logic [2:0] triple = bits[2*j +: 3];
      automatic logic one = triple[1] ^ triple[0];
      automatic logic two = (triple == 3'b100) || (triple == 3'b011);
      automatic logic signed [A_WIDTH:0] magnitude = two ? {x, 1'b0} : one ? {x[A_WIDTH-1], x} : '0;
      automatic logic signed [A_WIDTH:0] row = magnitude ^ {(A_WIDTH + 1){triple[2]}};
      total = total + (PARTIAL_WIDTH'(row) <<< (2 * j)) + (PARTIAL_WIDTH'(triple[2]) << (2 * j));
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    enable_q <= enable;
    if (enable) begin
      for (int s = 0; s < SLICES; s++) begin
        partial[s] <= booth(a, b_wide[s*SLICE_WIDTH +: SLICE_WIDTH], s == SLICES - 1);
      end
      addend_q <= addend;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      product <= sum_partials(partial) + addend_q;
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
