#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field

LEVELS = ("ice_lane", "caraway_ice")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
COUNT = 5
SESSION_TOLERANCE_PS = 1.0

HEAD = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
CONTINUATION = re.compile(r"^ +\((.+)\)$")
FIELD = re.compile(r"^(Path Group|Path Type|Mode|Corner): (.+)$")
COLUMNS = re.compile(r"^ *(Fanout +Cap +Slew +)?Delay +Time +Description$")
RULE = re.compile(r"^-+$")
ROW = re.compile(r"^ *(?:-?\d+(?:\.\d+)? +)*(-?\d+\.\d+) +(?:([\^v]) )?(\S.*)$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
SLACK = re.compile(r"^ *(-?\d+\.\d+) +slack \((MET|VIOLATED)\)$")
CLOCKED = re.compile(r"^(.*?)(?: clocked by (\S+))?$")


class Failure(Exception):
    pass


@dataclass
class Path:
    source: str
    start: str
    end: str
    start_pin: str
    end_pin: str
    launch: str
    capture: str
    group: str
    kind: str
    slack_ps: float
    corner: str = ""
    lines: list = field(default_factory=list)


def give_up(text):
    print(f"worst_paths {text} FAIL")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# REPORT PARSING
# Every line of a path must be one of the forms below, and its slack must equal required less arrival
# (setup) or arrival less required (hold), so that a changed report format stops the page.
def parse_path(source, lines, scale, kind):
    heads = {}
    fields = {}
    rows = []
    slack = None
    last_head = None
    for line in lines:
        where = f"{source}: line '{line.strip()}'"
        if not line.strip():
            continue
        if slack is not None:
            raise Failure(f"{where} after the slack")
        match = HEAD.match(line)
        if match:
            last_head = match.group(1)
            heads[last_head] = [match.group(2), match.group(3)]
            continue
        match = CONTINUATION.match(line)
        if match and last_head and heads[last_head][1] is None:
            heads[last_head][1] = match.group(1)
            continue
        match = FIELD.match(line)
        if match:
            fields[match.group(1)] = match.group(2).strip()
            continue
        if COLUMNS.match(line) or RULE.match(line):
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        match = ROW.match(line)
        if match:
            rows.append((float(match.group(1)), match.group(2), match.group(3)))
            continue
        raise Failure(f"{where} is not understood")
    if slack is None:
        raise Failure(f"{source}: a path has no slack line")
    for head in ("Startpoint", "Endpoint"):
        if head not in heads or heads[head][1] is None:
            raise Failure(f"{source}: a path has no {head.lower()} with its kind")
    for name in ("Path Group", "Path Type"):
        if name not in fields:
            raise Failure(f"{source}: path to {heads['Endpoint'][0]} has no {name}")
    if fields["Path Type"] != kind:
        raise Failure(f"{source}: path to {heads['Endpoint'][0]} is of type {fields['Path Type']}, not {kind}")

    # Arrival rows run up to the first data arrival time, and the two signed rows before the slack
    # are the summary.
    descriptions = [row[2] for row in rows]
    if "data arrival time" not in descriptions or "data required time" not in descriptions:
        raise Failure(f"{source}: path to {heads['Endpoint'][0]} lacks an arrival or a required time")
    arrival_rows = rows[:descriptions.index("data arrival time")]
    summary = [row for row in rows if row[2] in ("data arrival time", "data required time")][-2:]
    if sorted(row[2] for row in summary) != ["data arrival time", "data required time"]:
        raise Failure(f"{source}: path to {heads['Endpoint'][0]} has no summary of arrival and required time")
    margin = summary[0][0] + summary[1][0]
    if abs((margin if kind == "max" else -margin) - slack) > 1.5 * 10 ** -digits(lines):
        raise Failure(f"{source}: path to {heads['Endpoint'][0]} has slack {slack} that its times do not give")

    start, start_kind = heads["Startpoint"]
    end, end_kind = heads["Endpoint"]
    pins = [PIN.match(row[2]).group(1) for row in arrival_rows if row[1] and PIN.match(row[2])]
    start_pins = [pin for pin in pins if pin == start or pin.startswith(start + "/")]
    if not start_pins:
        raise Failure(f"{source}: startpoint {start} does not stand among its path's pins")
    if not pins or not (pins[-1] == end or pins[-1].startswith(end + "/")):
        raise Failure(f"{source}: endpoint {end} is not the last pin of its path")
    launch = CLOCKED.match(start_kind).group(2) or "none"
    capture = CLOCKED.match(end_kind).group(2) or "none"
    return Path(source, start, end, start_pins[-1], pins[-1], launch, capture, fields["Path Group"], kind,
                round(slack * scale, 4), fields.get("Corner", ""), lines)


def digits(lines):
    for line in lines:
        match = SLACK.match(line)
        if match:
            return len(match.group(1).split(".")[1])
    return 0


def parse_report(path, scale, kind):
    text = read(path)
    blocks = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            blocks.append([])
        elif not blocks:
            if line.strip():
                raise Failure(f"{path}: line '{line.strip()}' before the first path is not understood")
            continue
        blocks[-1].append(line.rstrip())
    if not blocks:
        raise Failure(f"{path} holds no path")
    paths = [parse_path(path, block, scale, kind) for block in blocks]
    for block in paths:
        while block.lines and not block.lines[-1]:
            block.lines.pop()
    return paths


def worst_endpoints(paths, count, what):
    seen = set()
    chosen = []
    for path in sorted(paths, key=lambda item: item.slack_ps):
        if path.end_pin in seen:
            continue
        seen.add(path.end_pin)
        chosen.append(path)
    if len(chosen) < count:
        raise Failure(f"{what}: {len(chosen)} endpoints found, {count} asked")
    return chosen[:count]


# RUN AND COMMIT
# Sign-off keeps the checksum of every input. Each committed one must match the named commit, and each
# built one the file in the run's build folder, so that the page cannot name the wrong run.
def check_inputs(report, level, commit, build_dir, session_files):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Failure(f"{level}: the sign-off report lists no inputs")
    for name, recorded in sorted(inputs.items()):
        if name.startswith("build/"):
            actual = sha256(os.path.join(build_dir, name[len("build/"):]))
        else:
            shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
            if shown.returncode != 0:
                raise Failure(f"{level}: sign-off input {name} is not in commit {commit}")
            actual = hashlib.sha256(shown.stdout).hexdigest()
        if actual != recorded:
            raise Failure(f"{level}: {name} at {commit} differs from the one the run read")
    for name, path in session_files:
        if name not in inputs:
            raise Failure(f"{level}: the sign-off report does not list {name}")
        if sha256(path) != inputs[name]:
            raise Failure(f"{level}: {path} differs from the {name} that sign-off read")


def signoff_level(signoff_dir, level):
    report_path = os.path.join(signoff_dir, level, "report.json")
    try:
        report = json.loads(read(report_path))
    except ValueError as error:
        raise Failure(f"{report_path} is not JSON: {error}")
    if report.get("verdict") != "PASS":
        raise Failure(f"{report_path}: verdict {report.get('verdict')}, not PASS")
    figures = report.get("figures", {})
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, kind in CHECKS:
                path = os.path.join(signoff_dir, level, "timing", mode, corner, f"{check}.rpt")
                paths = parse_report(path, 1000.0, kind)
                for item in paths:
                    item.corner = corner
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise Failure(f"{report_path} has no {check} slack of {mode} at {corner}")
                worst = min(item.slack_ps for item in paths)
                if abs(worst - figure * 1000.0) > 0.1:
                    raise Failure(f"{path}: worst slack {worst:.1f} ps, sign-off recorded {figure * 1000.0:.1f} ps")
                tables[mode, corner, check] = (paths, worst_endpoints(paths, COUNT, f"{path}"))
    return report, tables


def flat_level(flat_dir, level):
    log_path = os.path.join(flat_dir, f"{level}.log")
    log = read(log_path)
    verdicts = {}
    for scene, check, value in re.findall(r"^flat_timing \S+ (\w+) (setup|hold) (-?[0-9.]+) ps >= [0-9.]+ (?:PASS|FAIL)$",
                                          log, re.M):
        verdicts[scene, check] = float(value)
    if not re.search(r"^flat_timing \S+ every check PASS$", log, re.M):
        raise Failure(f"{log_path} does not end in a passed flat timing run")
    worst = {}
    for mode in MODES:
        for check, kind, scene in (("setup", "max", f"{mode}_SS"), ("hold", "min", f"{mode}_FF")):
            path = os.path.join(flat_dir, level, f"{mode}_{check}.rpt")
            paths = parse_report(path, 1.0, kind)
            slack = min(item.slack_ps for item in paths)
            if (scene, check) not in verdicts:
                raise Failure(f"{log_path} has no {check} verdict for {scene}")
            if abs(slack - verdicts[scene, check]) > 0.05:
                raise Failure(f"{path}: worst slack {slack:.1f} ps, the run printed {verdicts[scene, check]:.1f} ps")
            worst[mode, check] = slack
    path = os.path.join(flat_dir, level, "func_setup_full.rpt")
    full = min(parse_report(path, 1.0, "max"), key=lambda item: item.slack_ps)
    if abs(full.slack_ps - worst["func", "setup"]) > 0.05:
        raise Failure(f"{path}: worst path {full.slack_ps:.1f} ps, not the run's {worst['func', 'setup']:.1f} ps")
    if full.corner and full.corner != "func_SS":
        raise Failure(f"{path}: worst path is of corner {full.corner}, not func_SS")
    return worst, full


def session_level(session_dir, level, signoff_worst_ps):
    log_path = os.path.join(session_dir, f"{level}.log")
    found = re.findall(rf"^worst_paths {level} func SS worst setup (-?[0-9.]+) ps$", read(log_path), re.M)
    if len(found) != 1:
        raise Failure(f"{log_path} gives no overall worst setup")
    worst = float(found[0])
    if abs(worst - signoff_worst_ps) > SESSION_TOLERANCE_PS:
        raise Failure(f"{level}: the session's worst setup {worst:.2f} ps is not within {SESSION_TOLERANCE_PS:.0f} ps "
                      f"of sign-off's {signoff_worst_ps:.1f} ps")
    path = os.path.join(session_dir, level, "reg_setup.rpt")
    paths = parse_report(path, 1.0, "max")
    return worst, worst_endpoints(paths, COUNT, path)


# PAGE
def literal(text):
    return "``" + text + "``"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def path_rows(paths, with_corner=False):
    rows = []
    for path in paths:
        row = [f"{path.slack_ps:+.1f}", literal(path.start_pin), literal(path.end_pin), path.launch, path.capture,
               path.group]
        rows.append(([path.corner] if with_corner else []) + row)
    return rows


def path_block(path, unit):
    return [f"Slack {path.slack_ps:+.1f} ps, from {literal(path.start_pin)} to {literal(path.end_pin)}, "
            f"times in {unit}::", ""] + ["   " + line if line else "" for line in path.lines] + [""]


def title(text, mark):
    return [text, mark * len(text), ""]


def main():
    global MODES
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the run's sign-off folder, holding one folder a level")
    parser.add_argument("--build", required=True, help="the run's build folder")
    parser.add_argument("--flat", required=True, help="folder of the flat timing check")
    parser.add_argument("--session", required=True, help="folder of the register path sessions")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--flat-run", required=True, help="name of the run of the flat timing check")
    parser.add_argument("--commit", required=True, help="commit of the sign-off run")
    parser.add_argument("--modes", nargs="+", default=list(MODES), help="modes of the run, in order")
    parser.add_argument("--lane-view-input", default="build/ice_lane/ice_lane_SS.lib",
                        help="the name under which the top's sign-off run lists the lane's slow view")
    parser.add_argument("--inputs-build", help="build folder against which the run's recorded inputs are read, "
                        "where it is not --build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    MODES = tuple(args.modes)
    if os.path.exists(args.out):
        os.remove(args.out)

    commit = subprocess.run(["git", "rev-parse", "--short", args.commit], capture_output=True, text=True)
    if commit.returncode != 0:
        give_up(f"no commit named {args.commit}")
    commit = commit.stdout.strip()

    try:
        levels = {}
        for level in LEVELS:
            report, tables = signoff_level(args.signoff, level)
            session_files = [(f"constraints/{level}.func.sdc", f"constraints/{level}.func.sdc")]
            if level == "caraway_ice":
                session_files.append((args.lane_view_input,
                                      os.path.join(args.build, "ice_lane", "ice_lane_SS.lib")))
            check_inputs(report, level, commit, args.inputs_build or args.build, session_files)
            signoff_paths = tables["func", "SS", "setup"][0]
            signoff_worst = min(item.slack_ps for item in signoff_paths)
            session_worst, registers = session_level(args.session, level, signoff_worst)
            full = min(signoff_paths, key=lambda item: item.slack_ps)
            levels[level] = (tables, signoff_worst, session_worst, registers, full)
        flat_worst, flat_full = flat_level(args.flat, "caraway_ice")
    except Failure as failure:
        give_up(str(failure))

    names = {"ice_lane": "Lane (``ice_lane``)", "caraway_ice": "Top (``caraway_ice``)"}
    page = title("Worst paths of a sign-off run", "=")
    page += [f"Generated by scripts/worst_paths.py (``make worst-paths``) from the timing reports of the sign-off "
             f"run {args.run} at commit {commit}. The flat paths come from the run {args.flat_run} of the flat "
             f"timing check. Every input that sign-off recorded for the run matches "
             f"that commit and the run's build folder. Edit the generator, not this page.", "",
             "Slacks are in ps. Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates, and both "
             "checks are also listed at the other corner. Port paths come first in most lists, because every "
             "port budget counts from the mean clock arrival at the registers.", ""]

    # HEADLINE
    page += title("Summary", "-")
    rows = []
    for level in LEVELS:
        tables = levels[level][0]
        for mode in MODES:
            cells = [f"{tables[mode, corner, check][1][0].slack_ps:+.1f}"
                     for check, _ in CHECKS for corner in CORNERS]
            rows.append([names[level], mode] + cells)
    for mode in MODES:
        rows.append(["Flat, both levels", mode, f"{flat_worst[mode, 'setup']:+.1f}", "not timed", "not timed",
                     f"{flat_worst[mode, 'hold']:+.1f}"])
    page += list_table(["level", "mode", "setup at SS", "setup at FF", "hold at SS", "hold at FF"], rows)
    rows = []
    for level in LEVELS:
        _, signoff_worst, session_worst, registers, _ = levels[level]
        rows.append([names[level], f"{registers[0].slack_ps:+.1f}", literal(registers[0].start_pin),
                     literal(registers[0].end_pin), f"{session_worst:+.1f}", f"{signoff_worst:+.1f}"])
    page += ["The worst register-to-register setup paths, in func at SS, come from a timing session of our own "
             f"on sign-off's inputs. Its worst path overall must lie within {SESSION_TOLERANCE_PS:.0f} ps of "
             "sign-off's worst setup path.", ""]
    page += list_table(["level", "register to register", "startpoint", "endpoint", "session's worst",
                        "sign-off's worst"], rows)

    # ENDPOINTS
    header = ["corner", "slack", "startpoint", "endpoint", "launch", "capture", "path group"]
    for level in LEVELS:
        tables = levels[level][0]
        page += title(f"{names[level]}, five worst endpoints", "-")
        page += [f"From sign-off's reports under ``signoff/{level}/timing`` of run {args.run}.", ""]
        for mode in MODES:
            for check, _ in CHECKS:
                page += title(f"{check.capitalize()} in {mode}", "~")
                rows = []
                for corner in CORNERS:
                    rows += path_rows(tables[mode, corner, check][1], with_corner=True)
                page += list_table(header, rows)

    # REGISTER PATHS
    page += title("Register-to-register setup in func at SS", "-")
    page += ["Each session reads the level's final netlist, the run's extracted parasitics at SS, the committed "
             "functional constraints and the Liberty at SS, with the lane's timing view and the SRAM views at the "
             "top. It times paths from register clock pins to register data pins and clock gate enables. SRAMs "
             "and, at the top, the lanes count as registers.", ""]
    for level in LEVELS:
        _, signoff_worst, session_worst, registers, _ = levels[level]
        page += title(names[level], "~")
        page += [f"The session's worst setup path overall is {session_worst:+.2f} ps, and sign-off's is "
                 f"{signoff_worst:+.1f} ps.", ""]
        page += list_table(header[1:], path_rows(registers))

    # FULL PATHS
    page += title("Worst functional setup paths in full", "-")
    for level in LEVELS:
        full = levels[level][4]
        page += title(names[level], "~")
        page += [f"From ``signoff/{level}/timing/func/SS/setup.rpt`` of run {args.run}.", ""]
        page += path_block(full, "ns")
    page += title("Flat, both levels", "~")
    page += [f"From ``checks/flat/caraway_ice/func_setup_full.rpt`` of run {args.flat_run}.", ""]
    page += path_block(flat_full, "ps")

    with open(args.out, "w") as handle:
        handle.write("\n".join(page).rstrip() + "\n")
    print(f"worst_paths {args.out} written from run {args.run} at {commit} PASS")


if __name__ == "__main__":
    main()
