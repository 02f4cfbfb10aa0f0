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

  // each entry of a group is written through one port only, in the order of the channel writes
  localparam int WRITE_PORT [8] = '{0, 2, 1, 0, 1, 0, 2, 1};

  logic [23:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write;
    logic [23:0] data;
    logic gated_clk;
    logic [23:0] value;

    assign write = write_enable[WRITE_PORT[e % 8]] && write_address[WRITE_PORT[e % 8]] == 5'(e);
    assign data = write_data[WRITE_PORT[e % 8]];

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
