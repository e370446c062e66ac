# Manaus-EC

Manaus-EC is the burst-mode echo and ingress canceller of a DOCSIS 4.0
full-duplex node receiver. It takes two 12-bit receive samples per clock at
1.024 GHz, subtracts an adaptive FIR estimate of the node's own downstream
echo and two re-modulated ingress tones, and returns a 14-bit residual pair
every clock. A context store swaps the adaptive state of 64 transmission
groups at every upstream frame boundary. The block is one flat ASAP7 hard
macro with five SRAM macros; the node SoC places four of them.

![Placed layout](runs/img/place.png)

*Placed design, run place-t3: echo taps (orange) west, capture and
least-squares engine (red) east, notches (green) south of centre, context
macros on the north edge, capture buffers in the north-east corner.*

**Status: not signed off.** The RTL passes its testbench with mutants, and
the design is routed and written to GDS. The first sign-off run on it
passes DRC, LVS, routing, equivalence, gate-level simulation and crossings,
and fails setup by 19.8 ps at the slow corner, shift-mode hold by 19 ps, the
clock-pin slew at the typical corner, a few slew and port-buffer items, and
the static drop on VDD (4.03% against 3%). The open items are listed in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 976.5625 ps at SS, 0.63 V, 100 C | setup WNS -19.8 ps, TNS -171.6 ps after routing (extracted, flow's timer); +4.1 ps after placement | route-t3, de85493 |
| Hold | met at the fast corner, 8 ps uncertainty | +2.8 ps at the fast corner, +19.7 ps at the slow corner after routing (flow's timer) | route-t3, de85493 |
| Throughput | 2 samples per clock | 96,466 samples in 48,233 cycles = 2.0 | bench workload, 555c2a6 |
| Workload length | under 50,000 cycles, 64 groups | 48,240 cycles | bench workload, 555c2a6 |
| Residual latency | 8 cycles or fewer | 7 | bench workload, 555c2a6 |
| Context switch | 6 cycles or fewer | 6 | bench workload, 555c2a6 |
| Cells | about 52,000 (estimate) | 69,947 after synthesis at `TAPS_PER_PHASE` = 3 | place-t3, c5b044e |
| SLVT share | 35% of cells at most | 6.3% after placement | place-t3, c5b044e |
| Starting utilization | 54% | 53.8% at floorplan, 53.0% placed | place-t3, c5b044e |
| Outline aspect | 1.6:1 | core 203.9 x 127.4 um (1.600) | place-t3, c5b044e |
| Port budgets | rx 440, ref 540, frame 490, res 390 ps; APB 4 ns | in the SDC; early sign-off passes sdc and constrained | place-t3, c5b044e |
| Freeze and load enables | single cycle, no exception | no exception applies; setup +240.8 ps, hold +22.5 ps after global route (own flat timing script) | route-t3, de85493 |
| Signal layers | M1 to M7; M8 and M9 for power | routed on M2 to M7, no overflow, 0 router violations | route-t3, de85493 |
| Static IR drop | 3% per rail | VDD 4.03% (28 mV), worst at the register file: missed | first sign-off run, de85493 |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass | first sign-off run, de85493 |
| Clock tree | about 300 ps insertion, 30 ps skew (plan) | 297 ps mean insertion, 68 ps skew over all registers, 11 ps at the port registers (slow corner) | route-t3, de85493 |

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command on the RTL, the
testbench, its coverage and its mutants (`make function-check`), the flow
from synthesis through global placement with its constraint and floorplan
checks (`make ci-place`), and the early sign-off of the placed constraints
(`make early-check`).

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
