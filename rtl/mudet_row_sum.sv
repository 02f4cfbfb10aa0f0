module mudet_row_sum #(
  parameter int WIDTH = 29,
  parameter int ROWS = 11
) (
  input  logic clk,
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // the rows add up to (sum + carry) mod 2^WIDTH, so a user must add both at that width
  // or narrower and never extend them one at a time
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

  // carry-save reduction, three rows into two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign current = rows;
    end else begin : g_later
      assign current = g_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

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
