module mudet_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic ring_rst,
  output logic core_in_reset
);

  // rst is asserted 40 cycles (35.7 ns) after rst_n is seen low, later than the 30 ns the
  // ring node needs to stop taking requests. release is not delayed.
  localparam int CORE_RESET_DELAY = 40;

  logic core_pin_in_clk;
  logic core_pin_in_ring;
  logic ring_pin_in_ring;
  logic [CORE_RESET_DELAY-1:0] core_delay;

  // synchronizers
  sync_2ff u_core_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_pin_in_clk)
  );

  sync_2ff u_core_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_pin_in_ring)
  );

  sync_2ff u_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(ring_rst_n),
    .q(ring_pin_in_ring)
  );

  // delayed assertion in clk
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[CORE_RESET_DELAY-2:0], 1'b1} & {CORE_RESET_DELAY{~core_pin_in_clk}};
  end

  // pins in scan mode
  assign rst = scan_mode ? ~rst_n : core_delay[CORE_RESET_DELAY-1];
  assign core_in_reset = scan_mode ? ~rst_n : ~core_pin_in_ring;
  assign ring_rst = scan_mode ? ~ring_rst_n : ~ring_pin_in_ring;

endmodule
