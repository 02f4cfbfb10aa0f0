D is counted from the last tone of the unit at the west port to the first LLR of the data symbol at the east port. The worst case is a pilot on that last tone, because the tracker must take its record before the detector can start. Each row starts where the row above ends.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - cycle at the end
   * - west port to pilot record (port registers, Q^H y with Q fetched ahead, accumulator bypass, row scaling)
     - 13
     - 13
   * - tracker and detector rows follow
     -
     -

The front end row is fixed by ``FRONT_LATENCY`` in ``mudet_pkg``. Within it the tone is in slot 0 at cycle 2, the last conjugate MAC is loaded at cycle 5, both rows pass the bypass into the scaling lane at cycle 9, and the record is registered at the end of cycle 12.
