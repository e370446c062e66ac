#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, output_pins  # noqa: E402

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
SCAN_MASTER = re.compile(r"SDF[HL]x\d_ASAP7_75t_(L|SL|R)$")
BUFFER_MASTER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER_MASTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
AND_MASTER = re.compile(r"AND2x\d+_ASAP7_75t_(L|SL|R)$")
GATE_MASTER = re.compile(r"ICGx\w+_ASAP7_75t_(L|SL|R)$")
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MACRO_MODELS = sorted(Path("model/sram").glob("*.sv"))


def fail(message):
    print(f"scan-sim: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"scan-sim: {message}", flush=True)


def run(command, log, timeout, env=None, echo=None):
    """Run a tool into its log; lines that start with echo are also printed as they come."""
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if echo and line.startswith(echo):
                say(line.rstrip())
        status = process.wait()
        expired = not timer.is_alive()
        timer.cancel()
    if expired:
        fail(f"{command[0]} ran past {timeout} s (log {log})")
    return status


def kit_models(out_dir, flavours):
    """Write a run-time copy of the kit's cell models under each flavour's names."""
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    text = ""
    for name in KIT_FILES:
        path = kit_dir / name
        if not path.is_file():
            fail(f"kit cell model {path} is missing")
        text += path.read_text() + "\n"

    # Give edge-triggered flops 10 ps from clock to output: with zero delay, a flop behind a clock
    # gate sees its clock a delta later and would take its neighbour's new value
    def delay_flop(match):
        module = match.group(0)
        if "altos_dff " in module:
            module = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", module)
        return module

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", delay_flop, text, flags=re.S)
    models = out_dir / "kit_cells.v"
    models.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in flavours))
    return models


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.masters = {name: master for name, (master, _) in netlist.instances.items()}
        self.port_of = {netlist.find(port): port for port in netlist.ports}
        self.scan_enable = self._buffered(netlist.find("scan_en"))

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None or isinstance(net, list) else self.netlist.find(net)

    def _buffered(self, net):
        nets = {net}
        work = [net]
        while work:
            for instance, pin in self.netlist.loads.get(work.pop(), []):
                if BUFFER_MASTER.match(self.masters[instance]) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output and output not in nets:
                        nets.add(output)
                        work.append(output)
        return nets

    def successors(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers, inverters and the output gate."""
        found = []
        seen = set()
        work = [(net, 0, [])]
        while work:
            net, inversions, path = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port_of.get(net, "").startswith("scan_out["):
                found.append(("port", self.port_of[net], inversions, path))
            for instance, pin in self.netlist.loads.get(net, []):
                master = self.masters[instance]
                if SCAN_MASTER.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions, path))
                elif BUFFER_MASTER.match(master):
                    work.append((self.pin_net(instance, "Y"), inversions, path))
                elif INVERTER_MASTER.match(master):
                    work.append((self.pin_net(instance, "Y"), inversions + 1, path))
                elif AND_MASTER.match(master):
                    other = self.pin_net(instance, "B" if pin == "A" else "A")
                    if other in self.scan_enable:
                        work.append((self.pin_net(instance, "Y"), inversions, path + [instance]))
        return found

    def trace(self, chain):
        net = self.netlist.find(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        on_chain = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                targets = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                fail(f"chain {chain}: after {where} the chain reaches {targets}")
            kind, name, steps, _ = found[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                return flops, inversions
            if name in on_chain:
                fail(f"chain {chain} loops at {name}")
            on_chain.add(name)
            flops.append(name)
            # The scan flop's only output is QN, so every flop inverts
            inversions += 1
            net = self.pin_net(name, "QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN net")

    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.port_of:
                return self.port_of[net]
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            master = self.masters[driver[0]]
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                net = self.pin_net(driver[0], "A")
            elif GATE_MASTER.match(master):
                net = self.pin_net(driver[0], "CLK")
            else:
                return f"{driver[0]} ({master})"
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="OpenROAD database to write the netlist from")
    source.add_argument("--netlist", help="scan-inserted Verilog netlist")
    parser.add_argument("--out", default="build/scripts/scan_sim")
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--threads", default=os.environ.get("THREADS", "2"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Write the netlist from the database
    if arguments.database:
        if not Path(arguments.database).is_file():
            fail(f"database {arguments.database} is missing")
        netlist_path = out_dir / "netlist.v"
        say(f"writing the netlist of {arguments.database}")
        env = dict(os.environ, NETLIST_DATABASE=arguments.database, NETLIST_OUT=str(netlist_path))
        status = run(["openroad", "-no_init", "-exit", "-threads", arguments.threads, "scripts/write_netlist.tcl"],
                     out_dir / "write_netlist.log", 600, env)
        if status or not netlist_path.is_file():
            fail(f"openroad could not write the netlist (log {out_dir / 'write_netlist.log'})")
    else:
        netlist_path = Path(arguments.netlist)
        if not netlist_path.is_file():
            fail(f"netlist {netlist_path} is missing")

    # Read the netlist and the pin directions of its cells
    say(f"reading {netlist_path}")
    try:
        netlist = Netlist(netlist_path)
    except (ValueError, OSError) as error:
        fail(str(error))
    for port in ["scan_en", "test_mode", "clk", "pclk"] + [f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(CHAINS)]:
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    flavours = sorted({match.group(1) for master, _ in netlist.instances.values()
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match})
    models = kit_models(out_dir, flavours)
    missing = netlist.connectivity(output_pins([models] + MACRO_MODELS))
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")

    # A net with two drivers shorts them; the simulation then shows which chains it breaks
    findings = []
    for net, drivers in sorted(netlist.conflicts.items()):
        findings.append(f"net {net} has {len(drivers)} drivers: "
                        + ", ".join(f"{name}/{pin}" if pin else f"port {name}" for name, pin in drivers))
        say(f"FAIL: {findings[-1]}")

    # Trace each chain from scan_in to scan_out
    chains = Chains(netlist)
    lengths = []
    inverts = []
    chained = set()
    for chain in range(CHAINS):
        flops, inversions = chains.trace(chain)
        roots = {}
        for flop in flops:
            roots.setdefault(chains.clock_root(flop), []).append(flop)
        if set(roots) != {CHAIN_CLOCKS[chain]}:
            strays = {root: names[:3] for root, names in roots.items() if root != CHAIN_CLOCKS[chain]}
            fail(f"chain {chain} should hold only {CHAIN_CLOCKS[chain]} flops; also clocked from {strays}")
        say(f"chain {chain}: {len(flops)} flops on {CHAIN_CLOCKS[chain]}, {inversions} inversions, "
            f"{flops[0]} to {flops[-1]}")
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        chained.update(flops)
    scan_flops = {name for name, master in chains.masters.items() if SCAN_MASTER.match(master)}
    other_flops = sorted(name for name, master in chains.masters.items()
                         if re.match(r"(DFF|DHL|DLL)\w*_ASAP7", master))
    say(f"{len(chained)} of {len(scan_flops)} scan flops on the chains")
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are on no chain, e.g. {sorted(scan_flops - chained)[:3]}")
    if other_flops:
        fail(f"{len(other_flops)} flops or latches have no scan input, e.g. {other_flops[:3]}")

    # Write the chain table for the testbench
    cycles = max(lengths) + arguments.pattern_bits
    (out_dir / "scan_chains.vh").write_text(
        f"// Written by scripts/scan_sim.py from {netlist_path}\n"
        f"localparam int SHIFT_CYCLES = {cycles};\n"
        "localparam logic [127:0] CHAIN_LENGTHS = {" + ", ".join(f"16'd{length}" for length in reversed(lengths)) + "};\n"
        "localparam logic [7:0] CHAIN_INVERTS = 8'b" + "".join(str(bit) for bit in reversed(inverts)) + ";\n")

    # Compile and shift
    say(f"compiling with Icarus: {len(netlist.instances)} instances, kit models for {', '.join(flavours)}")
    image = out_dir / "scan_shift.vvp"
    compile_log = out_dir / "iverilog.log"
    status = run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(out_dir),
                  "scripts/scan_shift_tb.sv", str(netlist_path), str(models)] + [str(path) for path in MACRO_MODELS],
                 compile_log, arguments.timeout)
    errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
    if status or errors or not image.is_file():
        fail(f"iverilog failed: {(errors or ['see ' + str(compile_log)])[0]}")
    say(f"shifting {cycles} cycles at 10 ns on clk and pclk")
    sim_log = out_dir / "scan_shift.log"
    status = run(["vvp", "-n", str(image)], sim_log, arguments.timeout, echo="chain")
    lines = sim_log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status or not verdict or verdict[-1] != "SCAN SHIFT PASS":
        fail(f"simulation did not pass: {verdict[-1] if verdict else 'no verdict'} (log {sim_log})")
    if findings:
        fail(f"{len(findings)} nets have more than one driver")
    say(f"all {CHAINS} chains shift ({sum(lengths)} flops)")
    print("scan-sim: PASS")


if __name__ == "__main__":
    main()
