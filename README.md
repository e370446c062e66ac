# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock at
1.024 GHz, subtracts an adaptive FIR estimate of the node's own downstream
echo and two re-modulated ingress tones, and returns a 14-bit residual pair
every clock. A context store swaps the adaptive state of 64 transmission
groups at every upstream frame boundary. The block is one flat ASAP7 hard
macro with five SRAM macros; the node SoC places four of them. Release 1.2
adds the `SATURATED` register, which counts the residual samples clipped to
14 bits, as an ECO on release 1.1's routed database.

<img src="runs/img/route-eco1.png" alt="Routed layout of release 1.2 with the ECO's cells marked" width="600">

*Release 1.2 (runs eco12 and clean13, the same final DEF): release 1.1's routed design with the cells of ECO 1
marked. Magenta: cells copied from the patched netlist (the read select
under the SRAMs, the count beside the APB unit, the clip flags at the east
edge); black: buffers added by the repair; blue: the start gates that the
sweep removed. Signal wires are grey. Release 1.1's own picture is
`runs/img/route-clean11.png`.*

## Releases

**Release 1.2 is commit 2a241e2 and is not signed off.** It differs
from release 1.1 only by the `SATURATED` register (0x058) and the `ID` value
0x4D454302 (specification, "Saturation count"). `make signoff` on a clean
clone of 6f7f62b (run clean13, the fourteenth sign-off run, which adds only
records to 2a241e2) built and signed off both levels in one empty build
folder: the base gave **SIGNOFF PASS** with 28 checks, and ECO 1 gave
**SIGNOFF OPEN** on `signoff/manaus_ec_eco1.toml` with `--record`: 28 checks
pass and one, `rtl`, fails and stands in `signoff/pending` as a `tool:` row.
Every own check of both levels passes. The `rtl` check leaves registers far
from the change (`skipped_count`, `u_notch1.count_ahead`, the residual
unit's valid flags and others) without a partner on any netlist built from
release 1.1's synthesis against the patched RTL, while it pairs them on the
ECO's `files.synth`; and in three attempts its verdict was seen to turn on
gates that nothing reads (a probe netlist passed with 91 unloaded gates and
failed without them), so no change to the ECO was adopted. `equiv` proves
the ECO's final netlist equal to that `files.synth` register by register,
and `make eco-rtl-synth` (the `rtl` check on `files.synth`) with `equiv`
stands in. The release run `signoff run signoff/manaus_ec_eco1.toml
--release` gave SIGNOFF FAIL on run eco12's build at 2a241e2 and again on run
clean13's (29 checks passing, `record` among them, and only `rtl` failing,
which the release bars do not excuse while it is open). The run record "ECO
1: residual saturation count" gives the runs and the attempts.

**Release 1.1 is commit 8cdcb38.** `make signoff` on a clean clone of
5248144 (run clean11) gave **SIGNOFF PASS** with 28 checks and every own
check, and `signoff run signoff/manaus_ec.toml --release` at 8cdcb38 gave
SIGNOFF PASS with 29. `make signoff` on clean clones of 43e3ffe and 6f7f62b, whose base is unchanged (runs clean12 and clean13), gave SIGNOFF PASS again with the same 28 checks, the same recorded figures and the same final DEF, and every own check.

**Release 1.0 is commit aa264d7 and is not signed off**: its release run
gave SIGNOFF FAIL on setup, 3.4 ps short at SS, and its own checks missed
the clock skew over all flops, 76.6 ps (run record "Clean rebuild, ECO and
release 1.0").

`signoff/pending` holds one row, the ECO's `rtl` check (above); the base has none.

## ECO 1

The base design (`rtl/`, `model/`, `tb/`, `constraints/` and the base's
flow scripts) stays as released, so `make` still rebuilds release 1.1's
database exactly and `signoff/manaus_ec.toml` still passes on it. ECO 1 is:

- `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch`, which `make
  eco-sources` applies to a copy under `build/eco1/src`, and the ECO's
  design description `eco/manaus_ec_eco1.json`;
- `make eco-synth`, the patched RTL through the base's unchanged synthesis
  script, whose netlist is the ECO's `files.synth`;
- the ECO's stages on a copy of the base's final database, in the plan's
  order: `make eco-cones` removes the fill, copies the cones of the new and
  changed registers from the patched netlist by register name, with the new
  flops as `SDFHx1`, sweeps the gates that nothing reads any longer, and
  places and legalizes the new cells with every start cell locked; `make
  eco-scan` stitches the new flops into the nearest `clk` chain and clocks
  them from the nearest ungated `clk_regs` leaf; `make eco-repair` repairs
  both modes at both corners and routes every touched net in one
  incremental pass; `make eco-timing` runs the base's timing ECO twice on
  the extracted routing, each time routing what it changes; `make
  eco-final` puts the fill back and writes the final database, GDS and
  extracted views by the base's own rules;
- `signoff/manaus_ec_eco1.toml`, which includes the locked limits
  (`signoff/manaus_ec_eco1.limits.toml`, the base's), names the patched
  design, its netlist and layout, `[frozen]` (start: the base's final
  database; kept: ports, pins, pin order, outline and the placement of every
  start cell; the exceptions, the 232 swept gates, in
  `signoff/manaus_ec_eco1_except.toml`, written by `make eco-frozen-except`),
  scan under `[[inserted]]` as in the base, and the ECO's own targets as
  goals (specification, "ECO 1 targets").

`eco/eco_cones.py` finds what changed by function, since synthesis of the
patched RTL maps unchanged logic differently here and there: it simulates
both netlists on the same register, port and macro values and has ABC prove
every kept endpoint and every reused net equal before the database is
touched.

## Targets and results

Release 1.1's figures are from the twelfth sign-off run (`make signoff` on a
clean clone of 5248144, run clean11); runs clean12 and clean13 repeated every
one of them. Release 1.2's are from the fourteenth sign-off run (`make
signoff` on a clean clone of 6f7f62b, run clean13), whose ECO level gave
SIGNOFF OPEN with `rtl` pending, and its own checks; run eco12 gave the same
figures and the same final DEF. Release 1.0's figures are in the run record
"Clean rebuild, ECO and release 1.0".

| Target | Specification | Release 1.1 (run clean11, 5248144) | Release 1.2 (run clean13, 6f7f62b) |
|---|---|---|---|
| Clock | 976.5625 ps at SS, 0.63 V, 100 C | setup slack +12.2 ps at SS; +204.6 ps at TT, +267.3 ps at FF | setup slack +20.4 ps at SS; +204.7 ps at TT, +268.3 ps at FF |
| Hold | met at the fast corner, 8 ps uncertainty | +5.1 ps at FF, +10.0 ps at TT, +14.6 ps at SS | +5.2 ps at FF, +9.9 ps at TT, +15.5 ps at SS |
| Throughput | 2 samples per clock | 96,466 samples in 48,233 cycles = 2.0 (bench) | the same (patched bench) |
| Workload length | under 50,000 cycles, 64 groups | 48,240 cycles (bench) | 48,240 cycles (patched bench) |
| Residual latency | 8 cycles or fewer | 7 (bench) | 7 (patched bench) |
| Context switch | 6 cycles or fewer | 6 (bench) | 6 (patched bench) |
| Cells | about 52,000 (estimate) | 69,111 after synthesis at `TAPS_PER_PHASE` = 3 (sign-off's count); 71,370 placed | 69,684 in the patched synthesis; 71,476 placed |
| SLVT share | 35% of cells at most | 6.5% of the placed cells (4,665 of 71,370, own targets script) | 6.6% of the placed cells (4,689 of 71,476, own targets script) |
| Starting utilization | 54% | 53.6% at floorplan; 54.9% routed | 55.0% routed |
| Outline aspect | 1.6:1 | core 203.472 x 127.440 um (1.597:1), die 207.792 x 131.760 um (27,378.7 um2, goal 27,379) | the same outline (frozen) |
| Port budgets | rx 440, ref 540, frame 490, res 390 ps; APB 4 ns | in the SDC; sdc, constrained and slack pass | the same SDC; sdc, constrained and slack pass |
| Freeze and load enables | single cycle, no exception | no exception applies, none negative (own flat timing script) | the same (own flat timing script on the ECO's views) |
| Signal layers | M1 to M7; M8 and M9 for power | routed on M2 to M7, 0 router violations, routing passes | the same, routing passes |
| Static IR drop | 3% per rail | 1.98% (13.9 mV) at 62.3 mW | 1.98% (13.9 mV) at 62.4 mW |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (0 violations, 38,612 stock markers) | pass (0 violations, 38,891 stock markers) |
| Clock insertion | about 300 ps (plan, section "Clock insertion and skew") | 295.7 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 278.0 ps | 294.4 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 277.5 ps |
| Clock skew | 30 ps (plan) | 26.1 ps over all flops at SS and 28.3 ps at FF; port registers 13.4 / 8.1 ps (own targets script); sign-off's skew 26.4 ps | 26.8 ps over all flops at SS and 28.5 ps at FF; port registers 13.7 / 8.4 ps (own targets script); sign-off's skew 26.6 ps |
| Clock-pin slew | 60 ps at TT (sign-off) | 48.9 ps | 48.9 ps |
| Function against the RTL | `equiv` and `rtl` (sign-off) | both pass | `equiv` passes against the patched synthesis; `rtl` fails (tool row, below), and `rtl` of the patched synthesis passes |
| Hand-off | GDS, abstract, scan-inserted netlist, constraints, pin order | `make handoff`; node integration of four copies accepted (`make check-abstract`, 39 of 39) | `make eco-handoff`; node acceptance 39 of 39; LEF pins equal release 1.1's |
| ECO: cells added | 640 at most (specification, "ECO 1 targets") | -- | 338 (314 copied from the patched netlist, the rest repair buffers) |
| ECO: cells moved | 0 | -- | 0 |
| ECO: nets rerouted | 19,500 at most | -- | 9,535 |
| ECO: frozen | ports, pins, pin order, outline, start cells' placement | -- | kept; 232 swept gates removed as listed exceptions; 11 start cells resized or given another flavour |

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

`make eco-handoff` builds release 1.2's views by the same rules into
`build/eco1/handoff`. Their LEF pins equal release 1.1's (`make
eco-lef-pins`), chain 2 is 18 flops longer (867), and the node accepts them
(`make check-abstract` on those views in the ECO's own checks, 39 of 39).

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command on the RTL, the
testbench, its coverage and its mutants (`make function-check`), on the
ECO's patched RTL, testbench and mutants (`make eco-function-check`: lock,
design, bench and mutants of `signoff/manaus_ec_eco1.toml`, after `make
eco-sources` applies the patches, so that a patch that no longer applies or a
failing case stops it), the flow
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

`make signoff` is the whole sign-off of both levels, release 1.1's design
and then ECO 1. For the base it builds every stage to GDS, the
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

It then runs `make eco-signoff`: the ECO's stages, its final stages and
views by the base's rules, `make eco-handoff`, a check that
`signoff/manaus_ec_eco1_except.toml` lists exactly the gates that the sweep
removed, `signoff run signoff/manaus_ec_eco1.toml` with every group and
`--record`, and `make eco-own-checks`: the scan shift simulation through all
eight chains of the ECO's netlist, the four-state start of the patched RTL
(expecting `ID` 0x4D454302), flat timing, the targets (skew over all `clk`
flops, insertion, SLVT share, the workload of the patched testbench), the
node's acceptance of the ECO's views, the floorplan and scan check on the
ECO's database with its plan of chain lengths (`make eco-check-floorplan`,
failing on the base's plan in `make test-eco-chain-plan`), the LEF pin
comparison with release 1.1 (failing on a moved pin in `make
test-eco-lef-pins`), and the `rtl` stand-in (`make eco-rtl-synth`, failing on
release 1.1's database in `make test-eco-rtl-synth`).

## Building either release

Both releases build from this tree. `make final gds views handoff` builds
release 1.1's database and views in `build/manaus_ec` and `build/handoff`,
exactly as at 8cdcb38, and `signoff run signoff/manaus_ec.toml` signs them
off. `make eco-final eco-handoff` then builds release 1.2 from that database
into `build/eco1` (the patched sources in `build/eco1/src`, the database and
GDS in `build/eco1/manaus_ec`, the views in `build/eco1/handoff`), and
`signoff run signoff/manaus_ec_eco1.toml` judges it. The ECO's stages
(`eco-cones`, `eco-scan`, `eco-repair`, `eco-timing`) can be made one at a
time, and each reruns only when its inputs' content changes.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command
- Yosys with `read_slang` and its ABC (`yosys-abc`, the ECO's cone proof), OpenROAD and OpenSTA
- Verilator 5 (testbench), Icarus Verilog
- the ASAP7 kit and its platform files in `$FLOW_HOME/platforms/asap7`
- KLayout's Python module (layout pictures), GNU make, Python 3, `patch` and `rsync` (ECO sources)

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
| `eco/` | ECO 1: RTL, model and testbench patches, the cone tool, the ECO's stages and make rules |
| `signoff/` | sign-off configurations of the base and of ECO 1 with their locked limits, the ECO's frozen exceptions and its `rtl` stand-in; open items in `signoff/pending` |
| `runs/` | table of runs and their records |
| `tests/cases/` | test inputs written by the project |
