Second pass and timing ECO
==========================

The misses of the first sign-off run were fixed in the RTL and the flow, and
the design was rebuilt from synthesis (run route-t3-2, RTL at c7d5110, flow at
b68bec7). A timing ECO on the routed database followed (run eco-t3-2).

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - Miss in the first run
     - Cause
     - Change
   * - Setup -19.8 ps at the slow corner, 16 endpoints in
       ``u_rls.results_discarded``
     - About 880 ps of logic from a notch enable, launched 60 ps late behind
       its clock gate, through the capture decision into the counter's adder
     - The discard count is registered and added a cycle later (RTL)
   * - Shift hold -19 ps at ``scan_in[6]``; 16 ports without a buffer
     - The functional SDC holds ``scan_in`` by case analysis, so repair never
       saw the path, and ``buffer_ports`` skips such inputs; the scan outputs
       were driven by their AND gates
     - The stitch buffers every scan port; repair reads the scan inputs with
       the shift mode's 0 ns hold budget
   * - Clock-pin slew 99.5 ps at the typical corner (26 pins)
     - A gated leaf buffer placed 30 um from its 17 registers, and the
       register file's two 25 fF clock pins hung on a register leaf
     - Each SRAM gets a twin of its nearest register leaf, and leaf buffers
       are moved to the middle of their sinks before repair
   * - Slew over 320 ps at 11 to 41 pins
     - The flow repaired to the limit on estimated wires
     - 20% slew margin in repair after the tree and at global route
   * - VDD drop 4.03%
     - One feed point for each bump, and M8 and M9 straps at 21.6 um
     - The feed points model each 16 um bump pad (three points on its pin),
       and the M8 and M9 straps go to 10.8 um
   * - Icarus rejected ``rls_solver``
     - A variable index into a packed array of arrays, a generate-variable
       ternary, and enum ternaries without a cast
     - Rewritten; a Yosys equivalence check proved the old and new module
       equal (7,923 cells)

The feed points alone, on the layout of the first run, gave a drop of 2.73%
(19.1 mV) in a sign-off run of the ``ir`` check only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - Synthesis
     - --
     - --
     - --
     - 69,025
     - --
   * - Placement (ideal clocks)
     - +4.3
     - 0
     - -7.0
     - 65,791
     - 52.8%
   * - Tree and repair (hold at the fast corner)
     - +14.9
     - 0
     - +12.6
     - 71,693
     - 55.1%
   * - Global route
     - +13.9
     - 0
     - +10.1
     - 71,745
     - 55.1%
   * - Detailed route, extracted
     - -10.1
     - -207.2
     - +0.9
     - 71,745
     - 55.1%

Repair after the tree inserted 4,832 hold buffers with a 15 ps margin
(5,703 in the first run). Global routing had no overflow (20.7% of the
resource used), and detailed routing reached 0 violations in eight
iterations (25,614, 4,355, 3,372, 171, 17, 1, 1, 0).

After routing, 37 endpoints in ``u_context.modify_r0`` and ``modify_r1``
missed setup by up to 10.1 ps. Their select comes from ``u_rls.job_count_q``
through a chain of five buffers, each driving 25 to 37 loads, which the
extracted wires made 24 ps slower than the global-route estimate. One net
driving the register file's write enable had a 435 ps slew on a 28 fF wire.

Clock tree
----------

From the flow's clock report on the extracted final database:

::

    clk slow early: 11877 register pins, insertion mean 279.9 min 259.4 max 341.3, skew 81.9
    clk slow early port registers: 86, insertion mean 268.7 min 263.3 max 278.6, skew 15.2, furthest from the mean 16.6
    clk fast early: 11877 register pins, insertion mean 166.0 min 150.8 max 197.4, skew 46.6

The port registers stay within 17 ps of their mean. The spread over all
registers (82 ps) is still well over the plan's 30 ps, because the branches
behind the clock gates are one gate and up to three buffers deeper than the
free branches.

Timing ECO
----------

``flow/eco.tcl`` reads the routed database with the SPEF that
``flow/extract.tcl`` writes from it in a session of its own, since
``extract_parasitics`` drops the router's patches from the database in
memory (an ECO run that extracted in the same session started detailed
routing with a million markers and was stopped). It repairs slew with a 10%
margin, setup with a 5 ps margin and hold with a 5 ps margin, legalizes,
and routes again every net whose pins changed or whose cells moved, and
every net of a cell within 2 um of those. A first version that rerouted only
the changed nets stopped with:

::

    [ERROR DRT-1231] Pin u_notch0.tone_state\[46\]$_SDFF_PP0_/SE does not have access point

The repair found 7 slew violations (7 buffers), fixed setup with one Vt swap
(WNS from -10.1 to +6.0 ps on its estimates) and added 20 hold buffers. 76
cells changed, and 4,103 nets were routed again.

On the extracted final database the flow's timer then gave:

::

    setup_wns_slow_ps 0.6
    setup_tns_slow_ps 0.0
    hold_wns_fast_ps 5.7

The ECO left the slew of the write-enable net above, because
``repair_design`` judges a net on its own wire estimate rather than the
SPEF. The ECO stage then first upsized the driver of every net over the
limit on the extracted wires (run eco-t3-2b, commit 3d46a51: INVx1 to INVx3
here, 77 cells changed, 4,209 nets routed again to 0 violations). That
cleared every slew violation, but the rerouted nets cost the worst setup
path 7 ps against the repair's own estimate (+6.0 ps estimated, then
-1.1 ps and -3.3 ps TNS by the flow's timer on the extracted wires, the same
``modify_r1`` path). The setup margin of the ECO's repair was therefore
raised from 5 to 15 ps (run eco-t3-2c).

Second sign-off run
-------------------

``make signoff`` on this build folder (commit c1f0e0d), whose every stage
had been rebuilt in run route-t3-2 and its ECO, with every group of
``signoff run signoff/manaus_ec.toml`` and ``--record``. The verdict was
SIGNOFF FAIL: 23 checks passed, ``electrical`` and ``rtl`` failed on items
listed as open, and ``slack``, ``clocks``, ``ir`` and ``record`` failed
only because their pending rows no longer covered a failure (the rows have
since been removed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures or items
   * - slack, sdc, constrained, exceptions, corners, parasitics
     - pass
     - setup +0.6 ps (func, SS), +65.9 ps (shift, SS); hold +5.7 ps (FF)
   * - clocks
     - pass
     - clock-pin slew 26.0 ps at TT; mean arrival 300.4 ps at SS
   * - ir, power, grid
     - pass
     - 2.00% (14.0 mV) at 62.9 mW, 45 feed points on each rail
   * - drc, lvs, routing, macros, placement
     - pass
     - no judged marker (39,058 in rules that stock blocks break too, 59
       of 294 windows); 0 router violations
   * - equiv, gatesim, structure, crossings
     - pass
     - crossings 7 of 7
   * - lock, design, size, bench, coverage, mutants, goals
     - pass
     - lines 99.8%, branches 98.8%; mutants 27 of 30 and 19 of 20
   * - electrical
     - fail (open)
     - three pins of one net, 435 ps against 320 ps, in both modes
   * - rtl
     - fail (open)
     - 2,197 of 6,048 registers and 396 of 826 macro inputs not matched
   * - record
     - pass on its figures
     - 19 figures written to ``runs/signoff.csv``

The tool's lines for the two open checks:

::

    fail slew/func/SS: 3 pins over; worst _072693_/A 0.4351 ns (at most 0.32), _096414_/B 0.4348 ns (at most 0.32)
    fail registers: 2197 of 6048 registers' next states differ from the RTL: live_group, u_apb.core_ack,
         u_apb.core_read_data[0], u_apb.core_read_data[10], u_apb.core_read_data[11] and 2192 more
    note: 79 registers of the RTL have no partner: u_rls.u_accumulator.pass_state_q[0], u_notch0.count_ahead[17], ...
    note: 53 registers of the final netlist have no partner: u_context.modify_notch_clear[0], ...

The ``rtl`` check names some registers by the top-level net that they drive
(``live_group``, ``skipped_count``), where synthesis kept the register's own
name (``u_context.u_sequencer.live_group``, ``u_rls.skipped_count``). Whether
the one proved difference at ``live_group`` follows from such unmatched
neighbours or is a true difference has not been worked out. The bench passes
on the final netlist (``gatesim``) and the final netlist equals the
synthesized one (``equiv``).

The project's own checks then ran in the same ``make signoff``. Each first
failed on its bad case, as it must. On the design:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation
     - pass: eight chains (848, 6 x 849 and 80 flops), no mismatch and no
       unknown bit; chain 0, which read X in the first run, now shifts
   * - Four-state start (Icarus)
     - pass, with every module simulated as written
   * - Flat timing of the freeze and load enables
     - pass: single cycle, no exception, none negative
   * - Targets
     - 15 of 19 met; missed: clock skew over all flops (74.6 ps at the slow
       corner, 58.5 ps at the fast corner, against 30 ps) and insertion by
       this script's measure (341.6 ps mean at the slow corner against
       300 ps)

Because the targets script failed, ``make signoff`` itself exited with an
error after all of its steps had run.

Sign-off from a clean checkout
------------------------------

``make signoff`` also ran on a clean checkout of commit 7b54553 (before the
ECO stage), with an empty build folder and ``THREADS`` = 8. Every stage
reproduced run route-t3-2 exactly (the same global-route summary and the
same router counts in all eight iterations), so its figures are those of
route-t3-2 before the ECO. The verdict was SIGNOFF FAIL: 22 checks passed,
and ``slack``, ``electrical`` and ``rtl`` failed on open items:

::

    fail setup/func/SS: -0.010123 ns (at least 0), u_rls.job_count_q[8]$_SDFFE_PP0P_/QN to u_context.modify_r1[28]$_DFFE_PP_/D; 33 of 12663 endpoints miss, by 0.2072 ns in all
    fail slew/func/SS: 3 pins over; worst _072693_/A 0.4351 ns (at most 0.32), _096414_/B 0.4348 ns (at most 0.32)
    fail registers: 2197 of 6048 registers' next states differ from the RTL: live_group, u_apb.core_ack, ...

The ``ir``, ``clocks`` and ``record`` checks failed there only on their
stale pending rows. The own checks gave the same results as in the second
sign-off run. ``lock`` was not applicable, since the checkout had no locked
copy beside it to compare.

Third sign-off run
------------------

``make signoff`` on the build of run eco-t3-2c (commit b4338ae): the ECO
with driver upsizing and a 15 ps setup margin, which changed 80 cells and
routed 4,430 nets again to 0 violations. The verdict was SIGNOFF FAIL with
26 checks passing: ``rtl`` failed on its open item, unchanged, and
``electrical`` failed only because its pending row no longer covered a
failure (the row has since been removed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (c1f0e0d)
     - Third run (b4338ae)
   * - Setup slack, func, SS
     - +0.6 ps
     - +17.2 ps
   * - Hold slack, FF
     - +5.7 ps
     - +5.3 ps
   * - Pins over the slew limit
     - 3
     - 0
   * - Clock-pin slew, TT
     - 26.0 ps
     - 26.0 ps
   * - Static drop
     - 2.00%
     - 2.00%
   * - DRC markers in rules that stock blocks break
     - 39,058
     - 39,072
   * - ``rtl``: registers not matched
     - 2,197 of 6,048
     - 2,197 of 6,048

The own checks in the same ``make signoff`` each failed on their bad case
first, as they must. On the design the scan shift simulation, the four-state
start and the flat timing of the freeze and load enables passed, and the
targets script met 15 of 19 targets (SLVT share 6.0%, outline, pins, port
register skew, workload figures) and missed the same clock skew (74.6 ps at
the slow corner, 58.5 ps at the fast corner) and insertion by its own
measure (341.6 ps mean at the slow corner) as in the second run, since the
ECO leaves the clock tree unchanged. ``make signoff`` therefore exited with
an error after all of its steps had run.
