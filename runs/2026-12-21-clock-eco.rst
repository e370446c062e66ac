Clock leaf ECO after routing
============================

The seventh sign-off run (release 1.0) left the clock skew over all ``clk``
flops at 76.6 ps at the slow corner against the plan's 30 ps, and trial H2
showed that padding the early leaves at the tree stage does not carry
through routing (33.0 ps at the tree stage, 48.0 ps routed). This record
finds why, adds a clock ECO stage that balances the leaves on the extracted
wires, and runs it with the timing ECO and sign-off after it.

Why the tree stage cannot balance finer
---------------------------------------

A scratch leaf script (clock leaves, their inputs and their flops' mean
arrival, slow corner, no derates) compared the tree database of run
clean-t4b, timed on wires estimated from placement, with its final database,
timed on the extracted SPEF. For each of the 585 ``clk`` register leaves:

.. list-table::
   :header-rows: 1

   * - Estimated (tree stage) against extracted (final)
     - Mean
     - Standard deviation
     - Range
   * - Arrival at the leaf's flops
     - -16.8 ps
     - 5.7 ps
     - -26.1 to -0.9 ps
   * - Arrival at the leaf's input (the trunk)
     - -16.8 ps
     - 4.8 ps
     - --
   * - The leaf's own stage (input to flops)
     - -0.1 ps
     - 1.3 ps
     - --

The trunk's error spreads over about 25 ps from leaf to leaf, while the
leaf's own stage is estimated to about a picosecond. A tree balanced on
estimates therefore keeps about 25 ps of spread from the trunk alone. Global
route parasitics were no closer (mean -28.7 ps, standard deviation 7.3 ps).
On the extracted wires of the release, the late end was the echo replica
gates at the west edge (ICGx5, 22 flops each, 312 ps without derates), fed
by a BUFx8 whose parent stands 104 um away, and the early end a gate one
level up the tree (243.5 ps) and single-flop clones on the largest gate.

The clock ECO stage
-------------------

``flow/clock_eco.tcl`` (dff3347) runs after detailed route, on the route
database and its extracted SPEF. It takes every ``clk`` register leaf (a
buffer or gate that drives flops and no other clock cell; the SRAM buffers
and ``pclk`` are left alone) and aims it at a window of 283 to 305 ps at the
slow corner, as the targets script measures (late arrival with the SDC's
derates). A leaf whose flops reach outside the window less a 2 ps guard
tries, all such leaves at once, one configuration per trial: its other
threshold flavour (LVT and SLVT cells of one size share outline and pins,
so the swap needs no wire), other sizes (for late gates also the ICGx5p33DC,
ICGx6p67DC and ICGx8DC), or one to three buffers ahead of it. Each leaf keeps
the configuration with the least excess, then the least cost, then the mean
nearest the aim; after all trials every change is judged again with the
others in place, and one that came out worse goes back. The parents of
leaves that stay late then try their other flavour, larger sizes, or their
input moved up one level, and two more leaf rounds follow. The 26 clock
gates whose enables had less than 20 ps of setup slack are aimed at the top
of the window. The predicted arrival of a flop is its extracted arrival plus
the change that the edits make to its placement estimate. The changed cells
are legalized with every other cell locked, and the nets within 2 um of them
are routed again, with the same retry on a pin without access as the timing
ECO (the incremental routing of both is now in ``flow/eco_route.tcl``).

Run t5
------

The build folder was a copy of run clean-t4b's (stages to route as the clean
build of 18d7690 made them), and ``make eco`` at dff3347 ran the clock ECO
and the timing ECO at eight threads; ``make gds views handoff`` and
``signoff run signoff/manaus_ec.toml --record`` followed.

Clock ECO: 168 leaves changed flavour only, 64 were resized and 36 took 37
buffers ahead; 18 parents changed (the echo and notch gates' BUFx8 parents
to BUFx10 to BUFx12f, ten ``clk_regs`` parents to SLVT); no input was moved
up. The router twice stopped on a pin without access (DRT-1231), so the stage
ran three times, each repeating the 25 minutes of trials before its route;
the third left 0 violations on 13,552 rerouted nets. The changes and their
predicted arrivals are in ``build/manaus_ec/reports/clock_eco.txt``.

.. list-table::
   :header-rows: 1

   * - Slow corner, all 5,941 clk flops (targets script measure)
     - Range
     - Skew
     - Port registers' mean
   * - Route database, extracted (before)
     - 252.1 to 329.1 ps
     - 77.1 ps
     - 297.1 ps
   * - Predicted by the stage
     - 279.2 to 303.2 ps
     - 24.0 ps
     - 296.1 ps
   * - After the clock ECO, extracted
     - 282.3 to 315.2 ps
     - 32.9 ps (35.4 ps at the fast corner)
     - 295.7 ps
   * - Final database, extracted (after the timing ECO)
     - 282.2 to 316.8 ps
     - 34.6 ps (36.8 ps at the fast corner)
     - 295.5 ps

The prediction held for most leaves: over the 268 changed leaves the
extracted mean came 0.6 ps after the prediction on average (standard
deviation 3.0 ps, 241 within 3 ps; leaf script, no derates, scaled by 1.05).
Twelve came 8 to 21 ps late, all under a parent that was sized up or behind
an ICGx6p67DC or ICGx8DC gate, whose clock pin takes 5.7 fF: the added load
sits at the far end of a long routed trunk net, where its effect is much
larger than on the estimated net. These leaves set the late end.

Timing before the timing ECO, on the wires extracted after the clock ECO:
setup -13.2 ps, TNS -25.8 ps (234 endpoints), hold -2.7 ps, against -24.1 ps
and -406.6 ps on the route database of clean-t4. The worst path now runs
through four hold buffers that the tree stage put behind
``notch0_state[0]``, whose gate was 40 ps early then and is padded now.

The timing ECO then repaired to +35.3 ps by its own estimate (247 cells
resized, 6 cloned, 22 split buffers, 21 hold buffers) and rerouted 9,061
nets with 0 violations, but the final database's extracted timing (flow
report) reads setup -35.4 ps and TNS -1,736.4 ps, hold +4.8 ps. The worst
path starts at ``u_rls.u_solver.notch_field_q``, whose flop drives 16.4 fF
(a BUFx24 and a new clone 16 um away) with 159 ps of slew. The timing ECO
judges the nets that it changes by placement estimates, and here it made
the path worse by far more than its 35 ps margin.

Eighth sign-off run
-------------------

``signoff run signoff/manaus_ec.toml --record`` on the final database of run
t5 (commit dff3347) gave SIGNOFF FAIL with 26 checks passing:

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 64.211 ps (at most 60), u_rls.u_accumulator.u_cosine_product.sum_q[17]$_DFF_P_/CLK; 5 of 6021 pins over
            fail slew/shift/TT: 64.211 ps (at most 60), u_rls.u_accumulator.u_cosine_product.sum_q[17]$_DFF_P_/CLK; 5 of 6021 pins over
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.035407 ns (at least 0), u_rls.u_solver.notch_field_q$_DFFE_PP_/QN to
            u_context.u_live_fields.result_r0[48]$_DFF_P_/D; 96 of 12802 endpoints miss, by 1.736 ns in all
    SIGNOFF FAIL manaus_ec (not signed off): 26 passed; failed: clocks; open: slack

Hold (+4.8 ps at FF), electrical, DRC (38,565 stock markers, none judged),
LVS, ``rtl``, ``equiv``, the gate-level bench, mutants, coverage, drop and
goals passed; power 62.4 mW. The clock-pin slew misses on five pins of one
leaf (the clock ECO's slew guard reads the estimated leaf net at the slow
corner; the seventh run had 57.9 ps against 60), so the guard needs a margin
or the extracted slew. This record first said that neither ECO resized that
leaf; the clock ECO had made its gate an ICGx5p33DC (record "Clock ECO on
the routed load, and a timing ECO on kept wires"). The figures are in
``runs/signoff.csv``.

Own checks (``make own-checks``, four threads): scan shift, four-state start,
flat timing (+409.5 ps setup, +15.9 ps hold) and the node's acceptance of
the views (39 of 39) pass, and each fails on its bad case; the targets meet
14 of 16 and miss the skew over all flops (34.6 ps SS, 36.8 ps FF). SLVT
share 6.8% (4,841 of 71,372 cells). The routed picture is
``runs/img/route-clock-eco.png``.

Second pass, not in the flow
----------------------------

The stage was run again in a scratch folder, without routing, on the clock
ECO's database and its extracted SPEF (four threads). It would change 27
flavours, 16 sizes and one buffer, and predicts 285.7 to 311.1 ps (25.4 ps).
The late end stays at the leaves under the sized-up parents.

A scratch trial of the timing ECO on the clock ECO's database with
``repair_timing -skip_gate_cloning`` (four threads) repaired to +35.3 ps by
its estimate with 161 cells resized and no clone, then stopped in detailed
route on a pin without access (DRT-1231). It was not retried, so it gives no
extracted figure.

Open
----

- Skew: 34.6 ps at the slow corner and 36.8 ps at the fast corner over all
  flops after the timing ECO, against 30 ps. The next step is to keep the
  trunk's load as routed (no parent sizing, no DC gates, or a second pass
  after their wires are extracted) and to judge the fast corner too.
- Setup: the timing ECO now loses 35 ps after the clock ECO; the hold
  buffers that the tree stage added for the old skew are still in place. The
  next step is to remove the hold buffers that the new skew no longer needs
  before the repair, and to stop the repair from cloning across long wires
  that it judges on placement estimates.
- Run time: each retry of the clock ECO after DRT-1231 repeats its trials;
  keeping the trial results for the retries of one make run would save about
  25 minutes per retry.
