Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
==================================================================

Release 2.0 re-implements release 1.2's function from a fresh synthesis and
recovers the hold buffers and the power at their cause (specification,
section "Release 2.0"). This record gives the measures taken first, the
decisions they led to, the margin derived for the hold repair, each
measure's before and after, and the runs of release 2.0.

Sources
-------

Commit ff00dd7 took the locked testbench (release 1.2's: the ECO's
testbench patch applied to release 1.1's), applied ECO 1's RTL and model
patches to ``rtl/`` and ``model/`` as they were, and retired the ECO level
(``eco/``, its sign-off configurations, make targets and CI step). On that
commit ``signoff run signoff/manaus_ec.toml --only lock,design,bench`` passed:
lock 3 of 3, design 14 of 14, bench 16 of 16, workload 48,240 cycles, switch
6 cycles, latency 7 cycles.

Measure first
-------------

The breakdowns were taken on release 1.2's routed database and its sign-off
run (run clean13, ECO level: ``signoff run`` folder ``eco1_full``) and on
release 1.1's (run clean13, base level, folder ``full``), by
``scripts/power_breakdown.py`` (the command's ``power/instances.tsv``,
``report.json`` and the final netlist) and ``scripts/hold_buffers.tcl`` (the
final and tree-stage databases). No new timing or power run was made for
them.

Power of release 1.2 by group (run clean13, ECO level; ``test=workload``,
mode ``func``, corner TT; 62.37 mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
   * - Clock network (tree buffers, clock gates, pads)
     - 741
     - 1.825
     - 2.230
     - 0.007
     - 4.061
   * - Registers
     - 6,039
     - 6.203
     - 1.072
     - 0.016
     - 7.291
   * - Hold buffers
     - 4,124
     - 0.306
     - 0.178
     - 0.004
     - 0.488
   * - Other combinational logic
     - 60,572
     - 8.295
     - 8.422
     - 0.100
     - 16.817
   * - Macros, from their Liberty views
     - 5
     - 16.546
     - 0.020
     - 0.644
     - 17.211
   * - Macros, the limits' fixed ``power.macro_mw`` (2 x 4.0 + 2 x 3.0 + 2.5)
     - 5
     - --
     - --
     - --
     - 16.500
   * - All (the command's ``power_mw``)
     -
     - 33.174
     - 11.922
     - 0.772
     - 62.368

The command's ``macro_power_mw`` (33.711 mW) is the macros' Liberty power
and the locked ``power.macro_mw`` together; its clock, sequential and
combinational figures equal the instance sums above. Release 1.1's table
(run clean13, base) differs by at most 0.03 mW in any group (62.33 mW in
all). Leakage is 0.77 mW in all, so a flavour swap cannot move the power by
the 3.1 mW sought, as the plan expected.

By unit, the largest are the accumulator of the least-squares engine
(6.1 mW, 5.1 of it in its gates), the delay-line register file (5.7 mW),
the two echo sample lanes (3.8 and 3.5 mW), the clock network (3.7 mW),
the two capture buffers (3.1 and 3.0 mW) and the two context RAMs (2.9 mW
each); the two RAMs' and the buffers' power is almost all their Liberty
clock-pin energy.

The macros' views charge the access energy on every clock edge, whatever
the chip enable. The workload's activity (the command's
``activity/activity.tcl``) gives:

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty power
     - Clock
     - Chip enable high
     - Write enable high
   * - ``u_context.u_ram_a``, ``u_ram_b`` (fakeram7_64x256)
     - 2.884 mW each
     - every cycle
     - 1.31% of the time
     - 0.53%
   * - ``u_rls.u_buffer0``, ``u_buffer1`` (fakeram_256x64)
     - 2.901, 2.895 mW
     - every cycle
     - 47.8%, 45.7%
     - 17.4%, 16.8%
   * - ``u_delay.u_ram`` (fakeregfile_128x64)
     - 5.647 mW
     - both clocks every cycle
     - read 99.8%
     - write 100%

Hold buffers by path class (scan links are shift-mode paths; the other
classes are functional-mode paths; a buffer is classed by the loads at the
end of its chain of hold buffers, through other gates to the first
register, clock gate, macro or output port):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, tree stage
     - Release 1.1, final
     - Release 1.2, final
   * - Scan link (Q to SI), shift
     - 2,459
     - 2,473
     - 2,473
   * - Functional register path
     - 122
     - 122
     - 122
   * - Macro pin
     - 1,000
     - 1,010
     - 1,013
   * - Port
     - 57
     - 59
     - 59
   * - Mixed: scan link with functional or macro loads
     - 340
     - 336
     - 336
   * - Mixed: functional register path and macro pin
     - 105
     - 121
     - 121
   * - Total
     - 4,083
     - 4,121
     - 4,124

Every hold buffer of both releases is a BUFx2_ASAP7_75t_L. 4,083 of
release 1.1's 4,121 were already there at the tree stage, and 2,809 (68%)
sit on scan links or on a tree whose nearest loads are scan links. Release
1.1's worst setup path (``notch0_state[4]`` to ``u_notch0.product_low[18]``,
+12.2 ps at SS, from the command's own report of run clean11's database as
rebuilt in run clean13) runs through three of them (hold12401, hold12402,
hold9237, 68.0 ps): the shared trunk of a hold-buffer tree on the start
flop's output whose nearest load is a scan link.

Decisions
---------

- The macros' clocks: the context RAMs are enabled in 1.3% of cycles and
  the capture buffers in under half, while each edge costs the access
  energy. A clock gate on each of the four single-port SRAMs, with the chip
  enable as its enable, removes the edges on which the macro does nothing:
  by the activity above, about 5.7 mW on the context RAMs and 3.0 mW on the
  buffers, if the enables stay as they are. This is an RTL change for
  power; its reason is the table above. The register file is enabled in
  every cycle and keeps its clock. The gain rests on the views charging
  every edge; a memory whose view charged only enabled edges would gain
  only its clock pin's load.
- Flops with a load enable and no clock gate: synthesis of release 2.0's RTL
  maps 741 of them (478 plain, 263 with a synchronous reset), against
  7.29 mW for all 6,039 registers, that is about 1.2 uW a register with its
  clock pin. Gating all 741 could save at most about 0.5 mW even if they
  were never enabled, less the gates' own power, so no run was given to
  this measure.
- Oversized leaf buffers: the clock network takes 4.06 mW. The tree stage
  now balances the leaves by the clock ECO's own edits (below), which size
  a late leaf up and an early one down or pad it, so the leaf sizes are
  judged on that run's clock power, not by a separate measure.
- Hold buffers take 0.49 mW, so they are recovered for area and setup, not
  for power. The scan links are the largest class and the cause of the
  buffers on release 1.1's worst setup path: the scan order after the tree
  (measure 3) is given a run first, with the tree balance (measure 1) and
  the margin and guard of the hold repair (measure 2).

Runs of this record
-------------------

All runs used ``THREADS=8`` unless a row says otherwise, with the build
folder and home folder empty at the start. Trial runs that reached a stage
and stopped are named here so that their figures can be traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and flow
     - What it was for
   * - r20a
     - ff00dd7 (release 1.1's flow on release 2.0's RTL, before the SRAM
       clock gates); ``make final``, stopped in the clock ECO
     - release 2.0's first routed run: the routing margin of the hold
       repair (P2), and the tree stage before the measures
   * - r20b
     - the measures of 17e57f2 before its last two changes (leaf balance
       without larger parents, hold margin 15 ps), four threads; ``make
       cts``
     - the tree stage with the balance, the scan order and the setup guard
   * - r20c
     - 17e57f2 (balance with larger parents, scan order, 8 ps margin at the
       tree stage, 10 ps at global route); ``make signoff`` stopped in the
       clock ECO on a pad name taken by the tree stage; continued with
       ``make -o build/manaus_ec/route.odb final`` after b0dae77's fix to
       the pad names in ``flow/clock_balance.tcl``
     - the measures through routing and both ECOs
   * - r20t
     - scratch tree stages on r20b's placed database (equal to r20c's: the
       same 594 hold endpoints and 1,072 buffers with the same flow), four
       threads
     - trials of an SRAM clock lead
   * - r20d
     - b0dae77 (r20c's flow with the pad names fixed and 8 ps at global
       route); ``make signoff``, cut off in the hand-off stage when the
       machine was shut down; its build folder was lost with the machine
     - the measures through sign-off, without SRAM clock taps
   * - r20e
     - 63d842c (r20d's flow with the SRAM clock taps); ``make signoff``,
       cut off in the clock ECO with the machine; build folder lost
     - the SRAM clock taps through sign-off
   * - r21a
     - bc76479 (r20e's flow; the timing ECO's second pass repairs setup up
       to +12.2 ps); ``make signoff``, which stopped in the timing ECO's
       second pass; that pass was run again with ba1b0d4's
       ``flow/eco.tcl`` on the first pass's database in the same build, and
       ``make signoff`` went on from there
     - release 2.0 candidate with the SRAM clock taps
   * - r21b
     - 8c5f8cb, a branch off bc76479 with the taps switched off
       (``macro_clock_taps 0``), ``THREADS=7``; ``make signoff``, stopped
       and resumed in the timing ECO's second pass as r21a
     - release 2.0 candidate without the taps, run beside r21a
   * - r22a
     - bbac5f2, checked out at a9fe3a0 before its tree stage ended (the two
       differ in comments of ``flow/vt_swap.tcl`` and the plan, read by no
       stage before the timing ECO); ``make signoff``, which stopped in
       the hand-off SDC check; then at 29fd75c (a9fe3a0 with 87f612a's
       final stage, a branch) ``make signoff`` again in the same build,
       from the final stage on
     - r21a's three sign-off misses at their causes
   * - r22b
     - 87f612a (main): r22a's build folder copied after its detailed
       route, whose stages read the same inputs at 87f612a; ``make
       signoff`` at 08c6eea, ``THREADS=6``, from the clock ECO on, which
       stopped in the hand-off SDC check as r22a did; then ``make
       signoff`` at 87f612a in the same build, from the final stage on
     - r22a's flow with the clock ECO's trunk leaves
   * - r23
     - 87f612a, a clean clone, ``make signoff``, eight threads, empty
       build folder
     - one clean ``make signoff`` of release 2.0's flow

Routing margin of the hold repair (P2)
--------------------------------------

``scripts/hold_slacks.tcl`` wrote the hold slack of every register endpoint
at FF in each mode, with the sign-off's constraints of that mode, from run
r20a's tree-stage database on estimated wires and from its routed database
on the wires extracted for the clock ECO, before the clock ECO and the
timing ECO changed anything. ``scripts/hold_margin.py`` paired the
endpoints:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints under 20 ps at the tree stage
     - Mean loss
     - Std dev
     - 90th percentile
     - 99th percentile
     - Worst
     - Worst slack, tree stage
     - Worst slack, extracted route
   * - ``func``
     - 2,856
     - -0.9 ps
     - 3.9 ps
     - 1.9 ps
     - 8.1 ps
     - 13.4 ps
     - +12.2 ps
     - +2.8 ps
   * - ``shift``
     - 1,306
     - +0.2 ps
     - 2.0 ps
     - 1.9 ps
     - 5.4 ps
     - 13.4 ps
     - +14.1 ps
     - +2.8 ps

Over the endpoints under 30 ps the 99th percentiles were 8.4 and 6.7 ps.
The same comparison on release 1.1's databases (run clean13's tree stage
against its extracted route) gave 6.0 and 5.6 ps at the 99th percentile.
Release 2.0's hold repair at the tree stage and at global route therefore
takes a margin of 8 ps above the sign-off's 8 ps uncertainty, instead of
15 and 10 ps: the 1% of endpoints that routing costs more are left to the
timing ECO's repair on extracted wires (5 ps margin), which also repairs what
the clock ECO's touch-up moves.

Tree stage (measures 1 to 3)
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - r20a (release 1.1's flow)
     - r20b
     - r20c
   * - Leaf balance: register spread at SS (estimate shifted to the extracted
       mean)
     - --
     - 44.8 ps after three rounds
     - 23.3 ps after three rounds
   * - Scan links within one clock leaf
     - --
     - 1,885 of 6,031 before the order, 5,277 after
     - the same
   * - Scan chain wire (Manhattan between consecutive flops)
     - --
     - 18.6 mm before, 15.2 mm after
     - the same
   * - Hold buffers
     - 3,716
     - 1,882
     - 1,072
   * - of them on scan links (with mixed rows whose loads include one)
     - 2,579
     - 496
     - 177
   * - on macro pins only
     - 764
     - 1,075
     - 709
   * - Hold buffers under the setup guard
     - not guarded
     - 0 under 20 ps
     - 0 under 20 ps
   * - Setup WNS at SS (estimate)
     - +18.9 ps
     - +17.4 ps
     - +19.8 ps
   * - Cells
     - 71,005
     - 69,055
     - 68,261

Run r20b's leaves left outside the window were the echo replica clock gates
and a notch gate clone on the gate tree, already at ICGx5 in SLVT, whose
parents could take only their SLVT flavour. Letting a parent of late leaves
take BUFx10, BUFx12 or BUFx16f or its grandparent's net at the tree stage,
where the estimate sees its input load, brought the spread from 44.8 to
23.3 ps (run r20c).

Run r20c's global route, with a hold margin of 10 ps, put in 366 more hold
buffers (1,438 in all, 907 on macro pins only), all for endpoints between
the tree stage's 8 ps and its own 10 ps; b0dae77 gives global route the same
8 ps margin. After detailed route, the extracted arrival of run r20c's
5,957 ``clk`` registers spread over 34.6 ps (286.1 to 320.7 ps at SS), against
77.1 ps in release 1.1 (run clean13) before its clock ECO.

Run r20c's clock ECO brought the extracted spread to 29.3 ps as predicted
(its third round), and its timing ECO's first pass then read, on the wires
extracted after the clock ECO, setup +10.3 ps and hold +1.4 ps (the flow's
repair constraints, both corners) before any repair. It found 7 hold
endpoints under its 5 ps margin and put in 7 hold buffers, none with less
than 12.2 ps of setup at its output, for 1,445 in all. Run r20c was stopped
there, since run r20d repeats its flow with the global-route margin fixed.

SRAM clock lead
---------------

The SRAMs need 50 ps of hold on every input at every corner (their views'
constraint), and after the scan order most hold buffers sit on paths into
macro pins, while the macros' inputs had 57 ps or more of setup at SS in run
r20b and their read paths 185 ps or more. Clocking the macros ahead of the
registers was tried at the tree stage on run r20b's placed database:

- Moving each macro's clock driver onto the tree net up to four levels
  above its own, aimed at the registers' mean less 30 ps (run r20t, first
  trial): 648 hold buffers (239 on macro pins), but the register spread at
  SS went from 39.9 to 98.7 ps, because each driver stands by its macro and
  the higher trunk net gained a long branch that slowed its other loads.
- The same with a guard that no register's arrival moves by more than 1 ps,
  over the driver's own net, the nearest register leaf's input net and that
  leaf's parent's net (run r20t, second and third trials): no candidate was
  kept (the registers moved by 1.5 to 16 ps), so the result equalled run
  r20c's tree stage.

Neither was adopted (b0dae77). A third form keeps the trunk nets short:
each macro's clock driver gets a BUFx8 tap of its own on a tree net one to
three levels above its own, placed at that net's driver, so that the net
gains only a short branch, at the level whose arrival at the macro's clock
pins at SS comes nearest to the registers' mean less 30 ps (63d842c). A tap
moved the registers on its net by 2.6 to 5.5 ps in run r20t's trial, so the
taps are put in before the leaf balance, which takes that up. In run r20e,
a clean ``make signoff`` of 63d842c, the taps put the context RAMs at 268.1
and 280.5 ps, the capture buffers at 283.5 and 290.5 ps and the register
file at 299.4 ps (target 289.8 ps), and the tree stage then gave:

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - r20d (b0dae77, no taps)
     - r20e (63d842c, taps)
   * - Register spread at SS after the balance (shifted estimate)
     - 23.3 ps
     - 28.5 ps
   * - Hold buffers
     - 1,072
     - 368
   * - on macro pins only
     - 709
     - 89
   * - on scan links (with mixed rows whose loads include one)
     - 177
     - 169
   * - Setup WNS at SS (estimate)
     - +19.8 ps
     - +19.4 ps
   * - Cells
     - 68,261
     - 67,550

Runs r20d and r20e
------------------

Both runs were cut off when their machine was shut down, and their build
folders went with it; the figures below are the ones that their logs showed
while they ran, and no sign-off run was made on either. Run r20d (no taps)
put 1,072 hold buffers in at the tree stage and 236 at global route. Its
clock ECO predicted an extracted register spread of 29.9 ps, from 35.8 ps.
Its timing ECO's first pass read setup +3.1 ps before its repairs and, on its
own routing extracted, setup +11.0 ps and hold +4.5 ps; the second pass found
nothing below 0 and kept that database, whose hold buffers numbered 1,319,
none under the 15 ps guard. Setup at +11.0 ps on the ECO's extracted wires is
below the release's +12.2 ps target, so the second pass now repairs setup up
to the target (bc76479). Run r20e (taps) reached its clock ECO with the tree
stage in the table above.

Runs r21a and r21b
------------------

Both are clean ``make signoff`` runs of bc76479, r21a with the SRAM clock
taps and r21b without. Their stages up to the timing ECO's first pass
repeated runs r20e and r20d, stage by stage where both logs show the
figures (taps, tree-stage hold buffers, global-route hold buffers):

.. list-table::
   :header-rows: 1

   * - Figure (``make.log`` of each run)
     - r21a (taps)
     - r21b (no taps)
   * - Hold buffers at the tree stage
     - 368
     - 1,072
   * - Hold buffers at global route
     - 58
     - 236
   * - Setup WNS at global route (estimate)
     - -8.7 ps
     - --
   * - Register spread at SS, extracted, before the clock ECO
     - 42.4 ps (284.3 to 326.7 ps)
     - --
   * - Register spread predicted by the clock ECO
     - 26.8 ps (286.2 to 313.0 ps, mean 299.2 ps)
     - 29.9 ps (286.7 to 316.6 ps, mean 299.0 ps)
   * - Port registers predicted by the clock ECO
     - 289.9 to 302.4 ps, mean 296.1 ps
     - 289.1 to 302.9 ps, mean 296.5 ps
   * - Timing ECO, first pass, on extracted wires before its repairs
     - setup -4.0 ps, hold -2.7 ps
     - setup +2.5 ps, hold +0.3 ps
   * - Hold buffers after the first pass
     - 445 (19 added)
     - 1,316
   * - First pass's own routing, extracted
     - setup +8.9 ps, hold +5.7 ps
     - setup +12.0 ps, hold +4.4 ps

r21a's clock ECO changed 165 leaves' flavour and resized 80 cells; its
incremental route met a pin without access on the first two attempts and
routed clean on the third. The router left 0 violations after detailed route and after each
ECO.

The timing ECO's second pass now repairs setup below +12.2 ps (bc76479), so
on both runs it looked for long nets on near-failing paths, which the second
pass had never done before, and split them with buffers named as the first
pass names its own (``eco_split_N``). Those names were taken on the first
pass's database, ``odb::dbInst_create`` returned NULL and both runs stopped
(``invalid command name "NULL"``). A first reading took the NULL for a net
without a database object and guarded that (cc76451); the second pass
stopped the same way, and the guard was reverted (053df69). ba1b0d4 names
each pass's buffers by its own tag and stops on a taken name. The first
pass's names are unchanged, so its database stands; in each run the
stage's input stamp was rewritten and the second pass run again on the
first pass's database, and ``make signoff`` went on from there. Neither run
is therefore one clean ``make signoff`` of one commit: release 2.0 needs a
clean run of the commit that is named as the release.

r21a's second pass read setup +8.9 ps, split 3 nets with 9 buffers, kept
445 hold buffers (none with less than 12.2 ps of setup at its output) and
routed 1,833 nets again.

Run r21a's sign-off run
-----------------------

``signoff run signoff/manaus_ec.toml --record`` on run r21a's final
database (the command's lines, ``make3.log`` of the run):

::

  FAIL  electrical   7 of 13 items passed, 503 s
        fail slew/func/SS: 4 pins over; worst u_context.u_ram_a.u_clock_gate/SE 10.26 ns (at most 0.32), u_context.u_ram_b.u_clock_gate/SE 7.415 ns (at most 0.32)
        (the same four pins in every mode and corner)
  FAIL  slack        34 of 36 items passed, 510 s
        fail hold/func/FF: -0.000247 ns (at least 0), rx_valid to rx_pin_valid$_SDFF_PN0_/D; 1 of 12860 endpoints miss, by 0.000247 ns in all
        fail hold/shift/FF: -0.000247 ns (at least 0), rx_valid to rx_pin_valid$_SDFF_PN0_/D; 1 of 12319 endpoints miss, by 0.000247 ns in all
  FAIL  goals        7 of 9 items passed, 0 s
        fail setup_slack_ns: 0.006966 (at least 0.0122)
        fail hold_slack_ns: -0.000247 (at least 0)
  SIGNOFF FAIL manaus_ec (not signed off): 25 passed; failed: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against release 1.1's (run clean11) and release 1.2's (run
clean13, ECO level), from the command's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - r21a
   * - ``power_mw`` (workload, TT)
     - 62.33
     - 62.37
     - 54.97
   * - ``macro_power_mw``
     - --
     - 33.71
     - 25.34
   * - ``clock_power_mw``
     - --
     - 4.06
     - 5.38
   * - ``cell_area_um2``
     - 9,348.59
     - 9,364.76
     - 9,125.84
   * - Setup slack at SS / TT / FF (``func``)
     - +12.2 / +204.6 / +267.3 ps
     - +20.4 / +204.7 / +268.3 ps
     - +7.0 / +218.7 / +278.3 ps
   * - Hold slack at FF / TT / SS (``func``)
     - +5.1 / +10.0 / +14.6 ps
     - +5.2 / +9.9 / +15.5 ps
     - -0.25 / +8.8 / +18.7 ps
   * - Sign-off's clock skew / port skew
     - 26.4 ps / --
     - 26.6 ps / --
     - 46.1 ps / 11.3 ps
   * - Clock-pin slew at TT
     - 48.9 ps
     - 48.9 ps
     - 52.1 ps
   * - IR drop
     - 1.98%
     - 1.98%
     - 1.98%
   * - DRC violations
     - 0
     - 0
     - 0

Power fell 7.4 mW against the 3.1 mW sought, 8.4 mW of it in the macros,
as the breakdown predicted for the SRAM clock gates; the clock network
rose by 1.3 mW (the gates, the taps and the balance's edits; not split
further in this run). Area fell by 223 um2. The command's clock skew of
46.1 ps was first put down here to the SRAMs, which the taps clock up to
about 50 ps ahead of the registers on purpose; run r22b (below) shows the
cause: two registers on trunk buffers that the clock ECO did not balance,
the same cause as the own targets script's 50.0 ps at SS and 31.4 ps at FF
(below). With them balanced, r22b's command reads 26.0 ps. Three misses remain, each with its cause read from the
reports:

- Setup +7.0 ps at SS against the +12.2 ps goal. The worst path ends at the
  enable of the notch unit's clock gate ``u_notch1.g_gate[0].u_gate``
  (from ``u_rls.held_field_q``, 31 cells, no hold buffer on it); the gate
  is clocked 247 ps after the source at SS, against the registers' mean
  of about 299 ps, since a gate stands ahead of its registers. The tree stage had put this
  gate's enable at -80 ps and aimed it at the top of the window; the
  timing ECO's repairs, judged by placement estimates, did not reach the
  target on the extracted wires (+8.9 ps before the second pass, +7.0 ps
  after it). The excerpt is in ``runs/2026-12-22-r21a-paths.txt``.
- Hold -0.25 ps at FF on ``rx_valid`` to ``rx_pin_valid``, an input port
  path in both modes: the timing ECO repairs hold to a 5 ps margin on its
  estimate, and this endpoint came out 0.25 ps under 0 on the sign-off's
  extraction.
- Slew of 7.4 to 10.3 ns on the ``SE`` pins of the four SRAM clock gates,
  tied low in the RTL: the flow leaves their tie net as synthesis gives it,
  and the command reads it far over the 320 ps limit. A tie cell beside
  each gate, or ``SE`` driven as the register clock gates' is, is the fix
  that the next run needs; it was not made in this session.

The four-state start check failed too: it still expected release 1.1's
``ID`` 0x4D454301 and read release 2.0's 0x4D454302. 223da40 makes
0x4D454302 its default, and the corrected check passed on main's RTL
(400 cycles, 392 residuals, ``scripts/xsim.py`` run by hand).

``--record`` wrote run r21a's figures into ``runs/signoff.csv`` over
release 1.1's (run clean11's); release 1.1's and release 1.2's figures stay
in the tables above and in the README.

Run r21a's own checks
---------------------

``make own-checks`` on run r21a's build (``make3.log``): scan shift
simulation PASS; four-state start FAIL (release 1.1's ``ID`` expected, fixed
above); flat timing of the freeze and load enables ran; targets 15 of 17
met: hold buffers in the final database 445 (196 on scan links, 94 on macro
pins, 54 on ports and 101 in the other classes; at most 1,500),
port registers' insertion 296.7 ps mean at SS, port registers' skew 13.0 ps
at SS and 12.5 ps at FF, and missed: skew over all flops 50.0 ps at SS and
31.4 ps at FF (limit 30 ps). The flow's own final report reads the same
50.0 ps over 11,908 register pins at SS, from 265.3 to 315.3 ps, while the
clock ECO predicted 286.2 to 313.0 ps over the 5,957 ``clk`` registers; the
early end lies near the SRAM taps' arrivals (268.1 ps for the first context
RAM), so the measure appears to take in pins that the taps clock early.
Which pins set the early end was not read in this session, so the miss
stands as measured (run r22b, below, found the cause: two registers on
trunk buffers). The LEF pin comparison passed (190 pins, equal to
release 1.1's). This record first gave the node's acceptance of the views
as 4 of 39 items failed: ``views.pin_edges`` (``rx_data[5]`` on M5 north),
``timing.fast.hold`` (+4.8 ps at ``rx_valid``), ``arcs.fast.hold`` and
``arcs.slow.clock_to_output`` (+39.4 ps at ``res_data[4]``). That reading
is withdrawn: those four items are the ones that the acceptance's failing
case must fail (its broken views move ``rx_data[5]`` to the north edge,
raise one port's hold in the fast view and make ``clk`` to
``res_data[4]`` 40 ps slower), and in runs r22a and r22b the log shows the
same four from that case after the real run's ``check-abstract: PASS, 0 of
39 items failed``. Run r21a's own result line was not read, and its build
folder was gone when the next session began, so its acceptance result is
not on record. Each bad case of the own checks failed as it must.

Runs r22a and r22b
------------------

Run r21a's three sign-off misses and its skew miss, each at its cause, all
in one run (r22a), and the clock ECO's trunk leaves in a second run (r22b)
made from r22a's routed database:

- bbac5f2, ``flow/place.tcl``: each clock gate whose ``SE`` is tied low gets
  a tie cell of its own, placed beside it before the repairs. Synthesis maps
  every constant to one tie cell (``hilomap -singleton``), whose net crosses
  the block to the SRAMs' pins; the four SRAM clock gates' ``SE`` pins were
  on that net (r21a: 7.4 to 10.3 ns of slew). The log line: ``place: 4
  clock gates with SE tied low given a tie cell of their own``.
- bbac5f2, ``flow/setup.tcl`` and ``flow/settings.tcl``: every hold repair
  (tree stage, global route, timing ECO) gives the core's data inputs 10 ps
  of hold margin over its own, by an input delay of -10 ps at ``-min`` in the
  repair constraints alone (r21a: ``rx_valid`` -0.25 ps at sign-off; the
  node's acceptance asks the OCV share of hold, 9.6 ps, at the ports). The
  tree stage put 420 hold buffers in (r21a: 368), global route 52.
- bbac5f2, ``flow/vt_swap.tcl``: after the timing ECO's second pass, whose
  own routing is extracted, LVT logic cells on paths below +15.2 ps take
  their SLVT twins (plan, section "Clock insertion and skew"). r21a's worst
  path, into the enable of ``u_notch1.g_gate[0].u_gate``, was +8.9 ps
  before the second pass and +7.0 ps at sign-off.
- 08c6eea, ``flow/clock_eco.tcl``: registers on a clock net that also
  drives clock buffers get a leaf buffer of their own ahead of the
  balance. On r22a's tree two registers hang on trunk buffers
  (``notch1_estimate0[2]`` on ``clkbuf_5_1__f_clk_regs`` and
  ``u_rls.u_capture.write_count_q[5]`` on ``clkbuf_5_31__f_clk_regs``); no
  leaf drives them, so the clock ECO balanced 5,957 of the 5,959
  registers and left these two at the early end.
- 87f612a, ``flow/final.tcl``: a net that carries an instance's name is
  renamed. Each new tie net had its tie cell's name, and the hand-off SDC
  check's SPEF reader took the net's nodes (``name:N``) for pins of that
  cell and warned on each (``Warning 1652 ... pin
  u_rls.u_buffer0.u_clock_gate_se_tie:12 not found``); both runs stopped
  there (``handoff: the standalone func SDC reads with messages``) and
  went on from the final stage after the fix.

How each run was made is in the table "Runs of this record" above. r22b's
stages up to detailed route are r22a's (eight threads), copied; from the
clock ECO on it ran at ``THREADS=6``. Each stage read the same inputs as
at 87f612a (the stamps compare content), but r22b is not one clean ``make
signoff``: run r23 is that run.

The ECOs' lines (``make.log`` of each run):

::

  r22a  clock_eco: predicted after leaf round 3: 5957 registers 286.1 to 313.5 ps (spread 27.4, mean 298.9)
        eco: on the extracted wires setup 7.3 ps, hold -1.4 ps, 233 pins near the slew or capacitance limit
        eco_pass2: on the extracted wires setup 16.9 ps, hold 5.7 ps, 180 pins near the slew or capacitance limit
        vt_swap: on the extracted wires setup 17.8 ps, hold 5.7 ps; goal 15.2 ps
        vt_swap: 0 cells swapped to SLVT, 0 undone for hold; setup 17.8 -> 17.8 ps, hold 5.7 -> 5.7 ps on the extracted wires
  r22b  clock_eco: 1 registers on trunk net clknet_5_1__leaf_clk_regs hung on leaf buffer clknet_5_1__leaf_clk_regs_trunk_leaf
        clock_eco: 1 registers on trunk net clknet_5_31__leaf_clk_regs hung on leaf buffer clknet_5_31__leaf_clk_regs_trunk_leaf
        clock_eco: predicted after leaf round 3: 5959 registers 286.1 to 313.5 ps (spread 27.4, mean 298.9)
        eco: on the extracted wires setup 6.9 ps, hold -2.1 ps, 249 pins near the slew or capacitance limit
        eco_pass2: on the extracted wires setup 15.1 ps, hold 5.5 ps, 176 pins near the slew or capacitance limit
        vt_swap: on the extracted wires setup 12.3 ps, hold 5.5 ps; goal 15.2 ps
        vt_swap: round 1, 4 paths under 15.2 ps (worst 12.3 ps): 17 cells swapped, 0 undone for hold; now setup 16.4 ps, hold 5.5 ps

In r22b the second pass repaired slew near its limit and routed 137 nets
again, and its own extracted routing read +12.3 ps, 2.8 ps under the
second pass's figure; the swap of 17 cells took it to +16.4 ps, the figure
that sign-off then read. In r22a the second pass's routing came out
+17.8 ps and nothing was swapped.

Both sign-off runs (``signoff run signoff/manaus_ec.toml --record``, from
``make signoff``) gave **SIGNOFF PASS** with 28 checks; not applicable:
frozen, antenna, rebuilt, levels, faults, record. Their figures from the
command's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21a
     - r22a
     - r22b
   * - ``power_mw`` (workload, TT)
     - 54.97
     - 55.04
     - 55.04
   * - ``macro_power_mw`` / ``clock_power_mw``
     - 25.34 / 5.38
     - 25.34 / 5.43
     - 25.34 / 5.43
   * - ``cell_area_um2``
     - 9,125.84
     - 9,131.72
     - 9,131.85
   * - Setup at SS / TT / FF (``func``)
     - +7.0 / +218.7 / +278.3 ps
     - +17.8 / +219.5 / +279.4 ps
     - +16.4 / +219.2 / +278.9 ps
   * - Hold at FF / TT / SS (``func``; ``shift`` the same at FF)
     - -0.25 / +8.8 / +18.7 ps
     - +5.7 / +13.1 / +22.8 ps
     - +5.5 / +12.1 / +21.2 ps
   * - Sign-off's clock skew / port skew
     - 46.1 / 11.3 ps
     - 44.0 / 11.5 ps
     - 26.0 / 12.1 ps
   * - Clock-pin slew at TT
     - 52.1 ps
     - 51.8 ps
     - 51.1 ps
   * - IR drop / DRC violations (stock markers)
     - 1.98% / 0
     - 1.98% / 0 (38,841)
     - 1.98% / 0 (38,728)
   * - Placed cells
     - 67,760
     - 67,821
     - 67,824

Own checks (``make own-checks`` within ``make signoff``): in both runs
every bad case failed as it must, and the scan shift simulation, the
four-state start, the flat timing of the freeze and load enables, the
node's acceptance of the views (``check-abstract: PASS, 0 of 39 items
failed``), the hand-off views' own checks and the LEF pin comparison (190
pins, equal to release 1.1's) passed. The targets script:

.. list-table::
   :header-rows: 1

   * - Target
     - r22a
     - r22b
   * - Skew over all flops, SS / FF (30 ps)
     - 48.3 / 33.0 ps (missed; 264.7 to 313.0 ps at SS)
     - 28.7 / 26.0 ps (285.8 to 314.5 ps at SS)
   * - Port registers: skew SS / FF, mean insertion at SS
     - 12.5 / 13.5 ps, 296.7 ps
     - 12.5 / 12.9 ps, 296.4 ps
   * - Hold buffers in the final database (1,500)
     - 486
     - 487 (scan link 186, functional register path 97, macro pin 92,
       port 66, mixed 46)
   * - SLVT share (35%)
     - 8.0%
     - 8.0% (5,415 of 67,824)
   * - Bench: switch, latency, workload, throughput
     - 6, 7, 48,240 cycles, 2.0
     - 6, 7, 48,240 cycles, 2.0
   * - Targets met
     - 15 of 17
     - 17 of 17

r22b meets every goal of the plan's section "Release 2.0" and every own
target. Its worst setup path at SS runs from ``u_apb.command_register[0]``
to ``notch1_state[41]`` (+16.4 ps); its worst hold path at FF, in both
modes, from ``u_delay.pin_data[12]`` to the delay line's SRAM (+5.5 ps).
The excerpts are in ``runs/2026-12-22-r22b-paths.txt``, and its routed
picture is ``runs/img/route-r22b.png``. ``--record`` wrote r22b's figures
into ``runs/signoff.csv``.

Release 2.0's release run
-------------------------

``signoff run signoff/manaus_ec.toml --release -j 6 --out
build/signoff/release`` at 5eaeab5 (87f612a with the records of runs r22a
and r22b), on run r22b's build folder:

::

  PASS  slack        36 of 36 items passed, 524 s
  PASS  electrical   13 of 13 items passed, 524 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS manaus_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5eaeab5 is named release 2.0. r22b's build was made in three ``make``
invocations over two build folders (table "Runs of this record"); the
clean ``make signoff`` from one checkout is run r23, below. ``.ci/run``
passed on a clean clone of 5eaeab5 with an empty home folder (474 s).

Run r23: clean rebuild
----------------------

``make signoff`` (eight threads) on a clean clone of 87f612a, whose flow
and sources equal release 2.0's commit 5eaeab5, with an empty build
folder, in one invocation.

- The DEF written from r23's tree-stage database and from its routed
  database, less the date line, equal r22a's (md5
  ``2e8a0890...`` and ``fbe95a15...``), so r22b's copied stages are what a
  clean run at eight threads makes.
- The clock ECO, the timing ECO's two passes and the flavour swap gave the
  same lines as r22b's at six threads (first pass setup 6.9 ps and hold
  -2.1 ps, second pass 15.1 ps and 5.5 ps, swap of 17 cells from +12.3 to
  +16.4 ps), and the final DEF, less its date line, equals r22b's (md5
  ``9cc60bb8...``).
- ``signoff run signoff/manaus_ec.toml --record``: ``SIGNOFF PASS
  manaus_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record``. Every figure of its ``report.json`` equals r22b's but
  the RTL simulation's run time (3.1 s against 4.3 s), and the
  ``runs/signoff.csv`` that it wrote equals the committed one.
- ``make own-checks``: every bad case failed as it must; scan shift
  simulation, four-state start, flat timing of the freeze and load enables,
  targets 17 of 17 (skew over all flops 28.7 ps at SS and 26.0 ps at FF, 487
  hold buffers), ``check-abstract: PASS, 0 of 39 items failed``, the hand-off
  views' own checks and the LEF pin comparison (190 pins, equal to release
  1.1's) passed; no own check failed.

Release 2.0 is thereby rebuilt from one clean ``make signoff`` of its flow
with SIGNOFF PASS and every own check passing, equal to the build that its
release run judged.
