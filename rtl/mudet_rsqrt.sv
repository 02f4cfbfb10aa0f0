module mudet_rsqrt (
  input  logic clk,
  input  logic rst,
  input  logic issue,
  input  logic [51:0] value,
  output logic done,
  output logic [11:0] mantissa,
  output logic [4:0] shift,
  input  logic test_enable
);

  logic [6:1] valid;
  logic [6:1] stage_clk;
  logic [51:0] s1_value;
  logic [65:0] padded;
  logic [4:0] lead;
  logic [15:0] window;
  logic [4:0] s2_shift;
  logic [6:0] s2_index;
  logic [8:0] s2_fraction;
  logic [16:0] base;
  logic [9:0] slope;
  logic [4:0] s3_shift;
  logic [16:0] s3_base;
  logic [9:0] s3_slope;
  logic [8:0] s3_fraction;
  logic [18:0] product;
  logic [4:0] s4_shift;
  logic [16:0] s4_base;
  logic [9:0] s4_drop;
  logic [16:0] level;
  logic [4:0] s5_shift;
  logic [12:0] s5_level;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], issue};
    end
  end

  assign done = valid[6];

  // stage clocks, each enabled by the valid that loads it
  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage
    logic load;

    if (stage == 1) begin : g_first
      assign load = issue;
    end else begin : g_next
      assign load = valid[stage-1];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(stage_clk[stage])
    );
  end

  // 1: input register
  always_ff @(posedge stage_clk[1]) begin
    s1_value <= value;
  end

  // 2: normalize to xm in [1, 4)
  always_comb begin
    lead = '0;
    for (int digit = 1; digit < 26; digit++) begin
      if (s1_value[2*digit +: 2] != 2'b00) begin
        lead = 5'(digit);
      end
    end
  end

  assign padded = {s1_value, 14'd0};
  assign window = 16'(padded >> {lead, 1'b0});

  always_ff @(posedge stage_clk[2]) begin
    s2_shift <= lead;
    s2_index <= window[15:9];
    s2_fraction <= window[8:0];
  end

  // 3: segment table
  mudet_rsqrt_table u_table (
    .index(s2_index),
    .base(base),
    .slope(slope)
  );

  always_ff @(posedge stage_clk[3]) begin
    s3_shift <= s2_shift;
    s3_base <= base;
    s3_slope <= slope;
    s3_fraction <= s2_fraction;
  end

  // 4: slope times fraction
  assign product = s3_slope * s3_fraction;

  always_ff @(posedge stage_clk[4]) begin
    s4_shift <= s3_shift;
    s4_base <= s3_base;
    s4_drop <= product[18:9];
  end

  // 5: interpolate, the table base carries the rounding constant
  assign level = s4_base - 17'(s4_drop);

  always_ff @(posedge stage_clk[5]) begin
    s5_shift <= s4_shift;
    s5_level <= level[16:4];
  end

  // 6: clamp xm = 1 to 4095 and register the outputs
  always_ff @(posedge stage_clk[6]) begin
    shift <= s5_shift;
    mantissa <= s5_level[11:0] | {12{s5_level[12]}};
  end

endmodule
