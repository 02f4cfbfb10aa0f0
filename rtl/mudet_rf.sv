module mudet_rf (
  input  logic clk,
  input  logic [2:0] write_enable,
  input  logic [4:0] write_address [3],
  input  logic [23:0] write_data [3],
  input  logic [4:0] read_address [6],
  output logic [23:0] read_data [6],
  input  logic test_enable
);

  localparam int ENTRIES = 32;

  logic [23:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write;
    logic [23:0] data;
    logic gated_clk;
    logic [23:0] value;

    always_comb begin
      write = 1'b0;
      data = write_data[0];
      for (int p = 0; p < 3; p++) begin
        if (write_enable[p] && write_address[p] == 5'(e)) begin
          write = 1'b1;
          data = write_data[p];
        end
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data;
    end

    assign entry[e] = value;
  end

  for (genvar p = 0; p < 6; p++) begin : g_read
    assign read_data[p] = entry[read_address[p]];
  end

endmodule
