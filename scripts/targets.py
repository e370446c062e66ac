#!/usr/bin/env python3
"""Targets outside the sign-off checks"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SLVT_MAX_PCT = 35.0
INSERTION_MAX_PS = 300.0
SKEW_MAX_PS = 30.0
HOLD_BUFFERS_MAX = 1500
FLOORPLAN_ITEMS = ["outline.die", "outline.aspect", "outline.utilization", "pins.south.place", "pins.south.order",
                   "pins.east.place", "pins.east.order"]
WORKLOAD_FIGURES = ["workload_cycles", "residual_samples", "residual_cycles", "switch_cycles", "latency_cycles"]

results = []


def say(message):
    print(f"targets: {message}", flush=True)


def record(target, limit, measured, met, source):
    results.append((target, limit, measured, met, source))
    say(f"{'ok  ' if met else 'MISS'} {target}: {measured} (limit {limit}; {source})")


def openroad(script, env, log, threads):
    """Run an OpenROAD script; return its output, or None when it could not run."""
    command = ["openroad", "-no_init", "-exit", "-threads", threads, script]
    try:
        result = subprocess.run(command, env=dict(os.environ, THREADS=threads, **env), capture_output=True,
                                text=True, timeout=1800)
    except FileNotFoundError:
        return None, "openroad is not installed"
    except subprocess.TimeoutExpired:
        return None, "openroad ran past 1800 s"
    Path(log).write_text(result.stdout + result.stderr)
    return result, None


def flavours(database, out_dir, threads):
    say(f"counting cell flavours in {database}")
    result, error = openroad("scripts/targets.tcl", {"TARGETS_DATABASE": database, "TARGETS_MEASURE": "flavours"},
                             out_dir / "flavours.log", threads)
    counts = dict(re.findall(r"^targets: cells (\w+) (\d+)$", result.stdout if result else "", re.M))
    if error or result.returncode or set(counts) != {"L", "SL", "other"}:
        record("SLVT share", f"{SLVT_MAX_PCT:.0f}%", "not measured", False,
               error or f"no cell count from {database} (log {out_dir / 'flavours.log'})")
        return
    counts = {key: int(value) for key, value in counts.items()}
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    detail = f"{counts['SL']} SLVT of {total} standard cells"
    if counts["other"]:
        detail += f", {counts['other']} neither LVT nor SLVT"
    record("SLVT share", f"{SLVT_MAX_PCT:.0f}%", f"{share:.1f}% ({detail})", total > 0 and share <= SLVT_MAX_PCT,
           database)


def floorplan(database, out_dir, threads):
    say(f"running flow/check_floorplan.tcl on {database}")
    if not Path(database).is_file():
        for item in FLOORPLAN_ITEMS:
            record(item, "as planned", "not measured", False, f"{database} is missing")
        return
    env = {"CHECK_DESIGN": database, "CHECK_SETTINGS": "flow/settings.tcl", "CHECK_PINS": "constraints/pin_order.txt",
           "CHECK_STAGE": "floorplan"}
    result, error = openroad("flow/check_floorplan.tcl", env, out_dir / "check_floorplan.log", threads)
    lines = {}
    for match in re.finditer(r"^(ok|FAIL)\s+(\S+)\s+(.*)$", result.stdout if result else "", re.M):
        lines[match.group(2)] = (match.group(1) == "ok", match.group(3).strip())
    limits = {"outline.die": "207.792 x 131.760 um (release 1.1)", "outline.aspect": "1.6:1 within 1%", "outline.utilization": "54% within 1 point"}
    for item in FLOORPLAN_ITEMS:
        if error or item not in lines:
            record(item, limits.get(item, "pin order file"), "not measured", False,
                   error or f"no line for {item} (log {out_dir / 'check_floorplan.log'})")
        else:
            met, detail = lines[item]
            record(item, limits.get(item, "pin order file"), detail, met, database)
    others = [name for name, (met, _) in lines.items() if not met and name not in FLOORPLAN_ITEMS]
    if others:
        say(f"note: check_floorplan also fails {', '.join(others)}, which the flow's own check reports")
    if result and result.returncode and not any(not met for met, _ in lines.values()):
        record("floorplan check", "runs", "crashed", False, f"log {out_dir / 'check_floorplan.log'}")


def clock_tree(database, sdc, spefs, out_dir, threads):
    if not database or not Path(database).is_file():
        say("no clock tree: no database after clock tree synthesis")
        record("clock tree", "300 ps insertion, 30 ps skew", "no clock tree", False, "no cts, route or final database")
        return
    if any(spefs.values()) and not all(spefs.values()):
        record("clock tree", "300 ps insertion, 30 ps skew", "not measured", False,
               "give the SPEF of both corners or of neither")
        return
    for corner in ("slow", "fast"):
        spef = spefs[corner]
        if spef and Path(spef).is_file() and Path(spef).stat().st_mtime < Path(database).stat().st_mtime:
            say(f"note: {spef} is older than {database}; make views extracts it again")
        say(f"measuring the clk tree of {database} at the {corner} corner")
        env = {"TARGETS_DATABASE": database, "TARGETS_MEASURE": "clock", "TARGETS_CORNER": corner, "TARGETS_SDC": sdc,
               "TARGETS_SPEF": spef}
        log = out_dir / f"clock_{corner}.log"
        result, error = openroad("scripts/targets.tcl", env, log, threads)
        output = result.stdout if result else ""
        for line in re.findall(r"^targets: (FAIL: .*|note: .*)$", output, re.M):
            say(f"{corner}: {line}")
        if "no clock tree" in output:
            record(f"clock tree ({corner})", "300 ps insertion, 30 ps skew", "no clock tree", False, database)
            return
        wires = re.search(rf"^targets: clock {corner} parasitics (from \S+|estimated from placement)$", output, re.M)
        source = f"{database}, wires {wires.group(1) if wires else 'not read'}"
        groups = {match.group(1): [float(value) for value in match.groups()[1:]] for match in re.finditer(
            rf"^targets: clock {corner} (\w+) sinks (\d+) insertion_min_ps ([\d.-]+) insertion_mean_ps ([\d.-]+) "
            r"insertion_max_ps ([\d.-]+) skew_ps ([\d.-]+)$", output, re.M)}
        for group, label in (("all", "all flops"), ("ports", "port registers")):
            if error or result.returncode or not wires or group not in groups:
                record(f"clock {label} ({corner})", "30 ps skew", "not measured", False, error or f"log {log}")
                continue
            sinks, low, mean, high, skew = groups[group]
            say(f"clock arrival, {label} ({corner}): mean {mean:.1f} ps, max {high:.1f}, min {low:.1f} "
                f"over {sinks:.0f} sinks")
            if group == "ports" and corner == "slow":
                record(f"clock insertion, {label} ({corner})", f"{INSERTION_MAX_PS:.0f} ps mean",
                       f"mean {mean:.1f} ps (max {high:.1f}) over {sinks:.0f} sinks", mean <= INSERTION_MAX_PS, source)
            record(f"clock skew, {label} ({corner})", f"{SKEW_MAX_PS:.0f} ps", f"{skew:.1f} ps", skew <= SKEW_MAX_PS,
                   source)
        if "macros" in groups:
            sinks, low, mean, high, skew = groups["macros"]
            say(f"note: SRAM clock pins ({corner}) mean {mean:.1f} ps, max {high:.1f}, min {low:.1f} "
                f"over {sinks:.0f} pins")


def hold_buffers(database, out_dir, threads):
    target, limit = "hold buffers", f"at most {HOLD_BUFFERS_MAX}"
    # The count is of the final database; an earlier stage has not had all its hold repair
    if not database:
        record(target, limit, "not measured", False, "no database given")
        return
    if Path(database).name != "final.odb":
        record(target, limit, "not measured", False, f"{database} is not a final database")
        return
    if not Path(database).is_file():
        record(target, limit, "not measured", False, f"{database} is missing")
        return
    say(f"counting hold buffers in {database}")
    log = out_dir / "hold_buffers.log"
    result, error = openroad("scripts/hold_buffers.tcl", {"HOLD_DATABASE": database,
                                                          "HOLD_OUT": str(out_dir / "hold_buffers.md")}, log, threads)
    output = result.stdout if result else ""
    totals = re.findall(r"^hold_buffers: total (\d+)$", output, re.M)
    rows = re.findall(r"^hold_buffers: class (.+) (\d+)$", output, re.M)
    if error or result.returncode or len(totals) != 1 or not rows or sum(int(count) for _, count in rows) != int(
            totals[0]):
        record(target, limit, "not measured", False, error or f"no hold buffer count from {database} (log {log})")
        return
    count = int(totals[0])
    largest = sorted(((int(number), name) for name, number in rows if int(number)), reverse=True)[:3]
    detail = f"{count}" + (f" ({', '.join(f'{name} {number}' for number, name in largest)})" if largest else "")
    record(target, limit, detail, count <= HOLD_BUFFERS_MAX, f"{database}, table {out_dir / 'hold_buffers.md'}")


def workload(log):
    say(f"reading the figures of {log}")
    path = Path(log)
    text = path.read_text() if path.is_file() else ""
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M)}
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    source = f"workload run {log}"
    if not verdicts or verdicts[-1] != "PASS":
        record("workload run", "BENCH PASS", verdicts[-1] if verdicts else "no verdict", False, source)
    missing = [name for name in WORKLOAD_FIGURES if name not in figures]
    if missing:
        record("workload figures", "all present", f"missing {', '.join(missing)}", False, source)
        return
    record("context switch", "6 cycles", f"{figures['switch_cycles']} cycles", figures["switch_cycles"] <= 6, source)
    record("residual latency", "8 cycles", f"{figures['latency_cycles']} cycles", figures["latency_cycles"] <= 8, source)
    record("workload length", "under 50,000 cycles", f"{figures['workload_cycles']} cycles",
           figures["workload_cycles"] < 50000, source)
    cycles = figures["residual_cycles"]
    rate = figures["residual_samples"] / cycles if cycles > 0 else 0.0
    record("throughput", "2.0 samples per clock",
           f"{figures['residual_samples']} samples in {cycles} cycles = {rate:.3f}", cycles > 0 and rate >= 2.0, source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", choices=["flavours", "floorplan", "clock", "workload", "holdbuf"],
                        default=["flavours", "floorplan", "clock", "workload", "holdbuf"])
    parser.add_argument("--database", default="", help="latest database, for the cell flavours and hold buffers")
    parser.add_argument("--floorplan", default="", help="floorplan database")
    parser.add_argument("--clock-database", default="", help="database with a clock tree, if any")
    parser.add_argument("--sdc", default="constraints/manaus_ec_func.sdc")
    parser.add_argument("--clock-spef-slow", default="", help="extracted SPEF of the clock database, slow corner")
    parser.add_argument("--clock-spef-fast", default="", help="extracted SPEF of the clock database, fast corner")
    parser.add_argument("--workload-log", default="")
    parser.add_argument("--out", default="build/scripts/targets")
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in ("LIB_DIR", "FLOW_HOME") if set(arguments.only) - {"workload"} else ():
        if name not in os.environ:
            say(f"FAIL: {name} is not set; run through make")
            sys.exit(1)

    if "flavours" in arguments.only:
        flavours(arguments.database, out_dir, arguments.threads)
    if "floorplan" in arguments.only:
        floorplan(arguments.floorplan, out_dir, arguments.threads)
    if "clock" in arguments.only:
        spefs = {"slow": arguments.clock_spef_slow, "fast": arguments.clock_spef_fast}
        clock_tree(arguments.clock_database, arguments.sdc, spefs, out_dir, arguments.threads)
    if "workload" in arguments.only:
        workload(arguments.workload_log)
    if "holdbuf" in arguments.only:
        hold_buffers(arguments.database, out_dir, arguments.threads)
    if not results:
        say("FAIL: nothing measured")
        sys.exit(1)

    missed = [result for result in results if not result[3]]
    say(f"{len(results) - len(missed)} of {len(results)} targets met")
    if missed:
        say(f"FAIL: {', '.join(result[0] for result in missed)}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
