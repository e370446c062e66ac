#!/usr/bin/env python3
# Node acceptance of the block's hand-off views

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "manaus_ec"
VIEW_FILES = [f"{DESIGN}.lef", f"{DESIGN}_slow.lib", f"{DESIGN}_typical.lib", f"{DESIGN}_fast.lib", f"{DESIGN}.v",
              f"{DESIGN}_slow.spef", f"{DESIGN}_fast.spef", f"{DESIGN}_shift.sdc", "pin_order.txt", "scan_chains.txt"]
CORNERS = ["slow", "fast"]

# Items that each step must report, whatever their outcome
LAYOUT_ITEMS = ["views.lef", "views.pin_order", "views.pin_edges", "views.supply", "views.obstructions", "node.netlist",
                "node.placement", "node.ports", "power.VDD", "power.VSS", "route.overflow", "route.unrouted",
                "route.obstructions", "route.access"]
TIMING_ITEMS = {"slow": ["views.liberty_slow", "timing.slow.setup", "timing.slow.constrained"],
                "fast": ["views.liberty_fast", "timing.fast.hold", "timing.fast.constrained"]}
ARC_ITEMS = {corner: [f"arcs.{corner}.{arc}" for arc in ("setup", "hold", "clock_to_output", "capacitance")]
             + [f"ocv.{corner}.{arc}" for arc in ("setup", "hold", "clock_to_output")] for corner in CORNERS}
ITEM_LINE = re.compile(r"^(PASS|FAIL) (\S+) ?(.*)$")

lock = threading.Lock()


def say(message):
    with lock:
        print(f"check-abstract: {message}", flush=True)


class Step:
    """One tool run whose PASS and FAIL lines become items."""

    def __init__(self, name, command, log, expected, timeout, environment, echo=False):
        self.name = name
        self.echo = echo
        self.command = command
        self.log = log
        self.expected = expected
        self.timeout = timeout
        self.environment = environment
        self.items = []
        self.status = None

    def run(self):
        say(f"{self.name}: started, log {self.log}")
        start = time.time()
        with open(self.log, "w") as log:
            try:
                result = subprocess.run(self.command, stdout=log, stderr=subprocess.STDOUT, env=self.environment,
                                        timeout=self.timeout, cwd=os.path.dirname(HERE))
                self.status = result.returncode
            except subprocess.TimeoutExpired:
                self.status = "timeout"
            except OSError as error:
                self.status = f"not run ({error})"
        lines = open(self.log, errors="replace").read().splitlines()
        for line in lines:
            found = ITEM_LINE.match(line)
            if found:
                self.items.append(found.groups())
        with lock:
            for line in lines:
                if self.echo or ITEM_LINE.match(line):
                    print(line, flush=True)
        say(f"{self.name}: ended with status {self.status} after {time.time() - start:.0f} s")

    def results(self):
        """Items as reported, plus a FAIL for each expected item missing and for an abnormal end."""
        items = list(self.items)
        named = {name for state, name, figure in items}
        for name in self.expected:
            if name not in named:
                items.append(("FAIL", name, f"not reported: {self.name} ended with status {self.status}, see {self.log}"))
        failed = any(state == "FAIL" for state, name, figure in items)
        if self.status != 0 and not failed:
            items.append(("FAIL", f"run.{self.name}", f"ended with status {self.status} and no failed item, see {self.log}"))
        if self.status == 0 and failed:
            items.append(("FAIL", f"run.{self.name}", f"reported a failed item but ended with status 0, see {self.log}"))
        return items


def run_parallel(steps):
    threads = [threading.Thread(target=step.run) for step in steps]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()


def unpack_kit_liberty(flow_home, lib_dir):
    """Unpack the kit's cell Liberty once, outside the repository, as the flow does."""
    sources = []
    for flavour in ("LVT", "SLVT"):
        for process in ("SS", "TT", "FF"):
            sources += glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavour}_{process}_nldm_*.lib*")
    if not sources:
        return "no kit Liberty under " + flow_home
    os.makedirs(lib_dir, exist_ok=True)
    for source in sources:
        name = os.path.basename(source)
        target = os.path.join(lib_dir, name[:-3] if name.endswith(".gz") else name)
        if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(source):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(source, "rb") as inside, open(target + ".part", "wb") as outside:
            shutil.copyfileobj(inside, outside)
        os.replace(target + ".part", target)
    return None


def check_scan_chains(views):
    """The chain list must name eight chains whose ports are pins of the abstract."""
    sys.path.insert(0, HERE)
    from check_abstract_node import read_lef_pins
    pins = set()
    for base, (kind, bits) in read_lef_pins(os.path.join(views, f"{DESIGN}.lef"), DESIGN).items():
        pins.update(base if bit is None else f"{base}[{bit}]" for bit in bits)
    chains = []
    unparsed = []
    for line in open(os.path.join(views, "scan_chains.txt")):
        text = line.split("#")[0].strip()
        if not text:
            continue
        ports = [field for field in text.split() if field.startswith("scan_in[") or field.startswith("scan_out[")]
        if len(ports) != 2:
            unparsed.append(text)
            continue
        chains.append(ports)
    unknown = [port for ports in chains for port in ports if port not in pins]
    ok = len(chains) == 8 and not unparsed and not unknown
    return ("PASS" if ok else "FAIL", "views.scan_chains",
            f"{len(chains)} chains (8 planned), {len(unparsed)} unparsed lines {unparsed[:1]}, "
            f"{len(unknown)} ports not in the abstract {unknown[:2]}")


def check_typical_view(views):
    """The typical view is not timed here, but it must hold the cell with the abstract's pins."""
    sys.path.insert(0, HERE)
    from check_abstract_arcs import parse
    from check_abstract_node import read_lef_pins
    pins = set()
    for base, (kind, bits) in read_lef_pins(os.path.join(views, f"{DESIGN}.lef"), DESIGN).items():
        pins.update(base if bit is None else f"{base}[{bit}]" for bit in bits)
    try:
        root = parse(open(os.path.join(views, f"{DESIGN}_typical.lib")).read())
    except (ValueError, IndexError) as error:
        return ("FAIL", "views.liberty_typical", f"unparsed: {error}")
    libraries = root.find("library")
    cells = [cell for library in libraries for cell in library.find("cell") if cell.args == [DESIGN]]
    if len(libraries) != 1 or len(cells) != 1:
        return ("FAIL", "views.liberty_typical", f"{len(libraries)} libraries, {len(cells)} cells named {DESIGN}")
    names = {pin.args[0] for pin in cells[0].find("pin")}
    names |= {pin.args[0] for bus in cells[0].find("bus") for pin in bus.find("pin")}
    library = libraries[0].args[0] if libraries[0].args else ""
    ok = names == pins and library == f"{DESIGN}_typical"
    return ("PASS" if ok else "FAIL", "views.liberty_typical",
            f"library {library}, {len(names)} pins, {len(pins - names)} only in the LEF, {len(names - pins)} only in the Liberty")


def check_sdc_period(views, sdc, period):
    """The functional SDC must create clk at the node's period."""
    periods = []
    for line in open(os.path.join(views, sdc)):
        if re.match(r"\s*create_clock\b.*-name\s+clk\s", line):
            found = re.search(r"-period\s+(\S+)", line)
            periods.append(found.group(1) if found else "none")
    try:
        ok = len(periods) == 1 and abs(float(periods[0]) - float(period)) < 0.001
    except ValueError:
        ok = False
    return ("PASS" if ok else "FAIL", "views.sdc_period",
            f"{sdc} creates clk with period {' '.join(periods) or 'none'}, the node runs it at {period} ps")


def period_argument(text):
    if not re.fullmatch(r"\d+(\.\d+)?", text) or float(text) <= 0:
        raise argparse.ArgumentTypeError(f"{text} is no period in ps")
    return text


def main():
    parser = argparse.ArgumentParser(description="Integrate the hand-off views into a four-copy node and judge them")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--period", required=True, type=period_argument, help="period of clk at the node (ps)")
    parser.add_argument("--sdc", default=f"{DESIGN}_func.sdc", help="the views' functional SDC at that period")
    parser.add_argument("--lib-dir", help="folder for the unpacked kit Liberty, by default lib in the output folder")
    parser.add_argument("--threads", type=int, default=4, help="cores for the whole check, at most 4")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    views = os.path.abspath(args.views)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    results = []
    say(f"clk at {args.period} ps, functional constraints {args.sdc}")

    # Check that every view is there and readable
    files = VIEW_FILES + [args.sdc]
    absent = [name for name in files
              if not os.path.isfile(os.path.join(views, name)) or not os.access(os.path.join(views, name), os.R_OK)]
    results.append(("FAIL" if absent else "PASS", "views.files",
                    f"{len(files) - len(absent)} of {len(files)} in {views}, absent {absent}"))
    print(" ".join(results[-1]), flush=True)
    lib_dir = os.path.abspath(args.lib_dir) if args.lib_dir else os.path.join(out, "lib")
    problem = unpack_kit_liberty(args.flow_home, lib_dir)
    if problem:
        results.append(("FAIL", "run.kit", problem))
    tools = [tool for tool in ("openroad", "sta") if not shutil.which(tool)]
    if tools:
        results.append(("FAIL", "run.tools", f"not on PATH: {' '.join(tools)}"))
    if absent or problem or tools:
        return verdict(results, out, args.period)
    checks = (("views.scan_chains", check_scan_chains), ("views.liberty_typical", check_typical_view),
              ("views.sdc_period", lambda views: check_sdc_period(views, args.sdc, args.period)))
    for name, check in checks:
        try:
            results.append(check(views))
        except (Exception, SystemExit) as error:
            results.append(("FAIL", name, f"unreadable: {error}"))
        print(" ".join(results[-1]), flush=True)

    # Clear the outputs of an earlier run, so that no step reads a stale file
    for pattern in ("flat_*.tsv", "ocv_*.tsv", "manaus_ec_node*", "arcs_*.txt", "results.txt"):
        for path in glob.glob(os.path.join(out, pattern)):
            os.remove(path)

    environment = dict(os.environ, ABSTRACT_DIR=views, ABSTRACT_OUT=out, LIB_DIR=lib_dir, FLOW_HOME=args.flow_home,
                       ABSTRACT_PERIOD_PS=args.period, ABSTRACT_SDC=args.sdc)

    def corner_environment(corner):
        return dict(environment, ABSTRACT_CORNER=corner)

    # Lay out the node beside the flat timing of each corner, with one core for each corner and the rest for the layout
    layout_threads = max(1, threads - 2)
    flat_threads = 1
    layout = Step("layout", ["openroad", "-no_init", "-exit", "-threads", str(layout_threads),
                             os.path.join(HERE, "check_abstract_layout.tcl")],
                  os.path.join(out, "layout.log"), LAYOUT_ITEMS, 1800, environment)
    flats = [Step(f"flat_{corner}", ["sta", "-no_init", "-exit", "-threads", str(flat_threads),
                                     os.path.join(HERE, "check_abstract_flat.tcl")],
                  os.path.join(out, f"flat_{corner}.log"), [f"flat.{corner}"], 3600, corner_environment(corner))
             for corner in CORNERS]
    run_parallel([layout] + flats if threads >= 3 else [layout])
    if threads < 3:
        for step in flats:
            step.run()
    for step in [layout] + flats:
        results += step.results()

    # Compare the views' arcs with the flat figures and measure the OCV share, then time the node at each corner
    # against that share
    arcs = [Step(f"arcs_{corner}", [sys.executable, os.path.join(HERE, "check_abstract_arcs.py"),
                                    "--liberty", os.path.join(views, f"{DESIGN}_{corner}.lib"),
                                    "--flat", os.path.join(out, f"flat_{corner}.tsv"), "--corner", corner,
                                    "--table", os.path.join(out, f"arcs_{corner}.txt"),
                                    "--ocv", os.path.join(out, f"ocv_{corner}.tsv")],
                 os.path.join(out, f"arcs_{corner}.log"), ARC_ITEMS[corner], 600, environment, echo=True)
            for corner in CORNERS]
    run_parallel(arcs)
    timings = [Step(f"timing_{corner}", ["openroad", "-no_init", "-exit", "-threads", "1",
                                         os.path.join(HERE, "check_abstract_timing.tcl")],
                    os.path.join(out, f"timing_{corner}.log"), TIMING_ITEMS[corner], 1800, corner_environment(corner))
               for corner in CORNERS]
    run_parallel(timings[:threads])
    for step in timings[threads:]:
        step.run()
    for step in timings + arcs:
        results += step.results()
    return verdict(results, out, args.period)


def verdict(results, out, period):
    failed = [name for state, name, figure in results if state == "FAIL"]
    with open(os.path.join(out, "results.txt"), "w") as summary:
        for state, name, figure in results:
            summary.write(f"{state} {name} {figure}\n")
        summary.write(f"{'FAIL' if failed else 'PASS'} verdict {len(failed)} of {len(results)} items failed, "
                      f"clk at {period} ps\n")
    print("")
    for state, name, figure in results:
        print(f"{state} {name} {figure}")
    print(f"check-abstract: {'FAIL' if failed else 'PASS'} with clk at {period} ps, {len(failed)} of {len(results)} "
          f"items failed" + (f" ({' '.join(failed)})" if failed else ""), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
