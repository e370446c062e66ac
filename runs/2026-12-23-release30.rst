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
