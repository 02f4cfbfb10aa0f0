`ifndef MUDET_LANES
`define MUDET_LANES 4
`endif

module front_tb;
  import mudet_pkg::*;

  localparam int LANES = `MUDET_LANES;
  localparam int TONES_MAX = 32768;

  logic clk = 1'b0;
  logic rst = 1'b1;
  tone_t tone;
  logic [2:0] slot;
  logic symbol_start;
  logic packet_start;
  logic order_error;
  range_t [3:0] ranges;

  // the unit of front_run.py
  assign ranges[0] = '{enable: 1'b1, first: 11'd12, last: 11'd509};
  assign ranges[1] = '{enable: 1'b1, first: 11'd515, last: 11'd1012};
  assign ranges[2] = '{enable: 1'b1, first: 11'd1036, last: 11'd1533};
  assign ranges[3] = '{enable: 1'b1, first: 11'd1539, last: 11'd2036};

  always #5 clk = ~clk;

  // front end as it sits in mudet
  logic ltf_read;
  logic [10:0] ltf_read_address;
  logic ltf_write;
  logic [10:0] ltf_write_address;
  logic [95:0] ltf_write_data;
  logic [23:0] channel [8];
  logic record_write;
  logic [10:0] record_address;
  record_t record_data;
  logic marker_write;
  logic [10:0] marker_address;
  logic [10:0] marker_resume;
  logic [116:0] tbuf_data;

  mudet_train u_train (
    .clk(clk), .rst(rst), .tone(tone),
    .ltf_read(ltf_read), .ltf_read_address(ltf_read_address), .ltf_read_data(tbuf_data[95:0]),
    .ltf_write(ltf_write), .ltf_write_address(ltf_write_address), .ltf_write_data(ltf_write_data),
    .channel(channel), .test_enable(1'b0)
  );

  mudet_tbuf u_tbuf (
    .clk(clk),
    .ltf_read(ltf_read), .ltf_read_address(ltf_read_address),
    .ltf_write(ltf_write), .ltf_write_address(ltf_write_address), .ltf_write_data(ltf_write_data),
    .record_write(record_write), .record_address(record_address), .record_data(record_data),
    .marker_write(marker_write), .marker_address(marker_address), .marker_resume(marker_resume),
    .tbuf_read(1'b0), .tbuf_address(11'd0), .read_data(tbuf_data),
    .test_enable(1'b0)
  );

  logic [2:0] write_enable;
  logic [4:0] write_address [3];
  logic [23:0] write_data [3];
  logic [4:0] read_address [6];
  logic [23:0] read_data [6];

  mudet_rf u_rf (
    .clk(clk), .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .read_address(read_address), .read_data(read_data), .test_enable(1'b0)
  );

  logic lane_load [LANES];
  logic signed [15:0] lane_x [LANES][4];
  logic signed [12:0] lane_y [LANES][4];
  logic [3:0] lane_negate [LANES];
  logic [1:0] lane_mode [LANES];
  logic signed [11:0] lane_init [LANES][2];
  logic [3:0] lane_init_shift [LANES];
  logic [1:0][5:0] lane_out_shift [LANES];
  logic [1:0] lane_out_width [LANES];
  logic [5:0] lane_bypass_shift [LANES];
  logic signed [29:0] lane_acc_re [LANES];
  logic signed [29:0] lane_acc_im [LANES];
  logic signed [15:0] lane_bypass_re [LANES];
  logic signed [15:0] lane_bypass_im [LANES];
  logic lane_out_valid [LANES];
  logic signed [15:0] lane_out [LANES][4];

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    mudet_lane u_lane (
      .clk(clk), .rst(rst), .load(lane_load[l]), .x(lane_x[l]), .y(lane_y[l]), .negate(lane_negate[l]),
      .mode(lane_mode[l]), .init(lane_init[l]), .init_shift(lane_init_shift[l]), .out_shift(lane_out_shift[l]),
      .out_width(lane_out_width[l]), .bypass_shift(lane_bypass_shift[l]), .acc_re(lane_acc_re[l]),
      .acc_im(lane_acc_im[l]), .bypass_re(lane_bypass_re[l]), .bypass_im(lane_bypass_im[l]),
      .out_valid(lane_out_valid[l]), .out(lane_out[l]), .test_enable(1'b0)
    );
  end

  logic rsqrt_issue;
  logic [51:0] rsqrt_value;
  logic rsqrt_done;
  logic [11:0] rsqrt_mantissa;
  logic [4:0] rsqrt_shift;

  mudet_rsqrt u_rsqrt (
    .clk(clk), .rst(rst), .issue(rsqrt_issue), .value(rsqrt_value), .done(rsqrt_done),
    .mantissa(rsqrt_mantissa), .shift(rsqrt_shift), .test_enable(1'b0)
  );

  logic qr_read;
  logic qr_write;
  logic [10:0] qr_address;
  logic [233:0] qr_write_data;
  logic [233:0] qr_read_data;
  logic qr_fresh;
  logic qr_measured;
  pilot_record_t pilot;

  mudet_seq #(.LANES(LANES)) u_seq (
    .clk(clk), .rst(rst), .ranges(ranges), .tone(tone), .symbol_start(symbol_start), .slot(slot), .channel(channel),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .read_address(read_address), .read_data(read_data),
    .lane_load(lane_load), .lane_x(lane_x), .lane_y(lane_y), .lane_negate(lane_negate), .lane_mode(lane_mode),
    .lane_init(lane_init), .lane_init_shift(lane_init_shift), .lane_out_shift(lane_out_shift),
    .lane_out_width(lane_out_width), .lane_bypass_shift(lane_bypass_shift),
    .lane_acc_re(lane_acc_re), .lane_acc_im(lane_acc_im), .lane_bypass_re(lane_bypass_re),
    .lane_bypass_im(lane_bypass_im), .lane_out(lane_out),
    .rsqrt_issue(rsqrt_issue), .rsqrt_value(rsqrt_value), .rsqrt_mantissa(rsqrt_mantissa), .rsqrt_shift(rsqrt_shift),
    .qr_read(qr_read), .qr_write(qr_write), .qr_address(qr_address), .qr_write_data(qr_write_data),
    .qr_read_data(qr_read_data), .qr_fresh(qr_fresh), .qr_measured(qr_measured),
    .record_write(record_write), .record_address(record_address), .record_data(record_data),
    .marker_write(marker_write), .marker_address(marker_address), .marker_resume(marker_resume), .pilot(pilot)
  );

  mudet_qr u_qr (
    .clk(clk), .rst(rst), .tone(tone), .symbol_start(symbol_start), .packet_start(packet_start), .read(qr_read), .write(qr_write), .address(qr_address), .write_data(qr_write_data),
    .read_data(qr_read_data), .fresh(qr_fresh), .measured(qr_measured), .test_enable(1'b0)
  );

  // stimulus and expected results, one line per slot
  logic [$bits(tone_t)-1:0] tones [TONES_MAX];
  logic [2:0] flags [TONES_MAX];
  logic [233:0] qr_expected [TONES_MAX];
  logic [233:0] qr_masks [TONES_MAX];
  logic [10:0] qr_bins [TONES_MAX];
  logic [RECORD_WIDTH-1:0] record_expected [TONES_MAX];
  logic [RECORD_WIDTH-1:0] record_masks [TONES_MAX];
  logic [10:0] record_bins [TONES_MAX];
  logic [RECORD_WIDTH-1:0] pilot_expected [TONES_MAX];
  logic [10:0] pilot_bins [TONES_MAX];
  logic [21:0] marker_expected [TONES_MAX];
  logic [31:0] counts [5];
  int tone_count;
  int qr_count;
  int record_count;
  int pilot_count;
  int marker_count;
  int errors = 0;
  int qr_seen = 0;
  int record_seen = 0;
  int pilot_seen = 0;
  int marker_seen = 0;
  int qr_next = 0;
  int record_next = 0;
  int sent = 0;
  logic [11:0] pilot_due;

  initial begin
    $readmemh("tones.hex", tones);
    $readmemh("flags.hex", flags);
    $readmemh("qr.hex", qr_expected);
    $readmemh("qr_masks.hex", qr_masks);
    $readmemh("qr_bins.hex", qr_bins);
    $readmemh("records.hex", record_expected);
    $readmemh("record_masks.hex", record_masks);
    $readmemh("record_bins.hex", record_bins);
    $readmemh("pilots.hex", pilot_expected);
    $readmemh("pilot_bins.hex", pilot_bins);
    $readmemh("markers.hex", marker_expected);
    $readmemh("counts.hex", counts);
    tone_count = counts[0];
    qr_count = counts[1];
    record_count = counts[2];
    pilot_count = counts[3];
    marker_count = counts[4];
  end

  // tone grid
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
    end else begin
      slot <= (slot == 3'd6) ? 3'd0 : slot + 1'b1;
    end
  end

  // tones as tone_in passes them on, with its symbol start and order error
  always_comb begin
    tone = '0;
    symbol_start = 1'b0;
    order_error = 1'b0;
    if (!rst && slot == 3'd0 && sent < tone_count) begin
      tone = tones[sent];
      symbol_start = flags[sent][2];
      order_error = flags[sent][1];
    end
  end

  assign packet_start = symbol_start && tone.tag == TAG_LTF1;

  always_ff @(posedge clk) begin
    if (!rst && slot == 3'd0 && sent < tone_count) begin
      sent <= sent + 1;
    end
  end

  // pilot records of valid records are due exactly 11 cycles after the tone
  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_due <= '0;
    end else begin
      pilot_due <= {pilot_due[10:0], !rst && slot == 3'd0 && sent < tone_count && flags[sent][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (qr_write) begin
        if ((qr_write_data & qr_masks[qr_next]) !== qr_expected[qr_next] || qr_address !== qr_bins[qr_next]) begin
          errors <= errors + 1;
          if (errors < 20) $display("QR MISMATCH %0d bin %0d: got %h expected %h", qr_next, qr_address, qr_write_data, qr_expected[qr_next]);
        end
        qr_next <= qr_next + 1;
        qr_seen <= qr_seen + 1;
      end
      if (record_write) begin
        if ((record_data & record_masks[record_next]) !== record_expected[record_next] || record_address !== record_bins[record_next]) begin
          errors <= errors + 1;
          if (errors < 20) $display("RECORD MISMATCH %0d bin %0d: got %h expected %h", record_next, record_address, record_data, record_expected[record_next]);
        end
        record_next <= record_next + 1;
        record_seen <= record_seen + 1;
      end
      if (pilot.valid || pilot_due[10]) begin
        if (!(pilot.valid && pilot_due[10]) || pilot.record !== pilot_expected[pilot_seen] || pilot.bin !== pilot_bins[pilot_seen]) begin
          errors <= errors + 1;
          if (errors < 20) $display("PILOT MISMATCH %0d: valid %b due %b", pilot_seen, pilot.valid, pilot_due[10]);
        end
        pilot_seen <= pilot_seen + 1;
      end
      if (marker_write) begin
        if ({marker_address, marker_resume} !== marker_expected[marker_seen]) begin
          errors <= errors + 1;
          if (errors < 20) $display("MARKER MISMATCH %0d: bin %0d resume %0d, expected %h", marker_seen, marker_address, marker_resume, marker_expected[marker_seen]);
        end
        marker_seen <= marker_seen + 1;
      end
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    wait (sent == tone_count);
    repeat (100) @(posedge clk);
    if (qr_seen != qr_count || record_seen != record_count || pilot_seen != pilot_count || marker_seen != marker_count) begin
      $display("COUNT MISMATCH qr %0d/%0d records %0d/%0d pilots %0d/%0d markers %0d/%0d", qr_seen, qr_count, record_seen, record_count, pilot_seen, pilot_count, marker_seen, marker_count);
      errors = errors + 1;
    end
    if (errors == 0) $display("FRONT PASS lanes %0d qr %0d records %0d pilots %0d markers %0d", LANES, qr_seen, record_seen, pilot_seen, marker_seen);
    else $display("FRONT FAIL lanes %0d errors %0d", LANES, errors);
    $finish;
  end

endmodule
