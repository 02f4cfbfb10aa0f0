module mudet_ring (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic core_in_reset,
  input  logic [3:0] ring_id,
  input  logic ring_in_valid,
  input  logic ring_in_head,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_head,
  output logic [31:0] ring_out_data,
  output logic request,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic test_enable
);

  logic acknowledge_seen;

  logic header_passed;
  logic take_pending;
  logic fetch_pending;
  logic serve_pending;

  logic holding_valid;
  logic [7:0] holding_address;
  logic [31:0] holding_data;

  logic in_header;
  logic in_data;
  logic header_write;
  logic header_served;
  logic [7:0] header_address;
  logic addressed;
  logic busy;
  logic read_hit;
  logic take_write;
  logic fetch_read;
  logic serve_read;
  logic pass_data;
  logic start;
  logic complete;
  logic fetched;
  logic [31:0] passed_data;

  logic request_clk;
  logic holding_clk;

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // header decode
  assign in_header = ring_in_valid & ring_in_head;
  assign in_data = ring_in_valid & ~ring_in_head;
  assign header_write = ring_in_data[27];
  assign header_served = ring_in_data[26];
  assign header_address = ring_in_data[7:0];
  assign addressed = in_header & ~header_served & (ring_in_data[31:28] == ring_id) & ~core_in_reset;

  // four-phase handshake is idle only with request and acknowledge both low
  assign busy = request | acknowledge_seen;
  assign read_hit = holding_valid & (holding_address == header_address);

  assign take_write = addressed & header_write & ~busy;
  assign serve_read = addressed & ~header_write & read_hit;
  assign fetch_read = addressed & ~header_write & ~read_hit & ~busy;

  // data flit
  assign pass_data = in_data & header_passed;
  assign start = pass_data & (take_pending | fetch_pending) & ~core_in_reset;
  assign complete = request & acknowledge_seen;
  assign fetched = complete & ~request_write;

  // pass register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      header_passed <= 1'b0;
      take_pending <= 1'b0;
      fetch_pending <= 1'b0;
      serve_pending <= 1'b0;
    end else begin
      ring_out_valid <= in_header | pass_data;
      header_passed <= in_header;
      take_pending <= take_write;
      fetch_pending <= fetch_read;
      serve_pending <= serve_read;
    end
  end

  always_comb begin
    passed_data = ring_in_data;
    passed_data[26] = ring_in_data[26] | take_write | serve_read;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_head <= ring_in_head;
    ring_out_data <= (pass_data & serve_pending) ? holding_data : passed_data;
  end

  // request to the clk domain
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (core_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // the header is in the pass register when its data flit arrives, so write bit and address
  // are taken from there. these fields change only while request is low.
  clock_gate u_request_gate (
    .clk(ring_clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= ring_out_data[27];
    request_address <= ring_out_data[7:0];
    request_data <= ring_in_data;
  end

  // read holding register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      holding_valid <= 1'b0;
    end else if (core_in_reset) begin
      holding_valid <= 1'b0;
    end else if (fetched) begin
      holding_valid <= 1'b1;
    end else if (take_write | serve_read | fetch_read) begin
      holding_valid <= 1'b0;
    end
  end

  clock_gate u_holding_gate (
    .clk(ring_clk),
    .enable(fetched),
    .test_enable(test_enable),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_address <= request_address;
    holding_data <= acknowledge_data;
  end

endmodule
