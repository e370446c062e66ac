A second timing ECO pass on its own routing, and a clean rebuild
================================================================

The ninth sign-off run (record "Clock ECO on the routed load, and a timing
ECO on kept wires") passed sign-off, and its own checks missed only the
skew over all ``clk`` flops at the fast corner, 32.2 ps against the plan's
30 ps. The timing ECO had routed again the clock nets within 2 um of its
edits. Run t7 kept those clock wires and met the skew (26.1 ps slow,
28.3 ps fast), but its reroute left the scan enable net of the
accumulator's clock gates at 337.5 ps of slew at the fast corner, over the
320 ps limit, so it was reverted. This record changes the timing ECO so
that it finds such a net on its own routing, and rebuilds from a clean
clone.

Cause of the t7 miss
--------------------

The net (``net13486`` in t7, 63 pins, driven by the BUFx24 ``wire13486``)
was not edited by the timing ECO. It was routed again only because some of
its pins stand within 2 um of edited cells, and its new route had 5.0 kohm
to the far pins against 3.8 kohm before, with the same 38.5 fF. The first
pass judges the nets that it edits by placement estimates and cannot see
what the router then does to the nets that it only routes again, so
nothing in the stage measured that net after its reroute.

Change (45a2729)
----------------

- The timing ECO keeps the clock wires that the clock ECO balanced, as in
  d65ab78: a clock net is routed again only if its own pins changed or an
  attempt listed it after DRT-1231.
- The stage extracts the first pass's routing and runs ``flow/eco.tcl``
  again (``ECO_PASS=2``, log ``eco_pass2_N.log``). The second pass repairs
  only what fails on those wires: slew within 10% of the 320 ps limit,
  capacitance over its limit, setup below 0 or hold below 0. It takes out
  no hold buffers, splits long nets only if setup fails, and repairs setup
  only if setup fails; hold repair and the slew repair always run. If
  nothing fails, it keeps the first pass's database unchanged. Its edits are
  routed like the first pass's, keeping the clock wires.
- The description in the plan ("Clock insertion and skew") says the same.

Run t8: the two passes on t7's clock ECO database
-------------------------------------------------

Run t8 is a scratch clone of 45a2729's flow with run t7's build folder, so
the stages to the clock ECO are t7's (whose route database is byte for
byte that of the clean build of 18d7690, and whose clock ECO database is
the one that the clock ECO stage at 792ee59 makes from it). ``make eco``
then ``make signoff``, eight threads.

First pass, on the clock ECO database's extracted wires: setup -13.7 ps,
hold -1.0 ps (as in run t6). Slew repair added 3 buffers, four long nets
were split over 33 buffers, 6 of the 16 hold buffers under 30 ps of setup
slack went, the setup repair resized 19 cells (3 up, 16 to SLVT) and added
2 buffers, and hold repair added 14 buffers. 128 cells changed, 7,125 nets
routed again, clock wires kept on 675 pins near the changed cells, 0
violations in one attempt (25 minutes).

Second pass, on the first pass's extracted wires: setup +12.2 ps, hold
+5.1 ps, and 7 scan enable pins of ``u_rls.u_accumulator.u_stage_gate``
and its clones over the 320 ps limit (337.5 ps at most), the same pins as
in t7, among 215 pins over 288 ps. The slew repair inserted two BUFx24
(``load_slew13503`` and ``wire13504``) on 2 nets near the accumulator; no
setup repair, no hold violation. 17 cells changed (2 new, 15 moved by
legalization), 491 nets routed again, clock wires kept on 27 pins, 0
violations in one attempt (18 minutes).

Eleventh sign-off run (``make signoff`` on run t8, ``--record`` into the
scratch clone's ``runs/signoff.csv``; the clone's tree held 45a2729's flow
files uncommitted): **SIGNOFF PASS**, 28 checks; not applicable: frozen,
antenna, rebuilt, levels, faults, record.

- setup +12.2 ps at SS (``notch0_state[4]`` to
  ``u_notch0.product_low[18]``), +204.6 ps at TT, +267.3 ps at FF; hold
  +5.1 ps at FF, +10.0 ps at TT, +14.6 ps at SS;
- electrical: worst slew 276.7 ps at SS, 259.6 ps at FF (limit 320 ps), no
  pin over;
- clock-pin slew 48.9 ps at TT (limit 60 ps); sign-off's skew 26.4 ps;
- power 62.33 mW, IR drop 1.98% (13.9 mV), DRC 0 violations (38,612 stock
  markers on 59 of 294 windows), 71,370 cells, utilization 54.9%.

Own checks (same ``make signoff``): all pass. Scan shift, four-state start
and flat timing pass; node acceptance 39 of 39; the bad cases fail as they
must; targets 16 of 16: skew over all ``clk`` flops 26.1 ps at the slow
corner and 28.3 ps at the fast corner (limit 30 ps), port registers
13.4 ps and 8.1 ps, insertion (mean at the port registers, slow) 295.7 ps
(limit 300 ps), SLVT share 6.5%.

Clean clone of f40163d (run clean9)
-----------------------------------

A clean clone of f40163d (the flow of the ninth run) was started with
``make signoff`` at eight threads before run t8. Its route database
(sha256 ``72ccbef3...``) is byte for byte t7's and that of the clean build
of 18d7690. It was stopped during its clock ECO stage, once run t8 had
passed, to give its cores to the clean build of 45a2729; it gives no
sign-off figure.

Clean clone of 45a2729 (run clean10)
------------------------------------

A clean clone of 45a2729 was started with ``make signoff`` at eight
threads. Its route database differs from clean9's in bytes, but the DEF
that ``write_def`` gives of the two is identical, so the routing is the
same. The machine was replaced during its clock ECO stage, and with it
every build folder; clean10 gives no sign-off figure.

Clean clone of 5248144 (run clean11): twelfth sign-off run
----------------------------------------------------------

After the machine was replaced, a clean clone of 5248144 (45a2729's flow,
with the ``clock_skew`` row taken out of ``signoff/pending``, since run t8
had met the skew) ran ``make signoff THREADS=8`` with an empty build folder
and its own empty HOME: synthesis at 11:23, route database at 12:28, clock
ECO at 13:51 (three attempts after DRT-1231, as in run t6), timing ECO at
14:33, sign-off from 14:47 to 15:07, own checks to 15:19, exit status 0.

Every stage after routing repeated run t8's figures: the clock ECO
predicted 25.7 ps over the 5,941 register leaves (170 leaves changed
flavour, 60 resized, 36 given 37 buffers ahead); the timing ECO's first
pass started at setup -13.7 ps and hold -1.0 ps and changed 128 cells
(7,125 nets routed again, 0 violations); the second pass started at
setup +12.2 ps and hold +5.1 ps, changed 17 cells (491 nets, 0
violations).

Twelfth sign-off run (``signoff run --record`` inside that ``make
signoff``): **SIGNOFF PASS**, 28 checks, none pending; not applicable:
frozen, antenna, rebuilt, levels, faults, record. Its figures equal the
eleventh run's (``runs/signoff.csv`` differs from the ninth run's only in
cell area, hold, power, setup and wire length):

- setup +12.2 ps at SS (``notch0_state[4]`` to
  ``u_notch0.product_low[18]``), +204.6 ps at TT, +267.3 ps at FF; hold
  +5.1 ps at FF, +10.0 ps at TT, +14.6 ps at SS; worst paths in
  ``runs/2026-12-21-clean11-paths.txt``;
- clock-pin slew 48.9 ps at TT; sign-off's skew 26.4 ps and mean arrival
  278.0 ps at SS;
- power 62.33 mW, IR drop 1.98% (13.85 mV), DRC 0 violations (38,612
  stock markers), 69,111 cells after synthesis, 71,370 placed,
  utilization 54.9%, wire 418,935 um.

Own checks (same run): scan shift through the 8 chains (6,021 flops),
four-state start and flat timing of the freeze and load enables pass;
targets 16 of 16: skew over all ``clk`` flops 26.1 ps at SS and 28.3 ps
at FF, port registers 13.4 ps and 8.1 ps, insertion 295.7 ps, SLVT share
6.5% (4,665 of 71,370); node acceptance of the hand-off views 39 of 39
(node setup +260.8 ps against an OCV share of 19.1 ps, node hold +29.6 ps
against 10.1 ps). Each own check failed on its bad case, as it must.

The routed picture is ``runs/img/route-clean11.png``.

Release 1.1
-----------

With the twelfth run's ``runs/signoff.csv``, worst paths and picture
committed (8cdcb38, which changes only ``runs/`` after 5248144), the clean
clone was brought to 8cdcb38 and ``signoff run signoff/manaus_ec.toml
--release -j 8 --out build/signoff/release`` was run on its build folder
(started while the own checks still ran, ended 15:26): **SIGNOFF PASS**, 29 checks, ``record`` among them (21 of
21 items); not applicable: frozen, antenna, rebuilt, levels, faults.
Setup +12.2 ps at SS and hold +5.1 ps at FF, as in the twelfth run.
Release 1.1 is 8cdcb38, tagged ``release-1.1``.

Left open
---------

- The second ECO pass still prints a few lines labelled ``eco:`` among
  its ``eco_pass2:`` lines (for example the count of nets near the slew
  limit); only the label is wrong.
- Hold at the fast corner is +5.1 ps inside the block. The node acceptance
  check found +29.6 ps at the node's ports, but flat timing of a node with
  the block inside was not run.
- The three hold buffers of the tree stage on the worst setup path were
  not split from the loads that do not need them; with setup at +12.2 ps
  this was not needed for sign-off.
- Every figure here is from eight threads; other thread counts were not
  run.
