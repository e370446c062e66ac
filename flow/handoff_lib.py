#!/usr/bin/env python3
"""Hand-off Liberty views."""

import argparse
import re
import sys

CORNER_ORDER = ("slow", "typical", "fast")
SHOWN_CHECKS = ("rx_data[0]", "ref_data[0]", "frame_strobe")
SHOWN_OUTPUT = "res_data[0]"
MAX_SMALLEST_CAPACITANCE = 5.0


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def fail(message):
    print(f"handoff_lib: {message}")
    sys.exit(1)


def parse(text, path):
    """Read the line-per-statement Liberty that write_timing_model writes."""
    root = Group("file", "", 0)
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        opening = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        attribute = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', line)
        if opening:
            group = Group(opening.group(1), opening.group(2), number)
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                fail(f"{path}:{number}: unmatched brace")
            stack.pop()
        elif attribute:
            stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip()
        elif complex_attribute:
            stack[-1].attributes.setdefault(complex_attribute.group(1), []).append(complex_attribute.group(2))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def netlist_ports(path, design):
    """Return {bit name: direction} of the design's module."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"module {re.escape(design)}\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    if msb is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"no ports of module {design} in {path}")
    return ports


def cell_pins(cell):
    """Return {bit name: pin group}, bus members included."""
    pins = {pin.name: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    return pins


def arcs(pin, related, timing_type):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("related_pin") == related and timing.attributes.get("timing_type") == timing_type]


def values(table):
    items = table.attributes.get("values", [])
    if len(items) != 1:
        fail(f"table {table.kind} at line {table.line} has {len(items)} value rows")
    return [float(value) for value in items[0].strip('"').split(",")]


def supply_pins(text, voltage):
    """Write VDD and VSS as supply pins, which the model writes as plain inputs."""
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pattern = re.compile(rf'( *)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : 0\.0+;\n\s*\}}\n')
        match = pattern.search(text)
        if not match:
            fail(f"the model has no plain {name} pin to turn into a supply pin")
        indent = match.group(1)
        text = text[:match.start()] + (
            f'{indent}pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n{indent}  pg_type : {kind};\n{indent}}}\n'
        ) + text[match.end():]
    header = re.search(r"\n( *)nom_voltage\s*:\s*[0-9.]+;\n", text)
    if not header:
        fail("the model has no nom_voltage")
    indent = header.group(1)
    text = text[:header.end()] + f"{indent}voltage_map (VDD, {voltage});\n{indent}voltage_map (VSS, 0.0);\n" + text[header.end():]
    return text


def kit_conditions(path):
    with open(path) as kit:
        text = kit.read(200000)
    conditions = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(rf"{key}\s*:\s*([-0-9.]+)", text)
        if not match:
            fail(f"no {key} in {path}")
        conditions[key] = float(match.group(1))
    return conditions


def check_corner(arguments):
    with open(arguments.model) as model:
        text = model.read()
    kit = kit_conditions(arguments.kit_lib)
    text = supply_pins(text, f"{kit['nom_voltage']:g}")
    library = parse(text, arguments.model).find("library")
    if len(library) != 1:
        fail(f"{arguments.model} holds {len(library)} libraries")
    library = library[0]
    name = f"{arguments.design}_{arguments.corner}"
    problems = []
    if library.name != name:
        problems.append(f"library {library.name}, not {name}")

    # Conditions of the corner's own cells
    for key, expected in kit.items():
        found = library.attributes.get(key)
        if found is None or abs(float(found) - expected) > 1e-6:
            problems.append(f"{key} {found}, the kit's {arguments.corner} cells have {expected:g}")

    cells = library.find("cell")
    if len(cells) != 1 or cells[0].name != arguments.design:
        fail(f"{arguments.model}: cells {[cell.name for cell in cells]}, not one {arguments.design}")
    cell = cells[0]

    # Pins against the netlist's ports
    pins = cell_pins(cell)
    ports = netlist_ports(arguments.netlist, arguments.design)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        problems.append(f"{len(pins)} pins against {len(ports)} ports; missing {missing[:5]}, extra {extra[:5]}")
    turned = [pin for pin, group in pins.items() if pin in ports and group.attributes.get("direction") != ports[pin]]
    if turned:
        problems.append(f"pins with another direction than the netlist: {turned[:5]}")
    supplies = sorted(group.name for group in cell.find("pg_pin"))
    if supplies != ["VDD", "VSS"]:
        problems.append(f"supply pins {supplies}, not VDD and VSS")
    for clock in ("clk", "pclk"):
        if clock not in pins or pins[clock].attributes.get("clock") != "true":
            problems.append(f"{clock} is no clock pin")
        elif not arcs(pins[clock], None, "max_clock_tree_path"):
            problems.append(f"{clock} has no clock tree path")

    # Arcs at the sample ports
    print(f"handoff_lib: {name}, {len(ports)} pins, nom_voltage {library.attributes.get('nom_voltage')}, "
          f"nom_temperature {library.attributes.get('nom_temperature')}")
    for pin_name in SHOWN_CHECKS:
        for timing_type in ("setup_rising", "hold_rising"):
            found = arcs(pins[pin_name], "clk", timing_type) if pin_name in pins else []
            if len(found) != 1:
                problems.append(f"{len(found)} {timing_type} arcs from clk at {pin_name}")
                continue
            rise = values(found[0].find("rise_constraint")[0])[0]
            fall = values(found[0].find("fall_constraint")[0])[0]
            print(f"  {pin_name:<14} {timing_type:<13} rise {rise:9.2f} ps  fall {fall:9.2f} ps")
    found = arcs(pins[SHOWN_OUTPUT], "clk", "rising_edge") if SHOWN_OUTPUT in pins else []
    if len(found) != 1:
        problems.append(f"{len(found)} clock-to-output arcs from clk at {SHOWN_OUTPUT}")
    else:
        table = found[0].find("cell_rise")[0]
        loads = [float(value) for value in table.attributes["index_1"][0].strip('"').split(",")]
        rise = values(table)
        print(f"  clk -> {SHOWN_OUTPUT:<7} rising_edge   rise {rise[0]:9.2f} ps at {loads[0]:g} fF, {rise[-1]:.2f} ps at {loads[-1]:g} fF")
    clock_tree = arcs(pins["clk"], None, "max_clock_tree_path") if "clk" in pins else []
    if clock_tree:
        print(f"  clk clock tree path, late rise {values(clock_tree[0].find('cell_rise')[0])[0]:.2f} ps")

    # Input pin capacitance
    # A set_load in the model SDC is added to every pin's capacitance, which lifts the smallest to 10 fF or more.
    # Most inputs reach a port buffer near the pin (0.7 fF flat at rx_data[0]), so the smallest must stay below 5 fF.
    # A few inputs with a long wire to their buffer are legitimately larger, so no upper bound is set per pin.
    capacitance = {}
    for pin_name, group in pins.items():
        if group.attributes.get("direction") == "input" and pin_name not in ("clk", "pclk"):
            value = group.attributes.get("capacitance")
            if value is None:
                problems.append(f"input {pin_name} has no capacitance")
                continue
            capacitance[pin_name] = float(value)
    if capacitance:
        smallest = min(capacitance, key=capacitance.get)
        largest = sorted(capacitance, key=capacitance.get, reverse=True)[:3]
        print(f"  input capacitance, clocks aside: smallest {capacitance[smallest]:.2f} fF at {smallest}, largest "
              + ", ".join(f"{capacitance[name]:.2f} fF at {name}" for name in largest))
        if capacitance[smallest] >= MAX_SMALLEST_CAPACITANCE:
            problems.append(f"smallest input capacitance {capacitance[smallest]:.2f} fF at {smallest}, not below "
                            f"{MAX_SMALLEST_CAPACITANCE:g} fF: the model SDC's port load is in the pins")
    else:
        problems.append("no input pin with a capacitance")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        fail(f"{arguments.model}: {len(problems)} problems")
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"handoff_lib: wrote {arguments.out}")


def clock_to_output(path, design):
    with open(path) as model:
        library = parse(model.read(), path).find("library")[0]
    cell = library.find("cell", design)[0]
    pins = cell_pins(cell)
    found = arcs(pins[SHOWN_OUTPUT], "clk", "rising_edge")
    if len(found) != 1:
        fail(f"{path}: no clock-to-output arc at {SHOWN_OUTPUT}")
    return {kind: values(found[0].find(kind)[0]) for kind in ("cell_rise", "cell_fall")}


def compare_corners(arguments):
    if len(arguments.libs) != len(CORNER_ORDER):
        fail(f"{len(arguments.libs)} views given, one for each of {CORNER_ORDER} needed")
    delays = {corner: clock_to_output(path, arguments.design) for corner, path in zip(CORNER_ORDER, arguments.libs)}
    problems = 0
    print(f"handoff_lib: clk -> {SHOWN_OUTPUT} at the smallest load (ps)")
    for kind in ("cell_rise", "cell_fall"):
        row = "  ".join(f"{corner} {delays[corner][kind][0]:7.2f}" for corner in CORNER_ORDER)
        ordered = all(delays["slow"][kind][index] > delays["typical"][kind][index] > delays["fast"][kind][index]
                      for index in range(len(delays["slow"][kind])))
        print(f"  {kind:<9} {row}  {'slow > typical > fast' if ordered else 'NOT slow > typical > fast'}")
        problems += not ordered
    if problems:
        fail("the corners' clock-to-output delays are out of order; a view has another corner's timing")


def compare_grades(arguments):
    number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
    with open(arguments.spec) as spec, open(arguments.fast) as fast:
        spec_lines = spec.read().splitlines()
        fast_lines = fast.read().splitlines()
    if len(spec_lines) != len(fast_lines):
        fail(f"{len(spec_lines)} lines at {arguments.spec_period} ps and {len(fast_lines)} at {arguments.fast_period} ps")
    count = 0
    worst = (0.0, 0, "")
    problems = []
    for index, (spec_line, fast_line) in enumerate(zip(spec_lines, fast_lines), 1):
        if number.sub("#", spec_line) != number.sub("#", fast_line):
            problems.append(f"line {index} differs: {spec_line.strip()} | {fast_line.strip()}")
            continue
        for spec_value, fast_value in zip(number.findall(spec_line), number.findall(fast_line)):
            count += 1
            difference = abs(float(spec_value) - float(fast_value))
            if difference > worst[0]:
                worst = (difference, index, spec_line.strip())
            if difference > arguments.tolerance:
                problems.append(f"line {index}: {spec_value} at {arguments.spec_period} ps, {fast_value} at "
                                f"{arguments.fast_period} ps")
    print(f"handoff_lib: {count} values of {arguments.spec} compared with the model written at "
          f"{arguments.fast_period} ps, largest difference {worst[0]:.5f} (line {worst[1]})")
    if not count:
        problems.append("no values compared")
    if problems:
        for problem in problems[:10]:
            print(f"FAIL {problem}")
        fail(f"the model changes with the period of clk in {len(problems)} places")
    print(f"handoff_lib: the arcs are the same at {arguments.spec_period} ps and {arguments.fast_period} ps "
          f"to {arguments.tolerance:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    corner = commands.add_parser("corner", help="add supply pins to one corner's model and check it")
    corner.add_argument("--design", required=True)
    corner.add_argument("--corner", required=True, choices=CORNER_ORDER)
    corner.add_argument("--netlist", required=True)
    corner.add_argument("--kit-lib", required=True, help="a kit Liberty file of the corner's cells")
    corner.add_argument("--out", required=True)
    corner.add_argument("model")
    compare = commands.add_parser("compare", help="order the clock-to-output delay over the corners")
    compare.add_argument("--design", required=True)
    compare.add_argument("libs", nargs="+", help="the slow, typical and fast views")
    grades = commands.add_parser("grades", help="hold one corner's model at the fast grade's period to the model at the specification's")
    grades.add_argument("--spec-period", required=True)
    grades.add_argument("--fast-period", required=True)
    grades.add_argument("--tolerance", type=float, default=0.001, help="in the file's units (ps, fF)")
    grades.add_argument("spec", help="the model written at the specification's period")
    grades.add_argument("fast", help="the same corner's model written at the fast grade's period")
    arguments = parser.parse_args()
    if arguments.command == "corner":
        check_corner(arguments)
    elif arguments.command == "grades":
        compare_grades(arguments)
    else:
        compare_corners(arguments)


if __name__ == "__main__":
    main()
