Clock skew of release 3.0's layout
==================================

Run r33 gave SIGNOFF PASS at both grades and missed one own target: the
clock skew over all ``clk`` registers at the slow corner was 32.4 ps
(285.8 to 318.2 ps) against 30 ps. This record gives the cause, the two
rules added to the clock trunk rehang, runs r34 to r37, and run r36, which
takes main's whole flow from an empty build folder to sign-off at both
grades and every own check.

Cause
-----

Run r33's final database, timed at SS on its extracted wires
(``openroad`` with the function SDC, the registers of ``clk`` grouped by the
cell that drives their clock pins), had two groups of registers past the
clock ECO's window (283 to 305 ps); the next latest leaf ended at 312.9 ps.

* The echo replica's three clock gates ``u_echo.g_replica[1].u_gate``,
  ``u_echo.g_replica[2].u_gate_clone_1`` and ``u_echo.g_replica[3].u_gate``
  (``ICGx5`` in SLVT, 22 registers each), 314.0 to 318.2 ps. Their parent
  ``clkbuf_leaf_1_clk`` (``BUFx10`` in SLVT) stands 80 um from its driver
  ``clkbuf_3_6_0_clk``. It took its input at 242.9 ps with 51 ps of slew,
  where its three siblings on ``clknet_3_6_0_clk`` took 233.5 ps and 38 ps,
  and the slow edge made the buffer itself take 30 ps. The gates and the
  parent were already the largest and fastest cells that the clock ECO may
  give them (after routing it swaps a parent's flavour only), so the ECO
  left them as they were: 313 to 317 ps before it, 314 to 318 ps after it.
* The notch gate ``u_rls.g_tag[0].u_tag.g_notch[0].u_notch_gate_clone_17``
  (``ICGx4`` in SLVT, 5 registers), 316.8 to 317.1 ps, behind a ``BUFx2``
  in SLVT that the tree stage had put ahead of it, since its estimate
  found the gate early. Routed, the gate was late instead, and the pad took
  22 ps. The clock ECO sees the tree stage's pads as parents, whose flavour
  was already SLVT, and a larger gate only loads the small pad more.

Changes
-------

The clock trunk rehang (build guide, "Stages"; specification, "Clock
insertion and skew") takes both cases before the clock ECO, on the routed
database with its extracted wires:

* af2c7a3: the SLVT parent buffer of a late leaf gate that is already
  ``ICGx5`` in SLVT (registers after 305 ps at SS) moves to the nearest
  ungated tree net within 30 um that clocks no SRAM, with a pin early
  enough to bring the gates' latest register to the ECO's aim (294 ps) and
  at most 10 ps earlier than that. 163d33e had instead hung such gates on
  their parent's input net (run r34, below).
* 67a8536 and d2eb00e: a late leaf in SLVT behind tree-stage pads that are
  all in SLVT loses the pads and hangs on the net ahead of them; the clock
  ECO pads it afresh where it needs to. 67a8536 stopped the stage on a Tcl
  error in the removal (the body of an ``lmap`` ran each pad's output net as
  a command); d2eb00e mends it.

Runs
----

All at 12 threads. r34, r35 and r37 worked on a copy of run r33's build
folder (whose tree-stage and routed databases are run r32's) and redid the
clock trunk rehang and every later stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it showed
   * - r34
     - 163d33e, from the rehang
     - The rehang hung six late ``ICGx5`` gates (the three replica gates and
       three notch gates on ``clkbuf_leaf_6_clk``) on ``clknet_3_6_0_clk``.
       The gates' registers came early (from 283.4 ps), but the trunk net's
       new load put its three leaf buffers 7 to 9 ps later, and their gates'
       registers up to 328.7 ps (extracted after the rehang). The clock ECO predicted 285.2 to 319.2 ps.
       Stopped in the clock ECO's routing.
   * - (clean)
     - 163d33e, empty build folder
     - Started beside r34 at the lowest priority; stopped in the tree stage
       together with r34.
   * - r35
     - af2c7a3, from the rehang
     - ``clkbuf_leaf_1_clk`` moved to ``clknet_4_7_0_clk_regs``, 4.6 um from
       a pin at 227.1 ps; the notch gates' parent ``clkbuf_leaf_6_clk`` was in
       LVT and stayed. Extracted after the clock ECO: 285.9 to 316.5 ps
       (30.6 ps); the replica's registers within the window, the latest the
       notch gate behind its tree-stage pad. Stopped in the timing ECO.
   * - r37
     - 67a8536, then d2eb00e, from the rehang
     - The rehang stopped on the Tcl error above; at d2eb00e it made the same
       edits as run r36 and was stopped in the clock ECO, since run r36 had
       reached that stage with the same routed database and flow.
   * - r36
     - d2eb00e, empty build folder (below)
     - SIGNOFF PASS at both grades; every own check passes.

Run r36
-------

``make signoff THREADS=12 SIGNOFF_JOBS=12`` on a clean clone with an empty
build folder. It started at af2c7a3, at the lowest priority beside run r35;
its checkout was moved to d2eb00e before it reached the rehang, and the
stages before the rehang have the same inputs at both commits.

* Its tree-stage and routed databases equal run r32's byte for byte (md5
  ``7a9159dc...`` and ``dcdc2299...``), so runs r32 to r35 and r37 started
  their later stages from what a clean run makes.
* Rehang: ``clkbuf_leaf_1_clk`` to ``clknet_4_7_0_clk_regs``; six leaves lost
  their tree-stage pads (the notch gate above, three of the solver's gates
  and two more notch gates, each pad 21 to 27 ps); 7 nets routed again,
  0 router violations. Extracted after the rehang: 285.8 to 319.0 ps (gates
  that lost their pads load their leaf nets more, and a notch gate on one
  of those nets came to 319.0 ps).
* Clock ECO: 139 leaves changed flavour only, 69 resized, none padded;
  predicted 285.4 to 313.1 ps (27.7 ps).
* Timing ECO: setup +2.8 ps and hold +3.0 ps at 887.784 ps on the wires
  extracted after the clock ECO, +19.1 ps and +5.3 ps after the second
  pass; the flavour swap changed no cell.
* Final database at SS: ``clk`` registers 286.0 to 313.7 ps (27.7 ps).

``signoff run signoff/manaus_ec.toml --record`` (976.5625 ps):
``SIGNOFF PASS manaus_ec: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. ``signoff run signoff/manaus_ec_fast.toml
--record`` (887.784 ps): ``SIGNOFF PASS manaus_ec_fast: 28 passed``, the
same checks not applicable. Figures from their ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 976.5625 ps
     - 887.784 ps
   * - Setup at SS / TT / FF (ps)
     - +80.0 / +196.2 / +260.4
     - +19.1 / +179.1 / +211.5
   * - Hold at FF / TT / SS (ps); shift mode at FF
     - +5.3 / +12.0 / +15.4; +5.3
     - the same
   * - Power on the locked workload (mW)
     - 54.84
     - 60.23
   * - Static IR drop
     - 1.95% (13.7 mV)
     - 2.14% (15.0 mV)
   * - Standard cell area, placed cells
     - 9,277.8 um2, 69,823
     - the same
   * - Clock-pin slew at TT (ps)
     - 54.3
     - 54.3
   * - DRC
     - 0 violations, 37,943 stock markers
     - the same

``make own-checks`` (inside ``make signoff``, which ended with status 0):
every bad case failed as it must; the scan shift simulation (8 chains,
5,904 flops), the four-state Icarus start, flat timing of the freeze and
load enables (worst setup +279.0 ps at SS, hold +42.6 ps at FF),
``check-abstract`` (0 of 40 items failed at 976.5625 ps and at
887.784 ps), the hand-off views' own checks and the LEF pin comparison
(190 pins, equal to release 1.1's) passed, and the targets script met 18 of
18 targets:

* clock skew over all ``clk`` flops 27.7 ps at SS (286.0 to 313.7 ps, mean
  297.9) and 25.0 ps at FF; at the port registers 18.4 and 15.9 ps, mean
  insertion 296.7 ps at SS;
* 509 hold buffers (195 on scan links, 149 at macro pins, 105 on
  functional register paths); SLVT 8.0% (5,581 of 69,823 cells);
* the outline (207.792 x 131.760 um, 54.3% at the floorplan), the pin
  order, and the locked workload's figures (2.000 samples a clock,
  48,240 cycles, latency 7, switch 6).

The worst setup and hold paths at each grade are in
``runs/2026-12-24-r36-paths.txt``, and the routed picture is
``runs/img/route-r36.png``. ``--record`` wrote r36's figures into
``runs/signoff.csv`` (both levels).

Release run
-----------

At c8db5d2 (d2eb00e with the records of runs r34 to r37 and the documents' new text), on run r36's
build folder, side by side at six jobs each:

``signoff run signoff/manaus_ec.toml --release -j 6 --out
build/signoff/release``::

  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS manaus_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/manaus_ec_fast.toml --release -j 6 --out
build/signoff/release_fast``::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS manaus_ec_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both, as in the ``--record`` runs above. c8db5d2
is named release 3.0.
