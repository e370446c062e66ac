# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock,
subtracts an adaptive FIR estimate of the node's own downstream echo and two
re-modulated ingress tones, and returns a 14-bit residual pair every clock.
A context store swaps the adaptive state of 64 transmission groups at every
upstream frame boundary. The block is one flat ASAP7 hard macro with five
SRAM macros; the node SoC places four of them. From release 3.0 one layout
serves two speed grades: `clk` at 1.024 GHz (976.5625 ps, the
specification's grade) and at 1.1264 GHz (887.784 ps, the fast grade), each
signed off by its own configuration (`signoff/manaus_ec.toml`,
`signoff/manaus_ec_fast.toml`) on the same final database.

<img src="runs/img/route-r30b.png" alt="Routed layout of run r30b, release 3.0 in progress" width="600">

*Run r30b (release 3.0 in progress): the routed layout written by the flow's final stage.*

## Releases

**Release 2.0 (commit 5eaeab5) is the signed-off release.** Release 3.0 is
in progress on main and no release 3.0 commit is signed off. Its latest
complete build, run r30b, meets setup and hold at both grades and every
other sign-off check, and fails the die area goal at both (the floorplan
sized the core from the larger netlist), and the own checks miss the clock
skew, the four-state Icarus start and the node's acceptance of the views
(its LEF outline). Main now freezes the outline, moves far clock leaves
before the clock ECO and has RTL that Icarus elaborates. On r30b's routed
database the clock fix (run r30d) met the skew target (25.6 / 21.4 ps) with
+18.0 ps of setup at 887.784 ps, its sign-off again failing the die area
alone, and no run of main's whole flow has yet reached sign-off. The figures below name their run and
commit; the run record "Release 3.0: the 1.1264 GHz speed grade" has them
all.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 3.0 | -- (main) | r30b (3ab71ee, resumed at 3f26b10) | not signed off: SIGNOFF FAIL at both grades on `die_area_um2` alone |
| 2.0 | 5eaeab5 | r22b (release run), r23 (clean rebuild) | SIGNOFF PASS at 976.5625 ps; not judged at 887.784 ps, where its layout misses setup by 72.4 ps |
| 1.2 | 2a241e2 | clean13 | SIGNOFF OPEN: `rtl` stood as a tool row; not signed off |
| 1.1 | 8cdcb38 | clean11 | SIGNOFF PASS at 976.5625 ps |
| 1.0 | aa264d7 | -- | SIGNOFF FAIL (setup 3.4 ps short) |

Each release builds from its own commit with `make signoff` on a clean
clone, with `build/` empty (a link to an empty folder serves); `signoff run
CONFIG --release` on the built folder then makes the release run:

| Release | Clone this commit | `make signoff` builds and judges |
|---|---|---|
| 2.0 | 87f612a (records only differ from 5eaeab5; run r23) | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record`, the own checks |
| 1.2 | 6f7f62b | release 1.1's base, then the ECO level into `build/eco1` (`signoff/manaus_ec_eco1.toml`, the ECO's own checks) |
| 1.1 | 5248144 | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record`, the own checks |

On main, `make signoff` builds once and runs both configurations and every
own check, and fails if any fails.

## Targets and results

Release 2.0's column is run r23 (`make signoff` on a clean clone of 87f612a,
SIGNOFF PASS). Release 3.0's columns are run r30b, one build judged at both
grades: `make signoff` from an empty build folder at 3ab71ee, which stopped
at the hand-off's comparison of the two functional SDCs, then resumed at
3f26b10 on the same folder, which rebuilt no stage and ran the hand-off,
both sign-off runs and the own checks. Its sign-off verdict is SIGNOFF FAIL
at both grades; each figure is measured, and a miss is marked **miss**.

| Target | Specification | Release 2.0 (run r23, 87f612a) | Release 3.0 at 976.5625 ps (run r30b) | Release 3.0 at 887.784 ps (run r30b) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF FAIL: 27 checks pass, `goals` fails on `die_area_um2` | SIGNOFF FAIL: 27 checks pass, `goals` fails on `die_area_um2` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | at least 0 (release 2.0 goal: +12.2 ps at 976.5625 ps) | +16.4 ps; +219.2 ps at TT, +278.9 ps at FF | +66.9 ps; +184.1 ps at TT, +251.2 ps at FF | +12.5 ps; +170.8 ps at TT, +208.8 ps at FF |
| Hold at FF, 8 ps uncertainty | at least 0 | +5.5 ps (+12.1 TT, +21.2 SS) | +5.4 ps (+9.3 TT, +16.3 SS); shift +5.5 ps | the same (hold does not depend on the period) |
| Throughput, workload, latency, switch (locked bench) | 2 samples a clock; under 50,000 cycles; 8 and 6 cycles at most | 2.0; 48,240; 7; 6 | 2.0; 48,240; 7; 6 | 2.0; 48,240; 7; 6 (bench at 0.887784 ns) |
| Function against the RTL | `equiv`, `rtl`, 16 of 16 bench tests | pass | pass | pass |
| Lockstep test against the model | passes, and fails on the late step size | -- | passes on 8 seeds; fails on all 8 with the late step size (CI) | the same RTL |
| Cells | about 52,000 (estimate) | 69,278 after synthesis; 67,824 placed | 71,489 after synthesis; 69,813 placed | the same build |
| SLVT share | 35% at most | 8.0% | 6.5% (4,549 of 69,813) | the same build |
| Standard cell area | at most 9,588 um2 (release 3.0 goal) | 9,131.8 um2 | 9,307.8 um2 | the same build |
| Outline | frozen: die 207.792 x 131.760 um (27,379 um2) | 207.792 x 131.760 um | **miss**: 209.088 x 131.760 um (27,549 um2), the core sized from the netlist | the same build |
| Starting utilization | 54% | 53.7% at floorplan | 54.1% at floorplan; 54.4% routed | the same build |
| Signal layers, router | M1 to M7; 0 violations | M2 to M7, 0 | M2 to M7, 0 | the same build |
| Power on the locked workload | at most 59.2 mW at 1.024 GHz (goal); reported at 1.1264 GHz | 55.04 mW | 54.85 mW (macros 25.34, clock network 5.35) | 60.24 mW (macros 27.81, clock network 5.88) |
| Static IR drop | 3% per rail | 1.98% (13.9 mV) | 2.00% (14.0 mV) | 2.19% (15.3 mV) |
| DRC and LVS | no class beyond a stock block's; LVS clean | pass | pass (0 violations, 38,217 stock markers) | pass |
| Clock skew over all flops (own targets script) | 30 ps at SS and FF | 28.7 / 26.0 ps | **miss**: 63.2 / 54.1 ps, two far leaf buffers (cause and fix in the run record) | the same build |
| Clock insertion at the port registers | about 300 ps | 296.4 ps | 295.5 ps (port registers' skew 17.0 / 13.0 ps) | the same build |
| Clock-pin slew at TT | 60 ps (sign-off) | 51.1 ps | 44.6 ps | 44.6 ps |
| Hold buffers in the final netlist | at most 1,500 (own targets script) | 487 | 418 | the same build |
| Four-state Icarus start (own check) | passes | pass | **miss**: Icarus did not elaborate the RTL; fixed in 7aa2e10, where it passes | the same build |
| Hand-off, node acceptance | GDS, abstract, netlist, SDC, pin order; four copies accepted | 39 of 39 (40 of 40 at each grade on r23's build) | **miss**: the LEF's SIZE is the wider die, so the node floorplan rejects it | **miss**, the same cause |

## Open items

`signoff/pending` is absent: the command allows one pending list, and the
locked `tb/pending` holds the rows, four mutants that survive on release
2.0's RTL, each with its reason. On main's RTL (7aa2e10, CI on a clean
clone) the draw's survivors are 0 and 4, release 2.0's rows of the same
numbers, and 106, which is new and is caught by the lockstep test (run
record "Release 3.0: the 1.1264 GHz speed grade"). Release 3.0's open
targets are the outline, the clock skew, the Icarus start and the node
acceptance above, each with its fix on main and no run of main's whole
flow yet.

## Test command

```
make ci
```

This is what `.ci/run` calls: the sign-off command on the RTL, the bench,
its coverage and its mutants at both grades, the flow through global
placement with its constraint, floorplan and scan checks, the early
sign-off of both levels, and the lockstep test with its failing case.
`make signoff` is the whole sign-off: every stage to GDS, the views and
hand-off views, both sign-off configurations with `--record`, and the own
checks. The stages, the checks, the hand-off views and their make targets
are described in the build guide ("Manaus-EC build and checks"), and placement, supply,
clocks, budgets, scan and the views in the integration notes. `THREADS`
(default 8) fixes the thread count so that runs repeat exactly.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command
- Yosys with `read_slang` and its ABC, OpenROAD and OpenSTA
- Verilator 5 (testbench), Icarus Verilog
- the ASAP7 kit and its platform files in `$FLOW_HOME/platforms/asap7`
- KLayout's Python module (layout pictures), GNU make, Python 3

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (plan), interface guide, integration notes, build guide, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, SRAM behavioural models, sine table generator |
| `scripts/` | the project's own checks and measurement scripts (power breakdown, hold buffers by class, hold slacks) |
| `tb/` | self-checking top-level testbench (locked) and its pending list |
| `constraints/` | SDC for the `func` and `shift` modes, pin order |
| `flow/` | Tcl flow library and its settings, hand-off rules |
| `signoff/` | sign-off configuration with its locked limits and the project's own goals |
| `runs/` | table of runs, their records, layout pictures and report excerpts |
| `tests/lockstep/` | lockstep test of the RTL against the reference model |
| `tests/cases/` | bad cases of the project's own checks |
