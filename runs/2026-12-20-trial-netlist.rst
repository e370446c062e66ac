Trial netlist and placement
===========================

The first full synthesis of the RTL, with every unit and macro at full size,
sized the design and gave the first placed timing at the block's clock of
976.5625 ps.

Cell count and the sizing parameter
-----------------------------------

The flow's synthesis (flat, Kogge-Stone adders, the speed ABC script, LVT
first with SLVT allowed) gave these counts of the same RTL:

.. list-table::
   :header-rows: 1

   * - ``TAPS_PER_PHASE``
     - Cells
     - Flops
     - SLVT
   * - 4
     - 74,422
     - 6,277
     - 12.6%
   * - 3
     - 69,947
     - 6,019
     - 13.4%

Both lie above the 52,000-cell estimate, so ``TAPS_PER_PHASE`` was set to 3,
the count nearest to it. Five and six taps per phase were not synthesized as
a whole; the echo unit alone grows by about 5,300 cells a step. The capture
and least-squares engine is the largest unit (about 31,500 cells): the exact
arithmetic and the 640-cycle result latency need four sample lanes, each
with its own sine and cosine lookups and five rounded products. The echo unit
is 16,800 cells at three taps per phase and each notch 7,900.

Placement
---------

At four taps per phase the placed design missed setup by 2.5 ps (TNS
-18.5 ps), on a ripple path of about 850 ps in the engine's solver. At three
taps per phase the solver's path met, and the placed design meets setup:

::

    # place: setup at the slow corner, written by flow/reports.tcl
    wns_ps 4.1
    tns_ps 0.0
    hold_wns_ps -7.6
    cells 66638
    slvt_pct 6.3
    utilization_pct 53.0

Hold is left to the clock tree stage, which repairs it at the fast corner
with propagated clocks.

Worst path of each unit
-----------------------

The worst setup path that ends in each unit, from the same run (scan flops,
clock gates, OCV and uncertainty in, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - ``u_delay``
     - 300.0
     - ``ref_data[23]``
     - ``u_delay.pin_data[23]``
   * - ``u_echo``
     - 33.5
     - ``u_apb.cfg_mu_shift[0]``
     - ``u_echo.g_accumulator[1].value[8]``
   * - ``u_notch0``
     - 43.0
     - ``u_rls.held_data_q``
     - ``u_notch0.tone_state[32]``
   * - ``u_notch1``
     - 56.9
     - ``u_rls.held_data_q``
     - ``u_notch1.correlation_state[5]``
   * - ``u_rls``
     - 4.1
     - ``u_rls.u_solver.notch_sum_q``
     - ``u_rls.u_solver.accumulator_q[62]``
   * - ``u_context``
     - 38.3
     - ``u_rls.held_data_q``
     - ``u_context.read_written[5]``
   * - ``u_residual``
     - 110.0
     - ``u_notch0.estimate[0][0]``
     - ``u_residual.capture[0][4]``
   * - ``u_apb``
     - 142.7
     - ``u_apb.row_word[0]``
     - ``u_apb.core_read_data[29]``

The LMS step select from the configuration register to the tap accumulators,
the write-back's field select into the live state, and the solver's
accumulator are the paths to watch after the clock tree.

Not checked in these runs
-------------------------

No clock tree, routing, extraction or fast corner. The placer put the notches
south-west of centre rather than south-east as planned, and the engine fills
the east half; no regions are set. The grid's via cut pitches follow the
tools' known limits and have not been through DRC.
