#!/usr/bin/env python3
"""Four-state simulation of the RTL after reset"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MACRO_MODELS = sorted(str(path) for path in Path("model/sram").glob("*.sv"))


def fail(message):
    print(f"xsim: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"xsim: {message}", flush=True)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")


def module_file(files, module):
    for path in files:
        if re.search(rf"^\s*module\s+{module}\b", Path(path).read_text(), re.M):
            return path
    fail(f"no file defines module {module}")


def elaborate(files, module, out_dir):
    """Write one module as Yosys elaborates it, with its parameterless submodules left as instances."""
    plain = []
    for path in files:
        for name, header in re.findall(r"^\s*module\s+(\w+)\s*(#?)", Path(path).read_text(), re.M):
            if name != module and not header:
                plain.append(name)
    output = out_dir / f"{module}.v"
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in plain)
    script = (f"read_slang --top {module} --ignore-assertions {blackboxes} {' '.join(files)}; "
              f"hierarchy -top {module}; proc; opt_clean; write_verilog -noattr {output}")
    if run(["yosys", "-q", "-p", script], out_dir / f"yosys_{module}.log", 600) or not output.is_file():
        fail(f"yosys could not elaborate {module} (log {out_dir / f'yosys_{module}.log'})")
    return str(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", nargs="*", help="RTL files, by default those of design.json")
    parser.add_argument("--elaborate", nargs="*", default=[],
                        help="modules that Icarus cannot read, simulated as Yosys elaborates them")
    parser.add_argument("--out", default="build/scripts/xsim")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--id", default="", help="expected ID value in hex, if not release 2.0's")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Collect the RTL
    if arguments.files:
        files = arguments.files
    else:
        try:
            files = json.load(open("design.json"))["files"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"design.json unreadable: {error}")
    for path in files + MACRO_MODELS:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Replace what Icarus cannot read by its elaborated form
    sources = list(files)
    for module in arguments.elaborate:
        path = module_file(files, module)
        sources[sources.index(path)] = elaborate(files, module, out_dir)
        say(f"note: {module} ({path}) is simulated as Yosys elaborates it, since Icarus cannot read it")

    # Compile
    image = out_dir / "xsim.vvp"
    compile_log = out_dir / "iverilog.log"
    say(f"compiling {len(sources)} RTL files with Icarus")
    status = run(["iverilog", "-g2012", "-o", str(image), "-s", "xsim_tb", "scripts/xsim_tb.sv"] + MACRO_MODELS + sources,
                 compile_log, arguments.timeout)
    lines = compile_log.read_text().splitlines()
    errors = [line for line in lines if re.search(r": error:|error\(s\)", line, re.I)]
    if status or errors or not image.is_file():
        fail(f"iverilog failed: {(errors or lines or ['no output'])[0]} (log {compile_log})")
    # Widened sensitivity is harmless here; any other unsupported construct is not
    widened = [line for line in lines if "sorry: constant selects in always_* processes" in line]
    unsupported = [line for line in lines if "sorry" in line and line not in widened]
    if unsupported:
        fail(f"iverilog does not support: {unsupported[0]}")
    if widened:
        say(f"note: Icarus widened {len(widened)} always_* sensitivity lists (log {compile_log})")

    # Simulate
    sim_log = out_dir / "xsim.log"
    status = run(["vvp", "-n", str(image)] + ([f"+id={arguments.id}"] if arguments.id else []), sim_log, arguments.timeout)
    lines = sim_log.read_text().splitlines()
    for line in lines:
        if line.startswith("xsim:"):
            print(line, flush=True)
    verdicts = [line for line in lines if line.startswith("XSIM ")]

    # Assertions may fire on unknown state until the resets have acted; after that, any firing fails
    start = [int(match.group(1)) for line in lines for match in [re.match(r"xsim: .*checks start at (\d+) ps", line)] if match]
    fired = []
    for index, line in enumerate(lines):
        if re.match(r"(ERROR|FATAL)\b", line) or re.search(r"assertion", line, re.I):
            time = re.search(r"Time: (\d+)", " ".join(lines[index:index + 2]))
            fired.append((int(time.group(1)) if time else None, line.strip()))
    if not start:
        fail(f"the testbench did not reach its checks (log {sim_log})")
    late = [(time, line) for time, line in fired if time is None or time >= start[0]]
    if late:
        fail(f"an RTL assertion fired after reset: {late[0][1]} at {late[0][0]} ps (log {sim_log})")
    if fired:
        say(f"note: {len(fired)} RTL assertions fired on unknown state before {start[0]} ps, while in reset")
    if status or not verdicts or verdicts[-1] != "XSIM PASS":
        fail(f"{verdicts[-1] if verdicts else 'no verdict'} (log {sim_log})")
    print("xsim: PASS")


if __name__ == "__main__":
    main()
