module rsqrt_tb;

  import mudet_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic issue = 1'b0;
  logic [51:0] value = '0;
  logic [11:0] check_mantissa;
  logic [4:0] check_shift;
  logic done;
  logic [11:0] mantissa;
  logic [4:0] shift;

  logic [68:0] pending[$];
  longint issued[$];
  longint cycle = 0;
  int passed = 0;
  int failed = 0;

  mudet_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .issue(issue),
    .value(value),
    .done(done),
    .mantissa(mantissa),
    .shift(shift),
    .test_enable(1'b0)
  );

  always #1ns clk = ~clk;

  // drive on the falling edge and check on the rising edge, so that the bench and
  // the design never race on one edge under Verilator's coroutine scheduling
  always @(posedge clk) begin
    logic [51:0] head_value;
    logic [11:0] head_mantissa;
    logic [4:0] head_shift;
    longint head_cycle;

    cycle++;
    if (done) begin
      if (pending.size() == 0) begin
        $display("FAIL cycle %0d: done with nothing in flight", cycle);
        failed++;
      end else begin
        {head_value, head_mantissa, head_shift} = pending.pop_front();
        head_cycle = issued.pop_front();
        if (cycle - head_cycle != RSQRT_LATENCY) begin
          $display("FAIL value %0d: done after %0d cycles", head_value, cycle - head_cycle);
          failed++;
        end else if (mantissa !== head_mantissa || shift !== head_shift) begin
          $display("FAIL value %0d: got %0d, %0d, expected %0d, %0d",
                   head_value, mantissa, shift, head_mantissa, head_shift);
          failed++;
        end else begin
          passed++;
        end
      end
    end

    if (rst) begin
      pending.delete();
      issued.delete();
    end else if (issue) begin
      pending.push_back({value, check_mantissa, check_shift});
      issued.push_back(cycle);
    end
  end

  initial begin
    string path;
    string command;
    int file;
    int count;
    longint unsigned word;
    int unsigned expected_mantissa;
    int unsigned expected_shift;
    int unsigned cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // each line: "issue VALUE MANTISSA SHIFT", "idle CYCLES" or "reset CYCLES"
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", command);
      if (count != 1) begin
        break;
      end
      if (command == "issue") begin
        count = $fscanf(file, "%h %h %h", word, expected_mantissa, expected_shift);
        @(negedge clk);
        issue = 1'b1;
        value = word[51:0];
        check_mantissa = expected_mantissa[11:0];
        check_shift = expected_shift[4:0];
      end else begin
        count = $fscanf(file, "%d", cycles);
        @(negedge clk);
        issue = 1'b0;
        value = 'x;
        rst = command == "reset";
        repeat (cycles - 1) @(negedge clk);
        rst = 1'b0;
      end
    end

    @(negedge clk);
    issue = 1'b0;
    repeat (RSQRT_LATENCY + 4) @(negedge clk);
    if (pending.size() != 0) begin
      $display("FAIL %0d results never came", pending.size());
      failed += pending.size();
    end
    $display("rsqrt: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
