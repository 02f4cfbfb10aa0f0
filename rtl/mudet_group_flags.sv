module mudet_group_flags (
  input  logic clk,
  input  logic clear,
  input  logic set,
  input  logic [8:0] set_group,
  input  logic [8:0] group,
  output logic flag,
  input  logic test_enable
);

  // 16 words of 32 groups, each word clocked only when it is cleared or one of its groups is set
  logic [15:0][31:0] flags;

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(clear || (set && set_group[8:5] == 4'(w))),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (clear) begin
        word <= '0;
      end else begin
        word[set_group[4:0]] <= 1'b1;
      end
    end

    assign flags[w] = word;
  end

  assign flag = flags[group[8:5]][group[4:0]];

endmodule
