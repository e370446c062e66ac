ECO 1: residual saturation count
================================

Release 1.2 adds the core register ``SATURATED`` (0x058) and raises the
``ID`` version to 2. It is built as a functional ECO on the final database of
release 1.1, so that release 1.1's layout, clock tree and sign-off stand
except where the change needs new cells. The RTL, model and testbench
changes are the patches in ``eco/``, which ``make eco-sources`` applies to a
copy under ``build/eco1/src``. The patched RTL goes through the base's
unchanged synthesis script, and its netlist is the ECO's ``files.synth``.
The stages are ``make eco-cones``, ``eco-scan``, ``eco-repair``,
``eco-timing`` and ``eco-final``, then ``eco-handoff``; ``make eco-signoff``
runs them with the sign-off command and the own checks.

Run eco12
---------

Run eco12 is a clean clone of main whose build folder is a copy of run
clean11's, the clean build of release 1.1 (the twelfth sign-off run). Every
stamp of the base's stages matched, so ``make`` rebuilt nothing of the base
there. ``make eco-signoff`` at eight threads then built the ECO from the
patches onward. Run clean12, a clean build of the base from an empty
folder in the same session, gave the same final DEF as run clean11 (below),
so the ECO's start is the database that ``make`` builds today.

Cones copied
------------

``eco/eco_cones.py`` compares the patched netlist with the netlist of the
start database by function. Both are simulated over 4,096 patterns on the
same values of the registers (by name), ports and macro outputs, half of
them with few bits set or cleared in each bus, so that a decoded address
shows. An endpoint whose values differ has changed, and its cone is copied
back to the first nets whose values some start net carries. ABC's ``&cec``
then proves every kept endpoint and every reused net equal; a pair that it
disproves is copied or marked changed, and the plan is made again. Run eco12
took 24 rounds: four endpoints that simulation had not told apart
(``pready``, ``pslverr``, ``u_apb.apb_busy``, ``u_apb.apb_request``, all
through the decode of 0x058) and 19 reused nets were disproved, and the last
round proved 6,930 kept endpoints and 165 reused nets.

.. list-table::
   :header-rows: 1

   * - Register or output
     - Kind
     - Bits
     - Cells copied for it
   * - ``u_apb.core_read_data`` (read select)
     - changed
     - 16 (bits 15:0)
     - 201
   * - ``saturated_count``
     - new
     - 16
     - 58
   * - ``prdata`` (``ID``)
     - changed
     - 2 (bits 1:0)
     - 15
   * - ``u_apb.apb_register``
     - changed
     - 2
     - 11
   * - ``u_residual.clip_flag``
     - new
     - 2
     - 5
   * - ``pslverr``
     - changed
     - 1
     - 3
   * - ``u_apb.apb_request``
     - changed
     - 1
     - 2
   * - ``u_apb.apb_busy``
     - changed
     - 1
     - 1
   * - ``pready``
     - changed
     - 1
     - 0
   * - Total
     - 18 new flops, 24 changed endpoints
     -
     - 296 gates and 18 flops

A cell copied for one register is counted under the first register that
needs it. Synthesis buffers are not copied. The clip flags take 5 gates
because they read the capture registers' outputs, so the residual adder is
not copied (design review E3). The sweep after the copy removed 232 start
gates that nothing read any longer (``build/eco1/manaus_ec/reports/removed.txt``);
they are the frozen table's exceptions.

Scan and clock
--------------

The 18 new flops are created as ``SDFHx1`` before placement (E5), placed
among the cells that they connect to, and legalized with every start cell
locked (314 cells, 6.9 um at most). They were stitched into chain 2, the
``clk`` chain that passes nearest, ahead of ``skipped_count[3]``, so its
planned length grows from 849 to 867 and the others keep theirs (plan
848 849 867 848 849 849 849 80). Each is clocked from the nearest leaf of the
ungated register tree with fewer sinks than the tree's largest (12), never
from a clock gate (E4): ``clkbuf_leaf_202_clk_regs`` took 5,
``clkbuf_leaf_195_clk_regs`` and ``clkbuf_leaf_196_clk_regs`` 4 each, and
leaves 194, 198, 199, 275 and 291 one each.

Repair and routing
------------------

``make eco-repair`` times the start's nets on release 1.1's extracted SPEF and
the 671 nets that the copy and the stitch made or changed by placement
estimates, with ``scan_en`` and the scan inputs free so that shift paths are
repaired too, at both corners. Setup went from -82.4 ps to +23.2 ps on those
estimates: 20 buffers (17 for setup, 3 for slew), 2 hold buffers and 11
sizes. Two start cells kept their larger size in place and two were given
their old size back because the new one overlapped a neighbour. Over the
whole ECO, 7 start cells took the SLVT flavour. No hold buffer went on a new scan link: the
repair's two sit on ``notch0_state`` paths, and the worst shift hold at the
fast corner on the 19 links into and out of the new flops is +18.4 ps
(``saturated_count[8]`` to ``saturated_count[5]``, from the hand-off views)
(design review E1). The incremental route took 320 changed cells, 7,796
cells within 2 um of them and 10,894 nets, with the clock wires kept on 825
pins: 0 violations in one attempt.

Timing ECO
----------

``make eco-timing`` runs the base's ``flow/eco.tcl`` twice in its
repair-what-fails mode, each time on the extracted routing before it. The
first found setup -10.3 ps and hold +4.8 ps on the extracted wires (the
placement estimates had read 33 ps better on the new read select), split one
load group, swapped two flavours and one pin pair, added one hold buffer,
and routed 849 nets again. The second found setup +20.4 ps and hold +5.2 ps
and changed nothing. The base's first pass, which takes out the tree stage's
spare hold buffers, is not run on the ECO, since it would remove start cells.

Sign-off of ECO 1
-----------------

``signoff run signoff/manaus_ec_eco1.toml --record`` (inside ``make
eco-signoff`` at e863f7c): **SIGNOFF OPEN**, 28 checks pass, ``rtl`` is open
(below); ``lock``, ``design``, ``bench``, ``coverage`` (lines 99.8%,
branches 98.8%), ``mutants`` (27 of 30, 19 of 20), ``gatesim`` (24 of 24),
``size``, ``equiv``, ``structure``, ``crossings``, ``frozen``, ``placement``,
``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``,
``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained``, ``exceptions`` and ``goals`` pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run clean12)
     - ECO 1 (run eco12)
   * - Setup, func, SS / TT / FF (ps)
     - +12.2 / +204.6 / +267.3
     - +20.4 / +204.7 / +268.3
   * - Setup, shift, SS / TT / FF (ps)
     - +90.1 / +204.6 / +267.3
     - +91.8 / +204.7 / +268.3
   * - Hold, func and shift, FF / TT / SS (ps)
     - +5.1 / +10.0 / +14.6
     - +5.2 / +9.9 / +15.5
   * - Clock-pin slew at TT; sign-off skew (ps)
     - 48.9; 26.4
     - 48.9; 26.6
   * - Power; IR drop
     - 62.33 mW; 1.98% (13.85 mV)
     - 62.37 mW; 1.98% (13.86 mV)
   * - Cells after synthesis; placed; registers
     - 69,111; 71,370; 6,021
     - 69,684; 71,476; 6,039
   * - Wire length; vias
     - 418,935 um; 795,341
     - 424,227 um; 798,869
   * - DRC stock markers (0 violations)
     - 38,612
     - 38,891
   * - Cells added, removed, resized, moved
     - --
     - 338 (goal 640), 232, 11, 0 (goal 0)
   * - Nets rerouted
     - --
     - 9,535 (goal 19,500)

The worst setup path runs from ``u_apb.command_register[0]`` to the enable of
``u_notch1.g_gate[0].u_gate_clone_3``, through one of the repair's buffers
on that register's net, which now also feeds the rebuilt read select; the
worst hold path is release 1.1's own, into the context SRAM. Both are in
``runs/2026-12-21-eco1-paths.txt``. The frozen check reports ports, pins,
pin order and outline unchanged and no start cell moved; the 232 swept gates
are its listed exceptions. Lines of the run:

::

   PASS  equiv        6 of 6 items passed, 105 s
   PASS  frozen       6 of 6 items passed, 173 s
   PASS  goals        8 of 8 items passed, 0 s
   fail registers: 2332 of 6078 registers' next states differ from the RTL:
     u_rls.accumulator_done_notch, u_rls.cosine_data_sum[0], ... [open: tool: ...]
   SIGNOFF OPEN manaus_ec_eco1 (not signed off): 28 passed; open: rtl

The rtl check
-------------

``rtl`` reports 2,332 of 6,078 registers and 14 SRAM address inputs as
different from the RTL, and notes 63 RTL registers and 34 netlist registers
without a partner (``skipped_count``, ``u_notch1.count_ahead``,
``u_notch1.phase``, the residual unit's valid flags and others, none of them
in the change). A rerun gave the same. In the first attempt to find where
it comes from, the same check was run on other databases of the ECO against the same patched RTL,
each with a scratch copy of the configuration:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl
   * - Release 1.1's final database (the ECO's start)
     - fails: the changed endpoints (``pready``, ``pslverr``,
       ``prdata[1:0]``, ``apb_busy``, ``apb_request``, ``apb_register``) and
       the 18 new flops, and the same 34 netlist registers without a partner
   * - After the cone copy
     - fails: 65 RTL and 38 netlist registers without a partner, and the
       18 new flops' clocks (not yet connected)
   * - After the stitch and clocking
     - fails with the final database's figures
   * - The ECO's ``files.synth`` (the patched synthesis)
     - passes, 6 of 6, every register paired
   * - The ECO's final database
     - fails as above

``equiv`` proves the final netlist equal to ``files.synth`` register by
register, and both have the same 6,039 flop names, so by the check's own
results the final netlist matches the RTL. The registers that ``rtl`` leaves
unpaired are the same whether or not the change is in the database.

Two further attempts followed on 2026-12-22, on run eco12's build (a clean
clone of 2a241e2) with ``signoff`` 1.6d and ``--only rtl``, each with its own
``--out``. Scratch copies of the configuration, not committed, changed only
what the tables name.

The second attempt ran the check again, as committed and with more time:

.. list-table::
   :header-rows: 1

   * - Run
     - rtl on the ECO's final database
   * - Configuration as committed
     - fails, 150 s: 2,332 of 6,078 registers and 14 SRAM address inputs
       differ, 63 RTL and 34 netlist registers without a partner, as in
       run eco12
   * - ``patience = 16`` in place of 4
     - fails, 152 s, the same figures

The third attempt looked for the structure that the check trips on, and for
an ECO that avoids it:

.. list-table::
   :header-rows: 1

   * - Netlist against the patched RTL
     - rtl
   * - Release 1.1's ``synth.odb``, ``floorplan.odb``, ``global_place.odb``
       and ``cts.odb``
     - each fails with the same 34 netlist registers without a partner
       (``synth.odb`` 41, seven more in the RLS phase counter) beside the
       expected differences of the change (``pready``, ``pslverr``,
       ``prdata[1:0]``, the APB command, the 18 new flops)
   * - The ECO's final netlist with ``[[retimed]]`` naming the 11 RTL
       registers (29 bits) that have no flop of their own in it, synthesis
       having merged them into equal ones (``err_valid`` into
       ``capture_valid``, ``u_residual.pin_valid`` into ``rx_pin_valid``,
       ``u_notch1.count_ahead`` into ``u_notch0.count_ahead``, and others)
     - fails, the same figures; the same with the nine renamed bits
       (``u_notch1.product_low[7:0]``, named ``u_notch1.phase[28:21]`` in
       the netlist, and ``captured_q[4]``, named ``write_now``) added
   * - The same with ``[[retimed]]`` naming all 15 register groups left
       without a partner (``skipped_count``, ``u_residual.repeat_valid``,
       the RLS tags' ``valid``, ``captured_q``, ``frame_start_q`` and the
       above)
     - passes, 7 of 7, 260 s, with 1 of 19,186 compare points resting on
       random cycles (``u_notch0.product_low[18]``)
   * - The ECO's final netlist read into a database without placement, as
       the next rows are (control)
     - fails, the same figures as the final database
   * - That netlist with the next-state cones of 35 registers (the 34
       netlist registers without a partner, and ``write_now_q``) rebuilt
       gate for gate from ``files.synth``, keeping a start gate where the
       same cell function stands on the same inputs: 253 gates added, the
       old cones' gates left in place with no load
     - passes, 6 of 6, every point proved
   * - The same rebuilt for one or two of the three groups alone
       (``skipped_count``, 89 gates; the valid flags, tags and capture
       shift, 214; ``u_notch1.phase``, 190; each pair)
     - each fails (63/34 or 65/38 registers without a partner)
   * - The passing netlist with the 91 gates that nothing reads removed
       (the old cones' gates, which the ECO's sweep removes)
     - fails, 65 RTL and 38 netlist registers without a partner
   * - The rebuild as a stage of the ECO (a scratch option of the cone
       script, not kept), after the cone copy (549 cells copied, 323
       swept) and the stitch
     - fails, 2,329 registers, 63 and 34 without a partner

The unpaired set comes from release 1.1's synthesis netlist, not from the
layout or the ECO's edits, and the rest of the design matches the RTL once
the check no longer has to pair those groups. A comparison of the cones of
70 registers in and beside those groups in release 1.1's netlist and in the
ECO's ``files.synth`` found 49 built from other gates over the same
register inputs: ABC mapped the unchanged logic differently in the fresh
synthesis, on which the check pairs every register. But the check's verdict
also turns on gates that no compared point reads: one netlist passes with
91 unloaded gates and fails without them. Whether an ECO passes therefore
depends on logic outside every compared cone, and a layout that kept dead
gates to sway the check would not be a fix. The ``[[retimed]]`` entry is not used either:
most of the listed registers stand under their own names in the netlist
and were neither moved nor merged, so it would misstate the synthesis.

``signoff/pending`` keeps ``manaus_ec_eco1:rtl`` as a ``tool:`` row with the
figure above, unchanged over the three attempts, and this cause; ``make
eco-rtl-synth`` (the check on ``files.synth``, failing on release 1.1's
database as it must) together with ``equiv`` stands in. The netlist probes
used scratch scripts outside the repository, which were not kept.

Release 1.2
-----------

Release 1.2 is commit 2a241e2, which adds only the records of run eco12 and
the documents to
e863f7c. ``signoff run signoff/manaus_ec_eco1.toml --release`` on run
eco12's build at 2a241e2 gave SIGNOFF FAIL: 29 checks pass, ``record``
among them (21 of 21 figures within their bounds of ``runs/signoff.csv``),
and only ``rtl`` fails, which stays open as a ``tool:`` row and which the
release bars do not excuse. The same release run on run clean13's build
(at 6f7f62b) gave the same: SIGNOFF FAIL, 29 passed, ``record`` 21 of 21,
only ``rtl`` failing. Release 1.2 is therefore not signed off.

Own checks of ECO 1
-------------------

Every own check of ``make eco-own-checks`` passed: scan shift through all
eight chains of the ECO's netlist (chain 2 at 867 flops), the four-state
start of the patched RTL (``ID`` 0x4D454302), flat timing, the targets (16 of
16: skew over all ``clk`` flops 26.8 ps at SS and 28.5 ps at FF against
30 ps, port registers 13.7 and 8.4 ps, insertion 294.4 ps, SLVT 6.6%, the
workload of the patched testbench), node acceptance of the ECO's views (39
of 39; node setup +261.4 ps against an OCV share of 19.0 ps, node hold
+29.3 ps against 10.1 ps), the floorplan and scan check on the ECO's
database with its plan of chain lengths (and failing on the base's plan),
the LEF pins (190, equal to release 1.1's; failing on a moved pin), the
frozen exceptions against the sweep, and the ``rtl`` stand-in.

The base, rebuilt
-----------------

Run clean12 is ``make signoff`` THREADS=8 on a clean clone of 43e3ffe (the
base unchanged since 5248144) with an empty build folder, 19:48 to 22:36.
It repeated run clean11: SIGNOFF PASS with 28 checks, ``runs/signoff.csv``
rewritten with the same figures, every own check (targets 16 of 16), and a
final DEF equal to clean11's.

Both levels in one clean build (run clean13)
--------------------------------------------

Run clean13 is ``make signoff`` THREADS=8 on a clean clone of 6f7f62b with
an empty build folder (a link to a new folder under ``/var/cache``) and an
empty home, 2026-12-22 00:58 to 04:30: the base's stages, its sign-off with
``--record`` and its own checks, then ``make eco-signoff`` (the ECO's
sources, synthesis, stages, hand-off, frozen exceptions check, sign-off with
``--record`` and own checks). Lines of the run:

::

   SIGNOFF PASS manaus_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   targets: 16 of 16 targets met
   check-abstract: PASS, 0 of 39 items failed
   eco1_image: 338 cells added (314 by the cone copy), 232 removed, 2 resized, 9 flavours swapped, 0 moved
   SIGNOFF OPEN manaus_ec_eco1 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
   scan-sim: all 8 chains shift (6039 flops)
   targets: 16 of 16 targets met
   check-abstract: PASS, 0 of 39 items failed
   check_floorplan: all passed
   eco-lef-pins: 190 pins, equal to the base's
   eco-rtl-synth: the patched synthesis passes rtl against the patched RTL

The base's final DEF equals runs clean11's and clean12's, and the ECO's
final DEF equals run eco12's; both ``--record`` runs left
``runs/signoff.csv`` unchanged, and every figure of the tables above and of
the own checks came out as in runs clean12 and eco12. ``rtl`` of the ECO
gave the same 2,332 registers and 14 SRAM address inputs (733 s). Every own
check of both levels passed, and each check with a bad case failed on it.

What failed on the way
----------------------

The ECO's flow was first run on a scratch copy of run clean11's final files
in the main checkout, then in run eco12, which was started again after
each fix. In order:

- Matching cones by structure failed. A first ``eco_cones.py`` labelled each
  net by its gates back to the registers. Synthesis of the patched RTL maps
  unchanged logic differently here and there (an ``AOI21`` where release 1.1
  has an inverter and an ``AO21``), so 5,420 endpoints, among them SRAM
  address inputs, looked changed. The script now matches by function, as
  above.
- The database keeps the brackets of escaped names escaped
  (``capture_sample0\[13\]$_SDFF_PN1_``), so the cone copy found no
  register. It now looks names up in both forms and creates the new flops
  with escaped names, as the base has them.
- Estimating a single net right after ``read_spef`` crashed OpenROAD (signal
  11 in ``est::EstimateParasitics::computeAverageCutResistance``). As in the
  base's timing ECO, a ``repair_design`` now runs first, which readies the
  estimator.
- In the trial, the base's timing ECO moved eight start cells (it legalizes
  every unlocked cell after its repair), which the frozen placement check
  failed. Holding the start cells with ``dont_touch`` during the repair then
  stopped the repair (``RSZ-3006``, no buffer before a load pin of a
  ``dont_touch`` cell). The repair now sizes a start cell only where its new
  size fits in place (2 kept, 2 given their old size back in run eco12), and
  the start cells are locked from the legalization to the end of the timing
  ECO, then unlocked before fill.
- The trial's structure check found 18 inputs of new cells undriven: the plan
  named each new flop's output net with brackets on the flop's side and
  without them on its loads'. Both sides now use one name, and the cone copy
  stops on any undriven input of a new cell (shown failing on a plan with
  one flop's output renamed: "4 inputs of new cells are undriven").
- The frozen table first listed ``FILLER*`` as an exception. The check
  leaves fill out of the start cells by itself and failed the entry as
  matching no change, so fill is not listed.
- Run eco12's first sign-off failed LVS: 307 nets open, every one a net that
  the cone copy or the stitch had made, which had no wires. The incremental
  global route follows only the edits made in its own session, so it had
  given them no guides and the detailed router skipped them; the router's 0
  violations did not show it. The repair stage now stops if any net with
  two pins or more has no wires. Connecting the nets' pins again inside the
  routing session did not help (the next run stopped there on the same 307
  nets); a probe showed that only nets created in that session get guides,
  so the stage now makes each net without wires again under its own name
  once the incremental route has started.
- The own checks' workload bench compiled the patched testbench with the
  base's ``tb/`` as include folder and took the base's tests, which expect
  0x058 to be unmapped. The folder is now a make variable. The four-state
  start expected release 1.1's ``ID``; it now takes the expected value, and
  fails on the ECO's RTL with release 1.1's.
- In the trial, ``make`` rebuilt the base's extracted views because the
  repair stage names the base's SPEF and ``views.done`` is judged by date. In
  the scratch checkout this rewrote run clean11's SPEF files through a link,
  from the same final database (same size; run clean11's views log was
  overwritten). Run eco12 rebuilt them too, since a fresh clone gives
  ``flow/views.tcl`` a new date.

Left open
---------

- ``rtl`` of the ECO (above), a ``tool:`` row in ``signoff/pending`` after
  three attempts; so release 1.2 (2a241e2) is not signed off, and its
  release run fails on that check alone.
- The cone tool's simulation can miss a change that only rare inputs show;
  ABC's proof of every kept endpoint and reused net closes that, and
  ``equiv`` judges the result.
- All figures are at eight threads.
