module mudet_cfg
  import mudet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] acknowledge_data,
  input  logic packet_start,
  input  logic slot_error,
  input  logic order_error,
  output cfg_t cfg,
  input  logic test_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_RANGE = 8'h04;
  localparam logic [7:0] ADDRESS_MODULATION = 8'h08;
  localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h09;
  localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h0A;
  localparam logic [7:0] ADDRESS_PILOT_SEQUENCE = 8'h0B;

  // the 2x996 unit, range 0 in the low bits
  localparam logic [43:0] RESET_FIRST = {11'd1539, 11'd1036, 11'd515, 11'd12};
  localparam logic [43:0] RESET_LAST = {11'd2036, 11'd1533, 11'd1012, 11'd509};

  logic request_seen;
  logic captured;
  logic capture;
  logic perform;
  logic write_strobe;

  logic held_write;
  logic [7:0] held_address;
  logic [31:0] held_data;

  cfg_t shadow;
  wire [4*$bits(range_t)-1:0] range_words;
  wire [PILOTS*$bits(pilot_entry_t)-1:0] pilot_words;
  logic [1:0] status;
  logic [1:0] status_clear;
  logic [31:0] read_value;
  logic [31:0] range_read [4];
  logic [31:0] entry_read [PILOTS];
  logic [31:0] weight_read [PILOTS];
  logic pilot_space;
  logic [4:0] pilot_index;

  logic capture_clk;
  logic acknowledge_clk;
  logic active_clk;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  // handshake
  assign capture = request_seen & ~captured;
  assign perform = captured & ~acknowledge;
  assign write_strobe = perform & held_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (acknowledge & ~request_seen) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

  // request fields are stable while request is high
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
  end

  // status
  assign status_clear = (write_strobe && held_address == ADDRESS_STATUS) ? held_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | {order_error, slot_error};
    end
  end

  // shadow words, each with its own gate, loaded with the reset values during rst
  for (genvar r = 0; r < 4; r++) begin : g_range
    logic word_clk;
    range_t word;

    clock_gate u_gate (
      .clk(clk),
      .enable(rst | (write_strobe && held_address == ADDRESS_RANGE + 8'(r))),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word.enable <= 1'b1;
        word.last <= RESET_LAST[11*r +: 11];
        word.first <= RESET_FIRST[11*r +: 11];
      end else begin
        word.enable <= held_data[31];
        word.last <= held_data[26:16];
        word.first <= held_data[10:0];
      end
    end

    assign range_words[$bits(range_t)*r +: $bits(range_t)] = word;
    assign range_read[r] = {word.enable, 4'd0, word.last, 5'd0, word.first};
  end

  logic modulation_clk;
  logic loop_gain_clk;
  logic llr_scale_clk;
  logic pilot_sequence_clk;
  logic [1:0][2:0] modulation;
  logic [7:0] phase_gain;
  logic [7:0] frequency_gain;
  logic [7:0] slope_gain;
  logic [1:0][15:0] llr_scale;
  logic [6:0] polarity_offset;
  logic [7:0] pilot_map;

  clock_gate u_modulation_gate (
    .clk(clk),
    .enable(rst | (write_strobe && held_address == ADDRESS_MODULATION)),
    .test_enable(test_enable),
    .gated_clk(modulation_clk)
  );

  always_ff @(posedge modulation_clk) begin
    if (rst) begin
      modulation[0] <= MOD_QAM1024;
      modulation[1] <= MOD_QAM1024;
    end else begin
      modulation[0] <= held_data[2:0];
      modulation[1] <= held_data[6:4];
    end
  end

  clock_gate u_loop_gain_gate (
    .clk(clk),
    .enable(rst | (write_strobe && held_address == ADDRESS_LOOP_GAIN)),
    .test_enable(test_enable),
    .gated_clk(loop_gain_clk)
  );

  always_ff @(posedge loop_gain_clk) begin
    if (rst) begin
      phase_gain <= 8'd64;
      frequency_gain <= 8'd16;
      slope_gain <= 8'd64;
    end else begin
      phase_gain <= held_data[7:0];
      frequency_gain <= held_data[15:8];
      slope_gain <= held_data[23:16];
    end
  end

  clock_gate u_llr_scale_gate (
    .clk(clk),
    .enable(rst | (write_strobe && held_address == ADDRESS_LLR_SCALE)),
    .test_enable(test_enable),
    .gated_clk(llr_scale_clk)
  );

  always_ff @(posedge llr_scale_clk) begin
    if (rst) begin
      llr_scale[0] <= 16'h0100;
      llr_scale[1] <= 16'h0100;
    end else begin
      llr_scale[0] <= held_data[15:0];
      llr_scale[1] <= held_data[31:16];
    end
  end

  clock_gate u_pilot_sequence_gate (
    .clk(clk),
    .enable(rst | (write_strobe && held_address == ADDRESS_PILOT_SEQUENCE)),
    .test_enable(test_enable),
    .gated_clk(pilot_sequence_clk)
  );

  always_ff @(posedge pilot_sequence_clk) begin
    if (rst) begin
      polarity_offset <= 7'd0;
      pilot_map <= 8'd0;
    end else begin
      polarity_offset <= held_data[6:0];
      pilot_map <= held_data[15:8];
    end
  end

  for (genvar i = 0; i < PILOTS; i++) begin : g_pilot
    logic entry_clk;
    logic weight_clk;
    logic entry_enable;
    logic [1:0] entry_sign;
    logic [2:0] entry_map_index;
    logic [10:0] entry_bin;
    logic [11:0] slope_weight;
    logic [11:0] phase_weight;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst | (write_strobe && held_address == 8'h40 + 8'(2 * i))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_enable <= 1'b0;
        entry_sign <= 2'd0;
        entry_map_index <= 3'd0;
        entry_bin <= 11'd0;
      end else begin
        entry_enable <= held_data[31];
        entry_sign <= held_data[17:16];
        entry_map_index <= held_data[14:12];
        entry_bin <= held_data[10:0];
      end
    end

    clock_gate u_weight_gate (
      .clk(clk),
      .enable(rst | (write_strobe && held_address == 8'h41 + 8'(2 * i))),
      .test_enable(test_enable),
      .gated_clk(weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (rst) begin
        slope_weight <= 12'd0;
        phase_weight <= 12'd0;
      end else begin
        slope_weight <= held_data[27:16];
        phase_weight <= held_data[11:0];
      end
    end

    assign pilot_words[$bits(pilot_entry_t)*i +: $bits(pilot_entry_t)] = {entry_enable, entry_sign, entry_map_index, entry_bin, slope_weight, phase_weight};
    assign entry_read[i] = {entry_enable, 13'd0, entry_sign, 1'b0, entry_map_index, 1'b0, entry_bin};
    assign weight_read[i] = {4'd0, slope_weight, 4'd0, phase_weight};
  end

  assign shadow = {range_words, modulation, phase_gain, frequency_gain, slope_gain, llr_scale, polarity_offset, pilot_map, pilot_words};

  // the active set copies the shadow in every cycle of rst, so it needs no reset of its own
  clock_gate u_active_gate (
    .clk(clk),
    .enable(rst | packet_start),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    cfg <= shadow;
  end

  // read
  assign pilot_space = held_address[7:6] == 2'b01;
  assign pilot_index = held_address[5:1];

  always_comb begin
    read_value = 32'd0;
    if (pilot_space && held_address[0]) begin
      read_value = weight_read[pilot_index];
    end else if (pilot_space) begin
      read_value = entry_read[pilot_index];
    end else begin
      case (held_address)
        ADDRESS_ID: begin
          read_value = ID_VALUE;
        end
        ADDRESS_STATUS: begin
          read_value[1:0] = status;
        end
        8'h04, 8'h05, 8'h06, 8'h07: begin
          read_value = range_read[held_address[1:0]];
        end
        ADDRESS_MODULATION: begin
          read_value[6:4] = shadow.modulation[1];
          read_value[2:0] = shadow.modulation[0];
        end
        ADDRESS_LOOP_GAIN: begin
          read_value[23:16] = shadow.slope_gain;
          read_value[15:8] = shadow.frequency_gain;
          read_value[7:0] = shadow.phase_gain;
        end
        ADDRESS_LLR_SCALE: begin
          read_value[31:16] = shadow.llr_scale[1];
          read_value[15:0] = shadow.llr_scale[0];
        end
        ADDRESS_PILOT_SEQUENCE: begin
          read_value[15:8] = shadow.pilot_map;
          read_value[6:0] = shadow.polarity_offset;
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  clock_gate u_acknowledge_gate (
    .clk(clk),
    .enable(perform & ~held_write),
    .test_enable(test_enable),
    .gated_clk(acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk) begin
    acknowledge_data <= read_value;
  end

endmodule
