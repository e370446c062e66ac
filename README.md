# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock at
1.024 GHz, subtracts an adaptive FIR estimate of the node's own downstream
echo and two re-modulated ingress tones, and returns a 14-bit residual pair
every clock. A context store swaps the adaptive state of 64 transmission
groups at every upstream frame boundary. The block is one flat ASAP7 hard
macro with five SRAM macros; the node SoC places four of them.

<img src="runs/img/route-clean11.png" alt="Routed layout" width="600">

*Routed design of the twelfth sign-off run (run clean11, a clean clone of
5248144): signal wires on M2 to M7, SRAM macros on the north edge and the
register file over the reference pins. The placed picture and the others are
in `runs/`.*

**The block is signed off at 5248144.** `make signoff` on a clean clone of
5248144 (run clean11, eight threads) built every stage from synthesis to the
hand-off views and gave **SIGNOFF PASS** with `--record`, 28 checks passing
and none open (the twelfth sign-off run): setup +12.2 ps at SS, hold +5.1 ps
at FF, clock-pin slew 48.9 ps, IR drop 1.98%, DRC 0 violations. The own
checks of the same `make signoff` all pass, 16 of 16 targets among them:
skew over all `clk` flops 26.1 ps at SS and 28.3 ps at FF against the plan's
30 ps, and insertion 295.7 ps against 300 ps. `signoff/pending` is empty and
has been taken out. The run record "A second timing ECO pass on its own
routing, and a clean rebuild" gives the run, and the worst setup and hold
paths are in `runs/2026-12-21-clean11-paths.txt`.

**Release 1.1 is commit 8cdcb38** (tag `release-1.1`), which adds only the
run's records to 5248144. On the clean clone's build of run clean11,
`signoff run signoff/manaus_ec.toml --release` at 8cdcb38 gives **SIGNOFF
PASS** with 29 checks, `record` among them (21 of 21 figures as recorded).

**Release 1.0 is commit aa264d7 and is not signed off**: its release run
gave SIGNOFF FAIL on setup, 3.4 ps short at SS, and its own checks missed
the clock skew over all flops, 76.6 ps (run record "Clean rebuild, ECO and
release 1.0"). Since
then the flow has gained a clock ECO stage (`make clock_eco`) that balances
the `clk` register leaves on the extracted wires after routing, and a timing
ECO (`make eco`) that keeps the extracted wires of every net that it does not
change, keeps the clock wires that the clock ECO balanced, and runs a second
pass on its own extracted routing (run records "Clock leaf ECO after
routing", "Clock ECO on the routed load, and a timing ECO on kept wires" and
"A second timing ECO pass on its own routing, and a clean rebuild").

## Targets and results

Figures are from the twelfth sign-off run: `make signoff` on a clean clone
of 5248144 (run clean11), sign-off with `--record` and the own checks.
Release 1.0's figures are in the run record "Clean rebuild, ECO and release
1.0".

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 976.5625 ps at SS, 0.63 V, 100 C | setup slack +12.2 ps at SS; +204.6 ps at TT, +267.3 ps at FF | twelfth sign-off run, 5248144 |
| Hold | met at the fast corner, 8 ps uncertainty | +5.1 ps at FF, +10.0 ps at TT, +14.6 ps at SS | twelfth sign-off run, 5248144 |
| Throughput | 2 samples per clock | 96,466 samples in 48,233 cycles = 2.0 | twelfth sign-off run (bench), 5248144 |
| Workload length | under 50,000 cycles, 64 groups | 48,240 cycles | twelfth sign-off run (bench), 5248144 |
| Residual latency | 8 cycles or fewer | 7 | twelfth sign-off run (bench), 5248144 |
| Context switch | 6 cycles or fewer | 6 | twelfth sign-off run (bench), 5248144 |
| Cells | about 52,000 (estimate) | 69,111 after synthesis at `TAPS_PER_PHASE` = 3 (sign-off's count); 71,370 placed | twelfth sign-off run, 5248144 |
| SLVT share | 35% of cells at most | 6.5% of the placed cells (4,665 of 71,370, own targets script) | twelfth sign-off run, 5248144 |
| Starting utilization | 54% | 53.6% at floorplan; 54.9% routed | twelfth sign-off run, 5248144 |
| Outline aspect | 1.6:1 | core 203.472 x 127.440 um (1.597:1), die 207.792 x 131.760 um (27,378.7 um2, goal 27,379) | twelfth sign-off run, 5248144 |
| Port budgets | rx 440, ref 540, frame 490, res 390 ps; APB 4 ns | in the SDC; sdc, constrained and slack pass | twelfth sign-off run, 5248144 |
| Freeze and load enables | single cycle, no exception | no exception applies, none negative (own flat timing script) | twelfth sign-off run, 5248144 |
| Signal layers | M1 to M7; M8 and M9 for power | routed on M2 to M7, 0 router violations, routing passes | twelfth sign-off run, 5248144 |
| Static IR drop | 3% per rail | 1.98% (13.9 mV) at 62.3 mW | twelfth sign-off run, 5248144 |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (0 violations, 38,612 stock markers) | twelfth sign-off run, 5248144 |
| Clock insertion | about 300 ps (plan, section "Clock insertion and skew") | 295.7 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 278.0 ps | twelfth sign-off run, 5248144 |
| Clock skew | 30 ps (plan) | 26.1 ps over all flops at SS and 28.3 ps at FF; at the port registers 13.4 ps at SS and 8.1 ps at FF (own targets script); sign-off's skew 26.4 ps | twelfth sign-off run, 5248144 |
| Clock-pin slew | 60 ps at TT (sign-off) | 48.9 ps | twelfth sign-off run, 5248144 |
| Hand-off | GDS, abstract, scan-inserted netlist, constraints, pin order | built by `make handoff`; node integration of four copies accepted (`make check-abstract`, 39 of 39 items) | twelfth sign-off run, 5248144 |

## Hand-off views

`make handoff` builds the views from the final database into
`build/handoff`: the GDS merged with the kit's cells, a `CLASS BLOCK` LEF
abstract with the M9 supply straps as pins, Liberty timing models at the
slow, typical and fast corners, the scan-inserted netlist, the SPEF of each
corner, a standalone SDC for each mode, the pin order and the scan chains,
with a manifest. `make check-abstract` places four copies in a node-sized
top, joins a node grid to their supply straps, routes to every pin, times the
node at both corners and compares the views' port arcs with flat timing.
Placement, supply, clocks, budgets, scan and the views are described in the
integration notes.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command on the RTL, the
testbench, its coverage and its mutants (`make function-check`), the flow
from synthesis through global placement with its constraint, floorplan and
scan checks (`make ci-place`), and the early sign-off of the placed
constraints (`make early-check`).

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
position, so their planned lengths differ by one flop at most. `make
test-check-floorplan` shows the check failing on a bad floorplan, and `make
test-check-scan` on a copy of the placed database with broken chains (the
script and the items that must fail are in `tests/cases/scan_bad/`).

You can move the build with `OUT` and `WORK`, and the sign-off runs with
`SIGNOFF_DIR` (default `build/signoff`).

`make signoff` is the whole sign-off. It builds every stage to GDS, the
extracted views and the hand-off views, runs `signoff run
signoff/manaus_ec.toml` with every group and `--record`, and then `make
own-checks`, the project's own checks: the scan shift simulation through all
eight chains, a four-state Icarus start, flat timing of the freeze and load
enables, the targets that sign-off does not measure, and the node's
acceptance of the hand-off views. Each own check is first shown to fail on
its bad case under `tests/cases/` or on a broken copy of the views. A build folder from an earlier run is reused stage by stage
where the inputs' content is unchanged. After detailed route, `make
clock_eco` balances the clock leaves on the extracted wires, and `make eco`
repairs timing on the wires extracted after it in two passes: the second
pass times the first pass's own extracted routing and repairs only what
fails there (slew, capacitance, setup or hold). Each routes only the nets
that its edits touch, and the timing ECO keeps the clock wires. `make place` and `make final gds`
stop at detailed placement and at the routed database. `THREADS` (default 8)
fixes the thread count so that runs repeat exactly.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command
- Yosys with `read_slang`, OpenROAD and OpenSTA
- Verilator 5 (testbench), Icarus Verilog
- the ASAP7 kit and its platform files in `$FLOW_HOME/platforms/asap7`
- KLayout's Python module (layout pictures), GNU make, Python 3

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (plan), interface guide, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, SRAM behavioural models, sine table generator |
| `scripts/` | the project's own checks |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes, pin order |
| `flow/` | Tcl flow library and its settings |
| `signoff/` | sign-off configuration and locked limits; open items, when there are any, in `signoff/pending` |
| `runs/` | table of runs and their records |
| `tests/cases/` | test inputs written by the project |
