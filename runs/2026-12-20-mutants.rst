Surviving mutants of the bench
==============================

Two sign-off runs were made on commit c468e9e, with ``rtl/``, ``tb/`` and
``design.json`` as committed (RTL frozen at c7d5110). The run named run1 is
``signoff run signoff/manaus_ec.toml --only mutants -j 4``, and run2 is the
same command with ``--only bench,coverage,mutants``. Run1 left four
survivors, three in the draw of 30 over all modules and one in the draw of
20 in control logic. For each of them the sign-off proof was still undecided
when its time ran out:

::

    survivor 0 (all): rtl/rls_solver.sv:480: u_rls.u_solver.operand_valid_q stuck at 1 in 'if (core_reset) begin', in the logic of u_rls.u_solver.stage1_valid_q
    survivor 4 (all): rtl/rls_accumulator.sv:152: u_rls.u_accumulator.issue_count_q[1] inverted (Yosys's $dff, pin Q, bit 1 of 3)
    survivor 15 (all): rtl/residual.sv:119: bit 9 of 'capture[s]' stuck at 0, in the logic of u_residual.residual_saturated (Yosys's $memrd_v2, pin DATA, bit 9 of 16)
    survivor 102 (control): rtl/rls_solver.sv:571: 'step_q >= 6'd18' stuck at 1, in the logic of u_rls.u_solver.divide_shift

All four were found to be equivalent at the ports, so no bench case can
catch them, and the bench and ``design.json`` were left unchanged. The
reasons are given below. Each mutant was also applied by hand to a scratch
copy of the RTL, and the twelve bench runs were repeated on it with
Verilator. All of them passed, which agrees with run1 (mutant 102 only with
assertions left out, as sign-off runs it).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run1
     - run2
   * - Mutants, all modules
     - 27 of 30 (90%, bar 85%)
     - 27 of 30 (90%)
   * - Mutants, control logic
     - 19 of 20 (95%, bar 70%), 2 more proved equivalent
     - 19 of 20 (95%), 2 more proved equivalent
   * - Bench
     - not run
     - 12 of 12 runs pass, 3.5 s of simulation
   * - Line coverage
     - not run
     - 99.8% (1,254 of 1,256)
   * - Branch coverage
     - not run
     - 98.8% (401 of 406)

Run2 drew the same mutants as run1 and gave each the same verdict.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - What it changes
     - Why no port sees it
     - Runs
   * - 0 (all)
     - ``rls_solver``, line 480 (the pipeline flags)
     - ``stage1_valid_q`` is loaded with 1 outside reset, so both stage
       flags stay high and the solver's clock gate stays open
     - Stage 2 differs only in the second cycle after a core reset, and
       what it loads there is rewritten before it is read
     - run1, run2, probe run
   * - 4 (all)
     - ``rls_accumulator``, line 152
     - The four phase products of a pass are issued as lanes 2, 1, 0, 3
       instead of 0, 1, 2, 3
     - Each lane still gets its own product, and lane 3 still comes last
       in the same cycle
     - run1, run2
   * - 15 (all)
     - ``residual``, line 119
     - Bit 9 of the capture sample is cleared in the test against -8192
     - That test depends on bits 15 to 13 alone; proved with Yosys
     - run1, run2, equivalence proof
   * - 102 (control)
     - ``rls_solver``, line 571
     - The divider also shifts in steps 0 to 17 of every solve
     - The load in step 16 rewrites every divider register before its
       result is taken
     - run1, run2

Mutant 0 changes no target of stage 2 in normal operation. The target of
stage 1 is still loaded from ``operand_valid_q``, which is not mutated, and
the gated clock now runs in every cycle, so a cycle with no product in
flight carries ``TARGET_NONE`` into stage 2. The pulses of ``phase_valid``
and the loads of ``v1_q``, ``v2_q``, ``det_q`` and ``numerator_q`` are then
the same as without the mutant. The one exception is the second cycle after
a core reset ends, when stage 2 takes the target that stage 1 held as the
reset stopped the gated clock. If that target is a phase product, one lane
phase of the accumulator is loaded while the accumulator is idle, and every
pass loads all four lanes before its first read. If it is one of the other
targets, no solve is running, and every solve writes that register before it
reads it.

The exception was reproduced in a probe run on a scratch copy of the RTL
with the mutant and a check of the unmutated flags added. A test of the
scratch bench placed ``rst_n`` 515 to 554 cycles after a strobe into a group
with a tone, over 40 frames, and acquired the group again after each reset.
The stale phase pulse appeared four times, once for each lane. The run
passed with 0 mismatches over 159,109 residual cycles and 747 APB transfers.
The same probe saw no such pulse in the twelve bench runs, so none of them
places a reset across the phase products.

Mutant 4 inverts bit 1 of the issue count wherever it is read. The count
runs 2, 1, 0, 3 through the four ``SETUP`` cycles, and lane and pair count
are both formed from the inverted bits, so each lane still receives
``f*(2*n0 + lane)``. Lane 3 is still issued in the fourth cycle, so
``WAIT_PHASE`` ends in the same cycle, and all four lanes are loaded by then.

Mutant 15 can only act on the test ``capture < -8192``. The in-range path
(``capture[s][13:0]``, line 120) is a separate read, and a stuck bit there
would change most residuals. A 16-bit value is below -8192 exactly when bit
15 is set and bits 14 and 13 are not both set. A Yosys equivalence check of
``residual`` against its mutated copy (``equiv_make``, ``equiv_simple``,
``equiv_induct``) proved 454 of 454 cells. The same script, run with bit 9
cleared in the in-range path instead, left 2 cells unproven.

Mutant 102 adds shifts in steps 0 to 17 of a solve. Load takes precedence
over shift in step 16 and rewrites all six divider registers. In step 17,
check and shift share one branch, in which check takes precedence, so that
step is unchanged. The divider's outputs are taken only in steps 34 and 52.
With assertions compiled in, the divider's own assertion (``rls_divider``,
line 64) fails under this mutant in the extremes and retune runs. Sign-off
simulates its mutants without assertions, and with ``--no-assert`` all twelve
runs pass.

Open points
-----------

The four survivors stay in the figures of every sign-off run, because the
sign-off proof does not decide them within its time and no bench case can
catch them. Mutants 0, 4 and 102 were not proved equivalent by a formal
tool. Their cases rest on the reasoning above, on the twelve bench runs, and
for mutant 0 on the probe run.

The branches that run2 did not reach are the quotient overflow of
``rls_divider`` (line 59), the engine finding both buffers ready at once
(``rls_engine`` line 234), the saturation of the two ``RESULTS`` counts
(lines 433 and 434) and the upper clamp of a new amplitude (``rls_solver``
line 604).
