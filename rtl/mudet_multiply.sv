module mudet_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 13,
  parameter int ADDEND_WIDTH = A_WIDTH + B_WIDTH,
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic clk,
  input  logic enable,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic [ADDEND_WIDTH-1:0] addend,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICES = 2;
  localparam int SLICE_WIDTH = (B_WIDTH + SLICES - 1) / SLICES;
  localparam int DIGITS = SLICE_WIDTH / 2 + 1;

  logic signed [SLICES*SLICE_WIDTH-1:0] b_wide;
  logic [2*PRODUCT_WIDTH-1:0] partial [SLICES];
  logic [ADDEND_WIDTH-1:0] addend_q;
  logic enable_q;

  assign b_wide = (SLICES * SLICE_WIDTH)'(b);

  // slices are kept in carry-save form and summed in a Kogge-Stone adder, because the ripple carry that synthesis picks does not fit the cycle
  function automatic logic [PRODUCT_WIDTH-1:0] prefix_add(input logic [PRODUCT_WIDTH-1:0] a, input logic [PRODUCT_WIDTH-1:0] b);
    logic [PRODUCT_WIDTH-1:0] generate_bits;
    logic [PRODUCT_WIDTH-1:0] propagate_bits;
    logic [PRODUCT_WIDTH-1:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < PRODUCT_WIDTH; span = span * 2) begin
      for (int i = PRODUCT_WIDTH - 1; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[PRODUCT_WIDTH-2:0], 1'b0};
  endfunction

  function automatic logic [2*PRODUCT_WIDTH-1:0] sum_rows(input logic [PRODUCT_WIDTH-1:0] rows [DIGITS+1]);
    logic [PRODUCT_WIDTH-1:0] work [DIGITS+1];
    int count;
    work = rows;
    count = DIGITS + 1;
    while (count > 2) begin
      automatic int next = 0;
      automatic int i = 0;
      while (i + 2 < count) begin
        automatic logic [PRODUCT_WIDTH-1:0] a = work[i];
        automatic logic [PRODUCT_WIDTH-1:0] b = work[i + 1];
        automatic logic [PRODUCT_WIDTH-1:0] c = work[i + 2];
        work[next] = a ^ b ^ c;
        work[next + 1] = (a & b | a & c | b & c) << 1;
        next = next + 2;
        i = i + 3;
      end
      while (i < count) begin
        work[next] = work[i];
        next = next + 1;
        i = i + 1;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  // radix-4 Booth rows of one slice, extended by a zero bit for an unsigned slice or by its sign for the top one
  function automatic logic [2*PRODUCT_WIDTH-1:0] booth(input logic signed [A_WIDTH-1:0] x, input logic [SLICE_WIDTH-1:0] slice, input logic top);
    logic [2*DIGITS:0] bits;
    logic [PRODUCT_WIDTH-1:0] rows [DIGITS+1];
    bits = {{(2 * DIGITS - SLICE_WIDTH){top & slice[SLICE_WIDTH-1]}}, slice, 1'b0};
    rows[DIGITS] = '0;
    for (int j = 0; j < DIGITS; j++) begin
      automatic logic [2:0] triple = bits[2*j +: 3];
      automatic logic one = triple[1] ^ triple[0];
      automatic logic two = (triple == 3'b100) || (triple == 3'b011);
      automatic logic signed [A_WIDTH:0] magnitude = two ? {x, 1'b0} : one ? {x[A_WIDTH-1], x} : '0;
      automatic logic signed [A_WIDTH:0] row = magnitude ^ {(A_WIDTH + 1){triple[2]}};
      rows[j] = PRODUCT_WIDTH'(row) << (2 * j);
      rows[DIGITS][2 * j] = triple[2];
    end
    return sum_rows(rows);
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
      product <= sum_partials(partial, PRODUCT_WIDTH'(addend_q));
    end
  end

  function automatic logic signed [PRODUCT_WIDTH-1:0] sum_partials(input logic [2*PRODUCT_WIDTH-1:0] parts [SLICES], input logic [PRODUCT_WIDTH-1:0] addend);
    logic [PRODUCT_WIDTH-1:0] rows [5];
    logic [PRODUCT_WIDTH-1:0] a;
    logic [PRODUCT_WIDTH-1:0] b;
    logic [PRODUCT_WIDTH-1:0] c;
    logic [PRODUCT_WIDTH-1:0] d;
    logic [PRODUCT_WIDTH-1:0] e;
    logic [PRODUCT_WIDTH-1:0] f;
    rows[0] = parts[0][PRODUCT_WIDTH-1:0];
    rows[1] = parts[0][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    rows[2] = parts[1][PRODUCT_WIDTH-1:0] << SLICE_WIDTH;
    rows[3] = parts[1][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH] << SLICE_WIDTH;
    rows[4] = addend;
    a = rows[0] ^ rows[1] ^ rows[2];
    b = (rows[0] & rows[1] | rows[0] & rows[2] | rows[1] & rows[2]) << 1;
    c = a ^ b ^ rows[3];
    d = (a & b | a & rows[3] | b & rows[3]) << 1;
    e = c ^ d ^ rows[4];
    f = (c & d | c & rows[4] | d & rows[4]) << 1;
    return prefix_add(e, f);
  endfunction

endmodule
