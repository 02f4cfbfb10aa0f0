`timescale 1ps/10fs

module ring_tb;
  import mudet_pkg::*;

  localparam int COPIES = 2;
  localparam int SLOTS = 4;
  localparam int NODE_OTHER = 9;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
  localparam realtime RST_N_MIN = 50000.0;
  localparam realtime RING_RST_N_MIN = 30000.0;

  int node_id [COPIES] = '{3, 5};

  logic ring_clk = 1'b0;
  logic [COPIES-1:0] clk = '0;
  logic [COPIES-1:0] rst_n = '0;
  logic [COPIES-1:0] ring_rst_n = '0;
  logic [COPIES-1:0] packet_start = '0;
  logic [COPIES-1:0] slot_error = '0;
  logic [COPIES-1:0] order_error = '0;
  cfg_t cfg [COPIES];

  // link 0 is the host output, link c+1 the output of copy c
  logic link_valid [COPIES+1];
  logic link_head [COPIES+1];
  logic [31:0] link_data [COPIES+1];

  int errors = 0;
  int ring_cycle = 0;
  bit checking = 1'b0;

  always #5000 ring_clk = ~ring_clk;

  initial begin
    #123.37;
    forever #446.5 clk[0] = ~clk[0];
  end

  initial begin
    #311.11;
    forever #450.0 clk[1] = ~clk[1];
  end

  // checks start once the first reset has ended, because the start state is random
  task automatic fail(input string message);
    if (!checking) return;
    errors++;
    if (errors < 30) $display("%t ERROR %s", $realtime, message);
  endtask

  // register model

  logic [31:0] model [COPIES][256];
  logic [1:0] model_status [COPIES];
  int epoch [COPIES];

  function automatic logic [31:0] word_mask(input logic [7:0] address);
    if (address >= 8'h04 && address <= 8'h07) return 32'h87FF_07FF;
    if (address == 8'h08) return 32'h0000_0077;
    if (address == 8'h09) return 32'h00FF_FFFF;
    if (address == 8'h0A) return 32'hFFFF_FFFF;
    if (address == 8'h0B) return 32'h0000_FF7F;
    if (address >= 8'h40 && address <= 8'h7F && !address[0]) return 32'h8003_77FF;
    if (address >= 8'h40 && address <= 8'h7F && address[0]) return 32'h0FFF_0FFF;
    return 32'd0;
  endfunction

  task automatic model_reset(input int c);
    for (int a = 0; a < 256; a++) model[c][a] = 32'd0;
    model[c][8'h04] = {1'b1, 4'd0, 11'd509, 5'd0, 11'd12};
    model[c][8'h05] = {1'b1, 4'd0, 11'd1012, 5'd0, 11'd515};
    model[c][8'h06] = {1'b1, 4'd0, 11'd1533, 5'd0, 11'd1036};
    model[c][8'h07] = {1'b1, 4'd0, 11'd2036, 5'd0, 11'd1539};
    model[c][8'h08] = 32'h0000_0066;
    model[c][8'h09] = 32'h0040_1040;
    model[c][8'h0A] = 32'h0100_0100;
    model_status[c] = 2'b00;
  endtask

  function automatic logic [31:0] model_read(input int c, input logic [7:0] address);
    if (address == 8'h00) return ID_VALUE;
    if (address == 8'h01) return {30'd0, model_status[c]};
    return model[c][address] & word_mask(address);
  endfunction

  task automatic model_write(input int c, input logic [7:0] address, input logic [31:0] data);
    if (address != 8'h01) model[c][address] = data & word_mask(address);
  endtask

  // the active set as the register map defines it, from the model words
  function automatic cfg_t model_cfg(input int c);
    cfg_t value;
    for (int r = 0; r < 4; r++) begin
      value.ranges[r].enable = model[c][8'h04 + r][31];
      value.ranges[r].last = model[c][8'h04 + r][26:16];
      value.ranges[r].first = model[c][8'h04 + r][10:0];
    end
    value.modulation[0] = model[c][8'h08][2:0];
    value.modulation[1] = model[c][8'h08][6:4];
    value.phase_gain = model[c][8'h09][7:0];
    value.frequency_gain = model[c][8'h09][15:8];
    value.slope_gain = model[c][8'h09][23:16];
    value.llr_scale[0] = model[c][8'h0A][15:0];
    value.llr_scale[1] = model[c][8'h0A][31:16];
    value.polarity_offset = model[c][8'h0B][6:0];
    value.pilot_map = model[c][8'h0B][15:8];
    for (int i = 0; i < PILOTS; i++) begin
      value.pilots[i].enable = model[c][8'h40 + 2 * i][31];
      value.pilots[i].sign = model[c][8'h40 + 2 * i][17:16];
      value.pilots[i].map_index = model[c][8'h40 + 2 * i][14:12];
      value.pilots[i].bin = model[c][8'h40 + 2 * i][10:0];
      value.pilots[i].slope_weight = model[c][8'h41 + 2 * i][27:16];
      value.pilots[i].phase_weight = model[c][8'h41 + 2 * i][11:0];
    end
    return value;
  endfunction

  // copies, monitors and checkers

  int takes [COPIES];
  int serves [COPIES];
  int performs [COPIES];
  int loads [COPIES];
  int core_resets [COPIES];
  int shortest_core_reset = 1000000;
  int shortest_blocking = 1000000;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    ring_copy u_copy (
      .clk(clk[c]),
      .ring_clk(ring_clk),
      .rst_n(rst_n[c]),
      .ring_rst_n(ring_rst_n[c]),
      .ring_id(4'(node_id[c])),
      .ring_in_valid(link_valid[c]),
      .ring_in_head(link_head[c]),
      .ring_in_data(link_data[c]),
      .ring_out_valid(link_valid[c+1]),
      .ring_out_head(link_head[c+1]),
      .ring_out_data(link_data[c+1]),
      .packet_start(packet_start[c]),
      .slot_error(slot_error[c]),
      .order_error(order_error[c]),
      .cfg(cfg[c])
    );

    logic rst_at_edge;
    logic previous_valid;
    logic previous_head;
    logic [31:0] previous_data;
    logic out_previous_header;
    int pending_kind;
    logic [7:0] pending_address;
    logic [31:0] pending_value;
    int pending_epoch;
    logic in_reset;
    int reset_length;
    int blocking_length;
    cfg_t expected_cfg;
    logic load_expected;
    cfg_t last_cfg;

    always @(posedge ring_clk) begin
      rst_at_edge <= u_copy.rst;
    end

    // the clk domain register reset, and the shortest assertion seen
    always @(posedge clk[c]) begin
      if (u_copy.rst) begin
        if (!in_reset) begin
          epoch[c]++;
          core_resets[c]++;
          reset_length = 0;
        end
        in_reset = 1'b1;
        reset_length++;
        model_reset(c);
      end else begin
        if (in_reset && reset_length < shortest_core_reset && checking) shortest_core_reset = reset_length;
        in_reset = 1'b0;
      end
      // a clear takes effect in the cycle the clk side performs it, and a set in the same cycle wins
      if (!u_copy.rst && u_copy.u_cfg.perform && u_copy.u_cfg.held_write && u_copy.u_cfg.held_address == 8'h01) model_status[c] = model_status[c] & ~u_copy.u_cfg.held_data[1:0];
      if (!u_copy.rst && slot_error[c]) model_status[c][0] = 1'b1;
      if (!u_copy.rst && order_error[c]) model_status[c][1] = 1'b1;
    end

    always @(posedge ring_clk) begin
      if (u_copy.core_in_reset) begin
        blocking_length++;
      end else if (blocking_length > 0) begin
        if (blocking_length < shortest_blocking && checking) shortest_blocking = blocking_length;
        blocking_length = 0;
      end
    end

    // the clk side performs only the request that the node holds
    always @(posedge clk[c]) begin
      if (u_copy.u_cfg.perform && !u_copy.rst) begin
        performs[c]++;
        if (u_copy.u_cfg.held_address !== u_copy.request_address || u_copy.u_cfg.held_write !== u_copy.request_write) fail($sformatf("copy %0d performs a request that changed", c));
        if (u_copy.u_cfg.held_write && u_copy.u_cfg.held_data !== u_copy.request_data) fail($sformatf("copy %0d writes data that changed", c));
      end
    end

    // flits in and out of the node
    always @(negedge ring_clk) begin
      if (link_valid[c+1] && link_head[c+1]) begin
        pending_kind = 0;
        if (link_data[c+1][31:28] == 4'(node_id[c]) && link_data[c+1][26] && previous_valid && previous_head && !previous_data[26]) begin
          if (rst_at_edge) fail($sformatf("copy %0d served a request while its registers were in reset", c));
          if (link_data[c+1][27] != previous_data[27] || link_data[c+1][7:0] != previous_data[7:0]) fail("header changed");
          pending_kind = link_data[c+1][27] ? 1 : 2;
          pending_address = link_data[c+1][7:0];
          pending_value = model_read(c, link_data[c+1][7:0]);
          pending_epoch = epoch[c];
        end else if (!(previous_valid && previous_head) || link_data[c+1] !== previous_data) begin
          fail($sformatf("copy %0d changed a header that it did not serve", c));
        end
        out_previous_header = 1'b1;
      end else if (link_valid[c+1]) begin
        if (!out_previous_header) fail($sformatf("copy %0d passed an orphan data flit", c));
        if (pending_kind == 1) begin
          takes[c]++;
          if (pending_epoch == epoch[c]) model_write(c, pending_address, link_data[c+1]);
        end else if (pending_kind == 2) begin
          serves[c]++;
          if (link_data[c+1] !== pending_value) fail($sformatf("copy %0d read %h of %h, expected %h", c, pending_address, link_data[c+1], pending_value));
        end
        pending_kind = 0;
        out_previous_header = 1'b0;
      end else begin
        pending_kind = 0;
        out_previous_header = 1'b0;
      end
      previous_valid = link_valid[c];
      previous_head = link_head[c];
      previous_data = link_data[c];
    end

    // the active set changes only when loaded, and then to the shadow set
    always @(posedge clk[c]) begin
      load_expected <= packet_start[c] || u_copy.rst;
      expected_cfg <= u_copy.u_cfg.shadow;
      if (packet_start[c] && !u_copy.rst) loads[c]++;
    end

    always @(negedge clk[c]) begin
      if (load_expected && cfg[c] !== expected_cfg) fail($sformatf("copy %0d loaded a wrong active set", c));
      if (!load_expected && cfg[c] !== last_cfg) fail($sformatf("copy %0d changed its active set outside a load", c));
      last_cfg = cfg[c];
    end
  end

  // host

  typedef struct {
    bit used;
    bit in_flight;
    bit done;
    int node;
    bit write;
    bit served;
    logic [7:0] address;
    logic [31:0] data;
    int attempt;
    int sent_cycle;
    int retry_cycle;
    logic [31:0] result;
    logic result_served;
  } operation_t;

  operation_t operations [SLOTS];
  int completed = 0;
  int retried = 0;
  int lost = 0;
  int send_data_slot = -1;
  int filler_data = 0;
  bit host_quiet = 1'b1;
  int most_attempts = 0;

  function automatic logic [31:0] header_word(input int s);
    return {4'(operations[s].node), operations[s].write, operations[s].served, 16'(operations[s].attempt), 2'(s), operations[s].address};
  endfunction

  always @(posedge ring_clk) begin
    int pick;
    ring_cycle++;
    link_valid[0] <= 1'b0;
    link_head[0] <= 1'b0;
    link_data[0] <= $urandom;
    if (send_data_slot >= 0) begin
      link_valid[0] <= 1'b1;
      link_data[0] <= operations[send_data_slot].data;
      send_data_slot = -1;
    end else if (filler_data > 0) begin
      link_valid[0] <= 1'b1;
      filler_data = 0;
    end else if (!host_quiet) begin
      pick = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (operations[s].used && !operations[s].in_flight && ring_cycle >= operations[s].retry_cycle && pick < 0) pick = s;
      end
      if (pick >= 0 && $urandom_range(3) != 0) begin
        operations[pick].attempt++;
        operations[pick].in_flight = 1'b1;
        operations[pick].sent_cycle = ring_cycle;
        link_valid[0] <= 1'b1;
        link_head[0] <= 1'b1;
        link_data[0] <= header_word(pick);
        send_data_slot = pick;
      end else begin
        case ($urandom_range(9))
          0: begin
            link_valid[0] <= 1'b1;
          end
          1: begin
            link_valid[0] <= 1'b1;
            link_head[0] <= 1'b1;
            link_data[0] <= {4'(NODE_OTHER), 1'($urandom), 27'd0};
            filler_data = 1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // returns at the host
  logic return_header;
  logic [31:0] return_word;

  always @(posedge ring_clk) begin
    int s;
    logic matched;
    matched = 1'b0;
    if (link_valid[COPIES] && !link_head[COPIES]) begin
      if (!return_header) fail("an orphan data flit came round the ring");
      s = int'(return_word[9:8]);
      if (return_header && operations[s].used && operations[s].in_flight && return_word[25:10] == 16'(operations[s].attempt) && return_word[31:28] == 4'(operations[s].node)) begin
        matched = 1'b1;
        operations[s].in_flight = 1'b0;
        if (operations[s].node == NODE_OTHER || operations[s].served) begin
          if (return_word !== header_word(s) || link_data[COPIES] !== operations[s].data) fail("a request for another node or already served came back changed");
          operations[s].done = 1'b1;
        end else if (return_word[26]) begin
          operations[s].result = link_data[COPIES];
          operations[s].result_served = 1'b1;
          operations[s].done = 1'b1;
        end else begin
          retried++;
          operations[s].retry_cycle = ring_cycle + $urandom_range(0, 6);
        end
        if (operations[s].done) begin
          completed++;
          if (operations[s].attempt > most_attempts) most_attempts = operations[s].attempt;
          if (operations[s].attempt > 400) fail("a request needed more than 400 attempts");
        end
      end
    end
    return_header = link_valid[COPIES] && link_head[COPIES];
    return_word = link_data[COPIES];

    // lost on the way, for example by a reset
    for (int k = 0; k < SLOTS; k++) begin
      if (operations[k].in_flight && ring_cycle - operations[k].sent_cycle > 10) begin
        operations[k].in_flight = 1'b0;
        lost++;
      end
    end
  end

  function automatic bit address_busy(input int node, input logic [7:0] address);
    for (int s = 0; s < SLOTS; s++) begin
      if (operations[s].used && !operations[s].done && operations[s].node == node && operations[s].address == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic start_operation(input int node, input bit write, input bit served, input logic [7:0] address, input logic [31:0] data, output int slot);
    slot = -1;
    while (slot < 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!operations[s].used && slot < 0 && !address_busy(node, address)) slot = s;
      end
      if (slot < 0) @(posedge ring_clk);
    end
    operations[slot] = '{used: 1'b1, node: node, write: write, served: served, address: address, data: data, retry_cycle: ring_cycle, default: 0};
  endtask

  task automatic finish_operation(input int slot);
    while (!operations[slot].done) @(posedge ring_clk);
    operations[slot].used = 1'b0;
  endtask

  task automatic access(input int node, input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int slot;
    start_operation(node, write, 1'b0, address, data, slot);
    finish_operation(slot);
    result = operations[slot].result;
  endtask

  // random requests

  logic [7:0] address_list [$];

  function automatic logic [7:0] random_address();
    if ($urandom_range(9) == 0) return 8'($urandom);
    return address_list[$urandom_range(address_list.size() - 1)];
  endfunction

  bit random_traffic = 1'b0;
  bit random_owned [SLOTS];

  always @(posedge ring_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (operations[s].used && operations[s].done && random_owned[s]) begin
        operations[s].used = 1'b0;
        random_owned[s] = 1'b0;
      end
    end
    if (random_traffic && $urandom_range(3) == 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!operations[s].used) begin
          int node;
          logic [7:0] address;
          node = $urandom_range(9) == 0 ? NODE_OTHER : node_id[$urandom_range(COPIES - 1)];
          address = random_address();
          if (!address_busy(node, address) || $urandom_range(1)) begin
            operations[s] = '{used: 1'b1, node: node, write: 1'($urandom), served: $urandom_range(19) == 0, address: address, data: $urandom, retry_cycle: ring_cycle, default: 0};
            random_owned[s] = 1'b1;
          end
          break;
        end
      end
    end
  end

  // resets

  task automatic pulse_core(input int c, input realtime length);
    rst_n[c] = 1'b0;
    #(length);
    rst_n[c] = 1'b1;
  endtask

  task automatic pulse_ring(input int c, input realtime length);
    ring_rst_n[c] = 1'b0;
    #(length);
    ring_rst_n[c] = 1'b1;
  endtask

  task automatic pulse(input int c, input int kind);
    case (kind)
      0: pulse_core(c, RST_N_MIN);
      1: pulse_ring(c, RING_RST_N_MIN);
      default: begin
        rst_n[c] = 1'b0;
        ring_rst_n[c] = 1'b0;
        #(RING_RST_N_MIN);
        ring_rst_n[c] = 1'b1;
        #(RST_N_MIN - RING_RST_N_MIN);
        rst_n[c] = 1'b1;
      end
    endcase
  endtask

  task automatic settle();
    #(200000.0);
  endtask

  task automatic read_all(input int c);
    logic [31:0] value;
    foreach (address_list[k]) access(node_id[c], 1'b0, address_list[k], 32'd0, value);
  endtask

  // status flag pulse in the cycle where a clear is performed
  bit collide [COPIES];
  bit flag_now [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_collide
    always @(negedge clk[c]) begin
      slot_error[c] <= flag_now[c] || collide[c] && g_copy[c].u_copy.u_cfg.perform && g_copy[c].u_copy.u_cfg.held_write && g_copy[c].u_copy.u_cfg.held_address == 8'h01;
    end
  end

  task automatic flag_pulse(input int c, input bit order);
    @(posedge clk[c]);
    if (order) order_error[c] <= 1'b1;
    else flag_now[c] = 1'b1;
    @(posedge clk[c]);
    order_error[c] <= 1'b0;
    flag_now[c] = 1'b0;
  endtask

  task automatic expect_value(input int c, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(node_id[c], 1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("copy %0d register %h reads %h, expected %h", c, address, value, expected));
  endtask

  initial begin
    int seed;
    int slot;
    logic [31:0] value;
    realtime offset;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 12);
    for (int c = 0; c < COPIES; c++) model_reset(c);
    for (int s = 0; s < SLOTS; s++) operations[s] = '{default: 0};
    for (int a = 0; a < 12; a++) if (a != 2 && a != 3) address_list.push_back(8'(a));
    for (int a = 8'h40; a < 8'h80; a++) address_list.push_back(8'(a));
    address_list.push_back(8'h0C);
    address_list.push_back(8'h3F);
    address_list.push_back(8'h80);
    address_list.push_back(8'hFF);

    // both resets together from the random start state, at their minimum lengths
    #(RING_RST_N_MIN);
    ring_rst_n = '1;
    #(RST_N_MIN - RING_RST_N_MIN);
    rst_n = '1;
    #(100000.0);
    checking = 1'b1;
    host_quiet = 1'b0;

    $display("reset values");
    for (int c = 0; c < COPIES; c++) read_all(c);

    $display("every register written and read back, active set after a packet start");
    for (int c = 0; c < COPIES; c++) begin
      foreach (address_list[k]) access(node_id[c], 1'b1, address_list[k], $urandom, value);
      read_all(c);
      settle();
      packet_start[c] = 1'b1;
      @(posedge clk[c]);
      #1;
      packet_start[c] = 1'b0;
      @(posedge clk[c]);
      #1;
      if (cfg[c] !== model_cfg(c)) fail($sformatf("copy %0d active set does not match the register map", c));
    end

    $display("a write during a packet waits for the next packet start");
    begin
      cfg_t active_before;
      active_before = cfg[0];
      access(node_id[0], 1'b1, 8'h05, 32'h8123_0045, value);
      settle();
      if (cfg[0] !== active_before) fail("a write changed the active set before a packet start");
      packet_start[0] = 1'b1;
      @(posedge clk[0]);
      #1;
      packet_start[0] = 1'b0;
      if (cfg[0].ranges[1].first !== 11'h045 || cfg[0].ranges[1].last !== 11'h123 || !cfg[0].ranges[1].enable) fail("range 1 not loaded");
    end

    $display("status flags");
    expect_value(0, 8'h01, 32'd0);
    flag_pulse(0, 1'b0);
    expect_value(0, 8'h01, 32'd1);
    flag_pulse(0, 1'b1);
    expect_value(0, 8'h01, 32'd3);
    expect_value(0, 8'h01, 32'd3);
    access(node_id[0], 1'b1, 8'h01, 32'd1, value);
    expect_value(0, 8'h01, 32'd2);
    access(node_id[0], 1'b1, 8'h01, 32'd2, value);
    expect_value(0, 8'h01, 32'd0);
    expect_value(0, 8'h01, 32'd0);
    flag_pulse(0, 1'b0);
    expect_value(0, 8'h01, 32'd1);
    collide[0] = 1'b1;
    access(node_id[0], 1'b1, 8'h01, 32'd3, value);
    settle();
    collide[0] = 1'b0;
    expect_value(0, 8'h01, 32'd1);
    access(node_id[0], 1'b1, 8'h01, 32'd3, value);
    expect_value(0, 8'h01, 32'd0);

    $display("read only and unmapped words");
    access(node_id[1], 1'b1, 8'h00, 32'hFFFF_FFFF, value);
    access(node_id[1], 1'b1, 8'h02, 32'hFFFF_FFFF, value);
    access(node_id[1], 1'b1, 8'hFF, 32'hFFFF_FFFF, value);
    expect_value(1, 8'h00, ID_VALUE);
    expect_value(1, 8'h02, 32'd0);
    expect_value(1, 8'hFF, 32'd0);

    $display("each reset in each phase of a write");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 48; step++) begin
        logic [7:0] address;
        address = 8'h40 + 8'($urandom_range(63));
        offset = 1300.0 * step + $urandom_range(0, 999) / 1.0;
        start_operation(node_id[0], 1'b1, 1'b0, address, $urandom, slot);
        wait (g_copy[0].u_copy.u_ring.request);
        #(offset);
        pulse(0, kind);
        finish_operation(slot);
        settle();
        expect_value(0, address, model[0][address] & word_mask(address));
      end
    end

    $display("each reset in each phase of a read");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 48; step++) begin
        offset = 1300.0 * step + $urandom_range(0, 999) / 1.0;
        fork
          begin
            #(offset);
            pulse(0, kind);
          end
        join_none
        expect_value(0, 8'h09, model[0][8'h09] & word_mask(8'h09));
        settle();
      end
    end

    $display("the first access after each reset ends");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 8; step++) begin
        logic [7:0] address;
        address = 8'h40 + 8'($urandom_range(63));
        pulse(1, kind);
        #(2500.0 * step);
        access(node_id[1], 1'b1, address, $urandom, value);
        expect_value(1, address, model[1][address] & word_mask(address));
      end
    end

    $display("random traffic with resets and packet starts");
    random_traffic = 1'b1;
    for (int event_index = 0; event_index < 400; event_index++) begin
      int c;
      #($urandom_range(2000, 40000) * 1.0 + $urandom_range(0, 999) / 100.0);
      c = $urandom_range(COPIES - 1);
      case ($urandom_range(7))
        0: pulse(c, 0);
        1: pulse(c, 1);
        2: pulse(c, 2);
        3: begin
          fork
            pulse(0, 2);
            pulse(1, 2);
          join
        end
        default: begin
          @(negedge clk[c]);
          packet_start[c] = 1'b1;
          @(negedge clk[c]);
          packet_start[c] = 1'b0;
        end
      endcase
    end
    random_traffic = 1'b0;
    #(2000000.0);
    settle();
    for (int c = 0; c < COPIES; c++) read_all(c);

    $display("takes %0d %0d, served reads %0d %0d, performed %0d %0d, loads %0d %0d, clk resets %0d %0d", takes[0], takes[1], serves[0], serves[1], performs[0], performs[1], loads[0], loads[1], core_resets[0], core_resets[1]);
    $display("completed %0d, retried %0d, lost %0d, most attempts %0d", completed, retried, lost, most_attempts);
    $display("shortest rst %0d clk cycles, shortest node block %0d ring_clk cycles", shortest_core_reset, shortest_blocking);
    if (shortest_core_reset < 8) fail("rst shorter than 8 cycles at the minimum rst_n length");
    if (errors == 0) $display("PASS ring");
    else $display("FAIL ring: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400000000.0);
    $display("FAIL ring: watchdog");
    $finish;
  end

endmodule
