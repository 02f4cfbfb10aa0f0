module mudet_round #(
  parameter int IN_WIDTH = 32,
  parameter int SHIFT = 11,
  parameter int OUT_WIDTH = 22
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int FULL_WIDTH = IN_WIDTH - SHIFT + 1;
  localparam logic signed [IN_WIDTH:0] HALF = 1 <<< (SHIFT - 1);

  logic signed [IN_WIDTH:0] biased;
  logic signed [FULL_WIDTH-1:0] rounded;

  // ties away from zero
  assign biased = value + HALF - $signed({1'b0, value[IN_WIDTH-1]});
  assign rounded = biased[IN_WIDTH:SHIFT];

  if (OUT_WIDTH >= FULL_WIDTH) begin : g_wide
    assign result = OUT_WIDTH'(rounded);
  end else begin : g_saturate
    logic high;
    logic low;

    // overflow from the bits above the output width, without a comparator
    assign high = !rounded[FULL_WIDTH-1] && |rounded[FULL_WIDTH-2:OUT_WIDTH-1];
    assign low = rounded[FULL_WIDTH-1] && !(&rounded[FULL_WIDTH-2:OUT_WIDTH-1]);

    always_comb begin
      if (high) begin
        result = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
      end else if (low) begin
        result = {1'b1, {(OUT_WIDTH - 1){1'b0}}};
      end else begin
        result = rounded[OUT_WIDTH-1:0];
      end
    end
  end

endmodule
