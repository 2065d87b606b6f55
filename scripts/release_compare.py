#!/usr/bin/env python3
"""Before-and-after table of two releases, from their sign-off reports and power reports.

Usage: release_compare.py --before NAME BUILD --after NAME BUILD [--after-runs=SUFFIX]
                          [--before-entry LANE_RUN TOP_RUN] [--after-reports DIR]
                          [--before-table FILE] [--before-reports DIR]

Each BUILD is a build folder of a whole `make signoff`: it must hold
signoff/ice_lane/report.json, signoff/caraway_ice/report.json,
reports/power_report.rst and reports/ir_report.rst. A release whose sign-off runs carry a suffix (an
ECO's ice_lane-eco) names it with --before-runs or --after-runs, and its
reports folder with --before-reports or --after-reports. --area adds the
lane's area by class from the JSON files of scripts/area_classes.py. Where the earlier release had no entry mode, --before-entry
gives the runs that timed its layouts in that mode. Where the earlier
release's build folder is gone, --before-table names a committed table that
this script wrote, whose column headed with the earlier release's name then
gives the sign-off runs' figures, and --before-reports a folder with that release's committed power
and IR reports. The table is printed as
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


def hand_off_drops(reports):
    """The lane's own drop at full load and the combined drop at 1.25 times full load, per rail, in %,
    from the hand-off IR report's table of limits."""
    path = Path(reports) / "ir_report.rst"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    drops = {}
    for label in ("lane at full load", "combined at 1.25 times full load"):
        for rail in ("VDD", "VSS"):
            match = re.search(rf"\* - {label}, {rail}\n\s+- [^\n]*\n\s+- ([0-9.]+)%", text)
            if not match:
                fail(f"{path}: no row {label}, {rail}")
            drops[label, rail] = float(match.group(1))
    return drops


def row(label, before, after):
    return f"   * - {label}\n     - {before}\n     - {after}\n"


def read_table(path, name):
    """Label and value of each row, in the column headed NAME, of a table that this script wrote."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for start in [match.start() for match in re.finditer(r"^   \* - figure\n", text, re.M)]:
        end = text.find("\n\n", start)
        block = text[start:end if end > 0 else None]
        rows = re.findall(r"^   \* - (.+)\n     - (.+)\n     - (.+)$", block, re.M)
        if not rows or f"``{LEVELS[0]}`` synthesized cells" not in [row[0] for row in rows]:
            continue
        header = rows[0]
        if name not in header[1:]:
            fail(f"{path}: the table's columns are {header[1]} and {header[2]}, not {name}")
        column = header.index(name)
        return {row[0]: row[column] for row in rows[1:]}
    fail(f"{path} holds no table of this script")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", nargs=2, metavar=("NAME", "BUILD"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("NAME", "BUILD"), required=True)
    parser.add_argument("--before-runs", default="", metavar="SUFFIX")
    parser.add_argument("--after-runs", default="", metavar="SUFFIX")
    parser.add_argument("--area", nargs=2, metavar=("BEFORE_JSON", "AFTER_JSON"),
                        help="the lane's area by class of each release, as scripts/area_classes.py wrote it")
    parser.add_argument("--after-reports", metavar="DIR")
    parser.add_argument("--before-entry", nargs=2, metavar=("LANE_RUN", "TOP_RUN"))
    parser.add_argument("--before-table", metavar="FILE")
    parser.add_argument("--before-reports", metavar="DIR")
    args = parser.parse_args()

    sides = [args.before, args.after]
    table = read_table(args.before_table, args.before[0]) if args.before_table else None
    data = [None if index == 0 and table else {level: figures(build, level, suffix) for level in LEVELS}
            for index, ((_, build), suffix) in enumerate(zip(sides, (args.before_runs, args.after_runs)))]
    if args.before_entry and data[0] is not None:
        for level, folder in zip(LEVELS, args.before_entry):
            data[0][level].update({key: value for key, value in run_figures(folder).items() if "_entry_" in key})
    reports = [Path(args.before_reports or Path(args.before[1]) / "reports"),
               Path(args.after_reports or Path(args.after[1]) / "reports")]
    power = [chip_power(folder) for folder in reports]
    drops = [hand_off_drops(folder) for folder in reports]

    out = [".. list-table::\n   :header-rows: 1\n\n"]
    out.append(row("figure", f"{sides[0][0]}", f"{sides[1][0]}"))

    # A figure of the sign-off runs comes, for the earlier release, from its table where one is given.
    def runs_row(label, text):
        if table is not None:
            if label not in table:
                fail(f"{args.before_table} has no row {label}")
            before = table[label]
        else:
            before = text(data[0], sides[0][0])
        out.append(row(label, before, text(data[1], sides[1][0])))

    for level in LEVELS:
        def one(fmt, key):
            return lambda d, name: fmt(figure(d[level], key, f"{name} {level}"))
        runs_row(f"``{level}`` synthesized cells", one(lambda v: f"{int(v):,}", "synth_cells"))
        runs_row(f"``{level}`` registers", one(lambda v: f"{int(v):,}", "registers"))
        runs_row(f"``{level}`` placed cells", one(lambda v: f"{int(v):,}", "placed_cells"))
        runs_row(f"``{level}`` cell area", one(lambda v: f"{v:,.0f} um2", "cell_area_um2"))
        for mode in ("func", "shift", "entry"):
            for corner in ("SS", "TT", "FF"):
                runs_row(f"``{level}`` {mode} {corner} setup / hold slack",
                         lambda d, name, mode=mode, corner=corner:
                         f"{1000 * figure(d[level], f'setup_slack_{mode}_{corner}_ns', name):+.1f} / "
                         f"{1000 * figure(d[level], f'hold_slack_{mode}_{corner}_ns', name):+.1f} ps")
        runs_row(f"``{level}`` power, sign-off workload", one(lambda v: f"{v:.1f} mW", "power_mw"))
        runs_row(f"``{level}`` static drop, worse rail", one(lambda v: f"{v:.3f}%", "ir_drop_pct"))
    for label, name in (("lane at full load", "lane's own static drop at full load"),
                        ("combined at 1.25 times full load", "combined static drop at 1.25 times full load")):
        for rail in ("VDD", "VSS"):
            out.append(row(f"{name}, {rail} (hand-off report, estimate)",
                           *[f"{d[label, rail]:.3f}%" for d in drops]))
    for name, _ in WORKLOADS:
        out.append(row(f"whole chip, {name} (estimate)", *[f"{p[name]:.2f} mW" for p in power]))
    if args.area:
        area = []
        for path in args.area:
            try:
                area.append(json.loads(Path(path).read_text()))
            except (OSError, ValueError) as error:
                fail(f"cannot read {path}: {error}")
        labels = []
        for side in area:
            labels += [entry["label"] for entry in side["rows"] if entry["label"] not in labels]
        for label in labels:
            cells = []
            for path, side in zip(args.area, area):
                entry = next((entry for entry in side["rows"] if entry["label"] == label), None)
                cells.append("none" if entry is None else f"{entry['um2']:,.1f} um2 ({entry['count']:,})")
            out.append(row(f"lane area, {label}", *cells))
        for key, label in (("total", "lane standard-cell area"),):
            out.append(row(label, *[f"{side[key]['um2']:,.1f} um2 ({side[key]['count']:,})" for side in area]))
        out.append(row("lane utilisation (taps and spares included)",
                       *[f"{side['utilisation_pct']['plan']:.2f}%" for side in area]))
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()
