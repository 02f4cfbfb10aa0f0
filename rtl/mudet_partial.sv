module mudet_partial #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 12,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [OUT_WIDTH-1:0] sum,
  output logic [OUT_WIDTH-1:0] carry
);

  // the product is (sum + carry) mod 2^OUT_WIDTH, so a user must add both at that width
  // or narrower and never extend them one at a time
  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // signed partial products with inverted sign terms (Baugh-Wooley), and their constant
  localparam logic [OUT_WIDTH-1:0] CORRECTION = OUT_WIDTH'((A_WIDTH + B_WIDTH)'(1) << (A_WIDTH - 1))
                                              + OUT_WIDTH'((A_WIDTH + B_WIDTH)'(1) << (B_WIDTH - 1))
                                              - OUT_WIDTH'((A_WIDTH + B_WIDTH)'(1) << (A_WIDTH + B_WIDTH - 1));

  logic [OUT_WIDTH-1:0] rows [ROWS];

  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    logic [A_WIDTH-1:0] bits;

    assign bits = a & {A_WIDTH{b[j]}};

    if (j < B_WIDTH - 1) begin : g_plain
      assign rows[j] = OUT_WIDTH'({~bits[A_WIDTH-1], bits[A_WIDTH-2:0]}) << j;
    end else begin : g_sign
      assign rows[j] = OUT_WIDTH'({bits[A_WIDTH-1], ~bits[A_WIDTH-2:0]}) << j;
    end
  end

  assign rows[B_WIDTH] = CORRECTION;

  // carry-save reduction, three rows into two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [OUT_WIDTH-1:0] current [COUNT];
    logic [OUT_WIDTH-1:0] next [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign current = rows;
    end else begin : g_later
      assign current = g_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_WIDTH-1:0] x;
      logic [OUT_WIDTH-1:0] y;
      logic [OUT_WIDTH-1:0] z;

      assign x = current[3 * group];
      assign y = current[3 * group + 1];
      assign z = current[3 * group + 2];
      assign next[2 * group] = x ^ y ^ z;
      assign next[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign next[2 * GROUPS + rest] = current[3 * GROUPS + rest];
    end
  end

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS - 1].next[0];
    carry <= g_level[LEVELS - 1].next[1];
  end

endmodule
