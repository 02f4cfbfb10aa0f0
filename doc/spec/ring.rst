Configuration ring and resets
-----------------------------

The ring node ``u_ring`` runs on ``ring_clk`` and holds at most one request for the registers. The registers themselves, ``u_cfg``, run on ``clk``. The two are joined by a four-phase handshake with one synchronizer in each direction. ``u_reset`` synchronizes both reset pins and orders the resets of the two domains. The behaviour at the ports is given in the interface document (mudet interface, Configuration ring, Registers and Resets).

Ring node
~~~~~~~~~

The node has a single pass register (``ring_out_valid``, ``ring_out_head``, ``ring_out_data``). Every decision is made on the flit at ``ring_in_*`` in the cycle before the edge that takes it, so a flit crosses the node in one cycle. For a header the node decides at once whether it takes a write, serves a read from the holding register, starts a fetch, or passes the header on. The decision is kept in three flags (``take_pending``, ``serve_pending``, ``fetch_pending``), and the data flit of the next cycle completes it whatever happens to ``core_in_reset`` in between, so a served header is always followed by its replaced or captured data flit.

``header_passed`` records that the previous flit taken was a header. A data flit without it is dropped. When the data flit of a taken write or a fetch arrives, the node loads ``request_write``, ``request_address`` and ``request_data`` and raises ``request`` at the same edge. The header is in the pass register at that moment, so write bit and address are taken from there. The request fields are loaded only while ``request`` is low and therefore never change while it is high.

.. list-table:: Registers of the node
   :header-rows: 1

   * - register
     - bits
     - reset by ``ring_rst``
     - clock
   * - pass register
     - 34
     - valid only
     - ``ring_clk``
   * - ``header_passed``, three pending flags, ``request``, ``holding_valid``
     - 6
     - yes
     - ``ring_clk``
   * - ``request_write``, ``request_address``, ``request_data``
     - 41
     - no
     - gated by the start of a request
   * - ``holding_address``, ``holding_data``
     - 40
     - no
     - gated by a completed fetch

The holding register is loaded when a fetch completes and is valid until a read is served from it, until the node takes a write or starts another fetch, or until ``ring_rst`` or ``core_in_reset``. A fetch starts only while ``holding_valid`` is low, so the holding register is never loaded in the cycle in which it serves a read.

Handshake
~~~~~~~~~

The node is idle when ``request`` and the synchronized acknowledge (``acknowledge_seen``) are both low. It raises ``request`` only when idle, lowers it when ``acknowledge_seen`` is high, and is idle again when ``acknowledge_seen`` has fallen. ``u_cfg`` captures the request fields into ``held_write``, ``held_address`` and ``held_data`` on the first cycle in which its synchronized request (``request_seen``) is high, performs the write or registers the read value in ``acknowledge_data`` in the next cycle while raising ``acknowledge``, and lowers ``acknowledge`` when ``request_seen`` is low. The table gives the edges for a request raised at ``ring_clk`` edge E, with the later edge of a late-resolving synchronizer in parentheses.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - data flit taken, ``request`` raised
     - ``ring_clk`` E
   * - ``request_seen`` high
     - ``clk`` 2 after E (3)
   * - fields captured into ``held_*``
     - ``clk`` 3 (4)
   * - write performed, or read value registered, ``acknowledge`` raised
     - ``clk`` 4 (5)
   * - ``acknowledge_seen`` high, holding register loaded, ``request`` lowered
     - ``ring_clk`` E+3 (E+4)
   * - ``acknowledge`` lowered
     - ``clk`` 3 after E+3 (4)
   * - ``acknowledge_seen`` low, node idle
     - ``ring_clk`` E+5 (E+7)

The ``clk`` side finishes each of its phases within 5 ``clk`` cycles (4.5 ns), which is less than one ``ring_clk`` period. A request that is high for one ``ring_clk`` cycle is therefore always seen and performed, and an acknowledge for it is always seen by the node before the node could start another request. This is what makes the handshake safe against a reset of either side.

Both synchronizers are ``sync_2ff`` with their reset tied low, so that they keep following the other domain through a local reset. After ``ring_rst`` the node is idle only when the true acknowledge is low. After ``rst`` the ``clk`` side has dropped its capture and its acknowledge, and it waits for a new rise of ``request_seen``.

.. list-table:: Crossings between the clocks
   :header-rows: 1

   * - signal
     - scheme
     - destination
   * - ``request``
     - two-flop synchronizer
     - ``u_cfg.u_request_sync``
   * - ``acknowledge``
     - two-flop synchronizer
     - ``u_ring.u_acknowledge_sync``
   * - ``request_write``, ``request_address``, ``request_data``
     - held while ``request`` is high, captured under a clock gate enabled from ``request_seen``
     - ``u_cfg.held_*``
   * - ``acknowledge_data``
     - held while ``acknowledge`` is high, captured under a clock gate enabled from ``acknowledge_seen``
     - ``u_ring.holding_data``
   * - ``rst_n``
     - reset synchronizer in each domain
     - ``u_reset.u_core_sync``, ``u_reset.u_core_ring_sync``
   * - ``ring_rst_n``
     - reset synchronizer
     - ``u_reset.u_ring_sync``
   * - ``ring_id``, ``scan_mode``
     - static
     -

The held request fields are stable for at least two ``clk`` cycles before they are captured, and ``acknowledge_data`` for at least two ``ring_clk`` cycles. Their paths are bounded with a maximum delay of 1.5 ns and 10 ns, without hold checks.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

``u_cfg`` holds two copies of ``cfg_t`` (1,481 bits each). The written set (``shadow``) is the one that ring writes change and ring reads return. Each register word of it has its own clock gate, enabled by a write to that word or by ``rst``, so that a word is clocked only when it changes. The active set is the output ``cfg`` and has one clock gate, enabled by ``packet_start`` or ``rst``, through which it copies the whole written set. During ``rst`` the written set is loaded with its reset values and the active set copies it in the following cycle, so the active set needs no reset of its own and reaches the reset values after two cycles of ``rst``. A write performed in the cycle of ``packet_start`` lands after the copy and waits for the next packet.

STATUS is two flip-flops with a plain reset. In every cycle a flag becomes (flag and not clear) or set, where clear is bit n of a performed write to STATUS and set is the error pulse from ``u_tone_in``, so a set in the cycle of a clear wins.

The read value is formed from ``held_address`` in one cycle: a 64-way selection among the pilot words for addresses 0x40 to 0x7F, a case over the other mapped words, and zero for the rest. It is registered in ``acknowledge_data`` only for a read.

.. list-table:: Flip-flops of u_cfg
   :header-rows: 1

   * - group
     - count
   * - written set
     - 1,481
   * - active set
     - 1,481
   * - ``held_*``
     - 41
   * - ``acknowledge_data``
     - 32
   * - STATUS, ``captured``, ``acknowledge``, request synchronizer
     - 6
   * - total
     - 3,041

There are 75 clock gates: 72 for the written words, one for the active set, one for ``held_*`` and one for ``acknowledge_data``.

Tone input
~~~~~~~~~~

``u_tone_in`` registers the west port in every cycle. In the next cycle it checks the registered tone against the grid and the previous tone, classifies it against the active configuration and registers the result as ``tone``, so that ``tone.valid`` is high in slot 0, two cycles after the tone was at the west port. ``slot`` counts 0 to 6 and is forced to 0 in the cycle after the tone that sets the grid, so a tone is on the grid when ``slot`` is 6 in its check cycle. ``symbol_start``, ``packet_start``, ``slot_error`` and ``order_error`` are registered with ``tone``.

The check cycle holds the comparison of the bin with the previous bin plus one and with ``slots_since``, four range comparisons, the outer bounds of the enabled ranges, and 32 comparisons of 11 bits against the pilot bins. The lowest matching pilot is found in two levels of eight. The ``tone`` register is clocked through a gate enabled by a tone with a non-zero tag, and only its valid bit and the pulses are reset. ``pilot_index`` is meaningful only when ``pilot`` is set.

``slots_since`` is the number of slots since the previous tone (mudet interface, Tone stream, Grid and order). It is set to 1 by every tone with a non-zero tag on the grid and by the tone that sets the grid, and it counts the slots on the grid after that tone. It stops at 2048, above every bin, so that it cannot wrap. A tone other than bin 0 is in order only when the count is 1, and a tone starts a symbol when its bin is lower than the count. ``symbol_start`` marks the tone that starts a symbol, accepted or dropped, with its tag and bin in ``tone``, and ``packet_start`` marks a symbol start with tag 1.

Resets
~~~~~~

``u_reset`` has three ``sync_2ff`` instances with their reset tied low: ``rst_n`` in ``clk`` (``u_core_sync``), ``rst_n`` in ``ring_clk`` (``u_core_ring_sync``) and ``ring_rst_n`` in ``ring_clk`` (``u_ring_sync``). Every flip-flop behind them uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.

.. list-table::
   :header-rows: 1

   * - output
     - source
     - clears
   * - ``rst``
     - ``rst_n`` in ``clk``, assertion delayed 40 cycles
     - every control register of the ``clk`` domain, the written set, STATUS
   * - ``core_in_reset``
     - ``rst_n`` in ``ring_clk``
     - stops the node taking requests, drops its request, invalidates the holding register
   * - ``ring_rst``
     - ``ring_rst_n`` in ``ring_clk``
     - the pass register valid, the node flags, ``request``, ``holding_valid``

A reset of the ``clk`` domain ends the packet and any detection in progress (mudet interface, Resets). ``rst`` stops the read sequence of ``u_det`` with the other control registers and clears the group flags of ``u_qr``, while the SRAMs keep their contents. Until the next packet start no fetched QR word is therefore a channel of the packet (Factorization and data path, Despreading), and every record of a data tone is written invalid.

The delay of ``rst`` is a line of 40 flip-flops, each the previous one and the synchronized reset. It fills one stage per cycle while ``rst_n`` is seen low and clears at once when ``rst_n`` is seen high. A line is used rather than a counter so that it is fully known 40 cycles into a reset from an unknown state, as a four-state simulation of power-up needs. With ``scan_mode`` high, ``rst``, ``core_in_reset`` and ``ring_rst`` are the inverted pins.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` falls at time t. The node takes its last request at ``ring_clk`` edge 3 after t at the latest (edge 2 normally), which is no later than t + 30 ns. ``rst`` is asserted at ``clk`` edge 42 after t, one later with a late synchronizer, which is no earlier than t + 41 x 0.893 ns = t + 36.6 ns. The registers are therefore never in reset while the node takes a request, with 6.6 ns to spare. A request raised before the node stops is performed within 4.5 ns, before ``rst``, and is then undone by it. On release ``rst`` falls at ``clk`` edge 3 after ``rst_n`` rises (2.7 ns), and the node takes requests again from ``ring_clk`` edge 3, so the registers are out of reset first.

.. list-table:: Minimum lengths
   :header-rows: 1

   * - pin
     - requirement
     - length
   * - ``rst_n``
     - synchronizer 3 cycles, delay 40 cycles, ``rst`` held 8 cycles (2 for the active set, the rest for the valid pipelines of the other units and margin)
     - 51 ``clk`` cycles, 45.5 ns
   * - ``rst_n``
     - seen by the ``ring_clk`` synchronizer for certain
     - 2 ``ring_clk`` cycles, 20 ns
   * - ``rst_n``
     - stated minimum
     - 50 ns (56 ``clk`` cycles)
   * - ``ring_rst_n``
     - seen for certain (2 cycles) and ``ring_rst`` held one cycle
     - 3 ``ring_clk`` cycles, 30 ns

A synchronous reset clears every valid flag of the ``clk`` domain in one cycle, so 8 cycles of ``rst`` are more than any unit needs. The ``ring_clk`` domain is cleared by one cycle of ``ring_rst``, and the handshake needs no reset time of its own, because the node stays busy after the reset until ``acknowledge_seen`` is low.
