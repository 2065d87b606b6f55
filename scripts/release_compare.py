#!/usr/bin/env python3
"""Before-and-after table of two releases, from their sign-off reports and power reports.

Usage: release_compare.py --before NAME BUILD --after NAME BUILD [--after-runs=SUFFIX]
                          [--before-entry LANE_RUN TOP_RUN] [--after-reports DIR]

Each BUILD is a build folder of a whole `make signoff`: it must hold
signoff/ice_lane/report.json, signoff/caraway_ice/report.json and
reports/power_report.rst. A release whose sign-off runs carry a suffix (an
ECO's ice_lane-eco) names it with --after-runs, and its reports folder with
--after-reports. Where the earlier release had no entry mode, --before-entry
gives the runs that timed its layouts in that mode. The table is printed as
reStructuredText. A figure that a report lacks stops the script with an error,
so no cell is left blank.
"""
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("ice_lane", "caraway_ice")
WORKLOADS = (("full load", "Full load"), ("quarter load", "Quarter load"), ("idle", "Idle"))


def fail(message):
    print(f"release_compare: {message}", file=sys.stderr)
    sys.exit(1)


def figures(build, level, suffix=""):
    path = Path(build) / "signoff" / f"{level}{suffix}" / "report.json"
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the figures of {path}: {error}")


def figure(values, key, where):
    if key not in values:
        fail(f"{where} has no figure {key}")
    return values[key]


def run_figures(folder):
    path = Path(folder) / "report.json"
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the figures of {path}: {error}")


def chip_power(reports):
    """Whole-chip total of each workload, in mW, from the power report."""
    path = Path(reports) / "power_report.rst"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    totals = {}
    for name, heading in WORKLOADS:
        start = text.find(heading)
        if start < 0:
            fail(f"{path} has no section {heading}")
        match = re.search(r"\* - whole chip\n((?:\s+- [0-9.,]+\n){5})", text[start:])
        if not match:
            fail(f"{path}, {heading}: no whole-chip row")
        cells = re.findall(r"- ([0-9.,]+)", match.group(1))
        totals[name] = float(cells[-1].replace(",", ""))
    return totals


def row(label, before, after):
    return f"   * - {label}\n     - {before}\n     - {after}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", nargs=2, metavar=("NAME", "BUILD"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("NAME", "BUILD"), required=True)
    parser.add_argument("--after-runs", default="", metavar="SUFFIX")
    parser.add_argument("--after-reports", metavar="DIR")
    parser.add_argument("--before-entry", nargs=2, metavar=("LANE_RUN", "TOP_RUN"))
    args = parser.parse_args()

    sides = [args.before, args.after]
    data = [{level: figures(build, level, suffix) for level in LEVELS}
            for (_, build), suffix in zip(sides, ("", args.after_runs))]
    if args.before_entry:
        for level, folder in zip(LEVELS, args.before_entry):
            data[0][level].update({key: value for key, value in run_figures(folder).items() if "_entry_" in key})
    reports = [Path(args.before[1]) / "reports", Path(args.after_reports or Path(args.after[1]) / "reports")]
    power = [chip_power(folder) for folder in reports]

    out = [".. list-table::\n   :header-rows: 1\n\n"]
    out.append(row("figure", f"{sides[0][0]}", f"{sides[1][0]}"))

    def both(fmt, key, level):
        return [fmt(figure(d[level], key, f"{name} {level}")) for d, (name, _) in zip(data, sides)]

    for level in LEVELS:
        out.append(row(f"``{level}`` synthesized cells", *both(lambda v: f"{int(v):,}", "synth_cells", level)))
        out.append(row(f"``{level}`` registers", *both(lambda v: f"{int(v):,}", "registers", level)))
        out.append(row(f"``{level}`` placed cells", *both(lambda v: f"{int(v):,}", "placed_cells", level)))
        out.append(row(f"``{level}`` cell area", *both(lambda v: f"{v:,.0f} um2", "cell_area_um2", level)))
        for mode in ("func", "shift", "entry"):
            for corner in ("SS", "TT", "FF"):
                out.append(row(f"``{level}`` {mode} {corner} setup / hold slack",
                               *[f"{1000 * figure(d[level], f'setup_slack_{mode}_{corner}_ns', name):+.1f} / "
                                 f"{1000 * figure(d[level], f'hold_slack_{mode}_{corner}_ns', name):+.1f} ps"
                                 for d, (name, _) in zip(data, sides)]))
        out.append(row(f"``{level}`` power, sign-off workload", *both(lambda v: f"{v:.1f} mW", "power_mw", level)))
        out.append(row(f"``{level}`` static drop, worse rail", *both(lambda v: f"{v:.3f}%", "ir_drop_pct", level)))
    for name, _ in WORKLOADS:
        out.append(row(f"whole chip, {name} (estimate)", *[f"{p[name]:.2f} mW" for p in power]))
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()
