module sync_2ff #(parameter int WIDTH = 1) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;
  logic [WIDTH-1:0] late;

  // a first stage that sees its input change resolves to the old value at random, one cycle at most
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      late <= '0;
      q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        late[i] <= 1'b0;
        if (d[i] == stage[i] || late[i]) begin
          stage[i] <= d[i];
        end else if ($urandom_range(1) == 0) begin
          stage[i] <= d[i];
        end else begin
          late[i] <= 1'b1;
        end
      end
      q <= stage;
    end
  end

endmodule
