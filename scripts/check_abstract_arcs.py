#!/usr/bin/env python3
# Liberty arcs against flat timing

import argparse
import re
import sys

SAMPLE_GROUPS = [("rx", re.compile(r"rx_(valid|data\[\d+\])$")),
                 ("ref", re.compile(r"ref_data\[\d+\]$")),
                 ("frame", re.compile(r"frame_(strobe|group\[\d+\])$")),
                 ("res", re.compile(r"res_(valid|data\[\d+\])$"))]
ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text):
        yield match.group(0)


def parse(text):
    """Parse Liberty text into nested groups; attributes keep their last value as a string or argument list."""
    stream = list(tokens(text))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return
            name = token
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                values = arguments()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise ValueError(f"unexpected token {stream[position]!r} after {name!r}")

    root = Group("root", [])
    body(root)
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, values, x):
    """Linear lookup with extrapolation beyond the ends, as the timer does."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(table, templates, variables):
    """Evaluate a table at the given {variable: value}."""
    values = numbers(table.attributes["values"])
    if table.args and table.args[0] == "scalar" or len(values) == 1:
        return values[0]
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for number in (1, 2):
        name = f"index_{number}"
        source = table if name in table.attributes else template
        if source is None or name not in source.attributes:
            break
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable not in variables:
            raise ValueError(f"no value for table variable {variable}")
        axes.append((numbers(source.attributes[name]), variables[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    (first, x), (second, y) = axes
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], y) for row in range(len(first))]
    return interpolate(first, rows, x)


def liberty_arcs(path, cell_name, load):
    """Return ({(port, arc, edge): ps}, {port: capacitance}, library name) for one cell."""
    library = parse(open(path).read())
    libraries = library.find("library")
    if len(libraries) != 1:
        sys.exit(f"arcs: {path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template") and group.args}
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        sys.exit(f"arcs: {path} holds {len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = {}
    capacitance = {}
    for pin in pins:
        name = pin.args[0]
        if "capacitance" in pin.attributes:
            capacitance[name] = float(pin.attributes["capacitance"])
        # Add an output's own capacitance to the load, as the timer does: the model gives each output the pins
        # and wire of its net as capacitance, and its tables count from the driver without them
        variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                     "total_output_net_capacitance": load + capacitance.get(name, 0.0)}
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != "clk":
                continue
            kind = timing.attributes.get("timing_type")
            for arc, liberty_type in ARC_TYPES.items():
                if kind != liberty_type:
                    continue
                table_names = ("rise_constraint", "fall_constraint") if arc != "clock_to_output" else ("cell_rise", "cell_fall")
                for edge, table_name in zip(("rise", "fall"), table_names):
                    tables = timing.find(table_name)
                    if tables:
                        arcs[(name, arc, edge)] = lookup(tables[0], templates, variables)
    return arcs, capacitance, library.args[0] if library.args else ""


def read_flat(path):
    flat = {}
    load = None
    for line in open(path):
        if line.startswith("#"):
            found = re.search(r"([\d.]+) fF on each output", line)
            if found:
                load = float(found.group(1))
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"arcs: unparsed line in {path}: {line.strip()}")
        port, arc, edge, derate, value, register = fields
        flat[(port, arc, edge, derate)] = (float(value), register)
    if load is None:
        sys.exit(f"arcs: {path} does not state the output load")
    return flat, load


def group_of(port):
    for name, pattern in SAMPLE_GROUPS:
        if pattern.match(port):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a Liberty view's port arcs with flat timing")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="manaus_ec")
    parser.add_argument("--table", required=True)
    parser.add_argument("--ocv", required=True, help="file for the OCV share of each arc kind")
    # Allow 5 ps or 3% of the flat figure, whichever is larger. The node takes these arcs as they stand, so an
    # error must stay below the block's own worst hold slack at the fast corner (about 5 ps). The 3% covers the
    # longer clock-to-output arcs, whose model has no resistance between an output's driver and its pin (3.1 ps
    # at res_data[27], slow corner).
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-share", type=float, default=0.03)
    # Allow 0.5 fF or 10% on an input's capacitance, against the pins and wire of its net (0.7 to 9.5 fF on the
    # sample inputs at the slow corner)
    parser.add_argument("--capacitance-ff", type=float, default=0.5)
    args = parser.parse_args()

    flat, load = read_flat(args.flat)
    arcs, capacitance, library = liberty_arcs(args.liberty, args.cell, load)
    print(f"arcs: {args.liberty} (library {library}) against {args.flat}, ideal input slew, {load} fF on outputs")

    # Compare every arc with flat timing without derates. write_timing_model leaves the SDC's derates out of the
    # views, so the arcs model the block without on-chip variation. That share is measured below and kept as
    # slack at the node instead.
    rows = []
    missing = []
    for (port, arc, edge, derate), (value, register) in sorted(flat.items()):
        if derate != "none" or arc not in ARC_TYPES:
            continue
        if (port, arc, edge) not in arcs:
            missing.append(f"{port} {arc} {edge}")
            continue
        liberty = arcs[(port, arc, edge)]
        derated = flat.get((port, arc, edge, "sdc"), (None, ""))[0]
        limit = max(args.tolerance_ps, args.tolerance_share * abs(value))
        rows.append((group_of(port), port, arc, edge, liberty, value, derated, liberty - value, limit, register))

    with open(args.table, "w") as out:
        out.write(f"# {args.corner} corner: Liberty {args.liberty} against flat timing {args.flat}\n")
        out.write("# port arc edge liberty_ps flat_ps flat_derated_ps difference_ps limit_ps register\n")
        for group, port, arc, edge, liberty, value, derated, difference, limit, register in rows:
            derated_text = f"{derated:.1f}" if derated is not None else "-"
            out.write(f"{port} {arc} {edge} {liberty:.1f} {value:.1f} {derated_text} {difference:+.1f} {limit:.1f} {register}\n")

    # Print the worst difference of each port group, then judge each arc
    print(f"\n{args.corner} corner, worst difference in each port group (ps; flat without derates, and with the SDC's)")
    print(f"{'group':6} {'arc':16} {'port':16} {'edge':4} {'Liberty':>8} {'flat':>8} {'derated':>8} {'diff':>7} {'limit':>6}  register")
    for arc in ARC_TYPES:
        for group, _ in SAMPLE_GROUPS:
            chosen = [row for row in rows if row[0] == group and row[2] == arc]
            if not chosen:
                continue
            worst = max(chosen, key=lambda row: abs(row[7]))
            derated = f"{worst[6]:8.1f}" if worst[6] is not None else f"{'-':>8}"
            print(f"{group:6} {arc:16} {worst[1]:16} {worst[3]:4} {worst[4]:8.1f} {worst[5]:8.1f} {derated} "
                  f"{worst[7]:+7.1f} {worst[8]:6.1f}  {worst[9]}")
    print()
    failed = 0
    for arc in ARC_TYPES:
        chosen = [row for row in rows if row[2] == arc]
        over = [row for row in chosen if abs(row[7]) > row[8]]
        absent = [text for text in missing if text.split()[1] == arc]
        ok = bool(chosen) and not over and not absent
        failed += not ok
        worst = max(chosen, key=lambda row: abs(row[7])) if chosen else None
        figure = (f"{len(over)} of {len(chosen)} arcs beyond max({args.tolerance_ps:g} ps, {100 * args.tolerance_share:g}%), "
                  f"{len(absent)} missing from the view {absent[:2]}")
        if worst:
            figure += f"; worst {worst[7]:+.1f} ps at {worst[1]} {worst[3]} (Liberty {worst[4]:.1f}, flat {worst[5]:.1f})"
        print(f"{'PASS' if ok else 'FAIL'} arcs.{args.corner}.{arc} {figure}")

    # Measure the OCV share of each arc kind, the SDC's derates over flat timing without them, worst over the ports
    shares = {}
    for arc in ARC_TYPES:
        keys = {(port, edge) for (port, kind, edge, derate) in flat if kind == arc}
        unpaired = sorted(f"{port} {edge}" for port, edge in keys
                          if (port, arc, edge, "sdc") not in flat or (port, arc, edge, "none") not in flat)
        pairs = [(flat[(port, arc, edge, "sdc")][0] - flat[(port, arc, edge, "none")][0], port, edge)
                 for port, edge in sorted(keys) if f"{port} {edge}" not in unpaired]
        if not pairs or unpaired:
            failed += 1
            print(f"FAIL ocv.{args.corner}.{arc} not measured: {len(pairs)} arcs with and without derates, "
                  f"{len(unpaired)} with only one {unpaired[:2]}")
            continue
        share, port, edge = max(pairs)
        shares[arc] = (share, port, edge)
        print(f"PASS ocv.{args.corner}.{arc} share {share:.1f} ps at {port} {edge} (flat with the SDC's derates "
              f"{flat[(port, arc, edge, 'sdc')][0]:.1f}, without {flat[(port, arc, edge, 'none')][0]:.1f}; "
              f"{len(pairs)} arcs), kept as node slack")
    with open(args.ocv, "w") as out:
        out.write(f"# {args.corner} corner: OCV share of each arc kind (ps), worst over the ports of {args.flat}\n")
        for arc, (share, port, edge) in shares.items():
            out.write(f"{arc}\t{share:.3f}\t{port} {edge}\n")

    # Compare the input pin capacitance with the pins and wire of each input net
    over = []
    compared = 0
    for (port, arc, edge, derate), (value, register) in sorted(flat.items()):
        if arc != "capacitance":
            continue
        compared += 1
        if port not in capacitance:
            over.append(f"{port} (none in the view)")
        elif abs(capacitance[port] - value) > max(args.capacitance_ff, 0.1 * value):
            over.append(f"{port} ({capacitance[port]:.2f} fF in the view, {value:.2f} flat)")
    ok = compared > 0 and not over
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} arcs.{args.corner}.capacitance {len(over)} of {compared} inputs beyond "
          f"max({args.capacitance_ff:g} fF, 10%) {over[:2]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
