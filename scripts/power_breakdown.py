#!/usr/bin/env python3
"""Power breakdown of a sign-off run by group and by unit"""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE_CELL = re.compile(r"^ICG")
MACRO_CELL = re.compile(r"^fake")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clknet|delaybuf)|_clkpad_")
HOLD_NAME = re.compile(r"^hold")
MACRO_CLOCK_PIN = re.compile(r"clk$")
MACRO_ENABLE_PINS = ["ce_in", "we_in", "ren_in", "wen_in"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')

# Groups of table (a), and the figure of report.json that covers each
GROUPS = ["clock network", "registers", "hold buffers", "other combinational", "macros", "physical only"]
COMMAND_FIGURE = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                  "hold buffers": "combinational_power_mw", "other combinational": "combinational_power_mw",
                  "macros": "macro_power_mw"}


class Failure(Exception):
    pass


def say(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def mw(watts):
    return watts * 1e3


def group_of(name, cell):
    if MACRO_CELL.match(cell):
        return "macros"
    if PHYSICAL_CELL.match(cell):
        return "physical only"
    if CLOCK_NAME.search(name) or GATE_CELL.match(cell):
        return "clock network"
    if REGISTER_CELL.match(cell):
        return "registers"
    if HOLD_NAME.match(name):
        return "hold buffers"
    return "other combinational"


def unit_of(name):
    """First two hierarchy levels of an instance name; a top-level instance is in unit top."""
    # Yosys suffixes ($_DFF_P_, $auto$...) are not hierarchy
    scopes = re.split(r"\.(?![^\[]*\])", name.split("$", 1)[0])[:-1]
    scopes = [scope for scope in scopes if scope]
    return ".".join(scopes[:2]) if scopes else "top"


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise Failure(f"{path}: header is {header}, not {TSV_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} is not parsed: {line.strip()[:120]}") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def read_report(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)}")
    return figures


def report_checks(path):
    checks = json.loads(path.read_text()).get("checks", {})
    return [check for check in checks.values() if "power_mw" in check.get("figures", {})]


def read_activity(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path} line {number} is not parsed: {line[:120]}") from None
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_command_groups(path):
    """The command's own clock and sequential members, from the GROUP lines of its clocks log."""
    if not path.is_file():
        return None
    groups = defaultdict(set)
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups[group].add(name)
    return groups if groups else None


def lef_outputs(lef_dir):
    """Output pins of every LEF macro in the kit's LEF folder; bus pins by their base name."""
    outputs = {}
    files = sorted(Path(lef_dir).glob("*.lef"))
    if not files:
        raise Failure(f"no LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return outputs


def attribute(netlist_path, lef_dir):
    """Units of each combinational instance by majority vote over the endpoints its output reaches; a tie gives
    every unit with the most votes."""
    netlist = Netlist(netlist_path)
    missing = netlist.connectivity(lef_outputs(lef_dir))
    if missing:
        raise Failure(f"no LEF macro for {', '.join(sorted(missing))}")
    if netlist.conflicts:
        raise Failure(f"{len(netlist.conflicts)} nets of {netlist_path} have two drivers, e.g. "
                      f"{next(iter(netlist.conflicts))}")

    # Endpoints: registers, clock gates, macros (each counted once however many pins are reached) and output ports
    endpoint_unit = []
    endpoint_of = {}
    for name, (master, _) in netlist.instances.items():
        if REGISTER_CELL.match(master) or GATE_CELL.match(master) or MACRO_CELL.match(master):
            endpoint_of[name] = len(endpoint_unit)
            endpoint_unit.append(unit_of(name))
    port_bits = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            port_bits.setdefault(netlist.find(port), 0)
            port_bits[netlist.find(port)] |= 1 << len(endpoint_unit)
            endpoint_unit.append("top")

    # Forward graph of the combinational instances
    outputs_of = defaultdict(set)
    for net, (name, pin) in netlist.driver.items():
        if pin is not None:
            outputs_of[name].add(net)
    direct = {}
    successors = {}
    for name in netlist.instances:
        if name in endpoint_of:
            continue
        bits = 0
        following = set()
        for net in outputs_of.get(name, ()):
            bits |= port_bits.get(net, 0)
            for load, _ in netlist.loads.get(net, ()):
                if load in endpoint_of:
                    bits |= 1 << endpoint_of[load]
                elif load != name:
                    following.add(load)
        direct[name] = bits
        successors[name] = following

    # Reverse topological order (Kahn); instances left over sit on combinational loops
    incoming = Counter()
    for following in successors.values():
        incoming.update(following)
    ready = [name for name in successors if not incoming[name]]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in successors[name]:
            incoming[load] -= 1
            if not incoming[load]:
                ready.append(load)
    looped = set(successors) - set(order)
    reach = {}
    for name in reversed(order):
        bits = direct[name]
        for load in successors[name]:
            bits |= reach.get(load, 0)
        reach[name] = bits

    masks = defaultdict(int)
    for index, unit in enumerate(endpoint_unit):
        masks[unit] |= 1 << index
    units = {}
    for name, bits in reach.items():
        if not bits:
            continue
        votes = {unit: (bits & mask).bit_count() for unit, mask in masks.items()}
        best = max(votes.values())
        units[name] = sorted(unit for unit, count in votes.items() if count == best)
    return netlist, units, {"looped": looped, "endpoints": len(endpoint_unit)}


def macro_allowance(limits_path, macro_cells):
    """Per-macro power that the limits add to Liberty's, or None when the limits have none."""
    if not limits_path or not Path(limits_path).is_file():
        return None
    table = tomllib.loads(Path(limits_path).read_text()).get("power", {}).get("macro_mw", {})
    if not table:
        return None
    return sum(float(table.get(cell, 0.0)) for cell in macro_cells)


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def listed(names, by_name):
    """Count of some instances, with the first five and their power."""
    shown = [f"{name} ({by_name[name][1]}, {fmt(mw(by_name[name][5]))} mW)" if name in by_name else name
             for name in names[:5]]
    return f"{len(names)}" + (f" ({', '.join(shown)}{', ...' if len(names) > 5 else ''})" if names else "")


def breakdown(arguments):
    run = Path(arguments.run)
    rows = read_instances(run / "power/instances.tsv")
    figures = read_report(run / "report.json")
    activity = read_activity(run / "activity/activity.tcl")
    command_groups = read_command_groups(run / "power/clocks.log")
    if not Path(arguments.netlist).is_file():
        raise Failure(f"{arguments.netlist} is missing")
    say(f"reading {arguments.netlist}")
    netlist, walked_units, walk = attribute(arguments.netlist, arguments.lef_dir)

    total_items = [item.get("text", "") for check in report_checks(run / "report.json")
                   for item in check.get("items", []) if item.get("name") == "total"]
    lines = [f"# Power breakdown of {run}", "",
             f"Instances and power from the sign-off command's power check in {run} (power/instances.tsv, "
             f"{len(rows)} leaf instances, and report.json); units through the netlist {arguments.netlist}. "
             f"Made by scripts/power_breakdown.py.", "",
             "Power check: " + (total_items[0] if len(total_items) == 1 else "no single 'total' item in report.json")
             + ".", ""]

    # (a) by group
    sums = {group: [0.0, 0.0, 0.0, 0.0, 0] for group in GROUPS}
    group_names = defaultdict(set)
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        entry = sums[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        entry[4] += 1
        group_names[group].add(name)
    whole = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    lines += ["## Power by group", "",
              "| group | instances | internal mW | switching mW | leakage mW | total mW (instances.tsv) "
              "| report.json figure | report.json mW | difference mW |",
              "| --- | ---: | ---: | ---: | ---: | ---: | --- | ---: | ---: |"]
    combinational = sums["hold buffers"][3] + sums["other combinational"][3]
    for group in GROUPS:
        internal, switching, leakage, total, count = sums[group]
        figure = COMMAND_FIGURE.get(group)
        if group in ("hold buffers", "other combinational"):
            command = f"{figure} (both rows)"
            value = fmt(figures[figure])
            difference = fmt(figures[figure] - mw(combinational)) if group == "other combinational" else "see next row"
        elif figure:
            command, value, difference = figure, fmt(figures[figure]), fmt(figures[figure] - mw(total))
        else:
            command, value, difference = "none", "", ""
        lines.append(f"| {group} | {count} | {fmt(mw(internal))} | {fmt(mw(switching))} | {fmt(mw(leakage))} "
                     f"| {fmt(mw(total))} | {command} | {value} | {difference} |")
    lines.append(f"| all | {whole[4]} | {fmt(mw(whole[0]))} | {fmt(mw(whole[1]))} | {fmt(mw(whole[2]))} "
                 f"| {fmt(mw(whole[3]))} | power_mw | {fmt(figures['power_mw'])} "
                 f"| {fmt(figures['power_mw'] - mw(whole[3]))} |")
    lines += ["", "| instances.tsv sum against report.json | internal mW | switching mW | leakage mW |",
              "| --- | ---: | ---: | ---: |",
              f"| instances.tsv | {fmt(mw(whole[0]))} | {fmt(mw(whole[1]))} | {fmt(mw(whole[2]))} |",
              f"| report.json | {fmt(figures['internal_power_mw'])} | {fmt(figures['switching_power_mw'])} "
              f"| {fmt(figures['leakage_power_mw'])} |", ""]

    macro_cells = [cell for name, cell, *_ in rows if MACRO_CELL.match(cell)]
    macro_gap = figures["macro_power_mw"] - mw(sums["macros"][3])
    notes = ["The sign-off figure is the command's, report.json's power_mw "
             f"({fmt(figures['power_mw'])} mW); the instance sums of instances.tsv are for the breakdown only.",
             f"instances.tsv sums to {fmt(mw(whole[3]))} mW, {fmt(figures['power_mw'] - mw(whole[3]))} mW less "
             f"than power_mw. Its macros sum to {fmt(mw(sums['macros'][3]))} mW, {fmt(macro_gap)} mW less than "
             f"macro_power_mw ({fmt(figures['macro_power_mw'])} mW)."]
    allowance = macro_allowance(arguments.limits, macro_cells)
    if allowance is None:
        notes.append(f"The macro difference is not explained here: no power.macro_mw figures were read "
                     f"(limits {arguments.limits or 'not given'}).")
    else:
        verdict = "matches" if abs(allowance - macro_gap) < 0.01 else "does NOT match"
        notes.append(f"The power.macro_mw figures of the limits ({arguments.limits}) add up to {fmt(allowance)} mW "
                     f"over the {len(macro_cells)} macros, which {verdict} the macro difference of {fmt(macro_gap)} "
                     f"mW; the command's note says macro power is what Liberty and power.macro_mw state.")
    notes.append("report.json's internal, switching and leakage figures are instance sums without that macro "
                 "addition; its combinational_power_mw covers hold buffers and other combinational logic together.")
    notes.append("Groups here: clock network = instances named clkbuf*, clkload*, clknet*, delaybuf* (the tree's "
                 "delay buffers) or *_clkpad_*, and clock gates ICG*; registers = cells DFF*, SDF*, DHL*, DLL*, "
                 "ASYNC_DFF*; hold buffers = instances named hold*; macros = cells fake*; physical only = taps, fill "
                 "and decaps (zero power).")
    if command_groups is None:
        notes.append("The command's own clock group was not compared: power/clocks.log is missing or has no "
                     "GROUP lines.")
    else:
        by_name = {row[0]: row for row in rows}
        clock = command_groups.get("clock", set())
        clock_mw = mw(sum(by_name[name][5] for name in clock if name in by_name))
        absent = len([name for name in clock if name not in by_name])
        only_here = listed(sorted(group_names["clock network"] - clock), by_name)
        only_there = listed(sorted(clock - group_names["clock network"]), by_name)
        notes.append(f"The command's clock group (GROUP clock lines of power/clocks.log: instances with a clocked "
                     f"output pin) has {len(clock)} instances that sum to {fmt(clock_mw)} mW in instances.tsv "
                     f"against clock_power_mw {fmt(figures['clock_power_mw'])} mW. Instances in this script's clock "
                     f"network only: {only_here}; in the command's only: {only_there}"
                     + (f"; {absent} are not in instances.tsv" if absent else "") + ".")
    lines += ["Notes:", ""] + [f"- {note}" for note in notes] + [""]

    # (b) by unit; a gate with a tied vote is split evenly in power between the tied units and counted in each
    unit_sums = defaultdict(lambda: [0.0, 0.0, 0, 0])
    unplaced = Counter()
    unplaced_mw = Counter()
    tied = [0, 0.0]
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        if group == "physical only":
            continue
        named = True
        if group == "clock network" and not GATE_CELL.match(cell):
            units = ["clock network (buffers and inverters)"]
        elif group in ("registers", "macros") or GATE_CELL.match(cell):
            units = [unit_of(name)]
        elif name in walked_units:
            units, named = walked_units[name], False
            if len(units) > 1:
                tied[0] += 1
                tied[1] += total
        else:
            if name not in netlist.instances:
                reason = "not in the netlist"
            elif name in walk["looped"]:
                reason = "on a combinational loop"
            else:
                reason = "reaching no register, clock gate, macro or port"
            unplaced[reason] += 1
            unplaced_mw[reason] += total
            units, named = [f"unattributed ({reason})"], False
        for unit in units:
            entry = unit_sums[unit]
            entry[0 if named else 1] += total / len(units)
            entry[2 if named else 3] += 1
    attributed = sum(entry[0] + entry[1] for entry in unit_sums.values())
    lines += ["## Power by unit", "",
              "| unit | total mW | share | registers, macros, clock gates mW (count) "
              "| gates through the netlist mW (count) |",
              "| --- | ---: | ---: | ---: | ---: |"]
    for unit, (named, walked, named_count, walked_count) in sorted(unit_sums.items(),
                                                                  key=lambda item: -(item[1][0] + item[1][1])):
        share = 100.0 * (named + walked) / attributed if attributed else 0.0
        lines.append(f"| {unit} | {fmt(mw(named + walked))} | {share:.1f}% | {fmt(mw(named))} ({named_count}) "
                     f"| {fmt(mw(walked))} ({walked_count}) |")
    lines.append(f"| all | {fmt(mw(attributed))} | 100.0% | | |")
    netlist_only = len(set(netlist.instances) - {row[0] for row in rows})
    lines += ["", "Notes:", "",
              "- Unit = the first two hierarchy levels of an instance name (top for a top-level name). Registers, "
              "macros and clock gates (ICG*) go by their own names; every other gate, hold buffers included, goes to "
              "the unit that most of the registers, clock gates, macros and output ports (unit top) reached forward "
              "from its output through combinational cells belong to, each reached instance or port counted once.",
              f"- {walk['endpoints']} endpoints. {tied[0]} gates ({fmt(mw(tied[1]))} mW) had a tied vote; each is "
              "split evenly in power between the tied units and counted in each, so the counts add up to more than "
              "the instances.",
              "- Sums are of instances.tsv, so macros carry only their Liberty power here; physical-only cells are "
              "left out (zero power)."]
    for reason, count in sorted(unplaced.items()):
        lines.append(f"- {count} instances {reason}: {fmt(mw(unplaced_mw[reason]))} mW, in the unattributed row.")
    if netlist_only:
        lines.append(f"- {netlist_only} netlist instances have no row in instances.tsv.")
    lines.append("")

    # (c) macro clocks and enables
    lines += ["## Macro clock and enable activity", "",
              "Toggle rate in toggles per second and duty (share of time high) of each macro's clock pins and "
              "enables, from the activity that the power check used (activity/activity.tcl). The enables are "
              "active high.", "",
              "| macro | cell | power mW (instances.tsv) | clock pins: toggles/s, duty | "
              + " | ".join(f"{pin} duty" for pin in MACRO_ENABLE_PINS) + " |",
              "| --- | --- | ---: | --- | " + " | ".join("---:" for _ in MACRO_ENABLE_PINS) + " |"]
    for name, cell, internal, switching, leakage, total in rows:
        if not MACRO_CELL.match(cell):
            continue
        pins = {key[len(name) + 1:]: value for key, value in activity.items() if key.startswith(name + ".")}
        clocks = [pin for pin in sorted(pins) if MACRO_CLOCK_PIN.search(pin)]
        enables = [pin for pin in MACRO_ENABLE_PINS if pin in pins]
        if not clocks or not enables:
            raise Failure(f"activity/activity.tcl has no clock or enable pin activity for {name}")
        clock_text = ", ".join(f"{pin} {pins[pin][0]:.4g}, {pins[pin][1]:.3f}" for pin in clocks)
        duties = " | ".join(f"{100.0 * pins[pin][1]:.2f}%" if pin in pins else "-" for pin in MACRO_ENABLE_PINS)
        lines.append(f"| {name} | {cell} | {fmt(mw(total))} | {clock_text} | {duties} |")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with power/ and report.json")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the same database")
    parser.add_argument("--out", required=True, help="markdown file to write")
    parser.add_argument("--lef-dir", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                  / "platforms/asap7/lef"),
                        help="the kit's LEF folder, for output pins")
    parser.add_argument("--limits", default=str(Path(__file__).resolve().parent.parent
                                                / "signoff/manaus_ec.limits.toml"),
                        help="sign-off limits with power.macro_mw, to explain the macro difference")
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments)
    except (Failure, ValueError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(text)
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
