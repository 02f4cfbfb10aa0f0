module mudet_round_shift #(
  parameter int IN_WIDTH = 32,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT_WIDTH = 6
) (
  input  logic signed [IN_WIDTH-1:0] value,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [IN_WIDTH:0] ONE = 1;
  localparam logic signed [IN_WIDTH:0] HIGH = (ONE <<< (OUT_WIDTH - 1)) - 1;
  localparam logic signed [IN_WIDTH:0] LOW = -(ONE <<< (OUT_WIDTH - 1));

  logic negative;
  logic signed [IN_WIDTH:0] half;
  logic signed [IN_WIDTH:0] bias;
  logic signed [IN_WIDTH:0] sum;
  logic signed [IN_WIDTH:0] shifted;

  // ties away from zero: a negative value takes one less than half
  assign negative = value[IN_WIDTH-1];
  assign half = (shift == '0) ? '0 : (ONE <<< (shift - 1'b1));
  assign bias = half - ((negative && shift != '0) ? ONE : '0);
  assign sum = value + bias;
  assign shifted = sum >>> shift;

  always_comb begin
    if (shifted > HIGH) begin
      result = HIGH[OUT_WIDTH-1:0];
    end else if (shifted < LOW) begin
      result = LOW[OUT_WIDTH-1:0];
    end else begin
      result = shifted[OUT_WIDTH-1:0];
    end
  end

endmodule
