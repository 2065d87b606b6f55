#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SIDES = (("setup", "max"), ("hold", "min"))

SESSION = r"""
foreach library [list {{{libraries}}}] {{
  read_liberty $library
}}
read_verilog {{{netlist}}}
link_design {level}

puts "SDC BEGIN"
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
  puts "SDC ERROR: $message"
}}
puts "SDC END"
if {{[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""}} {{
  puts "SDC ERROR: the file defines the sign-off procedures"
}}

read_spef {{{spef}}}

# A driver without loads has no net in the SPEF.
with_output_to_variable annotation {{report_parasitic_annotation -report_unannotated}}
set missing 0
set unread 0
foreach line [lrange [split $annotation "\n"] 1 end] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} {{
    continue
  }}
  set pin [get_pins -quiet $name]
  if {{$pin eq ""}} {{
    set pin [get_ports -quiet $name]
  }}
  if {{[llength $pin] != 1}} {{
    incr unread
    continue
  }}
  set net [get_nets -quiet -of_objects $pin]
  if {{$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}} {{
    incr missing
  }}
}}
puts "ANNOTATION $missing $unread [regexp {{^Found \d+ unannotated drivers}} $annotation]"

foreach side {{max min}} {{
  puts [format "RESULT %s %.6f" $side [expr {{[sta::worst_slack_cmd $side] * 1e12}}]]
}}
"""


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def signoff_figures(run, level, mode, corner):
    report = need_file(os.path.join(run, level, "report.json"))
    try:
        figures = json.load(open(report))["figures"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {report}: {error}")
    result = {}
    for word, side in SIDES:
        key = f"{word}_slack_{mode}_{corner}_ns"
        if not isinstance(figures.get(key), (int, float)):
            raise CheckError(f"{report} has no figure {key}")
        figure = figures[key] * 1000.0

        # The path report rounds to 0.1 ps.
        paths = need_file(os.path.join(run, level, "timing", mode, corner, f"{word}.rpt"))
        slacks = [float(value) * 1000.0 for value in
                  re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", open(paths).read(), re.M)]
        if not slacks:
            raise CheckError(f"no slack in {paths}")
        if abs(min(slacks) - figure) > 0.06:
            raise CheckError(f"{paths} gives {min(slacks):.1f} ps, {report} {figure:.3f} ps")
        result[word] = figure
    return result


def views_figures(args, level, earlier, mode, corner):
    folder = os.path.join(args.views, level)
    libraries = [need_file(path) for path in args.libs[corner]]
    libraries += [need_file(os.path.join(args.views, block, f"{block}_{corner}.lib")) for block in earlier]
    netlist = need_file(os.path.join(folder, f"{level}.v"))
    sdc = need_file(os.path.join(folder, f"{level}.{mode}.{corner}.sdc"))
    spef = need_file(os.path.join(folder, f"{level}_{corner}.spef"))

    stem = os.path.join(args.work, f"{level}.{mode}.{corner}")
    with open(stem + ".tcl", "w") as script:
        script.write(SESSION.format(libraries="} {".join(libraries), netlist=netlist, level=level, sdc=sdc, spef=spef))
    try:
        run = subprocess.run([args.sta, "-no_splash", "-exit", stem + ".tcl"], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f"no timer {args.sta}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"timer session over {args.timeout} s ({stem}.tcl)")
    log = run.stdout
    with open(stem + ".log", "w") as stream:
        stream.write(log)
    if run.returncode != 0:
        raise CheckError(f"timer exit {run.returncode} ({stem}.log)")

    # Anything the timer says while reading the SDC is a line it could not take as written.
    lines = log.splitlines()
    if "SDC BEGIN" not in lines or "SDC END" not in lines:
        raise CheckError(f"the session did not read the SDC ({stem}.log)")
    inside = lines[lines.index("SDC BEGIN") + 1:lines.index("SDC END")]
    errors = [line for line in lines if line.startswith("SDC ERROR")]
    if inside or errors:
        raise CheckError(f"{sdc} does not read cleanly: {(inside + errors)[0]}")

    found = re.findall(r"^ANNOTATION (\d+) (\d+) 1$", log, re.M)
    if len(found) != 1:
        raise CheckError(f"no parasitic annotation report ({stem}.log)")
    missing, unread = (int(count) for count in found[0])
    if missing or unread:
        raise CheckError(f"{spef} leaves {missing} loaded drivers without parasitics, {unread} names unread")

    result = {}
    for word, side in SIDES:
        values = re.findall(rf"^RESULT {side} (-?\d+\.\d+)$", log, re.M)
        if len(values) != 1 or abs(float(values[0])) > 1e6:
            raise CheckError(f"no worst {word} slack ({stem}.log)")
        result[word] = float(values[0])
    return result


def check(args, level, earlier, mode, corner):
    try:
        views = views_figures(args, level, earlier, mode, corner)
        signoff = signoff_figures(args.signoff, level, mode, corner)
    except CheckError as error:
        return None, str(error)
    return (views, signoff), None


def main():
    parser = argparse.ArgumentParser(
        description="Times each level from its hand-off views alone and compares with a sign-off run.")
    parser.add_argument("--views", required=True, help="hand-off views, one folder a level")
    parser.add_argument("--signoff", required=True, help="sign-off results, one folder a level")
    parser.add_argument("--levels", nargs="+", default=["ice_lane", "caraway_ice"],
                        help="in order; each reads the timing views of those before it as macros")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER FILE",
                        help="a corner and its cell libraries; once for each corner timed")
    parser.add_argument("--macro-lib", action="append", default=[], help="a macro's Liberty, read at every corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes timed, each with its own views' SDC")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="s for each session")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    libs = {}
    for entry in args.libs:
        if len(entry) < 2:
            parser.error("--libs needs a corner and at least one file")
        libs[entry[0]] = entry[1:] + args.macro_lib
    args.libs = libs
    os.makedirs(args.work, exist_ok=True)

    cases = [(level, tuple(args.levels[:index]), mode, corner)
             for index, level in enumerate(args.levels) for mode in args.modes for corner in libs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda case: check(args, *case), cases))

    print(f"{'level':<12} {'mode':<6} {'corner':<6} {'setup views':>12} {'sign-off':>9} {'diff':>7} "
          f"{'hold views':>11} {'sign-off':>9} {'diff':>7}")
    failed = 0
    for (level, earlier, mode, corner), (figures, error) in zip(cases, outcomes):
        if error:
            failed += 1
            print(f"{level:<12} {mode:<6} {corner:<6} FAIL {error}")
            continue
        views, signoff = figures
        row = f"{level:<12} {mode:<6} {corner:<6}"
        over = False
        for word in ("setup", "hold"):
            difference = views[word] - signoff[word]
            over |= abs(difference) > args.tolerance
            row += f" {views[word]:>{12 if word == 'setup' else 11}.3f} {signoff[word]:>9.3f} {difference:>+7.3f}"
        if over:
            failed += 1
            row += f"  FAIL over {args.tolerance:g} ps"
        print(row)
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"check_views_timing: {len(cases) - failed} of {len(cases)} within {args.tolerance:g} ps of sign-off "
          f"(slacks in ps) {verdict}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
