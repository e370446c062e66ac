Release 3.0: the 1.1264 GHz speed grade
=======================================

Release 3.0 adds a faster speed grade: the same function, cycle behaviour,
testbench, outline, pins, macros, grid and scan plan, implemented at
887.784 ps and signed off on one final database at both periods
(specification, sections "Speed grades" and "Release 3.0"). This record
gives the timing measured first, the endpoint classes that it showed, the
RTL change made for each class and its effect at placement, the lockstep
test, and the runs of the fast flow.

Configuration
-------------

The functional SDC takes the period of ``clk`` from ``clk_period_ps``
(976.5625 ps by default). The flow sets it from ``CLOCK_PERIOD_PS``
(887.784 ps in ``flow/config.mk``) in every session, and every stage's stamp
holds it. ``signoff/manaus_ec_fast.toml`` includes the locked fast limits,
sets ``clk_period_ps`` in its ``func`` mode, runs the power workload with
``+period_ns=0.887784``, and names ``design_fast.json``, which
``scripts/design_fast.py`` writes from ``design.json`` with ``clk`` at
0.887784 ns, so that every bench run of the fast configuration applies the
fast period. ``make function-check-fast`` checks that the file is current.
Both configurations judge the same ``build/`` files, and ``make signoff``
runs both with ``--record``. The clock-domain crossings are bounded by one
period of ``clk`` at either grade.

Measure first
-------------

Release 2.0's final database (run r23) was timed at 887.784 ps in ``func``
at SS on its extracted wires with the committed SDC (``make classes`` on a
copy of the database; ``scripts/endpoint_classes.tcl`` lists every endpoint
under 0 ps with its path, and ``scripts/endpoint_classes.py`` groups them).
1,001 endpoints fail, the worst by 72.4 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Logic stages
     - SLVT stages
   * - Solver to live context fields
     - 138
     - -54.0
     - 24
     - 18
   * - Step size ``cfg_mu_shift`` to echo taps ``state_q``
     - 127
     - -56.0
     - 26
     - 24
   * - APB command register to notch state, gates and echo replica
     - 155
     - -72.4
     - 23
     - 11
   * - Within the solver
     - 109
     - -51.3
     - 24
     - 18
   * - Held result fields ``u_rls.held_field_q``
     - 284
     - -61.6
     - 20
     - 14
   * - Accumulator and its sums
     - 99
     - -56.4
     - 24
     - 17
   * - Echo sample lanes
     - 25
     - -41.5
     - 24
     - 10
   * - Notch remodulators and tables
     - 27
     - -67.5
     - 24
     - 14
   * - Capture samples
     - 32
     - -40.3
     - 24
     - 19
   * - Other
     - 5
     - -24.1
     - 18
     - 0

Synthesis at the fast clock
---------------------------

Run f0 took release 2.0's RTL through synthesis and placement at 887.784 ps
(main at ae42437, four threads). Synthesis maps for the tighter target, and
placement leaves 107 endpoints under 0 ps, the worst -16.4 ps (held result
fields to ``u_apb.written_flags``), against 1,001 and -72.4 ps on release
2.0's extracted layout. Placement is on ideal clocks and estimated wires, and
run r30a (below) showed what the tree and the wires take from it.

RTL changes by class
--------------------

Each class was shortened at its cause without changing the cycle at which
any register or port changes. Every select decoded ahead of its use is
registered from its source's next value. No register stage was added on a
path with a fixed cycle count, and no multicycle or false path was added.
Each change was checked with the locked testbench (16 of 16 items, workload
48,240 cycles, switch 6, latency 7, 96,466 residual samples), with a random
co-simulation of the old and new module comparing every output in every
cycle, and, where noted, a Yosys equivalence proof. The figures are worst
slack at placement at 887.784 ps, each measured in its own build against run
f0. Placement slack of one unchanged cone varied by 15 to 30 ps between
builds, so stage counts are the steadier figure.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Class
     - Change
     - Run f0
     - After
   * - APB command register
     - The state command and NOTCH_CTRL flags are decoded on ``pclk`` beside
       the register code and held in ``apb_register`` and
       ``command_register``, so ``sw_valid``, ``sw_notch_ctrl`` and the
       group select come from flops. Notch state and echo taps merge reset,
       load and write mask first, and the step or the write enters at the
       last mux.
     - +17.7 ps, 16 stages (worst of its 59 endpoints under +120 ps)
     - +96.3 ps, 13 stages
   * - Held result fields
     - The engine holds the write-back group, the held buffer's valid
       notches, its active flag and the pending time in registers loaded
       from their next values. The context store takes the write-back's
       valid notches from the cycle before, sets the written flags from the
       write group alone and muxes the RAM address by the write enable.
     - -16.4 ps, 21 stages
     - written flags +46.6, RAM address +81.1, notch state +38.9,
       ``read_written`` +30.0 ps
   * - Solver to live fields, within the solver
     - Step decodes (operand selects, step controls, burst selects, stage-3
       base) are registered from ``step_q``'s next value; the burst add
       saturates on its top two bits; each notch's R and each entry have
       their own select copy and decay. Divider and product sums proved
       equivalent (Yosys).
     - -1.7 ps (28 stages), -11.9 ps (28)
     - +2.2 ps (23), +2.9 ps (22)
   * - Accumulator and its sums
     - Each notch has its own Rb and data adders; the four signed cross
       terms form one sum.
     - -0.7 ps, 24 stages
     - +6.5 ps, 22 stages
   * - Step size to echo taps
     - Each tap decodes its own one-hot copy of the step size, registered
       from ``cfg_mu_shift_next``, the step size register's next value,
       which the APB registers now export. The tap adds the step to its low
       14 bits in two carry-selected blocks, and both upper halves and
       their overflow are prepared from registers (Yosys proof against the
       original tap update).
     - -0.9 ps, 27 stages
     - +4.5 ps, 22 stages before the one-hot decode; the decode was judged
       in run r30b
   * - Notch phase product
     - One 19-row carry-save tree registered as sum and carry, the phase
       adders finishing the addition.
     - -2.7 ps, 25 stages
     - +185.7 ps, 13 stages
   * - Echo lanes and remodulators
     - The multiplier adds the bits below the rounding point and takes the
       half-to-even decision ahead of its product register, splits the
       final add at bit 10 with a sticky zero test on the carry-save rows,
       and puts each negative row's +1 into a free bit (proved with Yosys,
       and exhaustively simulated over every operand pair).
     - -3.0 ps (24 stages), -1.2 ps (23)
     - +128.4 ps (16), +105.1 ps (16); the coefficient cone now sets both,
       at +100.0 and +28.4 ps
   * - Capture samples
     - The residual unit subtracts in carry-save form, adds in three
       carry-selected blocks with the 16-bit saturation decided per block,
       and tests the sum for zero without carrying (Yosys proof).
     - -6.6 ps, 23 stages
     - +77.0 ps, 18 stages
   * - Notch tables
     - The folded sine entry is negated by flipping the bits above its
       lowest one, with the trailing zeros from a second table (Yosys
       proof).
     - +54.6 ps, 19 stages
     - +187.8 ps, 14 stages

Run m1 put the first two rows' engine and context changes together (main at
1a73834): placement 11 endpoints under 0 ps, worst -3.5 ps, and the tree
stage 70, worst -22.4 ps.

Lockstep test
-------------

``make lockstep`` runs the RTL beside the reference model for 8 seeds of
300,000 cycles each, with random traffic, frames, resets and about 2,300 APB
transfers a seed, a third of them aimed at the cycles in which a setting
takes effect. ``res_valid``, ``res_data`` and ``scan_out`` are compared in
every ``clk`` cycle and the APB outcomes in order. A seed fails unless every
core register was written within 6 cycles of a switch. It passes on every
RTL version above and takes 2 to 3 s a seed after a 30 s build. ``make
test-lockstep`` connects the echo canceller's step size decode to the
register instead of its next value, the failure of review row F2, and every
seed fails::

  LOCKSTEP FAIL seed 1: first mismatch at cycle 1151 on res_data, DUT valid 1 data 06304db (1243, 396), model valid 1 data 06184d5 (1237, 390)
  test-lockstep: the lockstep test failed on the late step size in all 8 seeds, as it must

Mutants on the new RTL (``--only lock,design,bench,coverage,mutants`` on run
m1's sources): both bars pass. The draw's survivors are 1, 4, 15 and 106.
Survivors 1, 4 and 15 are release 2.0's survivors 0, 4 and 15 (rows of
``tb/pending``) under new numbers. Survivor 106 is new: ``pending_time_q``
inverted in the engine's release term (``rls_engine.sv``), which the locked
testbench does not reach. The lockstep test catches it in all 8 seeds (first
mismatch of ``res_data`` at cycle 22,015 in seed 8). ``tb/pending`` is
locked and cannot take its row, so it is listed here.

The draw follows the RTL's text. On main at 7aa2e10, after the RTL was
rewritten for Icarus Verilog (run r30b, below), CI on a clean clone with an
empty home folder passed in 495 s, and its mutant draw at 976.5625 ps caught
28 of 30 mutants over all modules and 19 of 20 in control logic (1 proved
equivalent), both above their bars. Its survivors are 0 and 4, release 2.0's
survivors of the same numbers and lines, and 106, the same inversion of
``pending_time_q`` in the engine's release term as above; release 2.0's
survivor 15 is no longer drawn. The lockstep test passed on 8 seeds there
and failed on all 8 with the late step size.

Run r30a: release 2.0's RTL on the fast flow
--------------------------------------------

Run r30a (main at 393ba0c) took release 2.0's RTL through the fast flow to
detailed routing, where it was stopped so that run r30b could use its cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Endpoints under 0 ps
   * - Placement (ideal clocks)
     - -16.4
     - 107
   * - Tree stage, after its repair
     - -61.0
     - 438
   * - Global route
     - -74.1
     - --
   * - Detailed route, extracted
     - -56.8
     - 566

At the tree stage the skew over the ``clk`` register pins was 46.0 ps at SS
(34.3 ps in run r23), and the held result fields class alone lost 45 ps from
placement. The tree stage's repair of setup began at -331.8 ps on the
solver's clock gate enables (``u_rls.u_solver.u_gate_clone_8/ENA``), which
it closed; no clock gate enable is among the failing endpoints after
routing. The tree and the wires took 19 ps (run m1) to 45 ps (run r30a)
from the placed slack, so the placement repair now works to a 20 ps setup
margin (``place_setup_margin_ps``).

Run r30b: release 3.0's RTL on the fast flow, both grades
---------------------------------------------------------

Run r30b ran ``make signoff`` at eight threads from an empty build folder on
a clean clone of main at 3ab71ee (release 3.0's RTL, the fast flow). It
stopped after the views, at the hand-off's comparison of the two functional
SDCs, which allowed only the ``create_clock`` line to differ while the two
crossings' bounds of one period (``set_max_delay`` of ``clk_period_ps``)
differ too. With that comparison fixed (3f26b10: each file's period is
written as a token, and every other line must be equal; a copy of the fast
SDC with one input delay changed still fails it), ``make signoff`` resumed
on the same folder at 3f26b10, rebuilt no stage (every stamp equal), and ran
the hand-off, both sign-off runs and the own checks.

Stages, at 887.784 ps, setup at SS and hold at FF as the flow's reports give
them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - ``clk`` skew at SS, early / late (ps)
   * - Placement (ideal clocks)
     - +19.7
     - -7.1
     - 68,310
     - 5.7%
     - --
   * - Tree stage, after its repair
     - +22.2
     - +5.4
     - --
     - --
     - 27.0 / 30.9
   * - Global route
     - +11.1
     - +8.2
     - 69,728
     - 6.3%
     - 41.9 / 48.3
   * - Clock ECO, extracted
     - +4.6
     - -10.4
     - 69,730
     - 6.5%
     - --
   * - Timing ECO, second pass, extracted
     - +12.5
     - +4.8
     - --
     - --
     - --
   * - Final (flavour swap: no cell below its 8 ps goal)
     - +12.5
     - +5.4
     - 69,813 placed
     - 6.5%
     - 55.0 / 63.2

The routing had 0 violations after detailed routing and after each ECO. The
timing ECO's first pass stopped once on a pin without access (DRT-1231 on
``u_rls.u_solver.operand_b_q[2]``) and its second attempt routed clean, as
the stage provides.

Sign-off, the same build judged by both configurations (``--record``; the
figures are in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``manaus_ec`` (976.5625 ps)
     - ``manaus_ec_fast`` (887.784 ps)
   * - Verdict
     - SIGNOFF FAIL: 27 checks pass, ``goals`` fails
     - SIGNOFF FAIL: 27 checks pass, ``goals`` fails
   * - Failing item
     - ``die_area_um2`` 27,549 (at most 27,379)
     - the same
   * - Setup at SS, TT, FF (func)
     - +66.9, +184.1, +251.2 ps
     - +12.5, +170.8, +208.8 ps
   * - Hold at FF, TT, SS (func); shift at FF
     - +5.4, +9.3, +16.3 ps; +5.5 ps
     - the same
   * - Power on the locked workload
     - 54.85 mW (macros 25.34, clock network 5.35)
     - 60.24 mW (macros 27.81, clock network 5.88)
   * - Static IR drop
     - 2.00% (14.0 mV)
     - 2.19% (15.3 mV)
   * - Standard cell area
     - 9,307.8 um2
     - 9,307.8 um2
   * - Clock-pin slew; sign-off's skew
     - 44.6 ps; 58.9 ps
     - the same
   * - DRC
     - 0 violations, 38,217 stock markers
     - the same

The worst paths of both runs are in ``2026-12-23-r30b-paths.txt``
(``scripts/path_excerpts.py``). At 976.5625 ps the worst setup path is the
reset input's budget into ``u_core_reset_sync`` (+66.9 ps); at 887.784 ps
it runs from the APB command register ``u_apb.command_register[4]`` to
the enable of the solver's clock gate ``u_rls.u_solver.u_gate_clone_7``
(+12.5 ps). The worst hold path, at both grades, is an SRAM data input
(``u_rls.u_buffer0``, +5.4 ps at FF).

Own checks on run r30b:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift simulation through all eight chains
     - pass
   * - Four-state Icarus start (``make xsim``)
     - **fail**: Icarus Verilog 13 did not elaborate release 3.0's RTL (a
       genvar select of a packed array in the solver, a variable bit select
       in a function's struct, a whole unpacked enum array copied in the
       engine)
   * - Flat timing of the freeze and load enables
     - pass
   * - Targets: SLVT 6.5%, hold buffers 418, insertion at the port
       registers 295.5 ps, bench workload at 976.5625 ps
     - pass
   * - Targets: skew over all flops
     - **miss**: 63.2 ps at SS and 54.1 ps at FF (limit 30 ps)
   * - Node acceptance at both grades (``make check-abstract``)
     - **fail**: the LEF's ``SIZE`` is 209.088 x 131.760 um, not the frozen
       die, so the node floorplan is not built and every later item is
       unreported
   * - LEF pins against release 1.1's
     - **fail**: the pins spread along the wider south edge, the first
       differing by 0.72 to 0.82 um from release 1.1's
   * - Each own check's bad case
     - each failed, as it must; the node acceptance's bad case could not be
       made (``test-check-abstract`` fails), since it is derived from the
       good views' passing hold items, and those were unreported

Three causes, each fixed on main after the run:

1. The outline. The floorplan sized the core from the netlist's cell area
   at 54% utilization and 1.6:1, and release 3.0's netlist (71,489 cells
   after synthesis, against release 2.0's 69,278) gave a core of
   204.768 x 127.440 um, 1.296 um wider than release 1.1's. Release 2.0's
   netlist had happened to give the same core as release 1.1's. The outline
   is now frozen in the settings (``core_size``, release 1.1's core of
   203.472 x 127.440 um), and the floorplan check and the own targets script
   require the die of 207.792 x 131.760 um (``outline.die``). The check
   fails on run r30b's floorplan (``die 209.088 x 131.760 um``) and on the
   bad floorplan case, and passes on main's floorplan, whose starting
   utilization is 54.4% (acb76b0).
2. The skew. Run r30b's clock leaves spread 282.5 to 347.7 ps at the clock
   ECO's start (68.1 ps). Eight clock gates, the echo replica gates and one
   notch gate, came 35 to 40 ps after the rest. They hang on two leaf
   buffers, ``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_2_clk``, which the tree
   builder put on the trunk net ``clknet_3_4_0_clk`` 80 to 95 um from its
   driver, while that net's other leaves stand within 31 um. On the
   extracted wires the net took 40.1 and 42.3 ps to those two inputs (slew
   130 and 136 ps), and 4 to 7 ps to the others. The clock ECO could not
   bring them back, since both parents were already BUFx10 SLVT, the largest
   that it may give after routing. The clock trunk rehang (51e93b9) moves a
   tree cell whose extracted input wire takes over 20 ps to the nearest
   ungated tree net within 30 um whose pins arrive with its siblings. On run
   r30b's routed database it moved ``clkbuf_leaf_1_clk`` to
   ``clknet_4_6_0_clk_regs`` (7.2 um, a pin at 229.6 ps) and
   ``clkbuf_leaf_2_clk`` to ``clknet_leaf_3_clk`` (12.3 um, 228.8 ps),
   against their siblings' 228.6 ps, and left two SRAM clock gates with 22
   and 24 ps of input wire where they were. The slack of the paths into the
   moved gates' registers was at least 59.9 ps, so their earlier clock
   costs those paths no setup.
3. The Icarus start. Three constructs of the new RTL are rewritten without
   a change in function (7aa2e10), and ``make xsim`` passes on them.

The hand-off's SDC comparison was the fourth stop, fixed before the run
resumed.

Run r30d: the clock trunk rehang on run r30b's routed database
---------------------------------------------------------------

Run r30d ran ``make signoff`` at eight threads at 51e93b9 on a copy of run
r30b's build folder. Every stage up to detailed routing kept its stamp, so
the run began at the new clock trunk rehang, whose moves are given under
run r30b above (two leaf buffers moved, 3 nets routed again, 0 router
violations). The clock ECO then read these extracted arrivals of the 5,824
``clk`` registers at SS:

.. list-table::
   :header-rows: 1

   * - Clock ECO on
     - Registers' arrivals (ps)
     - Spread (ps)
     - Port registers' mean (ps)
   * - Run r30b's routing (no rehang)
     - 279.7 to 347.7
     - 68.1
     - 293.5
   * - Run r30d's rehang, extracted
     - 282.5 to 315.6
     - 33.1
     - 293.5
   * - Run r30d, predicted after the clock ECO's leaves and parents
     - 285.0 to 309.1
     - 24.2
     - 293.5

The clock ECO's first attempt stopped on a pin without access and its
second routed clean. On its extracted wires setup was +0.4 ps and hold
-0.1 ps at 887.784 ps, ahead of the timing ECO. The timing ECO's second pass
read +18.2 ps and +4.7 ps, the flavour swap found no cell below its 8 ps
goal, and the final database's own report, on its extracted wires, gives:

.. list-table::
   :header-rows: 1

   * - Final database (flow's report)
     - Run r30b
     - Run r30d
   * - Setup WNS at SS, 887.784 ps
     - +12.5 ps
     - +18.0 ps
   * - Hold WNS at FF
     - +5.4 ps
     - +5.0 ps
   * - ``clk`` registers' skew at SS, early / late
     - 55.0 / 63.2 ps
     - 21.3 / 25.6 ps
   * - ``clk`` registers' skew at FF, early / late
     - 46.9 / 54.1 ps
     - 17.9 / 21.4 ps
   * - Port registers' mean insertion at SS, late
     - 295.5 ps
     - 295.4 ps

The late figures are the own targets script's measure, whose limit is
30 ps. Run r30d keeps run r30b's floorplan, so its outline is still the
wider one and its sign-off must fail the die area again; it measures the
rehang and the closure after it, not a release.

Its sign-off (both configurations on the same build, ``--record`` written in
the run's own clone, not committed) gave SIGNOFF FAIL at both grades with 27
checks passing and ``goals`` failing on ``die_area_um2`` alone, as run
r30b: setup +18.0 ps at 887.784 ps and +68.3 ps at 976.5625 ps (SS), hold
+5.0 ps at FF (shift +5.2 ps), 60.23 mW and 54.83 mW, IR drop 2.19% and
2.00%, 9,308.5 um2, sign-off's skew 23.3 ps and clock-pin slew 44.5 ps. The
own targets script passed the skew over all flops (25.6 ps at SS, 21.4 ps
at FF), the port registers' insertion (295.4 ps), 6.6% SLVT and 397 hold
buffers. The Icarus start failed, since run r30d is at 51e93b9, before the
RTL was rewritten, and the node acceptance and LEF pins failed on the wider
outline, as in run r30b.

Run r30f: main's flow from an empty build folder
------------------------------------------------

Run r30f began ``make signoff`` at eight threads from an empty build folder
at 7aa2e10, with the frozen outline, the clock trunk rehang and the RTL
that Icarus Verilog elaborates. Its floorplan has the frozen core of
203.472 x 127.440 um and a starting utilization of 54.4%, and the floorplan
check's ``outline.die`` passes on it. A full ``make signoff`` takes over
three hours here, and the run was still in placement when this record was
written, so nothing of its timing, sign-off or own checks is known.

Release 3.0's state
-------------------

No release 3.0 commit is signed off; release 2.0 remains the signed-off
release. Run r30b showed that the fast flow closes timing at both grades on
release 3.0's RTL (setup +12.5 ps at 887.784 ps and +66.9 ps at
976.5625 ps, hold +5.4 ps) with 6.5% SLVT, 418 hold buffers, 9,307.8 um2 and
60.24 mW at 1.1264 GHz, and that four things stood between it and release:
the outline, the skew, the Icarus start and the hand-off's SDC comparison.
Each has its fix on main, each fix has its own evidence above, and no run
of main's whole flow has reached sign-off yet. The next step is one
``make signoff`` from an empty build folder at main's commit, then
``signoff run ... --release`` on both configurations.
