`timescale 1ns/1ps

module ring_checker
  import bench_pkg::*;
(
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        rst_n,
  input logic        ring_in_valid,
  input logic        ring_in_head,
  input logic [31:0] ring_in_data,
  input logic        ring_out_valid,
  input logic        ring_out_head,
  input logic [31:0] ring_out_data
);

  typedef struct packed {
    logic valid;
    logic head;
    logic [31:0] data;
  } flit_t;

  flit_t taken = '0;
  flit_t taken_before = '0;
  flit_t taken_earlier = '0;
  flit_t sent = '0;
  flit_t sent_before = '0;
  int ring_low = 0;
  int ring_high = 0;
  int core_low = 0;

  function automatic bit newly_served(flit_t out_flit, flit_t in_flit);
    return out_flit.data[26] && !in_flit.data[26];
  endfunction

  always @(posedge ring_clk) begin
    sent_before = sent;
    sent = '{ring_out_valid, ring_out_head, ring_out_data};
    taken_earlier = taken_before;
    taken_before = taken;
    taken = '{ring_in_valid, ring_in_head, ring_in_data};
    ring_cycle++;
    if (armed)
      sample();
    ring_low = ring_rst_n ? 0 : ring_low + 1;
    ring_high = ring_rst_n ? ring_high + 1 : 0;
    core_low = rst_n ? 0 : core_low + 1;
  end

  function automatic void sample();

    // sent was produced from taken_before, sent_before from taken_earlier
    if (sent.valid) begin
      if (!taken_before.valid || sent.head != taken_before.head)
        fail("ring checker", $sformatf("flit %h (head %b) was never sent to the node", sent.data, sent.head));
      else if (sent.head) begin
        if (((sent.data ^ taken_before.data) & ~32'h04000000) != 0)
          fail("ring checker", $sformatf("header %h left as %h", taken_before.data, sent.data));
        if (taken_before.data[26] && !sent.data[26])
          fail("ring checker", "a served header lost its served bit");
        if (newly_served(sent, taken_before) && taken_before.data[31:28] != NODE_ID)
          fail("ring checker", $sformatf("header %h for another node was served", taken_before.data));
        if (newly_served(sent, taken_before) && core_low > RING_ASSERT_CYCLES)
          fail("ring checker", $sformatf("header %h served while rst_n was low", taken_before.data));
      end
      else begin
        if (!(sent_before.valid && sent_before.head))
          fail("ring checker", $sformatf("data flit %h left without a header ahead of it", sent.data));
        else if (!(newly_served(sent_before, taken_earlier) && !sent_before.data[27]) && sent.data != taken_before.data)
          fail("ring checker", $sformatf("data flit %h left as %h", taken_before.data, sent.data));
      end
    end

    if (ring_low > RING_ASSERT_CYCLES && sent.valid)
      fail("ring checker", "a flit left while ring_rst_n was low");

    // completeness outside resets
    if (ring_high > RING_RELEASE_CYCLES && taken_before.valid) begin
      if (taken_before.head && !(sent.valid && sent.head))
        fail("ring checker", $sformatf("header %h was dropped", taken_before.data));
      if (!taken_before.head && taken_earlier.valid && taken_earlier.head && !(sent.valid && !sent.head))
        fail("ring checker", $sformatf("data flit %h after its header was dropped", taken_before.data));
      if (!taken_before.head && !(taken_earlier.valid && taken_earlier.head) && sent.valid)
        fail("ring checker", $sformatf("orphan data flit %h was passed on", taken_before.data));
    end
  endfunction

endmodule
