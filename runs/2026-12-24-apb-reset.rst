APB reset handshake and release 3.0's layout
============================================

A short ``presetn`` pulse ran a false core command, left the request and
acknowledge toggles out of step or hung the bus, and the APB unit answered
while ``presetn`` was low. This record gives the cause, the mend in the RTL,
the tests that show it, and runs r32 and r33, which take main's whole flow
from an empty build folder to sign-off at both grades.

Cause
-----

The APB unit's reset was ``presetn`` through a plain two-flop synchronizer
in ``pclk``, and the core ignored the request toggle while its own two-flop
copy of ``presetn`` in ``clk`` was low. The ``pclk`` side cleared the toggle
and reloaded its reference in reset, two to three ``pclk`` edges after
``presetn`` fell, and nothing tied that window to the core's. A pulse over
one or two ``pclk`` edges after an odd number of core transfers closed the
core's window before the toggle was cleared, so the core ran the held
command, which followed the idle bus, and toggled an acknowledge that the
``pclk`` side never matched again. A pulse that no ``pclk`` edge sampled
opened the core's window alone and dropped a request in flight, which hung
the bus. ``rst_n`` had the same pattern: the core cleared its acknowledge in
its own reset.

Mend
----

* The request and acknowledge toggles are left alone by a lone reset of
  either side. The acknowledge copies the request, and in its reset the core
  absorbs a request without running it and marks the acknowledge as an error
  (``core_error``). The toggle is cleared only while both sides are in reset,
  one ``pclk`` period after ``apb_init`` has reached the core through a new
  synchronizer (``u_apb.u_init_sync``). The core no longer sees ``presetn``.
* After a lone ``presetn``, a core access waits until the command of a
  transfer that the reset cut off has been acknowledged, so every core access
  completes on its own acknowledge.
* ``presetn`` clears the reset synchronizer ``u_apb_reset_sync`` at once (the
  kit's flop with an asynchronous clear), so the unit is in reset, and starts
  no core access, from the moment ``presetn`` falls, and leaves it on the
  second ``pclk`` edge that samples ``presetn`` high. ``pready``, ``pslverr``
  and ``prdata`` are also gated by ``presetn`` itself. The two flops are the
  only ones off the scan chains, and the floorplan check and the scan shift
  simulation allow exactly those two.

A first version kept the plain synchronizer and gated only the outputs by
``presetn``. The APB reset test's random-pulse case failed on it: after a
pulse that one ``pclk`` edge sampled, the unit answered at the next edge,
which the interface guide puts inside the reset. Run r31 had started on that
version and was stopped in detailed route.

Tests
-----

``make apb-reset`` holds 30 directed cases written from the interface guide
and the specification: pulses over one and two ``pclk`` edges after odd and
even counts with the idle bus holding a write (1a to 1f, one of them after a
notch acquisition), a pulse ahead of a ``ROW_DATA`` read behind a strobe train
(2), a 2 ns glitch that no ``pclk`` edge samples during a core access at
every phase against ``clk`` (3a to 3f), transfers held in their access phase
while ``presetn`` falls (4a to 4j), short and long ``rst_n`` pulses (5a to
5f), and 200 random pulses against random transfers (6).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases that fail
   * - Before the mend (0fc2a67)
     - 17 of 30: 1a, 1b, 1d, 1e, 1f, 2, 3a, 3d, 4a to 4h, 6
   * - Plain synchronizer, outputs gated (ed78dc1)
     - 1 of 30: 6 (answers inside the reset window, wrong read data)
   * - Main (11692e6 on)
     - none
   * - Lone reset clears the toggle (``tests/cases/apb_reset_lone``)
     - 1a, 1b, 1d, 1e, 1f
   * - Plain synchronizer (``tests/cases/apb_reset_plain``)
     - 6

The locked testbench, its coverage and mutants (survivors 0, 4 and 107, as
before the mend under the new draw's numbers), the lockstep test on 8 seeds
and the four-state Icarus start pass on main's RTL. The reference model
follows the new handshake, so the lockstep test compares the outcomes of cut
transfers too.

Runs r32 and r33
----------------

Run r32 built 11692e6 from an empty build folder (``make signoff
THREADS=12``). Each stage's figures at the fast grade (887.784 ps, SS with
OCV):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Placement
     - +18.2
     - --
   * - Clock tree
     - +20.2
     - +6.5 (FF)
   * - Global route
     - +11.8
     - +8.0
   * - Timing ECO, extracted
     - +17.6
     - +5.8

Detailed route left no violation. The clock trunk rehang found no tree cell
with a long input wire, and moved none. Sign-off failed at both grades on
``electrical`` alone: three pins over the 320 ps slew limit at SS, the worst
``eco_pass2_split_2/A`` at 330.3 ps. The timing ECO had split the far loads
of ``_007745_`` over two buffers beside them, but its driver, an ``INVx1``,
still drove the wires to them (about 40 and 90 um), and the ECO's second
pass split the same net again. The ECO now upsizes the driver of a split net
as well (a691cb5).

Run r33 is a691cb5 on a copy of run r32's build folder, from which the flow
redid the timing ECO and every later stage. The ECO's first pass split the
same net and took its driver to ``INVx3``, and the second pass changed
nothing.

Both sign-off runs of run r33 give SIGNOFF PASS (28 checks each):

.. code-block:: text

   SIGNOFF PASS manaus_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS manaus_ec_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r32 (sign-off FAIL)
     - Run r33 at 976.5625 ps
     - Run r33 at 887.784 ps
   * - Setup at SS (sign-off)
     - --
     - +80.2 ps (``rst_n`` to its synchronizer, 500 ps bound)
     - +17.3 ps (``u_rls.u_solver.lambda_q[1]`` to ``u_context.u_live_fields.result_r1[23]``)
   * - Hold at FF, functional / shift
     - --
     - +5.9 / +3.2 ps
     - +5.9 / +3.2 ps
   * - Worst slew at SS
     - 330.3 ps, 3 pins over 320
     - 278.4 ps, none over
     - the same build
   * - Power on the workload, IR drop (VDD)
     - --
     - 54.86 mW, 1.95%
     - 60.25 mW, 2.14%
   * - Standard cell area, SLVT
     - --
     - 9,277.7 um2, 8.0%
     - the same build
   * - Hold buffers
     - 506
     - 506
     - the same build
   * - Clock skew over all ``clk`` flops, SS / FF (own target 30 ps)
     - 32.2 / 25.9 ps
     - 32.4 / 25.9 ps
     - the same build

The worst paths of both grades are in ``runs/2026-12-24-r33-paths.txt``
(``scripts/path_excerpts.py``). The APB unit's recovery check on the new
synchronizer passes with 1.82 ns at SS. Every own check passes except the
clock skew over all flops at the slow corner: the scan shift simulation
(chain 7 now holds 80 ``pclk`` flops), the four-state Icarus start, flat
timing, the targets check's other 17 items, and the hand-off's node
acceptance (40 of 40 items at each grade) and LEF pins.

Left open
---------

* The own target for the clock skew over all ``clk`` flops misses at SS by
  2.4 ps (32.4 ps). The latest flops are the echo replica's state registers behind
  the replica clock gates ``u_echo.g_replica[1]`` and ``g_replica[3]``
  (``ICGx5``), which hang from ``clkbuf_leaf_1_clk`` (274.6 ps at the gate)
  and put their flops at 317 to 318 ps. The earliest are the flops of
  ``clkbuf_leaf_164_clk_regs`` at 285.8 ps. The clock ECO predicted a spread
  of 31.0 ps and could not mend it: a late leaf takes only the tree stage's
  sizes, and ``ICGx5`` is the largest. Hanging such a late gate one level up
  and padding it into the window is the next fix. It was not tried, for lack
  of time for another run.
* No ``--release`` run was made.
