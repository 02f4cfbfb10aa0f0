`timescale 1ns/1ps

module tone_driver
  import bench_pkg::*;
(
  input  logic        clk,
  output logic        rst_n,
  output logic        tone_valid,
  output logic [95:0] tone_data,
  output logic [10:0] tone_bin,
  output logic [1:0]  tone_tag
);

  logic [127:0] events [MAX_EVENTS];
  logic [127:0] word;
  int count = 0;
  bit running = 1'b0;

  initial begin
    rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_data = '0;
    tone_bin = '0;
    tone_tag = '0;
  end

  task automatic step();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic load(string name);
    for (int index = 0; index < MAX_EVENTS; index++)
      events[index] = '1;
    $readmemh(name, events);
    count = 0;
    while (count < MAX_EVENTS && events[count][126:125] != EVENT_END)
      count++;
    if (count == MAX_EVENTS)
      fail("tone driver", {name, " has no end event"});
  endtask

  // case length for the watchdog
  function automatic longint length();
    longint total = 0;
    for (int index = 0; index <= count; index++)
      total += longint'(events[index][124:109]);
    return total;
  endfunction

  // random values on the bus while tone_valid is low, so that an unqualified use shows up
  task automatic idle();
    tone_valid = 1'b0;
    tone_data = {$urandom(), $urandom(), $urandom()};
    tone_bin = 11'($urandom());
    tone_tag = 2'($urandom());
  endtask

  task automatic drive(logic [1:0] tag, logic [10:0] tone_index, logic [95:0] data);
    tone_valid = 1'b1;
    tone_tag = tag;
    tone_bin = tone_index;
    tone_data = data;
  endtask

  task automatic hold_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) step();
    rst_n = 1'b1;
  endtask

  // A value driven while cycle reads c is sampled at the edge that the scoreboard counts as c.
  task automatic run();
    longint target;
    running = 1'b1;
    events_issued = 0;
    step();
    target = cycle;
    for (int index = 0; index <= count; index++) begin
      word = events[index];
      target += longint'(word[124:109]);
      while (cycle < target) begin
        idle();
        step();
      end
      event_cycle[index] = target;
      case (word[126:125])
        EVENT_TONE: drive(word[108:107], word[106:96], word[95:0]);
        EVENT_RESET: begin
          idle();
          reset_event = index;
          fork
            hold_reset(int'(word[15:0]));
          join_none
        end
        default: idle();
      endcase
      events_issued = index + 1;
      step();
    end
    idle();
    running = 1'b0;
  endtask

  // one directed tone
  task automatic send(logic [1:0] tag, logic [10:0] tone_index, logic [95:0] data);
    drive(tag, tone_index, data);
    step();
    idle();
  endtask

endmodule
