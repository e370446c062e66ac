Closure pass
============

This pass closed the ``rtl`` check, tried five designs of the ``clk`` tree
against the plan's skew, defined clock insertion once, and shortened CI. The
design was rebuilt from synthesis (run route-t6, flow at e14f05a, RTL frozen
at c7d5110).

RTL check
---------

The ``rtl`` check pairs the final netlist's registers with those of a flat
reading of the RTL and proves each next state equal from matching states.
Until commit 500a2a2 the flow synthesized each module on its own, named the
flops before flattening, and so kept submodule names
(``u_context.u_sequencer.live_group``) where a flat reading names the
top-level net (``live_group``), and merged registers across modules (the
sequencer's ``switch_load`` into a replica of ``load_enable_q[7]``,
``stage_read`` and ``stage_load`` into the capture's ``frame_start_q``). The
check still paired these on the synthesized netlist and on the floorplan
with scan flops, but lost them once the chains were stitched, and a third of
the registers behind them went unproved.

The flow now flattens ahead of synthesis and names each flop after the net
that it drives, so that registers are merged and named as a flat reading of
the RTL merges and names them. The check was run on the databases below,
each time with a scratch copy of the configuration whose ``odb`` (and
``synth``) name that database; the command is otherwise as in ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Database
     - Registers not proved
     - Macro inputs not proved
     - Unpaired (RTL, netlist)
     - Verdict
   * - Old script (d2500c6), synthesized netlist
     - 0 of 6,065
     - 0
     - 0, 0
     - pass
   * - Old script, floorplan with scan flops
     - 0 of 6,065
     - 0
     - 0, 0
     - pass
   * - Old script, floorplan with the chains stitched
     - 2,210 of 6,061, ``live_group`` differs
     - 396 of 826
     - 64, 38
     - fail
   * - Old script, detailed placement
     - 2,447 of 6,045, ``live_group`` differs
     - 396 of 826
     - 84, 58
     - fail
   * - By module, flops named after flattening (never committed)
     - 2,328 of 6,061 (552 differ, 18 undecided)
     - 14 of 826
     - 59, 31
     - fail, 318 s
   * - Flat synthesis (500a2a2), synthesized netlist
     - 0 of 6,021
     - 0
     - 0, 0
     - pass, 210 s
   * - Flat synthesis, global placement (chains stitched)
     - 0 of 6,021
     - 0 of 826
     - 0, 0
     - pass
   * - Flat synthesis, tree stage of route-t6 (clones, tree, repair)
     - 0
     - 0
     - 0, 0
     - pass, 215 s; ``equiv`` 6 of 6 in 43 s
   * - Flat synthesis, final database of route-t6 (fourth sign-off run)
     - 0
     - 0
     - 0, 0
     - 6 of 6 items pass; the stale pending row failed, since removed

The old-script rows were rebuilt on the frozen RTL with the synthesis script
of d2500c6 and the unchanged later stages at one thread. Synthesis gave
69,025 cells, and the placed database matched route-t3-2's placement row
(setup +4.3 ps, hold -7.0 ps, 65,791 cells, 52.8%). The third sign-off run
(2,197 of 6,048 registers, 79 and 53 unpaired, 396 macro inputs) had the same
shape on its final netlist, which is gone with its build folder.

The live_group difference
-------------------------

``live_group`` was the one register that the third run proved different. It
is not a real difference. All six of its bits are unpaired on both sides
(``live_group[k]`` only in the RTL, ``u_context.u_sequencer.live_group[k]``
only in the netlist), so the point compared the register with something
other than its counterpart. Its fan-in ``target_group`` and ``switch_read``
is unmatched, and ``switch_load``, ``stage_read`` and ``stage_load``, which
synthesis merged into registers of other modules, have no partner. The
check's counterexample file holds bit vectors without signal names, so it was
not decoded.

A lockstep Icarus testbench (outside the repository) drove the RTL and a
netlist from reset with the same random stimulus: frame strobes, most of
them dropped in bursts and some repeating the live group, frames of 100 to
800 cycles, core reset pulses, and APB writes and reads of the control, row,
delay, live and counter registers. Before every edge it compared
``live_group``, ``live_valid``, ``target_group``, the residual outputs,
``scan_out`` and the APB read data. The netlists used the kit's cell models
in place and the SRAM models in ``model/sram/``, with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Netlist (seed 1, 20,000 cycles)
     - Switches
     - Comparisons
     - Mismatches
   * - Old synthesis
     - 374
     - 126,117
     - 0
   * - Old script, detailed placement (chains stitched)
     - 374
     - 126,117
     - 0
   * - Old synthesis with the D pins of ``live_group[0]`` and ``[1]``
       swapped (bad case, 2,000 cycles)
     - --
     - 12,717
     - 28

Only one seed was run on each netlist. Why stitching loses the pairing for
the old names and not for the flat ones was inferred from these stage
results, not read from the check.


Clock tree
----------

The tree trials below were judged at the tree stage, on wires estimated from
placement, at the slow corner. Trials 0 to D ran on run place-t5 (synthesis by
module with flops named after flattening, never committed), trial E and
route-t6 on run place-t6 (flat synthesis, 500a2a2). The arrival is taken at
the clock pin of every ``clk`` flop, without derates (the flow's own leaf
script); "hold buffers" is what ``repair_timing -hold`` then inserted with a
15 ps margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Gated flops
     - Free flops
     - All flops, skew
     - Hold buffers
   * - 0
     - Stock tree: clock gates on a tree of their own, a tree below each
     - 275 to 342 ps, one to three levels below the gate
     - 320 to 346 ps (one flop on a branch buffer at 297 ps)
     - 71.2 ps
     - 5,402
   * - A
     - As 0 with ``-balance_levels``
     - identical to trial 0
     - identical to trial 0
     - 71.2 ps
     - not run
   * - B
     - Each gate cloned for every group of at most 24 flops, placed in the
       middle of the group; stock tree
     - 291 to 344 ps, the tree builder still put one or two levels below each
       clone
     - 298 to 325 ps (one at 276 ps)
     - 67.5 ps (52.3 without the flop on a branch buffer)
     - 4,338
   * - C
     - As B, groups of at most 12
     - 299 to 339 ps, still one or two levels below
     - 298 to 324 ps (one at 275 ps)
     - 64.1 ps (41.5 without the flop on a branch buffer)
     - 4,393
   * - D
     - As B, and only ``clk`` and ``pclk`` given to the tree builder, so
       each clone drives its flops itself
     - 281 to 325 ps; the gates' own tree reaches them from 245 to 275 ps
     - 293 to 319 ps (one at 270 ps)
     - 54.8 ps (44.3 without the flop on a branch buffer)
     - 4,290
   * - D, sized
     - D, then each leaf buffer and gate sized so that its flops' mean
       arrival comes closest to the median of all leaves
     - 282 to 325 ps
     - 293 to 325 ps (one at 270 ps)
     - 55.3 ps
     - not run
   * - E
     - Clones of D with their clock pins taken off ``clk`` before the tree,
       then hung on the net that feeds the nearest register leaf, and sized
     - 278 to 395 ps; up to 18 gates landed on one leaf's net in the
       engine, where free flops are few
     - 269 to 341 ps
     - 126.4 ps
     - 3,881
   * - I
     - Gated flops clustered with the free ones by the tree builder, then
       each cluster split by gate, with one gate for each part on the net
       that feeds the cluster's buffer (1,010 gates), and sized
     - leaf means 279 to 357 ps with the late derate, after sizing
     - (within the same)
     - not measured; stopped before repair
     - not run

Trial D with sizing is the flow's tree (commit e14f05a). It takes the gated
flops up to the free ones' depth and cut the hold buffers from 5,402 to
4,231 on run route-t6, but the gates' own tree, built apart from the
register tree, reaches them over a 30 ps window, so the skew stays near
55 ps. Sizing the leaves moves a leaf by about 10 ps at most, which does not
close that window. Trials E and I, which put the gates on the register
tree's nets, lost more to overloaded nets and uneven gate loads than they
gained in depth.

Route, ECO and the final tree
-----------------------------

Run route-t6 routed with no overflow and 0 router violations. On the
extracted wires one setup endpoint missed by 17.3 ps (TNS -18.6 ps) and two
nets were over the slew limit, so the timing ECO ran. Its first attempt
stopped 60% into the router's first pass with DRT-1231 (a scan-enable pin
without an access point, on a net that the ECO had not touched). The retry in
the same session found the pin once the router's messages were taken with
``tee`` (the log file is not flushed when the router stops, commit 1ebde98),
but the stopped pass had left its wires, and 64 passes kept 3,873
violations. The ECO now starts again from the routed database with the nets
of such pins dropped too (commit c0112ab). Two attempts stopped at one more
scan-enable pin each, and the third routed 1,997 nets to 0 violations. The final database, by the flow's timer on its
extracted wires:

::

    setup_wns_slow_ps 17.6
    hold_wns_slow_ps 20.6
    setup_wns_fast_ps 273.1
    hold_wns_fast_ps 5.2
    clk slow late: 11872 register pins, insertion mean 302.8 min 279.7 max 353.4, skew 73.7
    clk slow late port registers: 85, insertion mean 292.8 min 279.7 max 300.0, skew 20.3
    clk fast late: 11872 register pins, insertion mean 178.1 min 161.3 max 212.2, skew 50.9

The leaf script on the same database (slow corner, extracted wires, no
derates) shows where the spread comes from:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Flops
     - Arrival at the leaf's input (ps)
     - Arrival at the flops (ps)
   * - 395 register leaf buffers
     - 3,137
     - 238 to 265
     - 266 to 310
   * - 142 clock gates
     - 2,804
     - 228 to 274
     - 267 to 337

The gates' own tree reaches them over a 46 ps window after routing, against
27 ps for the register leaves, and the latest gates (the solver, one echo
replica and a notch group) carry the maximum. Cloning brought the gated flops
to the free ones' depth and cut the hold buffers from 4,832 (third run) to
4,231, but the skew over all flops after routing, 70 ps without derates, is
about that of the third run (74.6 ps by its own measure). A tree that
balances the gates' tree against the register tree at every level, not only
at the leaves, is the next step. A Vt-only ECO was also tried on the routed
database: swapping 19 cells to their SLVT twins brought setup to +18.5 ps
without moving a wire, but left 26 pins over the slew limit, so the flow keeps
the full ECO.


Clock insertion
---------------

The plan's section "Clock insertion and skew" now defines the figure once:
the arrival of the rising edge at the clock pin, with the SDC's late derate,
at the slow and fast corners, on the extracted wires of the final database
(estimated wires at earlier stages), summarized over the port registers, all
flops and the SRAM clock pins. The 300 ps applies to the mean over the port
registers at the slow corner, which is what the port budgets count from. The
targets script measures exactly this. The sign-off command's help does not
say over which registers and on which derate side its mean arrival is taken,
so the two figures are compared on the final database below.

On the final database of route-t6, the targets script and sign-off give:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Targets script (late derate)
     - Leaf script (no derates)
     - Sign-off
   * - Mean over the port registers
     - 292.8 ps
     - --
     - --
   * - Mean over all ``clk`` flops
     - 302.8 ps
     - 288.3 ps
     - 283.5 ps (``clock_latency_ns``)
   * - Skew over all ``clk`` flops
     - 73.7 ps
     - 70.2 ps
     - 70.1 ps (``clock_skew_ns``)

Sign-off's skew equals the spread without derates, so its arrivals appear to
carry no derate. Its mean is 4.8 ps below the leaf script's mean over the
``clk`` flops, so it is likely taken over another set of registers, which its
help does not name. The plan's figure carries the late derate, about 5% more.
The insertion target (292.8 ps against 300) is met, and the third run's two
figures (300.4 and 341.6 ps) differed by the set of sinks, the derate and the
wires (the old script estimated wires on the routed database).

Fourth sign-off run
-------------------

``make signoff`` on run route-t6 after its ECO (flow at c0112ab, the crossing
entry at 09a45e7, ``--record``). The verdict was SIGNOFF FAIL with 26 checks
passing. ``rtl`` passed all six of its items and failed only because its
pending row no longer covered a failure (the row has been removed).
``clocks`` failed on the clock-pin slew:

::

    FAIL  clocks       14 of 16 items passed, 707 s
            fail slew/func/TT: 82.916 ps (at most 60), u_rls.phase_frequency[3]$_DFF_P_/CLK; 34 of 6021 pins over
    FAIL  rtl          6 of 7 items passed, 1022 s
            fail pending/*: nothing fails under the pending row manaus_ec:rtl: remove the row

The worst pin hangs on a clone of ``u_rls.u_accumulator.u_setup_gate`` whose
24 flops spread over 63 um, since the clones' groups were bounded by count
only. The flow now halves any group wider or higher than 20 um (742eaf0).
At the tree stage of place-t6 (trial G, four threads) that gave 185 gates,
the widest group 19.7 um, and 4,083 hold buffers. One gate there landed a level
above the others in the gates' own tree and arrives 50 ps early, so
the skew at that stage rose to 74 ps. This change has not been routed or
signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (b4338ae)
     - Fourth run (c0112ab)
   * - Setup slack, func, SS
     - +17.2 ps
     - +17.6 ps
   * - Hold slack, FF
     - +5.3 ps
     - +5.2 ps
   * - Clock-pin slew, TT
     - 26.0 ps
     - 82.9 ps
   * - Static drop
     - 2.00%
     - 1.98% (13.8 mV, 61.9 mW)
   * - ``rtl``
     - 2,197 of 6,048 registers unproved
     - all proved
   * - Synthesized cells (sign-off's count)
     - 69,020
     - 69,111
   * - Placed cells
     - 71,772
     - 71,469

DRC passed with 0 violations and 38,874 markers in rules that stock blocks
break too, on 59 of the die's 294 windows. The own checks: the scan shift
passed through all eight chains, the four-state start and the flat timing of
the freeze and load enables passed, and each of the five failed on its bad
case. The targets script met 14 of 16; the skew over all flops was missed at
both corners (73.7 ps at SS, 50.9 ps at FF).

The run used the build folder in place, stage by stage, not a clean
checkout, and was not repeated from one this session.

CI
--

``make ci`` ran its three parts one after another. It now runs the function
checks beside synthesis and placement, and every check of the placed database
beside the others. Both clean clones built byte-identical ``synth.v``,
``floorplan.odb`` and ``global_place.odb``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (serial)
     - After (parallel)
   * - Function checks (lock, design, bench, coverage, mutants)
     - 3:36
     - 3:33, beside synthesis
   * - Synthesis
     - 3:54
     - 3:47
   * - Floorplan, global placement
     - 4:18
     - 4:28
   * - Checks of the placed database and early sign-off
     - 2:30
     - 1:34, side by side
   * - Total (``.ci/run``, clean clone of c468e9e)
     - 14:36
     - 10:00

Other runs were loading the machine during both clones, so differences of a
few seconds are noise. What is left is synthesis (one core) and global
placement. The earlier 22 to 27 minutes were measured on runs that shared the
machine with whole flow runs.

The floorplan check now also traces the scan chains at global placement.
``make test-check-scan`` breaks a copy of the placed database in four ways
(an enable released, chain 3 cut, two flops' clocks swapped, a plain flop
added) and requires the check to fail on exactly these items:

::

    FAIL scan.flops          1 of 6023 flops and latches without scan
    FAIL scan.enable         1 of 6022 scan flops with SE off scan_en
    FAIL scan.chain.3.path   from scan_in[3]: after u_notch0.g_remodulate\[1\].u_multiplier_q.sum\[22\]$_DFF_P_ the chain reaches nothing
    FAIL scan.chain.3.length 99 flops, planned 849
    FAIL scan.chain.6.clock  1 of 849 flops off clk
    FAIL scan.chain.7.clock  1 of 80 flops off pclk
    FAIL scan.unchained      750 of 6022 scan flops on no chain
    check_floorplan: 7 failed

Mutants
-------

The four surviving mutants are listed, each with the reason that no port can
see it, in "Surviving mutants of the bench".

Not checked, and weaknesses
---------------------------

- The tree trials ran at four threads (the flow pins eight) on wires
  estimated from placement, and each design was tried once. Trials 0 to D
  ran on a placement whose synthesis was never committed.
- The four surviving mutants were shown equivalent by reasoning and
  simulation. Only mutant 15 has a formal proof. No bench run places a core
  reset while the engine's phase products are in flight, which is where
  mutant 0 acts.
- In a Verilator build of the bench with assertions and
  ``+verilator+rand+reset+1``, the RTL fails the assertion of
  ``rls_engine`` line 442 at time 0, before reset. With the bench's own
  start all runs pass. This was not investigated.
- The ``live_group`` replay used one random seed on each netlist, and the
  check's counterexample was not decoded.
- The scan check's planned chain lengths follow the stitch's own cut of the
  ``clk`` flops into sevenths, so a change to the stitch needs a change to
  the check. It does not check the order of the chains or their inversions,
  which the scan shift simulation covers.
- Every stage's stamp hashes the whole of ``flow/settings.tcl``, so a new
  setting of a late stage (the clock tree's, here) reruns every stage from
  the synthesized database, with the same results.
- The CI times were taken with other runs on the machine. ``.ci/run`` on a
  clean clone of e14f05a, beside the detailed route of route-t6, passed in
  582 s.
