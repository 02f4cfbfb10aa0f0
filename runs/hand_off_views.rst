Hand-off views of the layout of c5c4f05
=======================================

``make views`` of commit d164ad7 wrote the views from the signed-off layout of commit c5c4f05, whose flow inputs that commit does not change. The LEF, both Liberty views and the pin table written here are the committed ones in ``views/``. Each view is checked as it is written, and each check was also run once on a bad view, where it failed.

Liberty views
-------------

The earlier views came from the flow's abstract step, which timed them with the SDC's BUFx2 driving cell on every input, ``clk`` and ``ring_clk`` included. ``write_timing_model`` counts that cell into every arc of its port, and the level above then times its own driver into the pin once more. Taking the driver off the clock ports alone was not enough. ``tone_bin[3]``, on an 8.8 fF port net, still read 23.8 ps of setup and 19.8 ps of hold apart from the flat timing, and ``ring_in_*`` 4.2 ps at SS. Each data input therefore keeps only the slew that its BUFx2 gives, as an input transition. A second fault was in the parasitics. A timing update between ``read_spef`` and ``write_timing_model`` left the 5 fF output loads in the reduced parasitics, which made clock-to-output up to 16.5 ps slow (``llr_data[105]``), so the SPEF is read again before the model is written.

The check times each view as the one instance of a wrapper and compares every port with the flat timing of the layout at that corner. The worst differences, with the limit of 2 ps or 1% of the arc in brackets, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
   * - ``tone_*`` setup
     - -2.16 (4.48)
     - -2.28 (2.57)
   * - ``tone_*`` hold
     - 3.13 (4.96)
     - 2.63 (3.01)
   * - ``llr_*`` clock-to-output
     - 3.56 (7.71)
     - 4.07 (4.57)
   * - ``ring_in_*`` setup
     - -0.17 (2.00)
     - -0.16 (2.00)
   * - ``ring_in_*`` hold
     - 0.50 (2.00)
     - 0.31 (2.00)
   * - ``ring_out_*`` clock-to-output
     - 1.90 (3.03)
     - 1.71 (2.00)

The clock insertion of the views (``min_clock_tree_path`` and ``max_clock_tree_path``) agrees with the flat timing within 0.01 ps. The FF margins are thin. The rest of the error comes from the lumped load that the output tables assume on long port wires. The views are nominal, because ``write_timing_model`` leaves the derates out. The check prints, without judging it, how much better the view reads than the flat timing with 5% OCV (up to 46 ps of hold on ``tone_*`` at SS), and the integration notes say so.

The view of the earlier abstract step, with the driving cells, failed the check::

    clk       min_rise     548.18    541.91      6.27    5.48  FAIL
    tone      setup        110    -17.55    4.37  tone_bin[3]  FAIL
    ring_in   hold          38     -5.77    2.00  ring_in_data[14]  FAIL
    ring_out  setup         34     -7.20    2.84  ring_out_valid  FAIL
    Error: check_liberty_view.tcl, 337 mudet_ss.lib: 10 figures beyond the limit

SDC views
---------

The constraints source the sign-off command's SDC helper, which counts each port budget from the mean clock arrival at the port registers. ``write_sdc`` resolves it to the clock pin of the register nearest that mean, as a reference pin. One view written with both corners loaded missed the FF setup of sign-off by 1.065 ps, and a view written at SS and timed at FF put every ``ring_clk`` port 4.6 ps off the original constraints, because the register nearest the mean is a different one at FF. So each mode has one view for each corner.

The kit's Liberty of the clock gate passes no rising edge when ``SE`` is held high, as shift mode holds it, because the condition of its falling-only arc is then true and disables the default arc. Read unchanged, shift mode gave 26.3 ps of hold at SS and -0.81 ps at FF against sign-off's 7.254 and 9.475 ps. The view scripts read each sequential library from a temporary copy without that condition.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, view / original / sign-off (ps)
     - hold, view / original / sign-off (ps)
     - largest port difference (ps)
   * - func SS
     - 6.216 / 6.216 / 6.216
     - 7.254 / 7.254 / 7.254
     - 0.023
   * - func FF
     - 219.142 / 219.142 / 219.142
     - 9.475 / 9.475 / 9.475
     - 0.000
   * - shift SS
     - 742.175 / 742.175 / 742.175
     - 7.254 / 7.254 / 7.254
     - 0.024
   * - shift FF
     - 812.946 / 812.946 / 812.946
     - 9.475 / 9.475 / 9.475
     - 0.000

The sign-off figures are those of the sign-off run of the layout of c5c4f05. Three bad views, each one ``sed`` edit of a good one, failed::

    FAIL: reading the view: Warning 366: misspelled_func_ss.sdc line 330, port 'tone_vaild' not found.
    FAIL: hold slack at tone_data[54] is -20.000 ps off the original figure
    FAIL: setup slack at tone_data[0] is -20.023 ps off the original figure

The last one, 20 ps added to the input delay of ``tone_data[0]``, leaves the worst slack unchanged, and only the comparison at every port finds it.

Pin table
---------

The table lists 337 signal pins: 110 inputs on M4 on the west edge, 133 outputs on M4 on the east edge, and 52 inputs and 42 outputs on M5 on the north edge. Two runs of each view script gave the same bytes.

Not checked
-----------

The Liberty views were not timed at a top level with two copies, and the SDC views were read only by OpenSTA.
