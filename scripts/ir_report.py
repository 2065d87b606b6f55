#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from power_report import commit, table

TESTS = (("workload", "full load"), ("quarter", "quarter load"), ("idle", "idle"))
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SUPPLY_MV = 700.0
NETS = ("VDD", "VSS")


def give_up(text):
    print(f"ir_report {text} FAIL")
    sys.exit(1)


# One session of the router on a level, for every scale of one workload's power
def analyse(args, level, layout, power, scales, out):
    environment = dict(os.environ, IR_LEVEL=level, IR_LAYOUT=layout, IR_POWER=power, IR_SOURCES=args.sources,
                       IR_LANES=" ".join(LANES), IR_SCALES=" ".join(scales), IR_OUT=out)
    log = out + ".log"
    with open(log, "w") as handle:
        run = subprocess.run(shlex.split(args.runner) + [os.path.join(os.path.dirname(__file__), "ir.tcl")],
                             env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    error = re.search(r"^ir_result error (.*)$", text, re.M)
    if run.returncode != 0 or error or not re.search(r"^ir_result done", text, re.M):
        give_up(f"{level}: {error.group(1) if error else 'no drop'}, see {log}")
    drops, pins = {}, {}
    for part, net, scale, drop_mv, power_mw in re.findall(r"^ir_drop (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                           open(out).read(), re.M):
        drops[part, net, scale] = (float(drop_mv), float(power_mw))
    for part, net, scale, drop_mv in re.findall(r"^ir_pin (\S+) (\S+) (\S+) (\S+)$", open(out).read(), re.M):
        pins[part, net, scale] = float(drop_mv)
    return drops, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="figures of the power check")
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--lane-layout", required=True)
    parser.add_argument("--sources", required=True, help="supply points under the bumps")
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script of the router")
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--combined-pct", type=float, required=True)
    parser.add_argument("--top-pct", type=float, required=True)
    parser.add_argument("--lane-pct", type=float, required=True)
    parser.add_argument("--scale", default="1.25", help="power scale at which the combined limit holds")
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    for path in (args.figures, args.top_layout, args.lane_layout, args.sources):
        if not os.path.isfile(path):
            give_up(f"cannot read input '{path}'")
    figures = json.load(open(args.figures))
    if figures.get("level") != "caraway_ice":
        give_up(f"{args.figures} holds the figures of {figures.get('level')}, not of the whole chip")
    os.makedirs(args.build, exist_ok=True)

    # DROPS
    # Combined drop at a lane: the top's drop at its supply pins plus its own. A top cell may be worse still.
    results = []
    for test, title in TESTS:
        power = os.path.join(os.path.dirname(args.figures), f"{test}_instances.tsv")
        if "parts" not in figures["tests"].get(test, {}) or not os.path.isfile(power):
            give_up(f"{test}: no power by instance from the power check")
        scales = ["1", args.scale] if test == "workload" else ["1"]
        top, pins = analyse(args, "caraway_ice", args.top_layout, power, scales,
                            os.path.join(args.build, f"{test}_top.txt"))
        lanes, _ = analyse(args, "ice_lane", args.lane_layout, power, scales,
                           os.path.join(args.build, f"{test}_lane.txt"))
        for scale in scales:
            for net in NETS:
                try:
                    top_mv, power_mw = top["caraway_ice", net, scale]
                    own = {lane: lanes[lane, net, scale][0] for lane in LANES}
                    combined = {lane: pins[lane, net, scale] + own[lane] for lane in LANES}
                except KeyError as error:
                    give_up(f"{test}: no drop for {error} in the router's results")
                worst_lane = max(LANES, key=lambda lane: own[lane])
                worst_combined = max(LANES, key=lambda lane: combined[lane])
                results.append({"test": test, "title": title, "scale": scale, "net": net, "power_mw": power_mw,
                                "top": top_mv, "lane": own[worst_lane], "lane_name": worst_lane,
                                "combined": max(top_mv, combined[worst_combined]),
                                "combined_name": worst_combined if combined[worst_combined] >= top_mv else "a top cell"})
                print(f"ir_report {test} x{scale} {net}: top {top_mv:.2f} mV, lane {own[worst_lane]:.2f} mV "
                      f"({worst_lane}), combined {results[-1]['combined']:.2f} mV at {power_mw:.2f} mW")

    # PAGE
    percent = lambda drop_mv: f"{100.0 * drop_mv / SUPPLY_MV:.3f}%"
    page = ["Static IR drop report", "=====================", "",
            f"Written by scripts/ir_report.py in the run {args.run} (``make reports``) from commit {commit()}.", "",
            "The router's power-grid analysis solves each rail of the routed layouts at the typical supply "
            f"(0.7 V), with every cell at its power from the power report of the same run. The top is fed at "
            "the M9 points under each 16 um bump pad of the 50 um array, and each lane over its own M6 supply "
            "pins, where the top's M7 straps land. A lane at the top draws its cells' and SRAMs' power through "
            "those pins.",
            "",
            "The top's drop is its worst over every cell and lane pin. A lane's drop is its own, from its pins "
            "to its cells, for the lane of highest drop. The combined drop adds the top's drop at a lane's pins "
            "to that lane's own drop, for the worst lane, unless a top cell is worse still. Static drop is "
            "linear in the current, and the figures at 1.25 times full load come from their own solution.",
            "",
            "Every figure is an estimate, since it rests on the assumed SRAM power.", ""]
    rows = []
    for result in results:
        rows.append([f"{result['title']}" + (f", x{result['scale']}" if result["scale"] != "1" else ""),
                     f"{result['power_mw']:.2f}", result["net"],
                     f"{result['top']:.2f} ({percent(result['top'])})",
                     f"{result['lane']:.2f} ({percent(result['lane'])}, {result['lane_name']})",
                     f"{result['combined']:.2f} ({percent(result['combined'])}, {result['combined_name']})"])
    page += table(["workload", "power (mW)", "rail", "top (mV)", "lane (mV)", "combined (mV)"], rows)

    # LIMITS
    checks = []
    for result in results:
        if result["test"] != "workload":
            continue
        if result["scale"] == "1":
            checks.append((f"top at full load, {result['net']}", args.top_pct, result["top"], False))
            checks.append((f"lane at full load, {result['net']}", args.lane_pct, result["lane"], False))
        else:
            checks.append((f"combined at {result['scale']} times full load, {result['net']}", args.combined_pct,
                           result["combined"], True))
    failed = 0
    rows = []
    for name, limit, drop_mv, binding in checks:
        met = 100.0 * drop_mv / SUPPLY_MV <= limit
        rows.append([name, f"at most {limit:g}%", percent(drop_mv), "met" if met else "missed"])
        if binding:
            print(f"ir_report {name} {percent(drop_mv)} <= {limit:g}% {'PASS' if met else 'FAIL'}")
            failed += not met
    page += ["Limits", "------", "",
             f"The specification allows {args.combined_pct:g}% per rail at 1.25 times full-load power, for both "
             f"levels together. The plan shares it out as {args.top_pct:g}% to the top and {args.lane_pct:g}% to "
             "the lane at full load, which each level's sign-off run judges at its own power.", ""]
    page += table(["drop", "limit", "measured", "result"], rows)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(page))
    print(f"ir_report written to {args.out}")
    print(f"ir_report {failed} checks FAIL" if failed else "ir_report every check PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
