`timescale 1ns/1ps

module ring_host
  import bench_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_head,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_head,
  input  logic [31:0] ring_out_data
);

  localparam int RETRY_LIMIT = 400;

  logic [95:0] script [MAX_REQUESTS];
  int requests = 0;
  longint core_reset_time = -1;
  bit data_seen = 1'b0;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_head = 1'b0;
    ring_in_data = '0;
  end

  always @(negedge rst_n)
    core_reset_time = longint'($realtime * 1000.0);

  function automatic logic [31:0] header(logic [3:0] node, bit write, logic [7:0] address);
    return {node, write, 1'b0, 18'd0, address};
  endfunction

  task automatic step();
    @(posedge ring_clk);
    #(SKEW_NS);
  endtask

  task automatic idle();
    ring_in_valid = 1'b0;
    ring_in_head = 1'b0;
    ring_in_data = 32'($urandom());
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      idle();
      step();
    end
  endtask

  task automatic flit(bit head, logic [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_head = head;
    ring_in_data = data;
    step();
  endtask

  // one pass of a request
  task automatic pass(input logic [31:0] head_word, input logic [31:0] data_word,
                      output bit seen, output bit served, output logic [31:0] data_out,
                      output longint decision_time);
    flit(1'b1, head_word);
    seen = ring_out_valid && ring_out_head;
    served = seen && ring_out_data[26];
    decision_time = longint'($realtime * 1000.0);
    flit(1'b0, data_word);
    data_out = ring_out_data;
    data_seen = ring_out_valid && !ring_out_head;
    idle();
  endtask

  task automatic write(logic [7:0] address, logic [31:0] value);
    bit seen;
    bit served;
    logic [31:0] data_out;
    longint decision;
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      pass(header(NODE_ID, 1'b1, address), value, seen, served, data_out, decision);
      if (served && data_seen)
        return;
      cycles(1 + attempt % 3);
    end
    fail("ring host", $sformatf("write of %h to %h never served", value, address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    bit seen;
    bit served;
    longint decision;
    logic [31:0] placeholder;
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      placeholder = $urandom();
      pass(header(NODE_ID, 1'b0, address), placeholder, seen, served, value, decision);
      if (served && attempt == 0)
        fail("ring host", $sformatf("the first pass of a read of %h was served from the holding register", address));
      if (served && data_seen)
        return;
      if (seen && value != placeholder)
        fail("ring host", $sformatf("unserved read of %h changed its data flit to %h", address, value));
      cycles(3 + attempt % 3);
    end
    fail("ring host", $sformatf("read of %h never served", address));
    value = 'x;
  endtask

  task automatic check(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] mask = read_mask(address);
    read(address, value);
    if ((value & mask) !== (expected & mask))
      fail("ring host", $sformatf("register %h reads %h, expected %h", address, value, expected & mask));
    if ((value & ~mask) != 0 && address != ADDRESS_LLR_SCALE)
      fail("ring host", $sformatf("register %h reads %h with bits outside its fields", address, value));
  endtask

  task automatic pulse_reset(int count);
    ring_rst_n = 1'b0;
    repeat (count) step();
    ring_rst_n = 1'b1;
  endtask

  // first request after ring_rst_n
  task automatic first_access();
    bit seen;
    bit served;
    logic [31:0] value;
    longint decision;
    repeat (RING_RELEASE_CYCLES - 1) step();
    pass(header(NODE_ID, 1'b0, ADDRESS_ID), 32'h0, seen, served, value, decision);
    if (!seen)
      fail("ring host", "the first request after ring_rst_n was not passed on");
    check(ADDRESS_ID, ID_VALUE);
  endtask

  // Writes back to back, a flit in every cycle, until the driver reaches the given event.
  // The register then holds its reset value or the last write served after rst_n fell.
  task automatic burst(logic [7:0] address, logic [31:0] value, logic [31:0] reset_word, int until_event);
    bit seen;
    bit served;
    logic [31:0] data_out;
    logic [31:0] word;
    logic [31:0] survivor = reset_word;
    longint decision;
    longint start_time = longint'($realtime * 1000.0);
    int count = 0;
    while (events_issued < until_event) begin
      word = value ^ (32'(count) << 8);
      flit(1'b1, header(NODE_ID, 1'b1, address));
      seen = ring_out_valid && ring_out_head;
      served = seen && ring_out_data[26];
      decision = longint'($realtime * 1000.0);
      flit(1'b0, word);
      data_seen = ring_out_valid && !ring_out_head;
      if (served && data_seen && core_reset_time > start_time && decision > core_reset_time + (RING_ASSERT_CYCLES + 1) * 10000)
        survivor = word;
      count++;
    end
    cycles(2);
    check(address, survivor);
  endtask

  task automatic load(string name);
    for (int index = 0; index < MAX_REQUESTS; index++)
      script[index] = '1;
    $readmemh(name, script);
    requests = 0;
    while (requests < MAX_REQUESTS && script[requests][79:72] != RING_END)
      requests++;
  endtask

  // A write is part of the first packet only when its data flit leaves the node 5 ns before
  // the first tone, so the tones start one ring cycle after the last write of the set-up.
  task automatic release_tones();
    if (driver_go)
      return;
    cycles(1);
    driver_go = 1'b1;
  endtask

  // requests of a case
  task automatic run();
    logic [95:0] item;
    for (int index = 0; index <= requests; index++) begin
      item = script[index];
      if (int'(item[95:80]) > 0)
        release_tones();
      while (events_issued < int'(item[95:80]))
        step();
      case (item[79:72])
        RING_WRITE: write(item[71:64], item[63:32]);
        RING_READ: check(item[71:64], item[31:0]);
        RING_RESET: begin
          pulse_reset(int'(item[63:32]));
          first_access();
        end
        RING_BURST: burst(item[71:64], item[63:32], item[31:0], int'(script[index + 1][95:80]));
        default: ;
      endcase
    end
    release_tones();
  endtask

endmodule
