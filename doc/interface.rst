mudet interface
===============

mudet has two clock domains. The detector runs on ``clk`` (1.12 GHz, 0.893 ns) with the west tone stream and the east LLR stream. The configuration ring runs on ``ring_clk`` (100 MHz), which is asynchronous to ``clk``. Both streams are valid-only, with no back-pressure. All configuration and status registers are in the ``clk`` domain and are reached from the ring through a handshake between the two clocks. Each domain has its own reset pin, and either domain can be reset while the other runs.

Every number in this document is counted in edges of the clock named with it. In a simulation with no timing, an input that changes between two edges is taken at the next edge. A synchronizer that sees its input change may in silicon take it one edge later, and the text gives that later edge in parentheses where it matters.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 0.893 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - reset of the ``clk`` domain, active low, asserted and released at any time
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - reset of the ``ring_clk`` domain, active low, asserted and released at any time
   * - ``tone_valid``
     - in
     - 1
     - ``clk``
     - a tone is on ``tone_data``, ``tone_bin`` and ``tone_tag`` in this cycle
   * - ``tone_data``
     - in
     - 96
     - ``clk``
     - receive chain r in bits 24r+23 to 24r, I in the upper 12 bits and Q in the lower 12, two's complement
   * - ``tone_bin``
     - in
     - 11
     - ``clk``
     - FFT bin of the tone, 0 to 2047
   * - ``tone_tag``
     - in
     - 2
     - ``clk``
     - 0 ignore, 1 HE-LTF 1, 2 HE-LTF 2, 3 data symbol
   * - ``llr_valid``
     - out
     - 2
     - ``clk``
     - bit u is high when ``llr_data`` carries LLRs of user u
   * - ``llr_data``
     - out
     - 120
     - ``clk``
     - user u in bits 60u+59 to 60u
   * - ``llr_bin``
     - out
     - 11
     - ``clk``
     - bin of the LLRs on ``llr_data``
   * - ``ring_id``
     - in
     - 4
     - static
     - node number of this copy on the ring, strapped
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a flit is on ``ring_in_data``
   * - ``ring_in_head``
     - in
     - 1
     - ``ring_clk``
     - the flit is a header
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a flit is on ``ring_out_data``
   * - ``ring_out_head``
     - out
     - 1
     - ``ring_clk``
     - the flit is a header
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - flit
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - none
     - test mode, takes both resets straight from their pins
   * - ``scan_in``
     - in
     - 8
     - see Scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - see Scan
     - scan chain outputs

.. list-table:: Port timing in function mode
   :header-rows: 1

   * - ports
     - budget
   * - ``tone_*``
     - input delay 400 ps on ``clk``
   * - ``llr_*``
     - output delay 360 ps on ``clk``
   * - ``ring_in_*``, ``ring_id``
     - input delay 5 ns on ``ring_clk``
   * - ``ring_out_*``
     - output delay 5 ns on ``ring_clk``

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

Tone stream
-----------

A symbol arrives on the west port as bins 0 to 2047 in ascending order, one tone every 7 cycles. A packet is HE-LTF 1 (tag 1), HE-LTF 2 (tag 2) and then data symbols (tag 3). The first tone of data symbol 0 must arrive at least 896 cycles (0.8 us) after the last tone of HE-LTF 2, and the first tone of a packet at least 896 cycles after the last tone of the packet before. The block keeps a grid of 7 cycles and checks every tone with a non-zero tag against it and against the tone before it. A tone that passes both checks is accepted. Any other tone is dropped, and the block carries on with the next tone.

Grid and order
~~~~~~~~~~~~~~

After a reset the grid is not set. The first tone with a non-zero tag and bin 0 sets it, and that tone is on the grid. From then on a tone is on the grid when it arrives a multiple of 7 cycles after that tone. The grid stays until the next reset of the ``clk`` domain.

The previous tone is the last tone with a non-zero tag that was on the grid, whether it was accepted or not. For a tone on the grid, n is the number of slots since the previous tone, so n is 1 when the previous tone was in the slot before. A tone on the grid is in order when its bin is 0, or when its bin is the previous bin plus one, its tag is the previous tag and n is 1.

.. list-table:: Outcome of one tone
   :header-rows: 1

   * - tone
     - outcome
   * - ``tone_valid`` low, or tag 0
     - ignored: no check, no flag, does not become the previous tone
   * - grid not set, bin 0
     - accepted, sets the grid
   * - grid not set, bin other than 0
     - dropped, order error
   * - off the grid
     - dropped, slot error, does not become the previous tone
   * - on the grid, in order
     - accepted
   * - on the grid, out of order
     - dropped, order error, becomes the previous tone

A missing tone therefore costs that tone and the next one. For example, when bin 40 is lost, bin 41 is dropped with an order error and becomes the previous tone, and bin 42 is accepted again. A tone that comes one slot or more late after the bin before it costs the same: it is dropped with an order error, and the tone after it is accepted. A tone off the grid does not become the previous tone, so a bin 0 off the grid costs bins 0 and 1 like a lost bin 0 (see Symbol and packet start), and a symbol whose tones all arrive off the grid is dropped whole, each tone with a slot error. The error flags are sticky bits of the STATUS register. While the ``clk`` domain is in reset no tone is accepted and no flag is set.

A symbol may stop short of bin 2047. Between every data symbol and the symbol after it, in the same packet or the next, the stream must meet two conditions. The next symbol's last tone inside the unit must arrive after the data symbol's last LLR word has left, and every tone of the next symbol that is accepted inside the unit must arrive at least L cycles (see LLR stream) after the slot of its bin in the data symbol. Full symbols at the shortest symbol period, 15,232 cycles, meet both. The block does not check these conditions, and the outcome of a stream that breaks either of them is not specified.

Symbol and packet start
~~~~~~~~~~~~~~~~~~~~~~~

A tone on the grid starts a symbol when its bin is lower than n, which means that bin 0 of its own symbol was due after the previous tone. A tone with bin 0 therefore always starts a symbol, and so does the tone that sets the grid. The symbol starts at that tone whether the tone is accepted or dropped, and whatever its tag. The first tone of a symbol to arrive starts it however many of its leading tones were lost, while a tone of a running symbol that carries its own bin never starts one. A tone with a wrong bin or tag in mid-symbol is therefore dropped for order like the tone after it, and the symbol carries on, unless the wrong bin is lower than n. For example, when the tone in the slot of bin 101 carries bin 1500, that tone and bin 102 are dropped with an order error, and bins 101 to 103 give no LLRs in that symbol. When bin 0 of a symbol is lost, bin 1 starts the symbol and is dropped with an order error, so the loss costs bins 0 and 1 only.

A symbol that starts with tag 1 starts a packet. At that tone the configuration registers written since the previous packet start become active (see Configuration timing), and they apply from the next tone on. A symbol that starts with tag 3 is the next data symbol of the packet, and the data symbols of a packet are numbered from 0.

Resource unit and pilots
~~~~~~~~~~~~~~~~~~~~~~~~

The resource unit is up to four bin ranges (RANGE_0 to RANGE_3). The enabled ranges must be in ascending order and must not overlap, and must not hold bin 0. b_first is the first bin of the lowest enabled range and b_last the last bin of the highest. A tone is inside the unit when its bin lies in an enabled range, both bounds included. A tone inside the unit is a pilot when its bin equals the bin of an enabled pilot entry, and the lowest such entry applies. Every other tone inside the unit is a data tone. The lowest bin of the unit that is not a pilot must be b_first or b_first + 1. Tones outside the unit produce no LLRs.

LLR stream
----------

.. list-table:: LLR word of user u
   :header-rows: 1

   * - bits of ``llr_data``
     - content
   * - 60u+59 to 60u+54
     - LLR of bit b0, the first bit of the constellation point
   * - 60u+53 to 60u+48
     - LLR of b1
   * - ...
     - ...
   * - 60u+5 to 60u
     - LLR of b9

An LLR is a 6-bit two's complement value from -31 to 31, the scaled ln(P(b = 0) / P(b = 1)), so a positive value favours 0. The scale is set by LLR_SCALE and defined in the specification (Pilot tracker and detector). A constellation with fewer than 10 bits per point uses the top LLRs of the word, and the rest are zero.

The LLRs of bin k leave L = 7 (b_last - b_first) + D cycles after the tone of bin k was at the west port, counted from the cycle in which the tone is at the west port to the cycle in which the word is at the east port, so that the word is driven at the (L - 1)th clk edge after the edge that takes the tone. They leave one bin every 7 cycles, in ascending bin order. D is a constant of the design of at most 48 cycles, given in the specification (Latency). L is the same for every bin of every data symbol.

Bit u of ``llr_valid`` is high for a bin when all of the following hold:

* the bin is inside the unit and is not a pilot,
* its tone was accepted in this data symbol and was not the first tone accepted after a tone dropped for bin order,
* its tones in HE-LTF 1 and HE-LTF 2 of this packet were both accepted,
* the symbol's last tone inside the unit was accepted,
* the modulation of user u is not off.

The front end fetches the channel of the next bin ahead of each accepted tone. The first tone accepted after an order drop, inside the unit or not, therefore finds no channel fetched, and it is not processed when it is a data tone, while the tone after it is processed as usual. A training tone needs no fetch and is processed as usual. A missing data tone therefore costs three LLR words: the missing bin, the bin dropped with the order error, and the next bin. A missing HE-LTF 1 or HE-LTF 2 tone costs two LLR words in every data symbol of the packet: the missing bin and the bin dropped with the order error. A pilot that is not processed, or whose tones in HE-LTF 1 and HE-LTF 2 of this packet were not both accepted, is not used for tracking. A symbol whose last tone inside the unit is dropped is neither tracked nor detected and produces no LLRs, and its pilots are not used for the next symbol.

In every cycle where ``llr_valid`` is zero, ``llr_data`` and ``llr_bin`` are zero. When only one user is valid, the LLRs of the other user are zero. While the ``clk`` domain is in reset, ``llr_valid``, ``llr_data`` and ``llr_bin`` are zero. LLRs are produced for data symbols only. HE-LTF 1 and HE-LTF 2 produce none.

Configuration ring
------------------

The ring is a chain of nodes, one per copy of the block, closed by the host. Each node passes every flit through one register, so a flit taken at one ``ring_clk`` edge leaves at that edge and is on ``ring_out_*`` for the next cycle. A request is a header flit (``ring_in_head`` high) followed in the next cycle by one data flit (``ring_in_head`` low).

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - node, compared with ``ring_id``
   * - 27
     - 1 write, 0 read
   * - 26
     - served, set by the node that serves the request
   * - 25:8
     - zero, passed unchanged
   * - 7:0
     - register word address

The data flit of a write carries the value. The data flit of a read carries any value, which the serving node replaces with the register contents.

Write
~~~~~

A write addressed to this node, not yet served, that finds the node idle is taken. The node sets the served bit of the header, passes the data flit unchanged, and performs the write in the ``clk`` domain. The node is then busy until the handshake between the clocks has returned to idle. A request taken at the sixth ``ring_clk`` edge after the data flit, or later, finds the node idle again (from the eighth edge at most). A write is taken only when its data flit directly follows the header. If the data flit is missing, the header leaves marked served but the write is not performed.

Read
~~~~

A read is split into two passes, because the register is in the ``clk`` domain. The first pass of a read that finds the node idle leaves unserved and starts a fetch of the register into the read holding register of the node, which is tagged with the address. The value is the register contents at the time of the fetch. The host retries the read, and a retry of the same address that finds the holding register valid is served: the header is marked served and its data flit is replaced by the value. This happens whether the node is busy or not. A retry taken at the fourth ``ring_clk`` edge after the data flit of the first pass, or later, finds the value (from the fifth edge if a synchronizer resolves late). An earlier retry finds the node busy and passes unserved.

The holding register is invalidated when it serves a read, when the node takes any write, when a fetch of another address starts, and on a reset of either domain. Every served read therefore returns a value fetched after the previous served read of that node, and a read after a write returns the written value. A host must retry a read until it is served. It should keep at most one read to a node in flight, because a read of another address that arrives between a fetch and its retry replaces the fetched value.

Outcomes
~~~~~~~~

.. list-table:: Outcome of a flit at a node
   :header-rows: 1
   :widths: 50 50

   * - flit at the node
     - outcome
   * - header for another node, or already served
     - passed unchanged, with its data flit
   * - write for this node, node idle
     - served, performed
   * - write for this node, node busy
     - passed unserved, not performed, host retries
   * - read for this node, holding register valid with its address
     - served with the held value, holding register invalidated
   * - read for this node, no valid match, node idle
     - passed unserved, fetch starts
   * - read for this node, no valid match, node busy
     - passed unserved, host retries
   * - any request for this node while rst_n is seen (see Resets)
     - passed unserved, not performed
   * - data flit directly after a header
     - passed, replaced only for a served read
   * - data flit not directly after a header (orphan)
     - dropped
   * - header whose data flit does not follow
     - header passed, request not performed
   * - any flit while the ``ring_clk`` domain is in reset
     - dropped

A write to the ID register, to STATUS bits other than 0 and 1, or to an unmapped address is served and has no effect. A read of an unmapped address returns 0. A request counts as served only when its header returns marked served and directly followed by its data flit. A host that sees a served header without its data flit, which can happen when a node on the way is reset between the two flits, repeats the request.

Registers
---------

All registers are 32-bit words in the ``clk`` domain. Bits outside the listed fields read as zero and ignore writes. Signed fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 12 18 46 24

   * - address
     - name
     - fields
     - reset
   * - 0x00
     - ID
     - read only, 0x4D554401
     - 0x4D554401
   * - 0x01
     - STATUS
     - bit 0 slot error, bit 1 order error
     - 0
   * - 0x04 + r, r = 0 to 3
     - RANGE_r
     - bits 10:0 first bin, bits 26:16 last bin, bit 31 enable
     - 12 to 509, 515 to 1012, 1036 to 1533 and 1539 to 2036, all enabled (0x81FD000C, 0x83F40203, 0x85FD040C, 0x87F40603)
   * - 0x08
     - MODULATION
     - bits 2:0 user 0, bits 6:4 user 1
     - 0x66 (1024-QAM for both)
   * - 0x09
     - LOOP_GAIN
     - bits 7:0 phase gain, bits 15:8 frequency gain, bits 23:16 slope gain
     - 0x00401040
   * - 0x0A
     - LLR_SCALE
     - bits 15:0 user 0, bits 31:16 user 1
     - 0x01000100
   * - 0x0B
     - PILOT_SEQUENCE
     - bits 6:0 polarity offset, bits 15:8 mapping signs Psi0 to Psi7 (bit set for -1)
     - 0
   * - 0x40 + 2i, i = 0 to 31
     - PILOT_i
     - bits 10:0 bin, bits 14:12 mapping index, bits 17:16 sign of user 0 and user 1 (bit set for -1), bit 31 enable
     - 0
   * - 0x41 + 2i, i = 0 to 31
     - PILOT_WEIGHT_i
     - bits 11:0 phase weight, bits 27:16 slope weight, both signed
     - 0

.. list-table:: MODULATION codes
   :header-rows: 1

   * - code
     - modulation
   * - 0
     - off, no LLRs for this user
   * - 1 to 6
     - BPSK, QPSK, 16-QAM, 64-QAM, 256-QAM, 1024-QAM
   * - 7
     - reserved, must not be written

The meaning of the gains, weights, scales and the pilot sequence is given in the specification (Pilot tracker and detector).

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Every register except STATUS is double-buffered. A write goes to the written set, which is what a read returns, and the written set becomes active at the next packet start. A write during a packet therefore changes nothing until the next HE-LTF 1, and reading it back does not show that it is active. A write is included in a packet when its data flit leaves the node at least 5 ns before the tone that starts the packet is at the west port, and it waits for the next packet when its data flit leaves after that tone. Between the two either can happen.

STATUS is a single set. A flag is set by a dropped tone two ``clk`` cycles after the tone was at the west port. Writing 1 to a bit clears that flag as soon as the write is performed, without waiting for a packet start. When a set and a clear of one flag fall in the same ``clk`` cycle, the flag stays set. A flag that is set again after it was read is seen by the next read, because every served read returns a freshly fetched value.

Resets
------

Both resets are asynchronous active-low pins. Each is synchronized by two flip-flops in its own domain, and ``rst_n`` is also synchronized in the ``ring_clk`` domain, where it tells the ring node that the registers are about to be or are in reset. The assertion of ``rst_n`` is delayed in the ``clk`` domain by 40 cycles, so that the ring node has stopped taking requests before any register is reset. Its release is not delayed.

.. list-table:: Effect of each reset, counting edges after the pin changes
   :header-rows: 1
   :widths: 16 42 42

   * - event
     - ``clk`` domain
     - ``ring_clk`` domain
   * - ``rst_n`` falls
     - Tones at the west port up to ``clk`` edge 41 can still be accepted, from edge 42 none is. ``llr_valid``, ``llr_data`` and ``llr_bin`` are zero from edge 43. The registers, the flags and the grid return to their reset values at edge 43 and the active configuration at edge 44 (each one edge later if the synchronizer resolves late).
     - Headers taken up to ``ring_clk`` edge 2 are handled normally. From edge 3 (4) every request passes unserved, the request held by the node is dropped, and the holding register is invalidated. Flits still pass.
   * - ``rst_n`` rises
     - The first tone that can be accepted is the one at ``clk`` edge 4 (5).
     - Requests taken from ``ring_clk`` edge 3 (4) are served again.
   * - ``ring_rst_n`` falls
     - none
     - The flit taken at ``ring_clk`` edge 2 is the last one passed. From edge 3 (4) nothing is passed, the node drops its request and invalidates the holding register. A write whose data flit has already left is still performed.
   * - ``ring_rst_n`` rises
     - none
     - Flits taken from ``ring_clk`` edge 3 (4) are passed and served normally. If a transfer of the handshake was still under way, the node is busy for up to six more cycles, and a request in that time passes unserved.

A reset of the ``clk`` domain ends the packet and any detection in progress. No LLRs leave after it until the next packet start, whatever data tones arrive in between.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
   * - ``rst_n``
     - 50 ns, which is 56 ``clk`` cycles
   * - ``ring_rst_n``
     - 30 ns, which is 3 ``ring_clk`` cycles

A shorter ``rst_n`` pulse may reach the ring node without resetting the registers, so that a request can be lost. A shorter ``ring_rst_n`` pulse may be missed. Both pins can be applied together, in any order and overlap, and the result is the same as each applied alone. At power-up both must be applied, with both clocks running, for at least these times.

The outcome seen from the ring is the same for every phase of a reset against a transfer:

* no write is taken while the registers are in reset, and a write taken just before ``rst_n`` falls is undone by the reset,
* a read is served whole or not at all, and a served read returns a value from before the reset,
* a write whose data flit has left the node is performed, even if ``ring_rst_n`` falls afterwards,
* after either reset the handshake is idle, and no transfer from before the reset is repeated or completed later.

Scan
----

The block has eight scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, with ``scan_in[n]`` and ``scan_out[n]`` for chain n. During shift ``scan_en`` is high, both clocks run at 100 MHz, ``scan_mode`` is high and both reset pins are held high. With ``scan_mode`` high the resets come straight from their pins, so the reset of every flip-flop is controlled by the tester. In function mode ``scan_en`` and ``scan_mode`` must be low.
