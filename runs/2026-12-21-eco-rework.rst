Clock ECO on the routed load, and a timing ECO on kept wires
============================================================

The eighth sign-off run (record "Clock leaf ECO after routing") left three
items open: setup at -35.4 ps after the timing ECO, a clock-pin slew of
64.2 ps at the typical corner against 60 ps, and the skew over all ``clk``
flops at 34.6 ps against the plan's 30 ps. This record finds the cause of
each, changes both ECO stages, and runs them with sign-off after them.

Causes, read from the eighth run
--------------------------------

- Setup. The timing ECO's log (``eco_1.log`` of run t5) prints
  ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
  before each repair. The stage read the extracted SPEF and nothing else,
  so the repair commands had no parasitics source: every net that they
  changed lost its extracted wire and was timed with none, since no wire
  load model is set. The repair read +35.3 ps. The worst path of the
  eighth run starts at ``u_rls.u_solver.notch_field_q``: the repair upsized
  its load ``place7381`` to BUFx24 and cloned it (``clone13498``, BUFx4)
  16 um away, both judged with no wire on the flop's output net, which on
  the routed wires has 16.4 fF and 159 ps of slew (143 ps through the flop).
- Clock-pin slew. The five pins over 60 ps are all on the leaf of
  ``u_rls.u_accumulator.u_stage_gate_clone_9``, which the clock ECO changed
  from ICGx5 (LVT) to ICGx5p33DC (SLVT) to bring it in. The pending row of
  the eighth run said that neither ECO resized that leaf; that was wrong.
  The gate stands at the east end of its 23 flops (x = 184 um, flops from
  164 to 179 um), with 10.3 fF of routed wire. The stage judged slew on the
  placement estimate only, under 60 ps at the slow corner.
- Skew. The twelve leaves that came 8 to 21 ps later than predicted all sit
  under parents that the stage sized up or behind the DC gates (5.7 fF clock
  pin); both add input load at the far end of a routed trunk net, which the
  prediction (the extracted arrival plus the change of the placement
  estimate) does not see.
- The worst path before the timing ECO ran through four hold buffers of the
  tree stage (94 ps) behind ``notch0_state[0]``. The tree stage repaired hold
  with a 15 ps margin against the skew that it left (76.6 ps routed); with
  the leaves balanced, some of these buffers only delay setup paths.

Changes
-------

Timing ECO (``flow/eco.tcl``, d8827f8):

- After the SPEF, ``est::set_parasitics_src placement`` makes the repair
  commands estimate each net that they change and keep the extracted wires
  of every other net. A net that the stage itself splits or merges is
  estimated as soon as it is made (``est::estimate_parasitic_net``); the
  first ``repair_design`` comes before those edits because it readies the
  estimator. A full ``estimate_parasitics -placement`` before the SPEF was
  tried in a scratch run first: it also registers the estimator's netlist
  callbacks, so the stage's own edits left nets marked invalid and
  ``repair_design`` stopped with EST-0104.
- The tree stage's hold buffers whose output has under 30 ps of setup slack
  are taken out where the hold slack through the buffer less its delay
  (largest of rise, fall, early and late) stays above 10 ps. They are taken
  out on the database (the loads move to the buffer's input net), since
  ``remove_buffers`` asks the global router to merge the two nets' routes,
  and the router holds routes only for nets that it routed in the session
  (GRT-0703 in a scratch run).
- ``repair_timing -setup`` runs with a 20 ps margin (was 35) and
  ``-skip_gate_cloning``; hold keeps its 5 ps margin.

Clock ECO (``flow/clock_eco.tcl``, 792ee59):

- Late leaves keep the tree stage's sizes (no DC gates), and parents take
  only their SLVT flavour (no sizes, no move up the tree), so that no edit
  adds load at the far end of a routed trunk net.
- Each trial's clock-pin slew is predicted like its arrival (the extracted
  slew plus the change of the estimate) and must stay under 60 ps at the
  slow corner, or under the leaf's extracted slew if that was higher.
- The choices are written to ``build/flow/clock_eco_choices.tcl`` once the
  rounds end; an attempt that the router stops on a pin without access
  (DRT-1231) reads them and routes again without the 25 minutes of trials.
  ``make`` deletes the file before the first attempt.

Scratch run of the timing ECO on run t5's clock ECO database
------------------------------------------------------------

Before the full run, the new timing ECO ran on run t5's clock ECO database
and its extracted SPEF in a scratch folder (four threads), then the result
was extracted and timed with the functional SDC and propagated clocks:

- The repair found 151 failing endpoints after the splits and removals
  (-20.6 ps), and reached +22.3 ps by its estimate with 9 cells resized, 3
  buffers and 2 pin swaps; 6 hold buffers went and 20 came in for hold.
- Extracted after routing: setup +3.1 ps, hold +4.7 ps (against -35.4 ps and
  +4.8 ps in the eighth run on the same clock ECO database). The worst path
  starts at ``u_rls.u_solver.notch_sum_q``. A first reading of +30.3 ps from
  the same script was taken without propagated clocks and is void.

So the estimate is still 19 ps better than the extracted wires on the worst
path; the 20 ps margin covers it, with little to spare.

Run t6
------

Run t6 is a copy of run t5's build up to the route database (the clean
build of 18d7690 for every stage to routing), with ``make clock_eco`` and
``make eco`` at 792ee59, eight threads.

Clock ECO: the extracted route database gives 252.1 to 329.1 ps (77.1 ps)
over 5,941 flops. Round 1 took the 477 leaves outside the window (37.8 ps
predicted after it), the SLVT
parents brought the late end in (26.6 ps), round 2 made the early end
worse (30.6 ps; 25 leaves went back to where they started) and round 3
mended it (28 went back): predicted 284.2
to 309.8 ps (25.7 ps), port registers 288.6 to 302.4 ps. 170 leaves changed
flavour only, 60 were resized and 36 got 37 buffers ahead. The router
stopped twice on DRT-1231 (one pin each time); attempts 2 and 3 read the
choices and routed without the trials. 0 violations.

Measured on the clock ECO database and its extracted SPEF (targets script,
with derates): 285.7 to 311.9 ps at the slow corner, skew 26.2 ps (predicted
25.7 ps), and 28.3 ps at the fast corner; port registers 13.2 ps (mean
296.3 ps) and 7.9 ps.

Timing ECO (``make eco``, same run): the database after the clock ECO times
at -13.7 ps on its extracted wires (one endpoint, ``u_notch0.product_low[18]``;
hold -1.0 ps). Repair of slew added 3 buffers; four long nets were split
over 33 buffers; 6 of the 16 hold buffers under 30 ps of setup slack went
(-17.4 ps after the splits and removals). The setup repair met its 20 ps
margin by its estimate with 16 flavour swaps, 3 upsizes and 2 buffers, and
hold repair added 14 buffers (+5.4 ps). 128 cells changed; 7,306 nets were
routed again, 0 violations, in one attempt.

Measured on the wires extracted after the timing ECO (scratch extraction of
``eco.odb``, four threads): setup +12.0 ps, hold +5.2 ps, and skew 29.5 ps
(slow) and 32.2 ps (fast). The timing ECO routed again the clock nets within
2 um of its edits, which moved the late end from 311.9 to 314.8 ps (slow)
and from 191.1 to 194.0 ps (fast). d65ab78 keeps those clock wires; run t7
below rebuilds the two ECO stages with it.

Ninth sign-off run
------------------

``make signoff`` on run t6 built the final database, GDS, the extracted
views and the hand-off views, and ran ``signoff run signoff/manaus_ec.toml
--record``. That first pass failed ``slack`` and ``clocks`` on one item each,
"nothing fails under the pending row ... remove the row": every other item
of both checks passed. aa8954a took the two rows out, and ``signoff run
signoff/manaus_ec.toml -j 6 --record`` ran again on the same build folder.
The ``own-checks`` of the first pass started after a commit (d65ab78) had
changed ``flow/eco_route.tcl``, an input of the clock ECO stage, so their
last check (``test-handoff-checks``) began to rebuild the clock ECO in that
folder; it was stopped before it wrote anything, and that check was not run
on run t6.

The recorded run (``runs/signoff.csv``): **SIGNOFF PASS**, 28 checks passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record.

- slack: setup +12.0 ps at SS (func), +204.5 ps at TT, +267.1 ps at FF;
  hold +5.2 ps at FF, +10.7 ps at TT, +16.3 ps at SS; shift mode setup
  +89.8 ps at SS. The worst setup path runs from ``notch0_state[4]``
  through three hold buffers of the tree stage (68 ps) to
  ``u_notch0.product_low[18]``; both worst paths are in
  ``runs/2026-12-21-ninth-run-paths.txt``.
- clocks: clock-pin slew 50.2 ps (was 64.2 ps), mean ``clk`` arrival
  278.2 ps at SS.
- power 62.3 mW, IR drop 1.98% (13.9 mV); DRC 0 (38,602 stock markers);
  router 0 violations; 71,368 placed cells, 54.9%; wire 418,909 um.
- rtl, equiv, lvs, gatesim, mutants (90% and 95%), coverage (lines 99.8%,
  branches 98.8%) pass as before.

Own checks of the first pass (``make own-checks``, on the same databases):
scan shift through the eight chains, the four-state start, flat timing and
the node's acceptance of the views (39 of 39) pass. Scan shift, the
four-state start, flat timing and the targets each failed on its bad case
first, and the node's acceptance failed on its broken copy of the views (4
of 39 items), as they must. The targets meet 15 of 16: the
skew over all flops is 29.5 ps at SS and misses at FF with 32.2 ps; the port
registers are within 13.1 ps (SS, mean 295.9 ps) and 7.9 ps (FF); SLVT
6.5% (4,665 of 71,368). The routed picture is ``runs/img/route-t6.png``.

Run t7: the timing ECO keeping the clock wires (tenth sign-off run)
-------------------------------------------------------------------

Run t7 is a copy of run t6's build up to the route database, built with
``make clock_eco eco`` at d65ab78 in a scratch clone (eight threads), then
``make signoff`` there at 65c968b (which changes only records and
``signoff/pending``). ``flow/eco_route.tcl`` is an input of the clock ECO
stage, so the clock ECO ran again: it made the same choices, stopped twice
on DRT-1231 like run t6, and its database measures the same (26.2 ps slow,
28.3 ps fast). The timing ECO made the same edits as in run t6 (6 hold
buffers out, 33 split buffers, 128 cells changed) and kept the clock wires
on 675 pins near them; 7,125 nets were routed again (7,306 in run t6), 0
violations.

Measured on the final database and the views' SPEF (targets script): skew
over all flops 26.1 ps at the slow corner and 28.3 ps at the fast corner,
both under 30 ps; port registers 13.4 ps (mean 295.7 ps) and 8.1 ps. Setup
+12.2 ps and hold +5.1 ps by the final stage's report.

The sign-off run of ``make signoff`` in the clone (``--record`` there; its
``runs/signoff.csv`` was not taken into the repository, which keeps the
ninth run's) failed ``electrical``: 6 pins at SS and TT and 7 at FF over the
320 ps slew limit, all scan enable pins (``SE``) of the clock gates
``u_rls.u_accumulator.u_stage_gate`` and its clones, worst 337.5 ps at FF.
``lock`` was not applicable in the clone, which has no locked limits folder
beside it. Every other check passed, slack and clocks among them: SIGNOFF
FAIL, 26 passed.

Its own checks (``make own-checks`` in the clone) all pass: scan shift,
four-state start, flat timing, the targets (16 of 16, the skew figures
above), the node's acceptance of the views (39 of 39) and the hand-off
checks; each failed on its bad case first, as it must. So run t7 meets every
own check and run t6 every sign-off check, and neither both.

The scan enable net of those gates (``net13486``, 63 pins, driven by a
BUFx24 buffer) has the same extracted capacitance in both runs (38.5 fF) and
the same total resistance (11.3 kohm), but its route differs between the two
runs (292 and 296 resistors): in run t7 its far pins sit behind 5.0 kohm of
wire against 3.8 kohm in run t6. A scratch STA (FF cells, functional SDC, the views' SPEF)
puts 147.8 ps on the worst ``SE`` pin in run t6 and 337.5 ps in run t7. So the net was already slow in run t6, and the
variation of one ECO reroute took it over the limit. That keeping the clock
wires changed which tracks this net could take is likely but was not
shown. The
timing ECO judges slew only before it routes, so it does not see this.

d65ab78 is therefore reverted on main (743d596), so that main's flow is again the one
that the ninth run signed off. The next steps are to let the timing ECO
check slew, setup and hold once more on the wires extracted after its own
routing (a second pass where they fail), and then to keep the clock wires
again; and to buffer the scan enable net of the accumulator's clock gates
so that it is not near the limit to begin with.
