`timescale 1ps/1ps

module mudet_xreset_tb;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] llr_valid;
  logic [119:0] llr_data;
  logic [10:0] llr_bin;
  logic ring_out_valid;
  logic ring_out_head;
  logic [31:0] ring_out_data;
  logic [7:0] scan_out;
  integer cycle;
  integer unknown;
  integer reset_cycles;

  always #446 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  mudet dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tone_valid(1'b0),
    .tone_data(96'd0),
    .tone_bin(11'd0),
    .tone_tag(2'd0),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bin(llr_bin),
    .ring_in_valid(1'b0),
    .ring_in_head(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .ring_id(4'd5),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // both resets held for rst_n's minimum length (56 clk cycles) from an unknown start, then
  // every output is checked for unknown bits over the following cycles
  initial begin
    unknown = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 56;
    repeat (reset_cycles) @(posedge clk);
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if ((^{llr_valid, llr_data, llr_bin}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) $display("unknown east output at cycle %0d: valid %b bin %b", cycle, llr_valid, llr_bin);
      end
      if ((^{ring_out_valid, ring_out_head, ring_out_data}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) $display("unknown ring output at cycle %0d: valid %b head %b", cycle, ring_out_valid, ring_out_head);
      end
      if ((^scan_out) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) $display("unknown scan output at cycle %0d", cycle);
      end
    end
    if (unknown == 0) $display("XRESET PASS");
    else $display("XRESET FAIL: %0d unknown output samples", unknown);
    $finish;
  end
endmodule
