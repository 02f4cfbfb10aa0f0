`ifndef MUDET_LANES
`define MUDET_LANES 3
`endif

module mudet
  import mudet_pkg::*;
#(
  parameter int LANES = `MUDET_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic tone_valid,
  input  logic [95:0] tone_data,
  input  logic [10:0] tone_bin,
  input  logic [1:0] tone_tag,
  output logic [1:0] llr_valid,
  output logic [119:0] llr_data,
  output logic [10:0] llr_bin,
  input  logic [3:0] ring_id,
  input  logic ring_in_valid,
  input  logic ring_in_head,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_head,
  output logic [31:0] ring_out_data,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;
  logic core_in_reset;

  mudet_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(rst),
    .ring_rst(ring_rst),
    .core_in_reset(core_in_reset)
  );

  // ring node and configuration
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] acknowledge_data;
  logic symbol_start;
  logic packet_start;
  logic slot_error;
  logic order_error;
  cfg_t cfg;

  mudet_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_in_reset(core_in_reset),
    .ring_id(ring_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .test_enable(scan_en)
  );

  mudet_cfg u_cfg (
    .clk(clk),
    .rst(rst),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .packet_start(packet_start),
    .slot_error(slot_error),
    .order_error(order_error),
    .cfg(cfg),
    .test_enable(scan_en)
  );

  // west port
  tone_t tone;
  logic [2:0] slot;

  mudet_tone_in u_tone_in (
    .clk(clk),
    .rst(rst),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_bin(tone_bin),
    .tone_tag(tone_tag),
    .cfg(cfg),
    .tone(tone),
    .slot(slot),
    .symbol_start(symbol_start),
    .packet_start(packet_start),
    .slot_error(slot_error),
    .order_error(order_error),
    .test_enable(scan_en)
  );

  // training front end and tone buffer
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
  logic tbuf_read;
  logic [10:0] tbuf_address;
  logic [116:0] tbuf_data;

  mudet_train u_train (
    .clk(clk),
    .rst(rst),
    .tone(tone),
    .ltf_read(ltf_read),
    .ltf_read_address(ltf_read_address),
    .ltf_read_data(tbuf_data[95:0]),
    .ltf_write(ltf_write),
    .ltf_write_address(ltf_write_address),
    .ltf_write_data(ltf_write_data),
    .channel(channel),
    .test_enable(scan_en)
  );

  mudet_tbuf u_tbuf (
    .clk(clk),
    .ltf_read(ltf_read),
    .ltf_read_address(ltf_read_address),
    .ltf_write(ltf_write),
    .ltf_write_address(ltf_write_address),
    .ltf_write_data(ltf_write_data),
    .record_write(record_write),
    .record_address(record_address),
    .record_data(record_data),
    .marker_write(marker_write),
    .marker_address(marker_address),
    .marker_resume(marker_resume),
    .tbuf_read(tbuf_read),
    .tbuf_address(tbuf_address),
    .read_data(tbuf_data),
    .test_enable(scan_en)
  );

  // register file
  logic [2:0] write_enable;
  logic [4:0] write_address [3];
  logic [23:0] write_data [3];
  logic [4:0] read_address [6];
  logic [23:0] read_data [6];

  mudet_rf u_rf (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .test_enable(scan_en)
  );

  // lanes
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
    mudet_lane #(.ACCUMULATE(l < 2)) u_lane (
      .clk(clk),
      .rst(rst),
      .load(lane_load[l]),
      .x(lane_x[l]),
      .y(lane_y[l]),
      .negate(lane_negate[l]),
      .mode(lane_mode[l]),
      .init(lane_init[l]),
      .init_shift(lane_init_shift[l]),
      .out_shift(lane_out_shift[l]),
      .out_width(lane_out_width[l]),
      .bypass_shift(lane_bypass_shift[l]),
      .acc_re(lane_acc_re[l]),
      .acc_im(lane_acc_im[l]),
      .bypass_re(lane_bypass_re[l]),
      .bypass_im(lane_bypass_im[l]),
      .out_valid(lane_out_valid[l]),
      .out(lane_out[l]),
      .test_enable(scan_en)
    );
  end

  // reciprocal square root
  logic rsqrt_issue;
  logic [51:0] rsqrt_value;
  logic rsqrt_done;
  logic [11:0] rsqrt_mantissa;
  logic [4:0] rsqrt_shift;

  mudet_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .issue(rsqrt_issue),
    .value(rsqrt_value),
    .done(rsqrt_done),
    .mantissa(rsqrt_mantissa),
    .shift(rsqrt_shift),
    .test_enable(scan_en)
  );

  // sequencer and QR store
  logic qr_read;
  logic qr_write;
  logic [10:0] qr_address;
  logic [233:0] qr_write_data;
  logic [233:0] qr_read_data;
  logic qr_fresh;
  logic qr_measured;
  pilot_record_t pilot;

  mudet_seq #(.LANES(LANES)) u_seq (
    .clk(clk),
    .rst(rst),
    .ranges(cfg.ranges),
    .tone(tone),
    .symbol_start(symbol_start),
    .slot(slot),
    .channel(channel),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .lane_load(lane_load),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .lane_negate(lane_negate),
    .lane_mode(lane_mode),
    .lane_init(lane_init),
    .lane_init_shift(lane_init_shift),
    .lane_out_shift(lane_out_shift),
    .lane_out_width(lane_out_width),
    .lane_bypass_shift(lane_bypass_shift),
    .lane_acc_re(lane_acc_re),
    .lane_acc_im(lane_acc_im),
    .lane_bypass_re(lane_bypass_re),
    .lane_bypass_im(lane_bypass_im),
    .lane_out(lane_out),
    .rsqrt_issue(rsqrt_issue),
    .rsqrt_value(rsqrt_value),
    .rsqrt_mantissa(rsqrt_mantissa),
    .rsqrt_shift(rsqrt_shift),
    .qr_read(qr_read),
    .qr_write(qr_write),
    .qr_address(qr_address),
    .qr_write_data(qr_write_data),
    .qr_read_data(qr_read_data),
    .qr_fresh(qr_fresh),
    .qr_measured(qr_measured),
    .record_write(record_write),
    .record_address(record_address),
    .record_data(record_data),
    .marker_write(marker_write),
    .marker_address(marker_address),
    .marker_resume(marker_resume),
    .pilot(pilot)
  );

  mudet_qr u_qr (
    .clk(clk),
    .rst(rst),
    .tone(tone),
    .symbol_start(symbol_start),
    .packet_start(packet_start),
    .read(qr_read),
    .write(qr_write),
    .address(qr_address),
    .write_data(qr_write_data),
    .read_data(qr_read_data),
    .fresh(qr_fresh),
    .measured(qr_measured),
    .test_enable(scan_en)
  );

  // pilot tracker, detector and east port
  track_t track;
  logic [1:0] det_valid;
  logic [119:0] det_data;
  logic [10:0] det_bin;

  mudet_track u_track (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .tone(tone),
    .slot(slot),
    .symbol_start(symbol_start),
    .packet_start(packet_start),
    .pilot(pilot),
    .track(track),
    .test_enable(scan_en)
  );

  mudet_det u_det (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .tone(tone),
    .slot(slot),
    .track(track),
    .tbuf_read(tbuf_read),
    .tbuf_address(tbuf_address),
    .tbuf_data(tbuf_data),
    .llr_valid(det_valid),
    .llr_data(det_data),
    .llr_bin(det_bin),
    .test_enable(scan_en)
  );

  mudet_llr_out u_llr_out (
    .clk(clk),
    .rst(rst),
    .valid_in(det_valid),
    .data_in(det_data),
    .bin_in(det_bin),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bin(llr_bin)
  );

endmodule
