`timescale 1ns/1ps

module mudet_tb;

  import bench_pkg::*;

  real period_ns = 0.893;
  localparam real RING_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic         tone_valid;
  logic [95:0]  tone_data;
  logic [10:0]  tone_bin;
  logic [1:0]   tone_tag;
  logic [1:0]   llr_valid;
  logic [119:0] llr_data;
  logic [10:0]  llr_bin;
  logic         ring_in_valid;
  logic         ring_in_head;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_head;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;
  logic         scan_mode = 1'b0;

  string test;

  always #(period_ns / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  always @(posedge clk) cycle <= cycle + 1;

  mudet dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_bin(tone_bin),
    .tone_tag(tone_tag),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bin(llr_bin),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .ring_id(NODE_ID),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  tone_driver u_tones (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_bin(tone_bin),
    .tone_tag(tone_tag)
  );

  ring_host u_host (
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data)
  );

  llr_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bin(llr_bin)
  );

  llr_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bin(llr_bin)
  );

  ring_checker u_ring_checker (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data)
  );


  // power-up resets
  task automatic power_up();
    armed = 1'b0;
    fork
      u_tones.hold_reset(CORE_RESET_CYCLES);
      u_host.pulse_reset(RING_RESET_CYCLES);
    join
    armed = 1'b1;
    repeat (CORE_RELEASE_CYCLES) u_tones.step();
  endtask

  task automatic run_case(string name, bit quiet_start);
    u_tones.load({"tests/cases/", name, "_tones.hex"});
    u_scoreboard.load({"tests/cases/", name, "_llr.hex"});
    u_host.load({"tests/cases/", name, "_ring.hex"});
    if (!quiet_start)
      watchdog(u_tones.length() + u_tones.length() / 2 + 200000);
    driver_go = 1'b0;
    fork
      u_host.run();
      begin
        wait (driver_go);
        u_tones.run();
      end
    join
    u_scoreboard.finish(1'b1);
    if (name == "workload")
      check_unit_words();
  endtask

  // 1,960 words per user and symbol
  task automatic check_unit_words();
    if (u_scoreboard.symbols_done != 4)
      fail("workload", $sformatf("%0d data symbols, expected 4", u_scoreboard.symbols_done));
    for (int symbol = 0; symbol < u_scoreboard.symbols_done && symbol < 64; symbol++)
      for (int user = 0; user < 2; user++)
        if (u_scoreboard.symbol_users[symbol][user] != 1960)
          fail("workload", $sformatf("symbol %0d user %0d: %0d LLR words, expected 1960",
                                     symbol, user, u_scoreboard.symbol_users[symbol][user]));
  endtask

  // status flag tones
  longint grid_cycle = 0;

  task automatic set_grid();
    grid_cycle = cycle;
    u_tones.send(2'd1, 11'd0, 96'h0);
  endtask

  task automatic tone_at(int phase, logic [1:0] tag, logic [10:0] tone_index);
    while (((cycle - grid_cycle) % 7) != phase)
      u_tones.step();
    u_tones.send(tag, tone_index, {3{32'($urandom())}});
  endtask

  task automatic slot_error();
    tone_at(3, 2'd1, 11'd1);
  endtask

  task automatic order_error();
    tone_at(0, 2'd1, 11'd7);
  endtask

  task automatic write_fields(logic [31:0] pattern);
    for (int address = 4; address < 12; address++)
      u_host.write(8'(address), pattern & read_mask(8'(address)));
    for (int address = 8'h40; address < 8'h80; address++)
      u_host.write(8'(address), (pattern ^ 32'(address * 32'h01010101)) & read_mask(8'(address)));
  endtask

  task automatic check_fields(logic [31:0] pattern);
    for (int address = 4; address < 12; address++)
      u_host.check(8'(address), pattern);
    for (int address = 8'h40; address < 8'h80; address++)
      u_host.check(8'(address), pattern ^ 32'(address * 32'h01010101));
  endtask

  task automatic check_reset_values();
    u_host.check(ADDRESS_ID, ID_VALUE);
    u_host.check(ADDRESS_STATUS, 32'h0);
    for (int address = 4; address < 12; address++)
      u_host.check(8'(address), reset_value(8'(address)));
    for (int address = 8'h40; address < 8'h80; address++)
      u_host.check(8'(address), 32'h0);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit seen;
    bit served;
    longint decision;
    int outcome [100];
    int flips;

    watchdog(400000);

    // reset values and every field
    check_reset_values();
    write_fields(32'h5a5a_a5a5);
    check_fields(32'h5a5a_a5a5);
    write_fields(32'ha5a5_5a5a);
    check_fields(32'ha5a5_5a5a);
    write_fields(32'hffff_ff66);
    check_fields(32'hffff_ff66);

    // unmapped and read-only addresses
    foreach (unmapped_addresses[index]) begin
      u_host.write(unmapped_addresses[index], 32'hffff_ffff);
      u_host.check(unmapped_addresses[index], 32'h0);
    end
    u_host.write(ADDRESS_ID, 32'h0);
    u_host.check(ADDRESS_ID, ID_VALUE);

    // repeated reads of one address
    u_host.check(ADDRESS_LOOP_GAIN, 32'h00ff_ff66);
    u_host.write(ADDRESS_LOOP_GAIN, 32'h0012_3456);
    u_host.check(ADDRESS_LOOP_GAIN, 32'h0012_3456);
    u_host.check(ADDRESS_STATUS, 32'h0);
    set_grid();
    u_host.check(ADDRESS_STATUS, 32'h0);
    slot_error();
    u_host.check(ADDRESS_STATUS, 32'h1);
    order_error();
    u_host.check(ADDRESS_STATUS, 32'h3);
    u_host.write(ADDRESS_STATUS, 32'h1);
    u_host.check(ADDRESS_STATUS, 32'h2);
    u_host.write(ADDRESS_STATUS, 32'h2);
    u_host.check(ADDRESS_STATUS, 32'h0);

    // clear meeting a set, the error tone one cycle later in each trial
    order_error();
    for (int trial = 0; trial < 100; trial++) begin
      slot_error();
      u_host.cycles(4);
      fork
        u_host.pass(u_host.header(NODE_ID, 1'b1, ADDRESS_STATUS), 32'h1, seen, served, value, decision);
        begin
          repeat (trial) u_tones.step();
          if ((cycle - grid_cycle) % 7 == 0)
            u_tones.step();
          u_tones.send(2'd1, 11'd9, 96'h0);
        end
      join
      if (!served)
        fail("ring", "status clear on an idle node not served");
      u_host.cycles(12);
      u_host.read(ADDRESS_STATUS, value);
      if (!value[1])
        fail("ring", "clearing the slot flag cleared the order flag");
      outcome[trial] = int'(value[0]);
    end
    flips = 0;
    for (int trial = 1; trial < 100; trial++)
      flips += int'(outcome[trial] != outcome[trial - 1]);
    for (int trial = 1; trial < 100; trial++)
      if (outcome[trial] != outcome[trial - 1])
        $display("status clear against a set: flag reads %0d from trial %0d", outcome[trial], trial);
    if (outcome[0] != 0 || outcome[99] != 1 || flips > 3)
      fail("ring", $sformatf("status clear against a set: first %0d, last %0d, %0d changes", outcome[0], outcome[99], flips));
    u_host.write(ADDRESS_STATUS, 32'h3);
    u_host.check(ADDRESS_STATUS, 32'h0);

    // busy node
    u_host.write(ADDRESS_LLR_SCALE, 32'h1111_2222);
    u_host.pass(u_host.header(NODE_ID, 1'b1, ADDRESS_LLR_SCALE), 32'h3333_4444, seen, served, value, decision);
    if (!seen || served)
      fail("ring", "a write to a busy node was not passed on unserved");
    u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_LLR_SCALE), 32'h5555_6666, seen, served, value, decision);
    if (!seen || served)
      fail("ring", "a read of a busy node was not passed on unserved");
    u_host.check(ADDRESS_LLR_SCALE, 32'h1111_2222);
    u_host.write(ADDRESS_LLR_SCALE, 32'h3333_4444);
    u_host.check(ADDRESS_LLR_SCALE, 32'h3333_4444);

    // other node and served requests
    u_host.cycles(10);
    u_host.pass(u_host.header(NODE_ID ^ 4'h4, 1'b1, ADDRESS_LLR_SCALE), 32'h7777_8888, seen, served, value, decision);
    u_host.cycles(10);
    u_host.pass(u_host.header(NODE_ID, 1'b1, ADDRESS_LLR_SCALE) | 32'h0400_0000, 32'h9999_aaaa, seen, served, value, decision);
    u_host.cycles(10);
    u_host.pass(u_host.header(NODE_ID ^ 4'h1, 1'b0, ADDRESS_LLR_SCALE), 32'hbbbb_cccc, seen, served, value, decision);
    if (served)
      fail("ring", "a read for another node was served");
    u_host.check(ADDRESS_LLR_SCALE, 32'h3333_4444);

    // orphan and late data flits
    u_host.cycles(10);
    u_host.flit(1'b0, u_host.header(NODE_ID, 1'b1, ADDRESS_LLR_SCALE));
    u_host.cycles(3);
    u_host.flit(1'b0, 32'h0);
    u_host.flit(1'b0, 32'h1);
    u_host.cycles(10);
    u_host.flit(1'b1, u_host.header(NODE_ID, 1'b1, ADDRESS_LLR_SCALE));
    u_host.cycles(1);
    u_host.flit(1'b0, 32'hdddd_eeee);
    u_host.cycles(20);
    u_host.check(ADDRESS_LLR_SCALE, 32'h3333_4444);
    u_host.flit(1'b1, u_host.header(NODE_ID, 1'b1, ADDRESS_LLR_SCALE));
    u_host.flit(1'b1, u_host.header(NODE_ID ^ 4'h2, 1'b1, ADDRESS_LLR_SCALE));
    u_host.flit(1'b0, 32'h1234_5678);
    u_host.cycles(20);
    u_host.check(ADDRESS_LLR_SCALE, 32'h3333_4444);
    u_host.cycles(20);

    // fetched value kept until the retry
    for (int wait_cycles = 4; wait_cycles <= 40; wait_cycles += 12) begin
      u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_LLR_SCALE), 32'h0, seen, served, value, decision);
      if (served)
        fail("ring", "the first pass of a read was served");
      u_host.cycles(wait_cycles);
      u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_LLR_SCALE), 32'h0, seen, served, value, decision);
      if (!served || !u_host.data_seen || value != 32'h3333_4444)
        fail("ring", $sformatf("retry %0d cycles after the data flit: served %0d, value %h", wait_cycles + 1, served, value));
      u_host.cycles(10);
    end

    test_scan_resets();
  endtask

  // With scan_mode high both resets come straight from their pins, so pulses far shorter than
  // the minimum lengths still reset the registers and the node.
  task automatic test_scan_resets();
    logic [31:0] value;
    bit seen;
    bit served;
    longint decision;

    u_host.write(ADDRESS_LLR_SCALE, 32'h5555_aaaa);
    u_host.write(ADDRESS_PILOT_SEQUENCE, 32'h0000_3c15);
    u_host.cycles(10);
    scan_mode = 1'b1;
    u_tones.step();
    u_tones.hold_reset(2);
    u_tones.step();
    u_host.cycles(4);
    scan_mode = 1'b0;
    u_host.cycles(4);
    u_host.check(ADDRESS_LLR_SCALE, reset_value(ADDRESS_LLR_SCALE));
    u_host.check(ADDRESS_PILOT_SEQUENCE, 32'h0);

    // a fetch dropped by a one-cycle ring_rst_n
    u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_ID), 32'h0, seen, served, value, decision);
    u_host.cycles(6);
    scan_mode = 1'b1;
    u_host.pulse_reset(1);
    u_host.cycles(4);
    scan_mode = 1'b0;
    u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_ID), 32'h0, seen, served, value, decision);
    if (served)
      fail("scan mode", "ring_rst_n in scan mode left the holding register valid");
    u_host.cycles(8);
    u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_ID), 32'h0, seen, served, value, decision);
    if (!served || value != ID_VALUE)
      fail("scan mode", $sformatf("read of ID after ring_rst_n in scan mode: served %0d, value %h", served, value));
  endtask


  // The data word of each trial reads as a write header for LOOP_GAIN, so that a node that
  // takes it for a header after ring_rst_n shows up as a changed LOOP_GAIN.
  task automatic test_ring_reset();
    fork
      run_case("ring_reset", 1'b0);
      begin
        wait (events_issued > 2 * 2048 + 700);
        ring_reset_sweep();
      end
    join
  endtask

  task automatic ring_reset_sweep();
    logic [31:0] scale = 32'h0100_0100;
    logic [31:0] gain;
    logic [31:0] value;
    logic [31:0] word;
    bit served;
    int taken = 0;
    int lead = RING_RESET_CYCLES + 4;

    u_host.read(ADDRESS_LOOP_GAIN, gain);
    u_host.read(ADDRESS_LLR_SCALE, scale);
    for (int release_edge = 0; release_edge < 2; release_edge++)
      for (int offset = -2; offset <= 3; offset++) begin
        word = {NODE_ID, 1'b1, 1'b0, 18'(offset + 8 * release_edge + 16), ADDRESS_LOOP_GAIN};
        fork
          begin
            u_host.cycles(lead);
            u_host.flit(1'b1, u_host.header(NODE_ID, 1'b1, ADDRESS_LLR_SCALE));
            served = ring_out_valid && ring_out_head && ring_out_data[26];
            u_host.flit(1'b0, word);
            served &= ring_out_valid && !ring_out_head;
            u_host.idle();
          end
          begin
            if (release_edge)
              repeat (lead + offset - RING_RESET_CYCLES) u_host.step();
            else
              repeat (lead + offset) u_host.step();
            u_host.pulse_reset(RING_RESET_CYCLES);
          end
        join
        u_host.cycles(RING_RELEASE_CYCLES + 2);
        u_host.read(ADDRESS_LLR_SCALE, value);
        if (value != (served ? word : scale))
          fail("ring reset", $sformatf("LLR_SCALE %h after a reset in a request served %0d, expected %h",
                                       value, served, served ? word : scale));
        taken += int'(served);
        u_host.check(ADDRESS_LOOP_GAIN, gain);
        scale = 32'(offset * 32'h0101_0101) ^ 32'h2468_ace0;
        u_host.write(ADDRESS_LLR_SCALE, scale);
        u_host.check(ADDRESS_LLR_SCALE, scale);
        u_host.cycles(30);
        u_host.check(ADDRESS_LLR_SCALE, scale);
      end
    $display("ring reset sweep: 12 trials, %0d writes taken", taken);
  endtask

  // rst_n across a served read
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] kept = 32'hfeff_feff;
    logic [31:0] placeholder;
    bit seen;
    bit served;
    longint decision;

    run_case("core_reset", 1'b0);
    watchdog(200000);
    for (int offset = -10; offset <= 34; offset++) begin
      u_host.write(ADDRESS_LLR_SCALE, kept);
      u_host.cycles(4);
      u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_LLR_SCALE), 32'h0, seen, served, value, decision);
      if (served)
        fail("core reset", "the first pass of a read was served");
      u_host.cycles(16);
      placeholder = $urandom();
      fork
        u_host.pass(u_host.header(NODE_ID, 1'b0, ADDRESS_LLR_SCALE), placeholder, seen, served, value, decision);
        begin
          #(RING_PERIOD_NS + real'(offset) * period_ns);
          u_tones.hold_reset(CORE_RESET_CYCLES);
        end
      join
      if (served && u_host.data_seen && value != kept)
        fail("core reset", $sformatf("served read returned %h, expected %h (rst_n at %0d cycles)", value, kept, offset));
      if (seen && !served && value != placeholder)
        fail("core reset", $sformatf("unserved read returned %h in place of %h", value, placeholder));
      while (!rst_n)
        u_tones.step();
      u_host.cycles(RING_RELEASE_CYCLES + 2);
      u_host.check(ADDRESS_LLR_SCALE, reset_value(ADDRESS_LLR_SCALE));
    end
  endtask

  // random start state
  task automatic scramble();
    for (int index = 0; index < 6; index++) begin
      repeat (1 + $urandom_range(0, 9)) u_tones.step();
      u_tones.send(2'($urandom_range(0, 2)), 11'($urandom_range(0, 3)), {3{32'($urandom())}});
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] old_gain;
    logic [31:0] word;
    logic [31:0] value;
    logic [7:0] pilot_address;
    logic [31:0] pilot_word;
    bit seen;
    bit served;
    longint decision;

    watchdog(600000);
    // ring_rst_n alone is sampled only by ring_clk, so it takes one trial per ring cycle
    old_gain = reset_value(ADDRESS_LOOP_GAIN);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -4; offset <= 80; offset += (kind == 1) ? 11 : 1) begin
        scramble();
        pilot_address = 8'(8'h40 + $urandom_range(0, 63));
        pilot_word = $urandom() & read_mask(pilot_address);
        u_host.write(pilot_address, pilot_word);
        u_host.cycles(8);
        word = $urandom() & read_mask(ADDRESS_LOOP_GAIN);
        fork
          u_host.pass(u_host.header(NODE_ID, 1'b1, ADDRESS_LOOP_GAIN), word, seen, served, value, decision);
          begin
            #(RING_PERIOD_NS + real'(offset) * period_ns);
            fork
              if (kind != 1)
                u_tones.hold_reset(CORE_RESET_CYCLES);
              if (kind != 0)
                u_host.pulse_reset(RING_RESET_CYCLES);
            join
          end
        join
        while (!rst_n || !ring_rst_n)
          u_host.step();
        u_host.cycles(RING_RELEASE_CYCLES + 2);
        if (kind == 1) begin
          served &= u_host.data_seen;
          u_host.read(ADDRESS_LOOP_GAIN, value);
          if (value != (served ? word : old_gain))
            fail("reset", $sformatf("LOOP_GAIN %h after ring_rst_n in its transfer, served %0d, expected %h",
                                    value, served, served ? word : old_gain));
          u_host.check(pilot_address, pilot_word);
        end
        else begin
          u_host.check(ADDRESS_LOOP_GAIN, reset_value(ADDRESS_LOOP_GAIN));
          u_host.check(ADDRESS_STATUS, 32'h0);
          u_host.check(pilot_address, 32'h0);
        end
        old_gain = $urandom() & read_mask(ADDRESS_LOOP_GAIN);
        u_host.write(ADDRESS_LOOP_GAIN, old_gain);
        u_host.check(ADDRESS_LOOP_GAIN, old_gain);
        u_host.cycles(8);
        u_host.check(ADDRESS_LOOP_GAIN, old_gain);
      end

    // clean state and a packet
    fork
      u_tones.hold_reset(CORE_RESET_CYCLES);
      u_host.pulse_reset(RING_RESET_CYCLES);
    join
    repeat (CORE_RELEASE_CYCLES) u_tones.step();
    run_case("reset_min", 1'b1);
  endtask

  logic [7:0] unmapped_addresses [7] = '{8'h02, 8'h03, 8'h0c, 8'h3f, 8'h80, 8'hc1, 8'hff};

  task automatic watchdog(longint clk_cycles);
    fork
      begin
        #(real'(clk_cycles) * period_ns);
        fail("watchdog", $sformatf("run still going after %0d cycles", clk_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, clk period %0.3f ns", test, period_ns);

    power_up();
    case (test)
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "reset_min": test_reset_min();
      default: run_case(test, 1'b0);
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
