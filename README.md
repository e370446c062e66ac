# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock at
1.024 GHz, subtracts an adaptive FIR estimate of the node's own downstream
echo and two re-modulated ingress tones, and returns a 14-bit residual pair
every clock. A context store swaps the adaptive state of 64 transmission
groups at every upstream frame boundary. The block is one flat ASAP7 hard
macro with five SRAM macros; the node SoC places four of them.

![Placed layout](runs/img/place.png)

*Placed design, run route-t3-2: echo taps (orange) west, capture and
least-squares engine (red) east, notches (green) south of centre, context
macros on the north edge, capture buffers in the north-east corner.*

**Status: not signed off.** The RTL is frozen at c7d5110. The third whole
sign-off run, on the routed database of run route-t3-2 after its timing ECO
(commit b4338ae), passes every check but `rtl`, which does not match 2,197
of the final netlist's 6,048 registers to the RTL and is not yet diagnosed
(its `electrical` item failed only on a pending row that no longer covered
a failure, since removed). Setup (+17.2 ps), hold (+5.3 ps), clocks, slew,
the static drop (2.00%), DRC, LVS, equivalence with the synthesized netlist
and the gate-level bench pass. The plan's clock skew of 30 ps is missed
(74.6 ps). The open items are listed in `signoff/pending`.

![Routed layout](runs/img/route.png)

*Routed design, run route-t3-2 after its timing ECO (eco-t3-2c).*

## Targets and results

Figures are from the third whole sign-off run (`make signoff` on run
route-t3-2 with its ECO, commit b4338ae) unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 976.5625 ps at SS, 0.63 V, 100 C | setup slack +17.2 ps at SS, +183.5 ps at TT (func, extracted) | third sign-off run, b4338ae |
| Hold | met at the fast corner, 8 ps uncertainty | +5.3 ps at FF, +19.6 ps at SS | third sign-off run, b4338ae |
| Throughput | 2 samples per clock | 96,466 samples in 48,233 cycles = 2.0 | third sign-off run (bench), b4338ae |
| Workload length | under 50,000 cycles, 64 groups | 48,240 cycles | third sign-off run (bench), b4338ae |
| Residual latency | 8 cycles or fewer | 7 | third sign-off run (bench), b4338ae |
| Context switch | 6 cycles or fewer | 6 | third sign-off run (bench), b4338ae |
| Cells | about 52,000 (estimate) | 69,020 after synthesis at `TAPS_PER_PHASE` = 3; 71,772 placed | third sign-off run, b4338ae |
| SLVT share | 35% of cells at most | 6.0% of the placed cells (own targets script) | third sign-off run, b4338ae |
| Starting utilization | 54% | 53.6% at floorplan; 55.1% routed | third sign-off run, b4338ae |
| Outline aspect | 1.6:1 | core 203.472 x 127.440 um (1.597:1), die 207.792 x 131.760 um | third sign-off run, b4338ae |
| Port budgets | rx 440, ref 540, frame 490, res 390 ps; APB 4 ns | in the SDC; sdc, constrained and slack pass | third sign-off run, b4338ae |
| Freeze and load enables | single cycle, no exception | no exception applies, none negative (own flat timing script) | third sign-off run, b4338ae |
| Signal layers | M1 to M7; M8 and M9 for power | routed on M2 to M7, 0 router violations, routing passes | third sign-off run, b4338ae |
| Static IR drop | 3% per rail | 2.00% (14.0 mV) at 62.9 mW | third sign-off run, b4338ae |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass | third sign-off run, b4338ae |
| Clock tree | about 300 ps insertion, 30 ps skew (plan) | mean arrival 300.4 ps at SS (sign-off); skew 74.6 ps over all flops, 25.3 ps at the port registers (own targets script): skew missed | third sign-off run, b4338ae |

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
