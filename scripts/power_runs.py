#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists

TESTS = ("workload", "quarter", "idle")
PERIOD_NS = 1.0
SRAM_COUNT = 17
LANE_SRAMS = 3

GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "total")
PART_COLUMNS = ("clock", "sequential", "combinational", "sram")

# SRAM power when enabled every cycle, in mW, as assumed for the estimates
ASSUMED_SRAM_MW = {"fakeram7_64x256": 3.0, "fakeram_256x128": 3.0, "fakeram7_256x32": 1.5}

failures = 0
printed = []


def say(text):
    print(text)
    printed.append(text)


def verdict(text, passed):
    global failures
    say(f"power {text} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures += 1


def give_up(text):
    print(f"power {text} FAIL")
    sys.exit(1)


def checksum(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(path.encode())
            digest.update(handle.read())
    return digest.hexdigest()


# BENCH BUILD
# The bench runs on the top's RTL with the lane's netlist, or on both netlists once the top has one.
def bench_sources(args):
    design = json.load(open("designs/caraway_ice.json"))
    netlists = [path for path in (args.top_netlist, args.lane_netlist) if path]
    try:
        defined = set(read_netlists(netlists))
    except NetlistError as error:
        give_up(f"netlist not read: {error}")
    rtl = []
    for path in design["files"]:
        modules = set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
        if not modules & defined:
            rtl.append(path)
    return design, netlists, rtl, design["bench"]["files"]


# The simulator builds every task that waits into the block that calls it, and with every run of the
# bench that block of the gate-level model was one source file of 170 MB, whose compile took over an
# hour. The model is built from a copy of the bench whose test dispatch keeps only the measured runs.
def measured_bench(path, out_dir):
    lines = open(path).read().split("\n")
    starts = [number for number, line in enumerate(lines) if re.match(r"^\s*case \(test_name\)\s*$", line)]
    if not starts:
        give_up(f"{path} has no test dispatch")
    start = starts[-1]
    end = next((number for number in range(start, len(lines)) if re.match(r"^\s*endcase\b", lines[number])), None)
    if end is None:
        give_up(f"{path}: the test dispatch has no end")
    kept = []
    keep = False
    for line in lines[start + 1:end]:
        item = re.match(r'^\s*"(\w+)":', line)
        if item:
            keep = item.group(1) in TESTS
        elif re.match(r"^\s*default\s*:", line):
            keep = True
        elif re.match(r"^\s*//", line):
            continue
        if keep:
            kept.append(line)
    found = {name for line in kept for name in re.findall(r'^\s*"(\w+)":', line)}
    if found != set(TESTS):
        give_up(f"{path}: the test dispatch gives {sorted(found)}, not the runs {sorted(TESTS)}")
    copy = os.path.join(out_dir, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + kept + lines[end:]))
    return copy


def build_bench(args, design, netlists, rtl, bench):
    os.makedirs(args.build, exist_ok=True)
    bench = [measured_bench(path, args.build) if os.path.basename(path) == f"{design['bench']['top']}.sv" else path
             for path in bench]
    models = os.path.join(args.build, "cells.v")
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), "--out", models,
               "--clock-to-q-ps", "10"]
    command += [item for path in netlists for item in ("--netlist", path)]
    command += [item for path in args.model for item in ("--skip", os.path.splitext(os.path.basename(path))[0])]
    if subprocess.run(command + args.libs).returncode != 0:
        give_up("cell models could not be written")

    sources = rtl + [models] + args.model + netlists + bench + [args.harness]
    verilate = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-depth", "3",
                "--trace-underscore",
                "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                "-j", args.threads, "--build-jobs", args.threads, "--top-module", design["bench"]["top"],
                "-Mdir", os.path.join(args.build, "obj"), "-o", "../bench"] + sources
    stamp = os.path.join(args.build, "bench.sha")
    binary = os.path.join(args.build, "bench")
    digest = checksum(sources, " ".join(verilate))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest:
        return binary
    log = os.path.join(args.build, "build.log")
    with open(log, "w") as handle:
        if subprocess.run(verilate, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            give_up(f"bench did not build, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest)
    return binary


# BENCH RUNS
def run_bench(binary, test, log, extra):
    command = [binary, f"+test={test}", f"+period_ns={PERIOD_NS:g}"] + extra
    run = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", run.stdout, re.M))
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in run.stdout
    return passed, figures


# POWER BY PART
# Each lane's cells, the top's own cells and the SRAMs at the assumed figures, in mW, by the timer's groups.
# The parts must add up to the timer's own table, or the grouping has gone wrong.
def split_power(instances, groups, table, level, figures):
    group_of = {}
    with open(groups) as handle:
        for line in handle:
            group, name = line.rstrip("\n").split(" ", 1)
            group_of[name.replace("\\", "")] = group
    parts = {}
    with open(table, "w") as handle:
        for row in json.load(open(instances)):
            name = row["name"].replace("\\", "")
            group = group_of[name]
            part = name.split("/")[0] if "/" in name and level == "caraway_ice" else level
            if group == "macro":
                continue
            parts.setdefault(part, dict.fromkeys(PART_COLUMNS, 0.0))[group] += row["total"] * 1e3
            handle.write(f"{name}\t{row['total']:.6e}\n")
        for name, (master, high_ns) in figures["srams"].items():
            part = name.split("/")[0] if "/" in name and level == "caraway_ice" else level
            sram_mw = ASSUMED_SRAM_MW[master] * high_ns / figures["window_ns"]
            parts.setdefault(part, dict.fromkeys(PART_COLUMNS, 0.0))["sram"] += sram_mw
            handle.write(f"{name}\t{sram_mw * 1e-3:.6e}\n")
    for group in ("clock", "sequential", "combinational"):
        added = sum(part[group] for part in parts.values())
        if abs(added - figures["groups_mw"][group]) > 1e-3 * max(figures["groups_mw"][group], 1e-3):
            raise ValueError(f"{group} adds up to {added:.4f} mW by instance, {figures['groups_mw'][group]:.4f} "
                             f"mW in the table")
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-netlist", default="", help="empty until the top has a final netlist")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--model", action="append", default=[], help="SRAM models")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script of the timer")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--idle-pct", type=float, required=True)
    parser.add_argument("--quarter-pct", type=float, required=True)
    parser.add_argument("--annotated-pct", type=float, default=95.0)
    parser.add_argument("--figures", default="", help="JSON of every figure, read again while the inputs hold")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # Figures of an earlier run are kept aside, so that a run that stops leaves none.
    kept = {}
    if args.figures and os.path.isfile(args.figures):
        kept = json.load(open(args.figures))
        os.remove(args.figures)

    inputs = [args.lane_netlist, args.lane_spef, args.sdc, args.harness] + args.model + args.libs
    if args.top_netlist or args.top_spef:
        inputs += [args.top_netlist, args.top_spef]
    for path in inputs:
        if not path or not os.path.isfile(path):
            give_up(f"cannot read input '{path}'")

    # The lane alone stands in for the chip until the top has a final netlist.
    flat = bool(args.top_netlist)
    level = "caraway_ice" if flat else "ice_lane"
    scope, depth = ("TOP.caraway_ice_tb.dut", 2) if flat else ("TOP.caraway_ice_tb.dut.u_lane0", 1)
    srams_expected = SRAM_COUNT if flat else LANE_SRAMS
    if not flat:
        say("power: the top has no final netlist yet, so u_lane0's netlist is measured in the top's RTL")
    design, netlists, rtl, bench = bench_sources(args)

    # A run on the same inputs gives its figures again without a second simulation.
    scripts = [os.path.join(os.path.dirname(os.path.abspath(__file__)), name)
               for name in ("power_runs.py", "power.tcl", "netlist.py", "cell_models.py")]
    digest = checksum(sorted(set(inputs + rtl + bench + scripts)), " ".join(sys.argv[1:]))
    if kept.get("inputs") == digest:
        with open(args.figures, "w") as handle:
            json.dump(kept, handle, indent=1)
        print(f"power: figures of {args.figures} kept, since the inputs are unchanged")
        print("\n".join(kept["printed"]))
        sys.exit(kept["status"])

    binary = build_bench(args, design, netlists, rtl, bench)

    power = {}
    for test in TESTS:
        # Window of the run, then the same run with its activity
        passed, figures = run_bench(binary, test, os.path.join(args.build, f"{test}.log"), [])
        if not passed or "window_start_ns" not in figures or "window_end_ns" not in figures:
            verdict(f"{test}: bench run failed or printed no window, see {args.build}/{test}.log", False)
            continue
        start, end = float(figures["window_start_ns"]), float(figures["window_end_ns"])
        dump = os.path.join(args.build, f"{test}.vcd")
        passed, again = run_bench(binary, test, os.path.join(args.build, f"{test}_dump.log"),
                                  [f"+power_vcd={dump}", f"+power_from_ns={start:g}", f"+power_to_ns={end:g}",
                                   f"+power_scope={scope}", f"+power_depth={depth}"])
        if not passed or again != figures:
            verdict(f"{test}: the run with activity differs from the first, see {args.build}/{test}_dump.log",
                    False)
            continue
        say(f"power {test}: window {start:g} to {end:g} ns")

        # Standard-cell power at the typical corner
        instances = os.path.join(args.build, f"{test}_instances.json")
        groups = os.path.join(args.build, f"{test}_groups.txt")
        environment = dict(os.environ, POWER_LEVEL=level, POWER_LANE_NETLIST=args.lane_netlist,
                           POWER_LANE_SPEF=args.lane_spef, POWER_TOP_NETLIST=args.top_netlist,
                           POWER_TOP_SPEF=args.top_spef, POWER_SDC=args.sdc, POWER_VCD=dump,
                           POWER_SCOPE=scope.replace(".", "/"), CHECK_THREADS=args.threads,
                           POWER_INSTANCES=instances, POWER_GROUPS=groups)
        log = os.path.join(args.build, f"{test}_power.log")
        with open(log, "w") as handle:
            run = subprocess.run(shlex.split(args.runner) + [os.path.join(os.path.dirname(__file__), "power.tcl")],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
        text = open(log).read()
        match = re.search(r"^power_figures (.*)$", text, re.M)
        if run.returncode != 0 or not match or match.group(1).startswith("error"):
            verdict(f"{test}: power not reported, see {log}", False)
            continue
        values = dict(item.split("=") for item in match.group(1).split())
        if float(values["switching"]) <= 0.0:
            verdict(f"{test}: the activity has no toggles, see {dump}", False)
            continue
        cells = float(values["total"]) - float(values["macro"]) - float(values["pad"])
        figures = power.setdefault(test, {})
        figures["cells_mw"] = cells * 1e3
        figures["annotated_pct"] = float(values.get("annotated_pct", "nan"))
        figures["window_ns"] = end - start
        figures["groups_mw"] = {group: float(values[group]) * 1e3 for group in GROUPS}
        # SRAM enables: duty is the share of the window that ce_in is high
        figures["srams"] = {name: (master, float(duty) * (end - start)) for name, master, density, duty
                            in re.findall(r"^power_sram (\S+) (\S+) (\S+) (\S+)", text, re.M)}
        say(f"power {test}: standard cells {cells * 1e3:.3f} mW at TT, {figures['annotated_pct']:g}% of pins "
            f"annotated")
        try:
            figures["parts"] = split_power(instances, groups, os.path.join(args.build, f"{test}_instances.tsv"),
                                           level, figures)
        except (OSError, ValueError, KeyError) as error:
            verdict(f"{test}: power by instance not read: {error}", False)

    # VERDICTS
    for test, figures in power.items():
        verdict(f"{test} activity annotated {figures['annotated_pct']:.1f}% >= {args.annotated_pct:g}%",
                figures["annotated_pct"] >= args.annotated_pct)
    if all(test in power for test in TESTS):
        full = power["workload"]["cells_mw"]
        for test, limit in (("idle", args.idle_pct), ("quarter", args.quarter_pct)):
            share = 100.0 * power[test]["cells_mw"] / full
            power[test]["share_pct"] = share
            verdict(f"{level} {test}_cell_power {share:.1f}% of full load ({power[test]['cells_mw']:.3f} of "
                    f"{full:.3f} mW) <= {limit:g}%", share <= limit)
    else:
        verdict("power ratios need all three runs", False)

    if "idle" in power:
        srams = power["idle"]["srams"]
        enabled = {name: high_ns / PERIOD_NS for name, (master, high_ns) in srams.items() if high_ns > 0}
        example = f", first {sorted(enabled)[0]}" if enabled else ""
        power["idle"]["sram_enabled_cycles"] = sum(enabled.values())
        power["idle"]["srams_enabled"] = len(enabled)
        verdict(f"idle sram_enables {sum(enabled.values()):.0f} cycles on {len(enabled)} of {len(srams)} SRAMs"
                f"{example} == 0", not enabled and len(srams) == srams_expected)
    else:
        verdict("idle sram_enables not counted", False)

    # Figures on the assumed SRAM power
    for test, figures in power.items():
        macros = sum(ASSUMED_SRAM_MW[master] * high_ns / figures["window_ns"]
                     for master, high_ns in figures["srams"].values())
        say(f"power {test}: estimate, {len(figures['srams'])} SRAMs {macros:.2f} mW at the assumed figures "
            f"for their enabled cycles")

    say(f"power {failures} checks FAIL" if failures else "power every check PASS")
    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump({"inputs": digest, "level": level, "tests": power, "printed": printed,
                       "status": 1 if failures else 0}, handle, indent=1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
