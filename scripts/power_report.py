#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

TESTS = (("workload", "full load"), ("quarter", "quarter load"), ("idle", "idle"))
COLUMNS = (("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational"),
           ("sram", "SRAMs (estimate)"))


def give_up(text):
    print(f"power_report {text} FAIL")
    sys.exit(1)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    if not head:
        give_up("no commit to name")
    return head + (" with uncommitted changes" if dirty else "")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="figures of the power check")
    parser.add_argument("--targets", required=True, help="output of the targets check")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    # FIGURES OF THE OWN CHECKS
    try:
        figures = json.load(open(args.figures))
        targets = open(args.targets).read()
    except (OSError, ValueError) as error:
        give_up(f"cannot read the checks' figures: {error}")
    if figures.get("level") != "caraway_ice":
        give_up(f"{args.figures} holds the figures of {figures.get('level')}, not of the whole chip")
    tests = figures["tests"]
    for test, title in TESTS:
        if "parts" not in tests.get(test, {}):
            give_up(f"no power by part for {test} in {args.figures}")
    for test in ("idle", "quarter"):
        if "share_pct" not in tests[test]:
            give_up(f"no {test} share of full load in {args.figures}")
    if "srams_enabled" not in tests["idle"]:
        give_up(f"no count of SRAMs enabled in idle cycles in {args.figures}")
    gated = re.search(r"^check_targets gated_flops overall ([0-9.]+)% \((\d+) of (\d+); ([0-9.]+)% without the (\d+) "
                      r"spare flops\) >= ([0-9.]+)% (PASS|FAIL)$",
                      targets, re.M)
    if not gated:
        give_up(f"no overall gated-flop share in {args.targets}")
    limits = {name: float(limit) for name, limit in
              re.findall(r"^power caraway_ice (\w+)_cell_power .* <= ([0-9.]+)% (?:PASS|FAIL)$",
                         "\n".join(figures["printed"]), re.M)}
    if set(limits) != {"idle", "quarter"}:
        give_up(f"no idle and quarter limits among the power check's verdicts in {args.figures}")

    # PAGE
    page = ["Power report", "============", "",
            f"Written by scripts/power_report.py in the run {args.run} (``make reports``) from commit {commit()}.", "",
            "Each figure comes from the final routed netlists of both levels with their extracted parasitics, "
            "and the activity of a run of the top bench over its measuring window. Standard cells are at the "
            "typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.",
            "",
            "SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) "
            "when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' "
            "own Liberty power is left out. Every total that includes SRAMs is an estimate too.", ""]

    for test, title in TESTS:
        parts = tests[test]["parts"]
        lanes = sorted(part for part in parts if part.startswith("u_lane"))
        if len(lanes) != 4 or "caraway_ice" not in parts:
            give_up(f"{test}: power of the four lanes and the top not all found")
        totals = {part: sum(values.values()) for part, values in parts.items()}
        lane = max(lanes, key=lambda name: totals[name])
        chip = {column: sum(values[column] for values in parts.values()) for column, _ in COLUMNS}
        rows = []
        for name, values in ((f"one lane ({lane}, the highest)", parts[lane]),
                             ("top's own logic", parts["caraway_ice"]), ("whole chip", chip)):
            rows.append([name] + [f"{values[column]:.2f}" for column, _ in COLUMNS]
                        + [f"{sum(values.values()):.2f}"])
        heading = f"{title.capitalize()} (``test={test}``)"
        page += [heading, "-" * len(heading), "",
                 f"The window is {tests[test]['window_ns']:,.0f} ns long, and "
                 f"{tests[test]['annotated_pct']:.1f}% of the pins take their activity from the run. The four "
                 f"lanes draw " + ", ".join(f"{totals[name]:.2f}" for name in lanes) + " mW.", ""]
        page += table(["mW"] + [label for _, label in COLUMNS] + ["total (estimate)"], rows)

    idle_enabled = tests["idle"]["srams_enabled"]
    idle_cycles = tests["idle"]["sram_enabled_cycles"]
    rows = []
    for test in ("idle", "quarter"):
        share = tests[test]["share_pct"]
        rows.append([f"{test} standard-cell power, share of full load", f"at most {limits[test]:g}%",
                     f"{share:.1f}% ({tests[test]['cells_mw']:.2f} of {tests['workload']['cells_mw']:.2f} mW)",
                     "met" if share <= limits[test] else "missed"])
    rows.append(["flops behind a clock gate", f"at least {gated.group(6)}%",
                 f"{gated.group(1)}% ({int(gated.group(2)):,} of {int(gated.group(3)):,}); {gated.group(4)}% "
                 f"without the {int(gated.group(5)):,} spare flops",
                 "met" if gated.group(7) == "PASS" else "missed"])
    rows.append(["SRAMs enabled in an idle cycle", "none",
                 f"{idle_enabled} of 17 ({idle_cycles:.0f} cycles)", "met" if idle_enabled == 0 else "missed"])
    page += ["Power targets", "-------------", "",
             "Standard-cell power leaves the SRAMs out. These figures are those of the own checks "
             "``check-power`` and ``check-targets``, which judge them.", ""]
    page += table(["target", "limit", "measured", "result"], rows)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(page))
    print(f"power_report written to {args.out} PASS")


if __name__ == "__main__":
    main()
