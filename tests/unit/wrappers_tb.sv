module wrappers_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [10:0] address = '0;
  logic [38:0] write_data = '0;
  logic [38:0] read_data;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  logic [38:0] memory [2048];
  bit written [2048];
  logic [10:0] used[$];
  logic [38:0] expected;
  bit expected_valid = 0;
  longint due[$];
  logic [38:0] due_data[$];
  logic [3:0] sync_history [3];
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int directed = 0;

  mem_2048x39 u_mem (
    .clk(clk),
    .test_enable(1'b0),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  sync_2ff #(.WIDTH(4)) u_sync (
    .clk(clk),
    .rst(rst),
    .d(sync_d),
    .q(sync_q)
  );

  always #1ns clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    if (due.size() != 0 && due[0] == cycle) begin
      void'(due.pop_front());
      expected = due_data.pop_front();
      expected_valid = 1;
    end
    if (expected_valid) begin
      if (read_data === expected) passed++;
      else begin
        failed++;
        $display("FAIL cycle %0d: read_data %h expected %h", cycle, read_data, expected);
      end
    end
    if (enable && !write) begin
      due.push_back(cycle + 3);
      due_data.push_back(memory[address]);
    end

    if (!rst && cycle > 4) begin
      if (sync_q === sync_history[1]) passed++;
      else begin
        failed++;
        $display("FAIL cycle %0d: sync_q %h expected %h", cycle, sync_q, sync_history[1]);
      end
    end
    sync_history[1] = rst ? 4'd0 : sync_history[0];
    sync_history[0] = rst ? 4'd0 : sync_d;
  end

  initial begin
    int unsigned pick;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      sync_d = 4'($urandom);
      rst = step % 1000 == 999;
      pick = $urandom_range(0, 9);
      enable = pick < 6;
      write = pick < 2 || used.size() == 0;
      if (pick == 5 && step < 2048 && !written[step]) begin
        // write, then read the same word in the next cycle
        write = 1;
        address = 11'(step);
        write_data = {7'($urandom), 32'($urandom)};
        written[address] = 1;
        used.push_back(address);
        memory[address] = write_data;
        @(negedge clk);
        write = 0;
        write_data = {7'($urandom), 32'($urandom)};
        directed++;
      end else if (write) begin
        do address = 11'($urandom); while (written[address]);
        write_data = {7'($urandom), 32'($urandom)};
        written[address] = 1;
        used.push_back(address);
        memory[address] = write_data;
      end else begin
        address = used[$urandom_range(0, used.size() - 1)];
        write_data = {7'($urandom), 32'($urandom)};
      end
    end
    @(negedge clk);
    enable = 1'b0;
    repeat (6) @(negedge clk);
    $display("write then read: %0d", directed);
    $display("wrappers: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
