`timescale 1ps/1ps

module scan_flush_tb;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [1:0] llr_valid;
  logic [119:0] llr_data;
  logic [10:0] llr_bin;
  logic ring_out_valid;
  logic ring_out_head;
  logic [31:0] ring_out_data;
  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int longest;
  int failures;

  // both shift clocks at 100 MHz, as the shift mode times them
  always #5000 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  mudet dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each chain takes a random bit stream; a bit must leave its scan output exactly
  // as many cycles later as the chain has flops, inverted once per flop, because
  // the scan flops have only an inverting output
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern[chain].size() >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][0] ^ length[chain][0])) begin
            errors[chain]++;
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], pattern[chain][0] ^ length[chain][0]);
            end
          end
          void'(pattern[chain].pop_front());
        end
        scan_in[chain] = 1'($urandom);
        pattern[chain].push_back(scan_in[chain]);
      end
    end
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d errors", chain, length[chain], errors[chain]);
      if (errors[chain] != 0) failures++;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end
endmodule
