module mudet_qr (
  input  logic clk,
  input  logic read,
  input  logic write,
  input  logic [10:0] address,
  input  logic [233:0] write_data,
  output logic [233:0] read_data,
  input  logic test_enable
);

  for (genvar m = 0; m < 6; m++) begin : g_macro
    mem_2048x39 #(.ZERO_BITS((m == 5) ? 39'h40_0000_0000 : 39'd0)) u_mem (
      .clk(clk),
      .test_enable(test_enable),
      .enable(read || write),
      .write(write),
      .address(address),
      .write_data(write_data[39*m +: 39]),
      .read_data(read_data[39*m +: 39])
    );
  end

endmodule
