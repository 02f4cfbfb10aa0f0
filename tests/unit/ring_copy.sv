module ring_copy
  import mudet_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic [3:0] ring_id,
  input  logic ring_in_valid,
  input  logic ring_in_head,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_head,
  output logic [31:0] ring_out_data,
  input  logic packet_start,
  input  logic slot_error,
  input  logic order_error,
  output cfg_t cfg
);

  logic rst;
  logic ring_rst;
  logic core_in_reset;
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] acknowledge_data;

  mudet_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(1'b0),
    .rst(rst),
    .ring_rst(ring_rst),
    .core_in_reset(core_in_reset)
  );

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
    .test_enable(1'b0)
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
    .test_enable(1'b0)
  );

endmodule
