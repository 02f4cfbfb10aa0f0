mudet specification
===================

mudet is the uplink MU-MIMO detector of the access-point baseband. It receives the FFT output of four receive chains on its west edge, estimates a 4x2 channel for each tone from the two HE-LTF symbols of a trigger-based PPDU, factorizes that channel by sorted QR, and detects the data tones of two users that share one resource unit. Soft bits leave on the east edge as 6-bit LLRs. The SoC holds two copies, one per 160 MHz radio, and a copy is told apart only by its ``ring_id`` strap.

The block is hardened flat as one level, ``mudet``, with the top module of the same name. The ports, the configuration registers and the behaviour seen at them are specified in the interface document (mudet interface, all sections). This document gives the internal organization that the RTL, the reference model and the layout follow.

The RTL is frozen at commit c9edc36, with ``LANES`` = 3, and the outline is fixed from its synthesis (`Floorplan and clocking`_). A later change to ``rtl/`` must name the report, review finding or failing test that calls for it. Five changes have been made since. In the first, the sign-off rtl comparison found 786 registers whose next states differed, because ``sum_p1`` and ``carry_p1`` in the lanes and ``difference`` and ``total`` in the training front end were unpacked arrays, which synthesis mapped as memories. It dropped the constant low bits of ``carry_p1`` and packed four ``difference`` words into one, and renumbered the flip-flops by their place in the new words. The four arrays are now packed, with the same function. In the second, the random runs of the rtl comparison found 104 differences in cycle 0. They came from 57 flip-flops without reset whose input is a constant that arrives through a port of another module, so that hierarchical synthesis keeps them and they start at random, while the comparison reads the RTL flat and makes them constant. The constant bits were masked or left out where they are registered: the then unused top write-data bits of tone buffer macro 2 and QR macro 5 (``ZERO_BITS`` of ``mem_2048x39``), bit 8 of the held LLR gains, the low carries of the phase sum in the detector, the upper addend bits of the sequencer's three multipliers (``ADDEND_WIDTH``) and the accumulate mode of the lanes after the first two (``ACCUMULATE``), with the same function. The third, called for by the runs ``lost_tones``, ``pilot_errors`` and ``reset_port`` (mudet verification, Runs), brings the rules of symbol start, bin order, word validity, pilot values, weighted sums, the weaker user's pilot error and the LLR port in reset that this specification and the interface document state. Among them, a tone that follows its bin order but comes one slot or more late is out of order. The review of the word validity plan (Design review, Word validity plan, WV-3) then found that one tone with a wrong bin in mid-symbol split the symbol, so a tone now starts a symbol only when bin 0 of its own symbol was due after the previous tone. The top bits of both macros now hold the next and valid bits of a record and the channel bit of a QR word (`Memory words`_), so ``ZERO_BITS`` has been removed from ``mem_2048x39``. The fourth, called for by the wrong-bin part of ``lost_tones`` (mudet verification, Runs), let only an accepted HE-LTF 1 tone move the packet-start sweep of the QR store. The fifth, called for by the training-run part of ``lost_tones``, replaces that sweep by a flag for each group of four bins, so that every HE-LTF 1 note of the packet counts in whatever bin order it arrives (`Factorization and data path`_, Despreading).

.. contents::
   :local:

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - tone input
     - ``u_tone_in``
     - west port registers, slot grid and bin order check, tag decode, unit and pilot classification
   * - training front end
     - ``u_train``
     - despreads HE-LTF 2 against the stored HE-LTF 1 into the 4x2 channel
   * - register file
     - ``u_rf``
     - 32 entries of 24 bits, six read and three write ports, one clock gate per entry
   * - MAC lanes
     - ``u_lane[0..LANES-1]``
     - four real multipliers and two accumulators each
   * - reciprocal square root
     - ``u_rsqrt``
     - 1/sqrt of a column norm or of the Gram determinant, two issues per tone
   * - sequencer
     - ``u_seq``
     - the 7-cycle slot schedule of the lanes, register file entries, scalar unit
   * - QR store
     - ``u_qr``
     - six SRAMs, the 232-bit QR word of each bin, and a flag for each group of four bins written in this packet
   * - tone buffer
     - ``u_tbuf``
     - three SRAMs, HE-LTF 1 in training and one symbol of normalized records in data
   * - pilot tracker
     - ``u_track``
     - phase error per pilot and user, weighted sums, loop filter
   * - detector
     - ``u_det``
     - phasor, derotation, slicing, cancellation, max-log LLRs
   * - LLR output
     - ``u_llr_out``
     - east port registers
   * - ring node and configuration
     - ``u_ring``, ``u_cfg``
     - ring protocol, configuration and status registers, the crossing between the clocks

``LANES`` is the sizing parameter of the top. Every value from 3 to 6 is a working design, and the block is built with 3, the floor at which the factorization fits the tone period, because the first synthesis came to three times the planned cell count.

Tone timing
-----------

A symbol arrives as bins 0 to 2047 in ascending order, one tone every 7 cycles. Tones lie on a fixed grid of 7 cycles that is set by the first accepted tone after reset. A cycle of the grid is called a slot, and slot 0 is the cycle in which ``u_tone_in`` presents an accepted tone to the other units, two cycles after the tone was at the west port. Every memory access and every lane operation has a fixed slot.

A symbol ends with its last tone and its resource unit with the last tone inside the outer bound of its last range (``b_last``). The unit starts at the outer bound of its first range (``b_first``). The LLRs of bin k leave the east port L = 7 (b_last - b_first) + D cycles after the tone of bin k was at the west port. D is a constant of the design, given in `Latency`_.

Number formats
--------------

Every rounding in the block is to nearest with ties away from zero, written round(). Every narrowing to a signed or unsigned width saturates to that width's range, written sat(). Both are applied in the order stated, and the reference model in ``model/`` applies them in the same places, so that the RTL is bit-exact against it.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - value
   * - received sample y, channel h
     - signed 12 bits, I and Q
     - integer
   * - Q entry
     - signed 10 bits, I and Q
     - q / 512
   * - r11, r22
     - unsigned 12 bits
     - round(r / 2), r in sample LSBs
   * - r12
     - signed 12 bits, I and Q
     - round(r12 / 2), r12 in sample LSBs
   * - 1/r11, 1/r22
     - exponent e (4 bits) and mantissa m (8 bits)
     - m 2^-(5+e), with m from 128 to 255
   * - normalized z of each user
     - signed 16 bits, I and Q
     - z / 2048
   * - cancel coefficient r12/r11
     - signed 12 bits, I and Q
     - c / 256
   * - LLR
     - signed 6 bits
     - from -31 to 31

Memory words
------------

All nine macros are ``fakeram7_2048x39``, addressed by bin. Each macro sits behind ``mem_2048x39``, which gates its clock with the access enable and captures its read data.

QR word, six macros in order from bit 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:0
     - Q, entry j = 4 column + chain at bits 20j+19 to 20j, I in the upper half; column 0 is the weaker user
   * - 171:160
     - r11
   * - 183:172
     - r22
   * - 195:184
     - r12, I
   * - 207:196
     - r12, Q
   * - 219:208
     - 1/r11, exponent in bits 219:216
   * - 231:220
     - 1/r22, exponent in bits 231:228
   * - 232
     - order: 1 when user 1 is the stronger user
   * - 233
     - channel of this packet

The last macro (bits 233:195) also takes two words of its own, whose bits 231:195 have no meaning. The clear word of a group has bits 232 and 233 clear, and the HE-LTF 1 note has bit 232 set and bit 233 clear (`Factorization and data path`_, Despreading).

Tone buffer word, three macros. During training it holds HE-LTF 1 as received in bits 95:0 (the layout of ``tone_data``), with bits 116:96 zero. During data it holds the record of a data tone inside the unit (``mudet_pkg::record_t``) or a marker. A record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - normalized z of the stronger user, I in 15:0
   * - 63:32
     - normalized z of the weaker user, I in 47:32
   * - 87:64
     - cancel coefficient, I in 75:64
   * - 99:88
     - r of the stronger user (r22)
   * - 111:100
     - r of the weaker user (r11)
   * - 112
     - order
   * - 113
     - pilot tone
   * - 114
     - marker, 0 in a record
   * - 115
     - next: the next slot brought the next bin of the same data symbol to the data path
   * - 116
     - valid: the tone was computed

A marker is written to macro 2 alone (bits 116:78). It has bit 114 set and the bin after the one where its symbol resumes in bits 110:100, and every other bit of macro 2 is zero. Bits 77:0 keep what the bin held before.

Internal interfaces
-------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - timing
   * - ``u_tone_in``
     - all
     - ``tone`` (``tone_t``), ``slot``, ``symbol_start``, ``packet_start``
     - ``tone.valid`` and the start pulses in slot 0, two cycles after the west port
   * - ``u_cfg``
     - all
     - ``cfg`` (``cfg_t``)
     - active configuration, loaded when a packet starts
   * - front end
     - ``u_track``
     - ``pilot`` (``pilot_record_t``)
     - FRONT_LATENCY (13) cycles after the pilot tone was at the west port
   * - ``u_tbuf``
     - ``u_det``
     - read port
     - request in slot 5, data three cycles later
   * - ``u_det``
     - ``u_llr_out``
     - LLR word, bin and user valids
     - one cycle before the east port

.. include:: spec/factorization.rst

.. include:: spec/rsqrt.rst

.. include:: spec/detector.rst

.. include:: spec/ring.rst

.. include:: spec/floorplan.rst

Latency
-------

.. include:: spec/latency.rst
