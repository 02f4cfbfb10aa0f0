module mudet_track (
  input  logic clk,
  input  logic rst,
  input  mudet_pkg::cfg_t cfg,
  input  mudet_pkg::tone_t tone,
  input  mudet_pkg::pilot_record_t pilot,
  output mudet_pkg::track_t track
);

  import mudet_pkg::*;

  // pilot polarity of the OFDM PHY, bit n set where p(n) is -1
  localparam logic [126:0] POLARITY = 127'h7f1d8a5f542de72b306d746440934f70;

  logic packet_start;
  logic data_tone;
  logic pilot_tone;
  logic unit_end;

  assign packet_start = tone.valid && tone.tag == TAG_LTF1 && tone.bin == '0;
  assign data_tone = tone.valid && tone.tag == TAG_DATA;
  assign pilot_tone = data_tone && tone.pilot;
  assign unit_end = data_tone && tone.unit_last;

  // data symbol count, advanced by the parity of the data tones
  logic [6:0] symbol_polarity;
  logic [2:0] symbol_mapping;
  logic symbol_parity;

  always_ff @(posedge clk) begin
    if (rst || packet_start) begin
      symbol_polarity <= '0;
      symbol_mapping <= '0;
      symbol_parity <= 1'b0;
    end else if (data_tone && tone.parity != symbol_parity) begin
      symbol_polarity <= (symbol_polarity == 7'd126) ? 7'd0 : symbol_polarity + 7'd1;
      symbol_mapping <= symbol_mapping + 3'd1;
      symbol_parity <= tone.parity;
    end
  end

  logic [7:0] polarity_sum;
  logic [6:0] polarity_index;
  logic polarity_negative;

  assign polarity_sum = symbol_polarity + cfg.polarity_offset;
  assign polarity_index = (polarity_sum >= 8'd127) ? 7'(polarity_sum - 8'd127) : polarity_sum[6:0];

  always_ff @(posedge clk) begin
    polarity_negative <= POLARITY[polarity_index];
  end

  // loop state
  logic [1:0][15:0] predicted;
  logic signed [19:0] slope [2];
  logic signed [23:0] frequency [2];

  // phases at the pilot bin, from the tone ahead of its record, user 0 first
  logic [5:0] phase_pipe;
  logic signed [11:0] bin_offset;
  logic signed [11:0] bin_offset_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_pipe <= '0;
    end else begin
      phase_pipe <= {phase_pipe[4:0], pilot_tone};
    end
  end

  assign bin_offset = $signed({1'b0, tone.bin}) - 12'sd1024;

  always_ff @(posedge clk) begin
    if (pilot_tone) begin
      bin_offset_held <= bin_offset;
    end
  end

  logic [1:0][23:0] theta;
  logic [23:0] theta_difference;
  logic signed [31:0] theta_low;
  logic signed [31:0] theta_high;
  logic [23:0] theta_sum;

  mudet_partial #(
    .A_WIDTH(20),
    .B_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_theta (
    .clk(clk),
    .a(phase_pipe[0] ? slope[1] : slope[0]),
    .b(phase_pipe[0] ? bin_offset_held : bin_offset),
    .low(theta_low),
    .high(theta_high)
  );

  assign theta_sum = {predicted[phase_pipe[1]], 8'd0} + theta_low[23:0] + theta_high[23:0] + 24'd8192;

  always_ff @(posedge clk) begin
    if (phase_pipe[0]) begin
      theta[0] <= theta_sum;
    end
    if (phase_pipe[1]) begin
      theta[1] <= theta_sum;
    end
    if (phase_pipe[2]) begin
      theta_difference <= theta[1] - theta[0] + 24'd8192;
    end
  end

  // one sine table serves the three phasors in turn
  logic [9:0] sine_index;
  logic signed [12:0] table_cosine;
  logic signed [12:0] table_sine;

  always_comb begin
    if (phase_pipe[1]) begin
      sine_index = theta[0][23:14];
    end else if (phase_pipe[2]) begin
      sine_index = theta[1][23:14];
    end else begin
      sine_index = theta_difference[23:14];
    end
  end

  mudet_sine u_sine (
    .clk(clk),
    .index(sine_index),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  logic signed [12:0] rotation_cosine [2];
  logic signed [12:0] rotation_sine [2];
  logic signed [12:0] cross_cosine;
  logic signed [12:0] cross_sine;

  always_ff @(posedge clk) begin
    if (phase_pipe[3]) begin
      rotation_cosine[0] <= table_cosine;
      rotation_sine[0] <= table_sine;
    end
    if (phase_pipe[4]) begin
      rotation_cosine[1] <= table_cosine;
      rotation_sine[1] <= table_sine;
    end
    if (phase_pipe[5]) begin
      cross_cosine <= table_cosine;
      cross_sine <= table_sine;
    end
  end

  // pilot record: phase error of each user
  record_t record;
  logic order;
  pilot_entry_t entry;
  logic map_negative;
  logic [1:0] negative;

  pilot_entry_t [PILOTS-1:0] pilots;

  assign record = pilot.record;
  assign order = record.order;
  assign pilots = cfg.pilots;
  assign entry = pilots[pilot.index];
  logic [7:0] pilot_map;
  logic [2:0] map_position;

  assign pilot_map = cfg.pilot_map;
  assign map_position = entry.map_index + symbol_mapping;
  assign map_negative = pilot_map[map_position];
  assign negative[0] = polarity_negative ^ map_negative ^ entry.sign[0];
  assign negative[1] = polarity_negative ^ map_negative ^ entry.sign[1];

  logic [4:0] error_pipe;
  logic order_1;
  logic order_2;
  logic order_3;
  logic negative_strong_1;
  logic negative_weak_1;
  logic cancel_negative_1;
  logic [4:0] index_1;
  logic [4:0] index_2;
  logic [4:0] index_3;
  pilot_entry_t weight_entry;

  always_ff @(posedge clk) begin
    if (rst || packet_start) begin
      error_pipe <= '0;
    end else begin
      error_pipe <= {error_pipe[3:0], pilot.valid};
    end
  end

  always_ff @(posedge clk) begin
    order_1 <= order;
    order_2 <= order_1;
    order_3 <= order_2;
    negative_strong_1 <= negative[order];
    negative_weak_1 <= negative[!order];
    cancel_negative_1 <= !order;
    index_1 <= pilot.index;
    index_2 <= index_1;
    index_3 <= index_2;
    weight_entry <= pilots[index_3];
  end

  logic signed [12:0] strong_cosine;
  logic signed [12:0] strong_sine;
  logic signed [12:0] weak_cosine;
  logic signed [12:0] weak_sine;

  assign strong_cosine = rotation_cosine[order];
  assign strong_sine = rotation_sine[order];
  assign weak_cosine = rotation_cosine[!order];
  assign weak_sine = rotation_sine[!order];

  logic signed [28:0] strong_a_low;
  logic signed [28:0] strong_a_high;
  logic signed [28:0] strong_b_low;
  logic signed [28:0] strong_b_high;
  logic signed [28:0] weak_a_low;
  logic signed [28:0] weak_a_high;
  logic signed [28:0] weak_b_low;
  logic signed [28:0] weak_b_high;
  logic signed [24:0] cancel_a_low;
  logic signed [24:0] cancel_a_high;
  logic signed [24:0] cancel_b_low;
  logic signed [24:0] cancel_b_high;

  mudet_partial #(.A_WIDTH(16), .B_WIDTH(13), .LOW_WIDTH(6)) u_strong_a (
    .clk(clk), .a(record.strong_im), .b(strong_cosine), .low(strong_a_low), .high(strong_a_high));
  mudet_partial #(.A_WIDTH(16), .B_WIDTH(13), .LOW_WIDTH(6)) u_strong_b (
    .clk(clk), .a(record.strong_re), .b(strong_sine), .low(strong_b_low), .high(strong_b_high));
  mudet_partial #(.A_WIDTH(16), .B_WIDTH(13), .LOW_WIDTH(6)) u_weak_a (
    .clk(clk), .a(record.weak_im), .b(weak_cosine), .low(weak_a_low), .high(weak_a_high));
  mudet_partial #(.A_WIDTH(16), .B_WIDTH(13), .LOW_WIDTH(6)) u_weak_b (
    .clk(clk), .a(record.weak_re), .b(weak_sine), .low(weak_b_low), .high(weak_b_high));
  mudet_partial #(.A_WIDTH(12), .B_WIDTH(13), .LOW_WIDTH(6)) u_cancel_a (
    .clk(clk), .a(record.cancel_re), .b(cross_sine), .low(cancel_a_low), .high(cancel_a_high));
  mudet_partial #(.A_WIDTH(12), .B_WIDTH(13), .LOW_WIDTH(6)) u_cancel_b (
    .clk(clk), .a(record.cancel_im), .b(cross_cosine), .low(cancel_b_low), .high(cancel_b_high));

  // imaginary parts of the derotated rows and of the rotated cancel coefficient
  logic signed [29:0] strong_imaginary;
  logic signed [29:0] weak_imaginary;
  logic signed [25:0] cancel_imaginary;

  always_ff @(posedge clk) begin
    strong_imaginary <= 30'(strong_a_low) + 30'(strong_a_high) - 30'(strong_b_low) - 30'(strong_b_high);
    weak_imaginary <= 30'(weak_a_low) + 30'(weak_a_high) - 30'(weak_b_low) - 30'(weak_b_high);
    if (cancel_negative_1) begin
      cancel_imaginary <= 26'(cancel_b_low) + 26'(cancel_b_high) - 26'(cancel_a_low) - 26'(cancel_a_high);
    end else begin
      cancel_imaginary <= 26'(cancel_b_low) + 26'(cancel_b_high) + 26'(cancel_a_low) + 26'(cancel_a_high);
    end
  end

  logic negative_strong_2;
  logic negative_weak_2;
  logic signed [30:0] strong_error;
  logic signed [31:0] weak_error;
  logic signed [31:0] weak_signed;
  logic signed [31:0] cancel_scaled;

  always_ff @(posedge clk) begin
    negative_strong_2 <= negative_strong_1;
    negative_weak_2 <= negative_weak_1;
  end

  assign weak_signed = negative_weak_2 ? -32'(weak_imaginary) : 32'(weak_imaginary);
  assign cancel_scaled = 32'(cancel_imaginary) <<< 3;

  always_ff @(posedge clk) begin
    strong_error <= negative_strong_2 ? -31'(strong_imaginary) : 31'(strong_imaginary);
    if (negative_strong_2 ^ negative_weak_2) begin
      weak_error <= weak_signed + cancel_scaled;
    end else begin
      weak_error <= weak_signed - cancel_scaled;
    end
  end

  logic signed [12:0] strong_rounded;
  logic signed [12:0] weak_rounded;

  mudet_round #(.IN_WIDTH(31), .SHIFT(11), .OUT_WIDTH(13)) u_strong_round (
    .value(strong_error), .result(strong_rounded));
  mudet_round #(.IN_WIDTH(32), .SHIFT(11), .OUT_WIDTH(13)) u_weak_round (
    .value(weak_error), .result(weak_rounded));

  logic signed [12:0] error [2];

  always_ff @(posedge clk) begin
    error[order_3] <= strong_rounded;
    error[!order_3] <= weak_rounded;
  end

  // weighted sums per user, saturating at 24 bits
  logic signed [23:0] phase_sum [2];
  logic signed [23:0] slope_sum [2];
  logic update;

  logic [20:0] update_pipe;

  always_ff @(posedge clk) begin
    if (rst || packet_start) begin
      update_pipe <= '0;
    end else begin
      update_pipe <= {update_pipe[19:0], unit_end};
    end
  end

  // the sums are kept one more cycle for the frequency gain
  assign update = update_pipe[17];

  for (genvar u = 0; u < 2; u++) begin : g_sum
    logic signed [24:0] phase_low;
    logic signed [24:0] phase_high;
    logic signed [24:0] slope_low;
    logic signed [24:0] slope_high;

    mudet_partial #(.A_WIDTH(13), .B_WIDTH(12), .LOW_WIDTH(6)) u_phase (
      .clk(clk), .a(error[u]), .b(weight_entry.phase_weight), .low(phase_low), .high(phase_high));
    mudet_partial #(.A_WIDTH(13), .B_WIDTH(12), .LOW_WIDTH(6)) u_slope (
      .clk(clk), .a(error[u]), .b(weight_entry.slope_weight), .low(slope_low), .high(slope_high));

    logic signed [25:0] phase_next;
    logic signed [25:0] slope_next;

    assign phase_next = 26'(phase_sum[u]) + 26'(phase_low) + 26'(phase_high);
    assign slope_next = 26'(slope_sum[u]) + 26'(slope_low) + 26'(slope_high);

    always_ff @(posedge clk) begin
      if (rst || packet_start || update) begin
        phase_sum[u] <= '0;
        slope_sum[u] <= '0;
      end else if (error_pipe[4]) begin
        if (!phase_next[25] && |phase_next[24:23]) begin
          phase_sum[u] <= 24'sd8388607;
        end else if (phase_next[25] && !(&phase_next[24:23])) begin
          phase_sum[u] <= -24'sd8388608;
        end else begin
          phase_sum[u] <= phase_next[23:0];
        end
        if (!slope_next[25] && |slope_next[24:23]) begin
          slope_sum[u] <= 24'sd8388607;
        end else if (slope_next[25] && !(&slope_next[24:23])) begin
          slope_sum[u] <= -24'sd8388608;
        end else begin
          slope_sum[u] <= slope_next[23:0];
        end
      end
    end
  end

  // loop filter
  logic [1:0][15:0] phase_step;
  logic signed [23:0] frequency_step [2];
  logic signed [15:0] slope_step [2];

  for (genvar u = 0; u < 2; u++) begin : g_loop
    logic signed [32:0] phase_gain_low;
    logic signed [32:0] phase_gain_high;
    logic signed [32:0] slope_gain_low;
    logic signed [32:0] slope_gain_high;
    logic [7:0] gain;

    assign gain = update_pipe[16] ? cfg.phase_gain : cfg.frequency_gain;

    mudet_partial #(.A_WIDTH(24), .B_WIDTH(9), .LOW_WIDTH(4)) u_phase_gain (
      .clk(clk), .a(phase_sum[u]), .b($signed({1'b0, gain})),
      .low(phase_gain_low), .high(phase_gain_high));
    mudet_partial #(.A_WIDTH(24), .B_WIDTH(9), .LOW_WIDTH(4)) u_slope_gain (
      .clk(clk), .a(slope_sum[u]), .b($signed({1'b0, cfg.slope_gain})),
      .low(slope_gain_low), .high(slope_gain_high));

    logic phase_negative;
    logic slope_negative;

    always_ff @(posedge clk) begin
      phase_negative <= phase_sum[u][23];
      slope_negative <= slope_sum[u][23];
    end

    // the gains are not negative, so the product has the sign of the sum
    logic signed [32:0] phase_product;
    logic signed [32:0] frequency_product;
    logic signed [32:0] slope_product;

    assign phase_product = phase_gain_low + phase_gain_high + 33'sd32768 - $signed({1'b0, phase_negative});
    assign frequency_product = phase_gain_low + phase_gain_high + 33'sd256 - $signed({1'b0, phase_negative});
    assign slope_product = slope_gain_low + slope_gain_high + 33'sd65536 - $signed({1'b0, slope_negative});

    always_ff @(posedge clk) begin
      if (update_pipe[17]) begin
        phase_step[u] <= phase_product[31:16];
        slope_step[u] <= slope_product[32:17];
      end
      if (update_pipe[18]) begin
        frequency_step[u] <= frequency_product[32:9];
      end
    end

    logic signed [20:0] slope_sum_next;
    logic signed [24:0] frequency_sum_next;
    logic signed [19:0] slope_next;
    logic signed [23:0] frequency_next;
    logic signed [16:0] frequency_rounded;

    assign slope_sum_next = 21'(slope[u]) + 21'(slope_step[u]);
    assign frequency_sum_next = 25'(frequency[u]) + 25'(frequency_step[u]);
    assign slope_next = (slope_sum_next[20] == slope_sum_next[19]) ? slope_sum_next[19:0] :
                        {slope_sum_next[20], {19{!slope_sum_next[20]}}};
    assign frequency_next = (frequency_sum_next[24] == frequency_sum_next[23]) ? frequency_sum_next[23:0] :
                            {frequency_sum_next[24], {23{!frequency_sum_next[24]}}};

    mudet_round #(.IN_WIDTH(24), .SHIFT(8), .OUT_WIDTH(17)) u_frequency_round (
      .value(frequency[u]), .result(frequency_rounded));

    always_ff @(posedge clk) begin
      if (update_pipe[18]) begin
        track.phase[u] <= predicted[u] + phase_step[u];
        track.slope[u] <= slope_next;
      end
    end

    // the prediction of the next symbol adds the frequency term
    always_ff @(posedge clk) begin
      if (rst || packet_start) begin
        predicted[u] <= '0;
        slope[u] <= '0;
        frequency[u] <= '0;
      end else begin
        if (update_pipe[18]) begin
          slope[u] <= slope_next;
        end
        if (update_pipe[19]) begin
          frequency[u] <= frequency_next;
        end
        if (update_pipe[20]) begin
          predicted[u] <= track.phase[u] + frequency_rounded[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track.valid <= 1'b0;
    end else begin
      track.valid <= update_pipe[18];
    end
  end

endmodule
