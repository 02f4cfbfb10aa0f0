D is counted from the last tone of the unit at the west port to the first LLR of the data symbol at the east port. The worst case is a pilot on that last tone, because the tracker must take its record before the detector can start. Each row starts where the row above ends.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - cycle at the end
   * - west port to pilot record (port registers, Q^H y with Q fetched ahead, accumulator bypass, row scaling)
     - 13
     - 13
   * - pilot phase errors and weighted sums of the last pilot
     - 6
     - 19
   * - loop filter, ``track`` valid
     - 3
     - 22
   * - phase of the first bin for both users and the stronger user's phasor
     - 5
     - 27
   * - derotate, slice, cancel, until the LLR unit takes the weaker user's Q dimension
     - 7
     - 34
   * - LLR unit, output word, ``u_det`` and ``u_llr_out`` registers
     - 7
     - 41
   * - D
     - 41
     -

The front end row is fixed by ``FRONT_LATENCY`` in ``mudet_pkg``. Within it the tone is in slot 0 at cycle 2, the last conjugate MAC is loaded at cycle 5, both rows pass the bypass into the scaling lane at cycle 9, and the record is registered at the end of cycle 12.

The tone buffer read of the first bin is issued in cycle 21, the read slot after the loop filter has started, because it does not depend on the tracker. The record is back in cycle 24, and the phase-independent scaling of both rows is done by the time the first phasor arrives. The stages after the loop filter are the detector's schedule of a bin (Pilot tracker and detector, Schedule of a bin) with its read in cycle 21. D is therefore 41 cycles for every symbol and every unit. When the first bin of the unit is a pilot, the first LLR of the symbol is that of the next bin, 48 cycles after the last tone, which is still inside the requirement.
