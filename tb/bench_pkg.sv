`timescale 1ns/1ps

package bench_pkg;

  localparam int REPORT_LIMIT = 60;

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_REQUESTS = 4096;
  localparam logic [15:0] NO_EVENT = 16'hffff;

  // tone case file
  localparam logic [1:0] EVENT_TONE = 2'd0;
  localparam logic [1:0] EVENT_RESET = 2'd1;
  localparam logic [1:0] EVENT_WAIT = 2'd2;
  localparam logic [1:0] EVENT_END = 2'd3;

  // ring case file
  localparam logic [7:0] RING_WRITE = 8'd1;
  localparam logic [7:0] RING_READ = 8'd2;
  localparam logic [7:0] RING_RESET = 8'd3;
  localparam logic [7:0] RING_BURST = 8'd4;
  localparam logic [7:0] RING_WAIT = 8'd5;
  localparam logic [7:0] RING_END = 8'hff;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_RANGE = 8'h04;
  localparam logic [7:0] ADDRESS_MODULATION = 8'h08;
  localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h09;
  localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h0a;
  localparam logic [7:0] ADDRESS_PILOT_SEQUENCE = 8'h0b;
  localparam logic [7:0] ADDRESS_PILOT = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h4d554401;

  // Stimulus changes this long after an edge. A change made at the edge itself can reach part of
  // dut in that same edge under verilator's scheduling.
  localparam real SKEW_NS = 0.1;

  localparam logic [3:0] NODE_ID = 4'd9;

  // D of the specification and the window of the requirements, in clk cycles
  localparam int LATENCY_D = 41;
  localparam int LATENCY_LIMIT = 48;

  // Reset timing in edges of each clock after the pin changes. A simulation without delays
  // always gets the early synchronizer outcome, so these are exact.
  localparam int CORE_RESET_CYCLES = 56;
  localparam int RING_RESET_CYCLES = 3;
  localparam int CORE_ASSERT_CYCLES = 43;
  localparam int RING_ASSERT_CYCLES = 2;
  localparam int CORE_RELEASE_CYCLES = 4;
  localparam int RING_RELEASE_CYCLES = 3;

  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // tone events as driven
  longint event_cycle [MAX_EVENTS];
  int events_issued = 0;
  int reset_event = -1;
  bit driver_go = 1'b0;
  bit armed = 1'b0;

  function automatic void fail(string where, string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL %s, cycle %0d, ring cycle %0d: %s", where, cycle, ring_cycle, message);
  endfunction

  function automatic logic [31:0] read_mask(logic [7:0] address);
    if (address == ADDRESS_ID)
      return 32'hffffffff;
    if (address == ADDRESS_STATUS)
      return 32'h00000003;
    if (address >= ADDRESS_RANGE && address < ADDRESS_RANGE + 4)
      return 32'h87ff07ff;
    if (address == ADDRESS_MODULATION)
      return 32'h00000077;
    if (address == ADDRESS_LOOP_GAIN)
      return 32'h00ffffff;
    if (address == ADDRESS_LLR_SCALE)
      return 32'hffffffff;
    if (address == ADDRESS_PILOT_SEQUENCE)
      return 32'h0000ff7f;
    if (address >= ADDRESS_PILOT && address < 8'h80 && !address[0])
      return 32'h800377ff;
    if (address >= ADDRESS_PILOT && address < 8'h80)
      return 32'h0fff0fff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_RANGE: return 32'h81fd000c;
      ADDRESS_RANGE + 1: return 32'h83f40203;
      ADDRESS_RANGE + 2: return 32'h85fd040c;
      ADDRESS_RANGE + 3: return 32'h87f40603;
      ADDRESS_MODULATION: return 32'h00000066;
      ADDRESS_LOOP_GAIN: return 32'h00401040;
      ADDRESS_LLR_SCALE: return 32'h01000100;
      default: return 32'h0;
    endcase
  endfunction

endpackage
