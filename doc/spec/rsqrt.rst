Reciprocal square root
----------------------

``u_rsqrt`` (module ``mudet_rsqrt``) returns 1/sqrt(v) of an unsigned 52-bit integer v as a 12-bit mantissa m and a 5-bit shift s, with 1/sqrt(v) close to m 2^-(12+s). It is fully pipelined. A value can be issued in every cycle, and ``done`` is asserted with its result exactly RSQRT_LATENCY (6) cycles later. The sequencer issues it twice per tone, for n1 and for G. ``model/rsqrt.py`` gives the same result for every input.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - ``rst`` is synchronous and clears the valid pipeline only
   * - ``issue``
     - in
     - 1
     - ``value`` is taken in this cycle
   * - ``value``
     - in
     - 52
     - v, at least 1
   * - ``done``
     - out
     - 1
     - asserted for one cycle per issue, 6 cycles after it
   * - ``mantissa``
     - out
     - 12
     - m, from 2048 to 4095, valid with ``done`` and held until the next ``done``
   * - ``shift``
     - out
     - 5
     - s, from 0 to 25, valid with ``done``
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``, to the clock gates

When ``rst`` is asserted in cycle r, a ``done`` in cycle r still carries its result. Every other result of an issue before r is dropped, and so is an issue in cycle r. A reset of one cycle clears the unit, and an issue in the first cycle after it is taken.

Algorithm
~~~~~~~~~

The value is written as v = x 4^s with x in [1, 4), so that 1/sqrt(v) = 2^-s / sqrt(x) and m is 2^12 / sqrt(x) rounded. Every step is an integer operation:

.. list-table::
   :header-rows: 1

   * - quantity
     - step
     - width
   * - shift s
     - floor((bits(v) - 1) / 2), the position of the leading nonzero base-4 digit
     - 5
   * - window W
     - floor(v 2^(14 - 2s)), which is x truncated to 14 fraction bits
     - 16, from 2^14 to 2^16 - 1
   * - index i
     - floor(W / 512)
     - 7, from 32 to 127
   * - fraction f
     - W mod 512
     - 9
   * - drop d
     - floor(S_i f / 512)
     - 10
   * - level y
     - floor((B_i - d) / 16)
     - 13, at most 4096
   * - mantissa m
     - min(y, 4095)
     - 12

The segment table holds a base B_i and a slope S_i for each i. The clamp only acts for x below (4096 / 4095.5)^2, about 1 + 2^-12, where the exact value rounds to 4096.

A value of 0 is outside the contract. It gives index 0, which selects the zero default of the table, so the result is m = 0 and s = 0.

Segment table
~~~~~~~~~~~~~

The table approximates g(x) = 2^16 / sqrt(x) by a straight line on each of the 96 segments [i/32, (i+1)/32). With g0 = g(i/32), g1 = g((i+1)/32) and gm = g((2i+1)/64):

* S_i = round(g0 - g1), the chord of the segment.
* B_i = round(g0 - (g0 + g1 - 2 gm) / 4 - (g0 - g1) / 1024 + 8).

The second term lowers the chord by half of its sag, which splits the error of the straight line evenly above and below the curve. The third term moves the line by half a fraction step, because W truncates x. The constant 8 is the rounding constant of the division by 16. round() is to nearest, and no entry lies within 10^-9 of a tie, so the entries do not depend on the precision of the evaluation. Bases run from 32,905 to 65,540 (17 bits) and slopes from 129 to 1,001 (10 bits).

``model/rsqrt.py`` holds the rule, and ``model/rsqrt_table.py`` writes it to ``rtl/mudet_rsqrt_table.sv`` (module ``mudet_rsqrt_table``). The unit test fails when the committed file differs from the generator output.

Accuracy
~~~~~~~~

The error is the distance between m and 2^12 / sqrt(x), in units of the mantissa LSB, over every real x in [1, 4). All inputs with the same window W get the same m, and 2^12 / sqrt(x) is monotonic, so the two ends of each of the 49,152 windows bound the error of every input in it. The bound is evaluated for every window by ``error_bound()`` in ``model/rsqrt.py``.

.. list-table::
   :header-rows: 1

   * - range of x
     - largest error (LSB)
   * - [1, 1 + 2^-12), where the clamp acts
     - 1.0000, at x = 1 (powers of four)
   * - [1 + 2^-12, 4)
     - 0.8015

The relative error of m 2^-(12+s) against 1/sqrt(v) is therefore at most 2^-11.

Pipeline
~~~~~~~~

The valid bits form a six-stage shift register on ``clk``, with ``done`` as its last stage. The data registers of each stage are not reset and sit behind their own clock gate, enabled by the valid bit that loads them (``issue`` for stage 1). ``mantissa`` and ``shift`` come straight from flip-flops, and ``value`` and ``issue`` go straight to flip-flops and the first clock gate.

.. list-table::
   :header-rows: 1

   * - stage
     - logic in front of the register
     - register contents
     - flip-flops
   * - 1
     - none
     - v
     - 52
   * - 2
     - leading digit and window shifter
     - s, i, f
     - 21
   * - 3
     - segment table
     - s, B_i, S_i, f
     - 41
   * - 4
     - 10 x 9 multiplier
     - s, B_i, d
     - 32
   * - 5
     - subtraction
     - s, y
     - 18
   * - 6
     - clamp
     - s, m
     - 17

With the six valid bits the unit has 187 flip-flops and six clock gates. Mapped by Yosys and ABC to the LVT cells at the SS corner, it takes 1,325 cells (186 um2) when mapped for area and 1,565 cells (217 um2) with ABC buffering and sizing. OpenSTA on the buffered netlist at 893 ps with 27 ps uncertainty, ideal clocks and no wire load, gives these worst setup slacks per stage, which are estimates until the placed design is timed:

.. list-table::
   :header-rows: 1

   * - stage
     - 2
     - 3
     - 4
     - 5
     - 6
   * - slack (ps)
     - 318
     - 438
     - 294
     - 360
     - 748

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are used only through three wrappers.

``clock_gate`` holds one ``ICGx1_ASAP7_75t_L`` (instance ``u_icg``), a latch-based integrated clock gate. ``gated_clk`` follows ``clk`` in every cycle whose ``enable`` or ``test_enable`` is high at the rising edge. ``test_enable`` is driven by ``scan_en``, so every gated register shifts in scan mode.

``mem_2048x39`` holds one ``fakeram7_2048x39`` (instance ``u_ram``) and three clock gates. A request (``enable``, ``write``, ``address``, ``write_data``) presented in cycle c is handled as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - c
     - request at the ports
   * - c + 1
     - request registered, macro clock gate enabled by the registered ``enable``
   * - c + 2
     - macro clock edge at the start of the cycle, read word on ``rd_out`` after the 218 ps clock to output
   * - c + 3
     - read word captured into ``read_data``

``read_data`` is valid from cycle c + 3 and holds its value until the next read returns. Writes do not change it. A request can be presented in every cycle, and requests reach the macro in order, so a read one cycle after a write to the same address returns the new word. The address and write data registers are loaded through a clock gate enabled by ``enable``, and the capture register through one enabled by the returning read. The macro chip enable ``ce_in`` is the same registered ``enable`` that opens its clock gate, so in function mode the macro only sees clock edges that carry an access. In shift mode all three gates are open and the macro is clocked with whatever the scan chain leaves in the request registers, so memory contents are lost across scan shift.

The wrapper has no reset. ``request_enable`` and the returning-read flag are loaded in every cycle and are defined two cycles after the parent drives ``enable`` low, so the parent must hold ``enable`` low while it is in reset.

``sync_2ff`` passes each of its WIDTH bits through two flip-flops on the receiving clock, both reset to 0 by the synchronous ``rst``. The first stage feeds only the second. The bits are synchronized independently, so a multi-bit crossing must change at most one bit per transfer.
