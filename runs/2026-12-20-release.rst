Clean rebuild, ECO and release 1.0
===================================

The flow with clone groups bounded to 20 um (742eaf0) was rebuilt from a
clean clone of 18d7690 with ``make signoff`` at eight threads (run
clean-t4). Its sign-off run closed the clock-pin slew but failed setup and
the slew at a few clock gate enables, which led to two changes of the ECO.
The clone was then updated to the first ECO change, and a copy of its build
folder to the second, so that ``make`` reran the ECO and every stage after it
and left the earlier stages, whose inputs were unchanged, as the clean build
made them.

Clean rebuild
-------------

The clean clone's tree database (``cts.odb``) is byte-identical to the one
that the build folder made from the same flow at the end of the previous
pass.

.. list-table::
   :header-rows: 1

   * - Stage (run clean-t4)
     - Setup WNS
     - TNS
     - Hold WNS
     - Note
   * - Detailed placement
     - +4.7 ps
     - 0
     - -8.6 ps
     - ideal clocks, 66,212 cells, 53.0%
   * - Clock tree
     - +9.4 ps
     - 0
     - +13.6 ps
     - 185 gates, 4,083 hold buffers, skew 77.6 ps (late, estimated)
   * - Global route
     - -28.6 ps
     - -587.8 ps
     - +10.0 ps
     - no overflow
   * - Detailed route (extracted)
     - -24.1 ps
     - -406.6 ps
     - -2.4 ps
     - 0 router violations
   * - After the ECO of 18d7690
     - -16.9 ps
     - -185.8 ps
     - +5.1 ps
     - 45 cells changed

Fifth sign-off run
------------------

``signoff run`` on that database (commit 18d7690, ``--record``) gave SIGNOFF
FAIL with 24 checks passing:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_rls.u_accumulator.u_stage_gate/SE 0.3312 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.016862 ns (at least 0), u_rls.held_field_q$_SDFFE_PN0P_/QN to
            u_context.u_live_fields.result_r0[72]$_DFF_P_/D; 26 of 12802 endpoints miss, by 0.1858 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row manaus_ec:clocks: remove the row

Every ``clocks`` item passed, the clock-pin slew at 52.8 ps against 60 (82.9
ps in the fourth run), so the 20 um bound on the clone groups fixed it and
the row was removed. Hold (+5.1 ps at FF), the drop (1.98%, 13.8 mV), DRC
(0 violations, 38,790 stock markers), LVS, ``rtl``, ``equiv``, the
gate-level bench, mutants and coverage passed. The own checks were stopped
before they ran, since the database was about to be replaced.

All 26 failing endpoints start at ``u_rls.held_field_q``. Its buffer
``place8383`` (BUFx12f) drives 42 loads up to 45 um away, and the extracted
wire adds up to 69 ps at the far loads. The ECO's ``repair_timing`` judges
each net that it changes by its placement estimate, which read +10.7 ps on
the worst path where the extracted wires gave -24.1 ps. It therefore only
resized 14 cells (``makeBufferedNet failed`` on the three drivers that it
tried to rebuffer).

The slew misses are on ``scan_en``. One BUFx24 drives 62 loads, among them
the 22 clones of ``u_rls.u_accumulator.u_stage_gate``, over 85 um. The
repair before the tree buffers ``scan_en``, but the clones are connected to
it afterwards.

ECO changes
-----------

The ECO now takes the nets over 90% of the slew limit on the extracted wires
and the nets whose extracted wire adds more than 25 ps to a path within the
setup margin. It gives their loads beyond 15 um a BUFx4 for each group of at
most 16 loads within 15 um, placed among them, and upsizes the drivers of
the other slow nets as before (0c1bb52, 8038541). On the route database of
clean-t4 this split 10 nets with 47 buffers, and the router left 0
violations on the 7,555 nets that it routed again. Setup improved to
-12.3 ps, still from ``u_rls.held_field_q``, now to the enable of
``u_rls.u_solver.u_gate``:

::

    place8387/Y (BUFx10_ASAP7_75t_SL)        16 loads   29.1   436.7
    eco_split_41/Y (BUFx4_ASAP7_75t_L)        7 loads   76.6   513.3
    ...
    u_rls.u_solver.u_gate/ENA (ICGx4_ASAP7_75t_L)               1128.0
    slack (VIOLATED)                                            -12.3

The split buffer moved the far loads, but its own input wire from the
driver is as long as before. After the split the repair estimated the path
above its 15 ps margin, 27 ps better than the routed wires gave. The setup
margin of the ECO's repair is now 35 ps (02c4c98).

Tree trial H: early leaves padded
---------------------------------

The leaf script on the tree of clean-t4 (tree stage, estimated wires, no
derates) showed where the skew over all ``clk`` flops comes from. One
gate, ``u_notch0.g_gate[0].u_gate``, hangs a level above the others and
clocks its 16 flops at 255 ps. Clones that serve a single flop, driven by
the largest gate, come 30 ps early. At the late end the echo replica gates
at the west edge get their clock 27 ps after the other gates and already
have the largest size. Sizing alone cannot move a leaf by more than about
10 ps, so the trial puts a buffer ahead of every leaf that is more than
8 ps early.

Trial H ran after the flow's leaf sizing. It first sized the buffers that
drive the leaves toward the median, then put a BUFx2, BUFx3 or BUFx4,
whichever came closest, ahead of each early leaf, in up to three passes.
Trial H2 left the parents alone and took a buffer out again where no size
brought its leaf closer. Both ran at four threads on the placement of
clean-t4, in a scratch copy of the tree script.

.. list-table::
   :header-rows: 1

   * - Tree stage (place of clean-t4)
     - All flops
     - Skew
     - Hold buffers
     - Setup WNS
   * - Flow's tree (742eaf0)
     - 254.7 to 328.6 ps
     - 73.9 ps
     - 4,083
     - +9.4 ps
   * - H, parents sized, then padded
     - 297.0 to 354.1 ps
     - 57.1 ps
     - 4,041
     - +20.4 ps
   * - H2, padded only where it helps
     - 296.5 to 329.5 ps
     - 33.0 ps
     - 4,016
     - +15.7 ps

In trial H the parent sizing slowed the echo replica gates' parents from
BUFx8 to BUFx4, and a few pads landed 33 to 37 ps late, which raised the
late end. Trial H2 put 166 buffers ahead of early leaves and left the echo
replica gates as the late end. At global route it had +11.0 ps of setup
slack and no TNS, against -28.6 ps and -587.8 ps for the flow's tree: the
padded gates now take their clock later, so the enables that they sample
have more time.

Trial H2 was then routed in its scratch folder with the flow's global and
detailed route scripts at four threads (0 router violations) and extracted.
The leaf script at the slow corner, on extracted wires and without derates,
gives for the routed databases:

.. list-table::
   :header-rows: 1

   * - Routed, before any ECO
     - All flops
     - Skew
     - Setup WNS, TNS
   * - Flow's tree (clean-t4)
     - 240.0 to 313.4 ps
     - 73.4 ps
     - -24.1 ps, -406.6 ps
   * - Trial H2
     - 276.9 to 324.9 ps
     - 48.0 ps
     - -7.3 ps, -7.3 ps

Trial H2 is not in the flow. It was not taken through the ECO, sign-off or
the own checks, and the 30 ps of the plan is still missed after routing.
The late end is now the echo replica gates at the west edge, whose own
tree reaches them 20 to 30 ps after the other gates.

Padding toward the median also moves the port registers, whose mean arrival
is the insertion that the plan bounds at 300 ps. At the tree stage (late
side, estimated wires) their mean rose from 318.2 ps with the flow's tree to
323.2 ps with H2. A faster form of H2 that pads every early leaf of a pass
at once, judged on one estimate of the wires (eight threads, tree stage
only), gave 31.5 ps over all flops (298.2 to 329.7 ps) and 4,081 hold
buffers, but padded 350 leaves and raised the port registers' mean to
332.1 ps. The seventh run's routed insertion is 297.0 ps where its tree
stage read 318.2 ps on estimated wires, so a rise of 5 to 14 ps at the tree
stage would likely take the routed insertion over 300 ps. A tree that meets both targets has to bring
the late end earlier as well as the early end later, with the port
registers' mean as the target. That form was not committed.

Sixth and seventh sign-off runs
-------------------------------

Both runs are ``make signoff`` in the clean clone, after it was updated to
the ECO change (sixth run, bb527e8) and to the 35 ps margin (seventh run,
02c4c98, in a copy of the clone's build folder). ``make`` reran the ECO and
every stage after it, and the hand-off views, sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (18d7690)
     - Sixth run (bb527e8)
     - Seventh run (02c4c98)
   * - Verdict
     - FAIL, 24 passed
     - FAIL, 26 passed
     - FAIL, 26 passed
   * - Setup slack, func, SS
     - -16.9 ps (26 endpoints)
     - -12.3 ps (29 endpoints)
     - -3.4 ps (13 endpoints, TNS -23.0 ps)
   * - Hold slack, FF
     - +5.1 ps
     - +6.5 ps
     - +6.7 ps
   * - ``electrical``
     - 6 SE pins at 331 ps
     - pass
     - pass
   * - Clock-pin slew, TT
     - 52.8 ps
     - 57.4 ps
     - 57.9 ps
   * - Sign-off clock latency, skew
     - 281.8 ps, 71.5 ps
     - 282.1 ps, 71.3 ps
     - 282.3 ps, 70.8 ps
   * - Static drop
     - 1.98%
     - 1.98%
     - 1.98% (13.8 mV at 62.0 mW)
   * - DRC stock markers (0 violations)
     - 38,790
     - 38,579
     - 38,456
   * - Placed cells
     - 71,293
     - 71,336
     - 71,337
   * - Own checks
     - not run
     - all pass but the skew (76.8 ps SS, 52.8 ps FF)
     - all pass but the skew (76.6 ps SS, 52.4 ps FF)

In the seventh run the repair with a 35 ps margin resized 39 cells (17 up,
22 to a faster Vt), and the router took 10,231 nets again with 0 violations
left. The worst path is the sixth run's, 8.9 ps better:

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00339 ns (at least 0), u_rls.held_field_q$_SDFFE_PN0P_/QN to
            u_rls.u_solver.u_gate/ENA; 13 of 12802 endpoints miss, by 0.02304 ns in all

The gate ``u_rls.u_solver.u_gate`` takes its clock at 211.7 ps, about 90 ps
before the flops, because the clones of the flow's tree sit early in it, and
its enable must arrive 42 ps before that. The full path and the worst hold
path are in "Worst paths of the seventh sign-off run", beside this record.
A tree that pads the early gates, as
trial H2 does, gives that enable the time that it lacks; it is the next
change to the flow.

The own checks of the seventh run: the scan shift through all eight chains
(6,021 flops), the four-state start, the flat timing of the freeze and load
enables (worst setup +416.3 ps, hold +16.5 ps over 462 loads) and the node's
acceptance of the hand-off views (39 of 39 items) pass, each after failing
on its bad case. The targets script meets 14 of 16: insertion 297.0 ps at the
port registers, port register skew 21.4 ps at SS and 13.0 ps at FF, SLVT
6.2%, and the workload targets; the skew over all flops is missed.

Release run
-----------

``signoff run signoff/manaus_ec.toml --release`` ran in the clean clone at
aa264d7, which adds to 02c4c98 only the pending rows and the seventh run's
recorded figures, on the seventh run's database:

::

    PASS  record       21 of 21 items passed, 0 s
    FAIL  slack        35 of 36 items passed, 395 s
            fail setup/func/SS: -0.00339 ns (at least 0), u_rls.held_field_q$_SDFFE_PN0P_/QN to
            u_rls.u_solver.u_gate/ENA; 13 of 12802 endpoints miss, by 0.02304 ns in all [open: ...]
    SIGNOFF FAIL manaus_ec (not signed off): 27 passed; failed: slack; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults

Every check but ``slack`` passed, and ``record`` found the run's main
figures within 2% of those that the seventh run recorded. The release bars
allow no open item, so the pending row of ``slack`` does not change the
verdict. Release 1.0 is therefore commit aa264d7, not signed off, with the
two open items of ``signoff/pending``.

Not checked, and weaknesses
---------------------------

- The clean clone built every stage up to the route from 18d7690. The ECO
  and everything after it were rebuilt from 0c1bb52/8038541 and from
  02c4c98 in the same clone or a copy of its build folder, not from a second
  clean clone; ``make`` reran only the stages whose inputs had changed.
- The ECO's split and margin were judged on this one route database. The
  35 ps margin rests on the 27 ps seen there between estimate and routed
  wire.
- Trials H and H2 ran at four threads in scratch copies of the tree script,
  once each. H2 was routed but not taken through the ECO or sign-off.
- The lock check was not applicable in the clean clones, which have no
  locked limits beside them, so the lock comparison rests on CI.
