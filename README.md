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

<img src="runs/img/route-r39.png" alt="Routed layout of run r39, main's RTL and flow" width="600">

*Run r39 (main's RTL and flow at ab4be80, `make signoff THREADS=12`): the routed layout written by the flow's final stage.*

## Releases

**Release 3.0 (commit c8db5d2) is the signed-off release**, at both speed
grades. Its build, run r36 (`make signoff` on a clean clone of d2eb00e,
whose flow and sources equal c8db5d2's, with an empty build folder), gives
SIGNOFF PASS at both grades and passes every own check, and `signoff run
CONFIG --release` at c8db5d2 on that build gives SIGNOFF PASS for both
configurations (run record "Clock skew of release 3.0's layout"). The
figures below name their run and commit.

Release 3.0 misses full scan: the two flops of the APB reset synchronizer
clear asynchronously from `presetn` and stay off the scan chains, and its
floorplan and scan check and scan shift simulation passed them by name.
Main scans every flop, with `presetn` entering the APB reset through logic,
and its checks fail on any flop off the chains. Main also ends a core
access's wait when the master drops its transfer, so a transfer dropped in
a `presetn` pulse that no `pclk` edge samples is cut off as in a lone
`presetn`.

**Main's RTL is not signed off yet.** Its layout, run r39 (`make signoff
THREADS=12` on a clean clone of 2f71548 with an empty build folder, then at
ab4be80 on the same folder from the clock ECO on), gives SIGNOFF PASS at
both grades (28 checks each), setup +97.2 ps at 976.5625 ps and +8.4 ps at
887.784 ps, hold +5.2 ps, and passes every own check but one target: the
mean `clk` insertion at the port registers at SS is 302.5 ps against 300
ps. The run record "Dropped APB transfers and main's layout" gives the
figures and the cause. The earlier run r38 (def2099) missed the skew of the
`clk` registers (30.7 ps) instead; run r39 has 26.7 ps.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 3.0 | c8db5d2 | r36 (d2eb00e, empty build folder), release runs at c8db5d2 | SIGNOFF PASS at 976.5625 ps and at 887.784 ps |
| 2.0 | 5eaeab5 | r22b (release run), r23 (clean rebuild) | SIGNOFF PASS at 976.5625 ps; not judged at 887.784 ps, where its layout misses setup by 72.4 ps |
| 1.2 | 2a241e2 | clean13 | SIGNOFF OPEN: `rtl` stood as a tool row; not signed off |
| 1.1 | 8cdcb38 | clean11 | SIGNOFF PASS at 976.5625 ps |
| 1.0 | aa264d7 | -- | SIGNOFF FAIL (setup 3.4 ps short) |

Each release builds from its own commit with `make signoff` on a clean
clone, with `build/` empty (a link to an empty folder serves); `signoff run
CONFIG --release` on the built folder then makes the release run:

| Release | Clone this commit | `make signoff` builds and judges |
|---|---|---|
| 3.0 | c8db5d2 (run r36 at d2eb00e, whose flow and sources are the same) | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record` and `signoff run signoff/manaus_ec_fast.toml --record`, the own checks |
| 2.0 | 87f612a (records only differ from 5eaeab5; run r23) | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record`, the own checks |
| 1.2 | 6f7f62b | release 1.1's base, then the ECO level into `build/eco1` (`signoff/manaus_ec_eco1.toml`, the ECO's own checks) |
| 1.1 | 5248144 | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record`, the own checks |

On main, `make signoff` builds once and runs both configurations and every
own check, and fails if any fails.

## Targets and results

Release 2.0's column is run r23 (`make signoff` on a clean clone of 87f612a,
SIGNOFF PASS). Release 3.0's columns are run r36, one build judged at both
grades: `make signoff THREADS=12` on a clean clone of d2eb00e with an empty
build folder. Main's column is run r39, one build judged at both grades,
with the figure at 887.784 ps after the slash where it differs. Each figure
is measured, and a miss is marked **miss**.

| Target | Specification | Release 2.0 (run r23, 87f612a) | Release 3.0 at 976.5625 ps (run r36) | Release 3.0 at 887.784 ps (run r36) | Main at 976.5625 / 887.784 ps (run r39, ab4be80) |
|---|---|---|---|---| --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF PASS / SIGNOFF PASS (28 checks each) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | at least 0 (release 2.0 goal: +12.2 ps at 976.5625 ps) | +16.4 ps; +219.2 ps at TT, +278.9 ps at FF | +80.0 ps; +196.2 ps at TT, +260.4 ps at FF | +19.1 ps; +179.1 ps at TT, +211.5 ps at FF | +97.2 ps (+226.0 TT, +282.7 FF) / +8.4 ps (+175.5 TT, +209.4 FF) |
| Hold at FF, 8 ps uncertainty | at least 0 | +5.5 ps (+12.1 TT, +21.2 SS) | +5.3 ps (+12.0 TT, +15.4 SS); shift +5.3 ps | the same (hold does not depend on the period) | +5.2 ps (+11.7 TT, +16.4 SS); shift +5.8 ps |
| Throughput, workload, latency, switch (locked bench) | 2 samples a clock; under 50,000 cycles; 8 and 6 cycles at most | 2.0; 48,240; 7; 6 | 2.0; 48,240; 7; 6 | 2.0; 48,240; 7; 6 (bench at 0.887784 ns) | 2.0; 48,240; 7; 6 |
| Function against the RTL | `equiv`, `rtl`, 16 of 16 bench tests | pass | pass | pass | pass |
| Lockstep test and APB reset test (CI) | pass, and fail on their bad cases | -- | pass (8 seeds; 30 cases); each bad case fails | the same RTL | pass (8 seeds; 42 cases); each bad case fails |
| Cells | about 52,000 (estimate) | 69,278 after synthesis; 67,824 placed | 71,469 after synthesis; 68,230 placed; 69,823 routed | the same build | 72,222 after synthesis; 70,241 routed |
| SLVT share | 35% at most | 8.0% | 8.0% (5,581 of 69,823) | the same build | 7.6% (5,356 of 70,241) |
| Standard cell area | at most 9,588 um2 (release 3.0 goal) | 9,131.8 um2 | 9,277.8 um2 | the same build | 9,321.8 um2 |
| Outline | frozen: die 207.792 x 131.760 um (27,379 um2) | 207.792 x 131.760 um | 207.792 x 131.760 um (27,379 um2) | the same build | 207.792 x 131.760 um |
| Starting utilization | 54% | 53.7% at floorplan | 54.3% at floorplan; 54.6% routed | the same build | 54.6% at floorplan |
| Signal layers, router | M1 to M7; 0 violations | M2 to M7, 0 | M2 to M7, 0 | the same build | M2 to M7, 0 |
| Power on the locked workload | at most 59.2 mW at 1.024 GHz (goal); reported at 1.1264 GHz | 55.04 mW | 54.84 mW | 60.23 mW | 54.95 / 60.36 mW |
| Static IR drop | 3% per rail | 1.98% (13.9 mV) | 1.95% (13.7 mV) | 2.14% (15.0 mV) | 1.97% (13.8 mV) / 2.16% (15.1 mV) |
| DRC and LVS | no class beyond a stock block's; LVS clean | pass | pass (0 violations, 37,943 stock markers) | pass | pass (0 violations, 38,858 stock markers) |
| Clock skew over all flops (own targets script) | 30 ps at SS and FF | 28.7 / 26.0 ps | 27.7 ps at SS (286.0 to 313.7 ps); 25.0 ps at FF | the same build | 26.7 ps at SS (291.2 to 317.8 ps); 26.8 ps at FF |
| Clock insertion at the port registers | about 300 ps | 296.4 ps | 296.7 ps (port registers' skew 18.4 / 15.9 ps) | the same build | **miss**: 302.5 ps mean at SS against 300 (port registers' skew 15.9 / 17.8 ps) |
| Clock-pin slew at TT | 60 ps (sign-off) | 51.1 ps | 54.3 ps | 54.3 ps | 44.9 ps |
| Hold buffers in the final netlist | at most 1,500 (own targets script) | 487 | 509 | the same build | 598 |
| Full scan | every flop on a chain | yes | **miss**: the 2 flops of the APB reset synchronizer are off the chains | the same build | yes (5,906 flops on 8 chains) |
| Four-state Icarus start, scan shift, flat timing (own checks) | pass | pass | pass (the scan check and simulation passed the 2 flops by name) | the same build | pass |
| Hand-off, node acceptance | GDS, abstract, netlist, SDC, pin order; four copies accepted | 39 of 39 (40 of 40 at each grade on r23's build) | 40 of 40 (check-abstract at 976.5625 ps) | 40 of 40 (check-abstract at 887.784 ps) | 40 of 40 at each grade |

## Open items

- Main's RTL is not signed off (see "Releases"): run r39 misses the mean
  `clk` insertion at the port registers at SS, 302.5 ps against 300 ps. The
  clock ECO has no aim for that mean, which it predicted at 301.3 ps, and it
  predicted the leaves that it upsized on the late branch 3 to 6 ps early.
- The clock ECO's spread allowance (27 ps of the 30 ps skew target) and the
  rehang's thresholds (305 ps, 294 ps, 30 um, 10 ps for an LVT leaf's swap)
  are taken from runs of this design.
- The sign-off command takes the crossing of `presetn` into the APB unit's
  flops on its reason (scheme `other`). The APB reset test checks it.
- On main's RTL, mutant 21 (the synchronizer's second stage not cleared by
  an edge that samples `presetn` low) survives the locked testbench. The
  APB reset test catches it in cases 6 and 7a to 7e. Run r38's fast
  configuration also left mutant 10 (`rtl/rls_product_sum.sv`) alive, which
  the configuration at 976.5625 ps killed; it has not been studied.
- The APB reset test cannot tell from the ports whether a dropped read, or a
  dropped `DELAY` write that another `DELAY` write follows, ran, and accepts
  both outcomes there. Its random case 6 never drops a transfer in a pulse
  that no `pclk` edge samples; cases 8a to 8g do.
- A core transfer that follows a dropped one waits for the dropped command's
  acknowledge, as after a lone `presetn`, so a `ROW_DATA` read held behind
  strobes that never stop holds up the next core transfer too.
- `signoff/pending` is absent: the command allows one pending list, and the
  locked `tb/pending` holds the rows, four mutants that survive on release
  2.0's RTL, each with its reason. The misses of main's runs are listed
  here instead. On main's RTL the draw's survivors are 1 and 5 (release
  2.0's rows 0 and 4, the same faults under new numbers), 21 (above), and
  107, which the lockstep test catches (run record "Release 3.0: the
  1.1264 GHz speed grade", where it has the number 106).

## Test command

```
make ci
```

This is what `.ci/run` calls: the sign-off command on the RTL, the bench,
its coverage and its mutants at both grades, the flow through global
placement with its constraint, floorplan and scan checks, the early
sign-off of both levels, the lockstep test and the APB reset test, each
with its failing cases.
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
| `tests/apb_reset/` | directed test of the APB reset handshake |
| `tests/cases/` | bad cases of the project's own checks |
