# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock at
1.024 GHz, subtracts an adaptive FIR estimate of the node's own downstream
echo and two re-modulated ingress tones, and returns a 14-bit residual pair
every clock. A context store swaps the adaptive state of 64 transmission
groups at every upstream frame boundary. The block is one flat ASAP7 hard
macro with five SRAM macros; the node SoC places four of them. Release 2.0
is release 1.2's function, with the `SATURATED` register, from a fresh
synthesis, with clock gates on the four single-port SRAMs and a flow that
balances the clock tree before it repairs hold.

<img src="runs/img/route-r22b.png" alt="Routed layout of run r22b, release 2.0" width="600">

*Run r22b (release 2.0): the routed layout written by the flow's final stage. Release 1.1's own picture is `runs/img/route-clean11.png`.*

## Releases

**Release 2.0 is commit 5eaeab5.** `signoff run signoff/manaus_ec.toml
--release` at 5eaeab5, on run r22b's build, gave **SIGNOFF PASS** with 29
checks, and run r22b's `make signoff` gave SIGNOFF PASS with 28 and passed
every own check. 5eaeab5 adds only records to 87f612a, whose flow r22b ran.
Setup is +16.4 ps at SS (goal +12.2), hold +5.5 ps at FF in both modes,
power 55.04 mW on the locked workload (goal 59.2; release 1.1 62.33),
standard cell area 9,131.8 um2 (goal below 9,348.6), and the final database
holds 487 hold buffers (goal 1,500; release 1.1 4,121). The own targets met
17 of 17, with the skew over all flops at 28.7 ps at SS and 26.0 ps at FF,
and the node accepted the views (39 of 39); the LEF pins equal release
1.1's.

Run r23, `make signoff` on a clean clone of 87f612a at the default eight
threads with an empty build folder, rebuilt release 2.0 in one invocation:
SIGNOFF PASS with 28 checks, every own check passed, its final DEF equals
r22b's, and its figures equal r22b's. (r22b itself was made in three `make`
invocations over two build folders from the same inputs.) Run r22a, the same
flow without the clock ECO's trunk leaves, also gave SIGNOFF PASS and missed
only the skew over all flops (48.3 ps at SS). The run record "Release 2.0:
respin with ECO 1 in the RTL, hold and power recovery" gives every run, the
command's lines and the cause of each change. Release 1.1 (8cdcb38) stays
signed off as before.

**Release 1.2 is commit 2a241e2 and is not signed off.** It differs from
release 1.1 only by the `SATURATED` register (0x058) and the `ID` value
0x4D454302 (specification, "Saturation count"), made as an ECO on release
1.1's routed database. `make signoff` on a clean clone of 6f7f62b (run
clean13, which adds only records to 2a241e2) built and signed off both
levels in one empty build folder: the base gave **SIGNOFF PASS** with 28
checks, and the ECO level gave **SIGNOFF OPEN** on
`signoff/manaus_ec_eco1.toml`: 28 checks pass and one, `rtl`, failed and
stood as a `tool:` row, since the check left registers far from the change
without a partner on any netlist built from release 1.1's synthesis against
the patched RTL. Every own check of both levels passed. The release run at
2a241e2 gave SIGNOFF FAIL on `rtl` alone. The run record "ECO 1: residual
saturation count" gives the runs and the attempts. Release 2.0 takes the
same function into its RTL, so that `rtl` compares a fresh synthesis.

**Release 1.1 is commit 8cdcb38.** `make signoff` on a clean clone of
5248144 (run clean11) gave **SIGNOFF PASS** with 28 checks and every own
check, and `signoff run signoff/manaus_ec.toml --release` at 8cdcb38 gave
SIGNOFF PASS with 29. Runs clean12 and clean13 (clean clones of 43e3ffe and
6f7f62b) repeated it with the same figures and the same final DEF.

**Release 1.0 is commit aa264d7 and is not signed off**: its release run
gave SIGNOFF FAIL on setup, 3.4 ps short at SS, and its own checks missed
the clock skew over all flops, 76.6 ps (run record "Clean rebuild, ECO and
release 1.0").

`signoff/pending` is absent: the command allows one pending list, and the
locked `tb/pending` holds the rows. It lists four mutants that survive on
release 2.0's RTL, the same four as in release 1.1 (survivor-0, -4, -15 and
-103), each with its reason; no bench case fails.

## Building each release

Each release builds from its own commit with `make signoff` on a clean
clone, with `build/` empty (a link to an empty folder serves):

| Release | Clone this commit | `make signoff` builds and judges |
|---|---|---|
| 2.0 | 87f612a (records only differ from the release commit 5eaeab5; run r23) | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record`, the own checks |
| 1.2 | 6f7f62b | release 1.1's base as below, then the ECO level from that database into `build/eco1` (`signoff/manaus_ec_eco1.toml`, the ECO's own checks) |
| 1.1 | 5248144 | every stage to GDS, the views and hand-off views, `signoff run signoff/manaus_ec.toml --record`, the own checks |

Release 2.0's 87f612a differs from its release commit 5eaeab5 by records
only, release 1.2's commit 6f7f62b from its release commit 2a241e2 likewise,
and release 1.1's 5248144 from 8cdcb38 likewise; the release
commits themselves build the same. `signoff run signoff/manaus_ec.toml
--release` (or `signoff/manaus_ec_eco1.toml` for release 1.2) on the built
folder then makes the release run.

## Targets and results

Release 1.1's figures are from the twelfth sign-off run (`make signoff` on a
clean clone of 5248144, run clean11); runs clean12 and clean13 repeated every
one of them. Release 1.2's are from the fourteenth sign-off run (`make
signoff` on a clean clone of 6f7f62b, run clean13), whose ECO level gave
SIGNOFF OPEN with `rtl` pending. Release 2.0's goals are the plan's, section
"Release 2.0"; its column is run r22b's sign-off run (SIGNOFF PASS) and own
checks. Run r21a's figures (SIGNOFF FAIL) are in the run record.

| Target | Specification | Release 1.1 (run clean11, 5248144) | Release 1.2 (run clean13, 6f7f62b) | Release 2.0 (run r22b, 87f612a; SIGNOFF PASS) |
|---|---|---|---|---|
| Clock | 976.5625 ps at SS, 0.63 V, 100 C | setup slack +12.2 ps at SS; +204.6 ps at TT, +267.3 ps at FF | setup slack +20.4 ps at SS; +204.7 ps at TT, +268.3 ps at FF | setup slack +16.4 ps at SS; +219.2 ps at TT, +278.9 ps at FF |
| Hold | met at the fast corner, 8 ps uncertainty | +5.1 ps at FF, +10.0 ps at TT, +14.6 ps at SS | +5.2 ps at FF, +9.9 ps at TT, +15.5 ps at SS | +5.5 ps at FF, +12.1 ps at TT, +21.2 ps at SS (both modes at FF) |
| Throughput | 2 samples per clock | 96,466 samples in 48,233 cycles = 2.0 (bench) | the same (patched bench) | 96,466 samples in 48,233 cycles = 2.0 (locked bench) |
| Workload length | under 50,000 cycles, 64 groups | 48,240 cycles (bench) | 48,240 cycles (patched bench) | 48,240 cycles (locked bench) |
| Residual latency | 8 cycles or fewer | 7 (bench) | 7 (patched bench) | 7 (locked bench) |
| Context switch | 6 cycles or fewer | 6 (bench) | 6 (patched bench) | 6 (locked bench) |
| Cells | about 52,000 (estimate) | 69,111 after synthesis at `TAPS_PER_PHASE` = 3 (sign-off's count); 71,370 placed | 69,684 in the patched synthesis; 71,476 placed | 69,278 after synthesis (sign-off's count); 67,824 placed |
| SLVT share | 35% of cells at most | 6.5% of the placed cells (4,665 of 71,370, own targets script) | 6.6% of the placed cells (4,689 of 71,476, own targets script) | 8.0% of the placed cells (5,415 of 67,824, own targets script) |
| Starting utilization | 54% | 53.6% at floorplan; 54.9% routed | 55.0% routed | 53.7% at floorplan; 54.1% routed |
| Outline aspect | 1.6:1 | core 203.472 x 127.440 um (1.597:1), die 207.792 x 131.760 um (27,378.7 um2, goal 27,379) | the same outline (frozen) | release 1.1's outline (core 1.597:1, own targets script) |
| Port budgets | rx 440, ref 540, frame 490, res 390 ps; APB 4 ns | in the SDC; sdc, constrained and slack pass | the same SDC; sdc, constrained and slack pass | the same SDC; sdc, constrained and slack pass |
| Freeze and load enables | single cycle, no exception | no exception applies, none negative (own flat timing script) | the same (own flat timing script on the ECO's views) | no exception applies, none negative (own flat timing script) |
| Signal layers | M1 to M7; M8 and M9 for power | routed on M2 to M7, 0 router violations, routing passes | the same, routing passes | routed on M2 to M7, 0 router violations, routing passes |
| Static IR drop | 3% per rail | 1.98% (13.9 mV) at 62.3 mW | 1.98% (13.9 mV) at 62.4 mW | 1.98% (13.9 mV) at 55.0 mW |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (0 violations, 38,612 stock markers) | pass (0 violations, 38,891 stock markers) | pass (0 violations, 38,728 stock markers) |
| Clock insertion | about 300 ps (plan, section "Clock insertion and skew") | 295.7 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 278.0 ps | 294.4 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 277.5 ps | 296.4 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 280.0 ps |
| Clock skew | 30 ps (plan) | 26.1 ps over all flops at SS and 28.3 ps at FF; port registers 13.4 / 8.1 ps (own targets script); sign-off's skew 26.4 ps | 26.8 ps over all flops at SS and 28.5 ps at FF; port registers 13.7 / 8.4 ps (own targets script); sign-off's skew 26.6 ps | 28.7 ps over all flops at SS and 26.0 ps at FF; port registers 12.5 / 12.9 ps (own targets script); sign-off's skew 26.0 ps |
| Clock-pin slew | 60 ps at TT (sign-off) | 48.9 ps | 48.9 ps | 51.1 ps |
| Function against the RTL | `equiv` and `rtl` (sign-off) | both pass | `equiv` passes against the patched synthesis; `rtl` fails (tool row, above), and `rtl` of the patched synthesis passes | both pass |
| Hand-off | GDS, abstract, scan-inserted netlist, constraints, pin order | `make handoff`; node integration of four copies accepted (`make check-abstract`, 39 of 39) | `make eco-handoff`; node acceptance 39 of 39; LEF pins equal release 1.1's | `make handoff`; node acceptance 39 of 39; LEF pins equal release 1.1's |
| ECO: cells added | 640 at most (specification, "ECO 1 targets") | -- | 338 (314 copied from the patched netlist, the rest repair buffers) | -- (no ECO) |
| ECO: cells moved | 0 | -- | 0 | -- (no ECO) |
| ECO: nets rerouted | 19,500 at most | -- | 9,535 | -- (no ECO) |
| ECO: frozen | ports, pins, pin order, outline, start cells' placement | -- | kept; 232 swept gates removed as listed exceptions; 11 start cells resized or given another flavour | -- (no ECO) |
| Power on the locked workload | 59.2 mW at most (release 2.0 goal) | 62.33 mW | 62.37 mW | 55.04 mW (macros 25.34, clock network 5.43) |
| Hold buffers in the final netlist | 1,500 at most (release 2.0 goal, own targets script) | 4,121 | 4,124 | 487 in the final database (own targets script) |
| Standard cell area | below 9,348.6 um2 (release 2.0 goal) | 9,348.6 um2 | 9,364.8 um2 | 9,131.8 um2 |

## Hand-off views

`make handoff` builds the views from the final database into
`build/handoff`: the GDS merged with the kit's cells, a `CLASS BLOCK` LEF
abstract with the M9 supply straps as pins, Liberty timing models at the
slow, typical and fast corners (each written in a session of its own, from
the functional SDC without its driving cell and port load), the
scan-inserted netlist, the SPEF of each corner, a standalone SDC for each
mode, the pin order and the scan chains, with a manifest. One set of views
serves both speed grades. The Liberty arcs do not depend on the period of
`clk`, which is checked by writing the slow and fast models again at the
fast grade's period. The functional mode has a standalone SDC for each grade,
`manaus_ec_func.sdc` at 976.5625 ps and `manaus_ec_func_fast.sdc` at
887.784 ps (`SPEC_PERIOD_PS` and `FAST_PERIOD_PS` in `flow/config.mk`).
`make check-abstract` places four copies in a node-sized top, joins a node
grid to their supply straps, routes to every pin, times the node at both
corners and compares the views' port arcs with flat timing. It does so once
for each grade, with that grade's period and SDC, and writes each grade's
results to its own folder (`build/scripts/check_abstract/spec` and
`build/scripts/check_abstract/fast`). `make lef-pins`
compares the LEF's pins (name, layer, shape) with release 1.1's, listed in
`flow/lef_pins_release11.txt` (written by `make lef-pins-reference` from
release 1.1's LEF), and `make test-lef-pins` shows it failing on a moved
pin. Placement, supply, clocks, budgets, scan and the views are described
in the integration notes.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command on the RTL, the
testbench, its coverage and its mutants (`make function-check`), the flow
from synthesis through global placement with its constraint, floorplan and
scan checks (`make ci-place`), and the early sign-off of the placed
constraints (`make early-check`).

`make ci` also runs the lockstep test (`make lockstep`). It runs the RTL of
`design.json` beside the reference model on random traffic, frames and
register writes, and compares `res_valid`, `res_data` and `scan_out` with
the model in every `clk` cycle. The APB outcomes cross between the clocks,
so `prdata` and `pslverr` are compared per transfer in order, as in the
locked testbench. Every register is written and read at random cycles, and
part of the transfers are aimed at the cycles in which a setting takes
effect: around a strobe, at the capture decision, when the engine takes a
buffer, and at a write-back. Each seed starts from random power-up values in
every flop and SRAM word. `LOCKSTEP_SEEDS` (default 1 to 8) and
`LOCKSTEP_CYCLES` (default 300,000) set the run, and you can repeat one seed
with `build/lockstep/obj/lockstep +seed=N +cycles=N` (`+trace` lists the APB
outcomes). `make test-lockstep` shows the test failing on a copy of the RTL
in which the echo canceller sees `LMS_CTRL.mu_shift` one cycle late
(`tests/cases/lockstep_lag/`).

`make ci` runs these as parallel make jobs. The function checks run beside
synthesis and placement, and every check of the placed database runs beside
the others once global placement has written it. `CI_JOBS` (default 6) sets
the number of jobs and `CI_SIGNOFF_JOBS` (default 6) the cores of the
function checks, so that they fit beside placement at its eight threads on a
15-core machine. The flow's own `THREADS` is unchanged, so CI builds the same
database as `make global_place`.

At global placement the floorplan check also traces the scan chains from
each `scan_in` port to its `scan_out` port, through any buffers and
inverters. It requires every flop to be a scan flop on `scan_en`, chains 0
to 6 to hold the `clk` flops and chain 7 the `pclk` flops, and each chain to
have its planned length. The stitch cuts the `clk` flops into seven chains by
position, so their planned lengths differ by one flop at most; the order
after the clock tree keeps each chain's flops. `make test-check-floorplan`
shows the check failing on a bad floorplan, and `make test-check-scan` on a
copy of the placed database with broken chains (the script and the items
that must fail are in `tests/cases/scan_bad/`).

You can move the build with `OUT` and `WORK`, and the sign-off runs with
`SIGNOFF_DIR` (default `build/signoff`).

`make signoff` is the whole sign-off. It builds every stage to GDS, the
extracted views and the hand-off views, runs `signoff run
signoff/manaus_ec.toml` with every group and `--record`, and then `make
own-checks`, the project's own checks: the scan shift simulation through all
eight chains, a four-state Icarus start, flat timing of the freeze and load
enables, the targets that sign-off does not measure (cell flavours,
floorplan, clock skew and insertion, the bench workload, and the count of
hold buffers in the final netlist), the node's acceptance of the hand-off
views, the hand-off views' own checks, and the LEF pin comparison with
release 1.1. Each own check is first shown to fail on its bad case under
`tests/cases/` or on a broken copy of the views. A build folder from an
earlier run is reused stage by stage where the inputs' content is
unchanged.

The stages, in order: synthesis, floorplan, global placement, detailed
placement, the tree stage (`make cts`: the tree, the SRAM clock taps, the
leaf balance on the estimated wires, the scan order, then setup and hold
repair), global route, detailed route, the clock ECO (`make clock_eco`: registers left on a
trunk buffer given a leaf buffer of their own, then the leaves balanced
again on the extracted wires), the timing ECO (`make eco`: two passes on
extracted wires, the second on the first pass's own routing, repairing what
fails there and setup below the release's target, then a flavour swap of
LVT cells for their SLVT twins on the paths below the target and 3 ps, timed
on the second pass's routing, extracted), and the final database, GDS and
views. Each ECO routes only the nets that its edits
touch, and the timing ECO keeps the clock wires. `make place` and `make
final gds` stop at detailed placement and at the final database. `THREADS`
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
| `doc/` | specification (plan), interface guide, integration notes, design review |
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
