# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock at
1.024 GHz, subtracts an adaptive FIR estimate of the node's own downstream
echo and two re-modulated ingress tones, and returns a 14-bit residual pair
every clock. A context store swaps the adaptive state of 64 transmission
groups at every upstream frame boundary. The block is one flat ASAP7 hard
macro with five SRAM macros; the node SoC places four of them.

![Placed layout](runs/img/place.png)

*Placed design, run place-t6: echo taps (orange) west, capture and
least-squares engine (red) east, notches (green) south of centre, context
macros on the north edge, capture buffers in the north-east corner. Since
synthesis is flat, only cells that keep a unit's name (the flops, mostly)
are coloured, and the logic between them is grey.*

**Status: not signed off.** The RTL is frozen at c7d5110. The fourth whole
sign-off run (`make signoff` on run route-t6 after its timing ECO, flow at
c0112ab, configuration at 09a45e7) passes 26 checks, `rtl` among them now
that synthesis flattens first. It fails `clocks` on the clock-pin slew
(82.9 ps at the typical corner against 60, behind a clock gate clone whose
flops spread over 63 um), and `rtl` only on its pending row, since removed.
Setup (+17.6 ps), hold (+5.2 ps), slew, the static drop (1.98%), DRC, LVS,
crossings, equivalence and the gate-level bench pass. Of the own checks, the
scan shift, the four-state start and the flat timing pass, and the targets
script meets 14 of 16: the clock skew over all flops (73.7 ps at SS against
the plan's 30 ps) is missed. The flow after that run also bounds the extent
of each clock gate clone (742eaf0), which has not yet been routed. The open
items are listed in `signoff/pending`.

![Routed layout](runs/img/route.png)

*Routed design, run route-t6 after its timing ECO (eco-t6).*

## Targets and results

Figures are from the fourth whole sign-off run (`make signoff` on run
route-t6 with its ECO, flow at c0112ab) unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 976.5625 ps at SS, 0.63 V, 100 C | setup slack +17.6 ps at SS, +201.4 ps at TT (func, extracted) | fourth sign-off run, c0112ab |
| Hold | met at the fast corner, 8 ps uncertainty | +5.2 ps at FF, +20.6 ps at SS | fourth sign-off run, c0112ab |
| Throughput | 2 samples per clock | 96,466 samples in 48,233 cycles = 2.0 | fourth sign-off run (bench), c0112ab |
| Workload length | under 50,000 cycles, 64 groups | 48,240 cycles | fourth sign-off run (bench), c0112ab |
| Residual latency | 8 cycles or fewer | 7 | fourth sign-off run (bench), c0112ab |
| Context switch | 6 cycles or fewer | 6 | fourth sign-off run (bench), c0112ab |
| Cells | about 52,000 (estimate) | 69,111 after synthesis at `TAPS_PER_PHASE` = 3 (sign-off's count); 71,469 placed | fourth sign-off run, c0112ab |
| SLVT share | 35% of cells at most | 6.3% of the placed cells (own targets script) | fourth sign-off run, c0112ab |
| Starting utilization | 54% | 53.6% at floorplan; 54.9% routed | fourth sign-off run, c0112ab |
| Outline aspect | 1.6:1 | core 203.472 x 127.440 um (1.597:1), die 207.792 x 131.760 um (27,378.7 um2, goal 27,379) | fourth sign-off run, c0112ab |
| Port budgets | rx 440, ref 540, frame 490, res 390 ps; APB 4 ns | in the SDC; sdc, constrained and slack pass | fourth sign-off run, c0112ab |
| Freeze and load enables | single cycle, no exception | no exception applies, none negative (own flat timing script) | fourth sign-off run, c0112ab |
| Signal layers | M1 to M7; M8 and M9 for power | routed on M2 to M7, 0 router violations, routing passes | fourth sign-off run, c0112ab |
| Static IR drop | 3% per rail | 1.98% (13.8 mV) at 61.9 mW | fourth sign-off run, c0112ab |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass | fourth sign-off run, c0112ab |
| Clock insertion | about 300 ps (plan, section "Clock insertion and skew") | 292.8 ps mean at the port registers at SS (own targets script); sign-off's mean arrival 283.5 ps | fourth sign-off run, c0112ab |
| Clock skew | 30 ps (plan) | 73.7 ps over all flops at SS, 50.9 ps at FF; 20.3 ps at the port registers (own targets script); sign-off's 70.1 ps: missed | fourth sign-off run, c0112ab |
| Clock-pin slew | 60 ps at TT (sign-off) | 82.9 ps at 34 pins: missed | fourth sign-off run, c0112ab |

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

`make signoff` is the whole sign-off. It builds every stage to GDS and the
extracted views, runs `signoff run signoff/manaus_ec.toml` with every group
and `--record`, and then `make own-checks`, the project's own checks: the
scan shift simulation through all eight chains, a four-state Icarus start,
flat timing of the freeze and load enables, and the targets that sign-off
does not measure. Each own check is first shown to fail on its bad case under
`tests/cases/`. A build folder from an earlier run is reused stage by stage
where the inputs' content is unchanged. `make place` and `make final gds`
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
| `doc/` | specification (plan), interface guide, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, SRAM behavioural models, sine table generator |
| `scripts/` | the project's own checks |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes, pin order |
| `flow/` | Tcl flow library and its settings |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
| `tests/cases/` | test inputs written by the project |
