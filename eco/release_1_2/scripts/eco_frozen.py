#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"eco_frozen: {message}", file=sys.stderr)
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text[start:end]):
        name = match.group(1).replace("\\", "")
        place = PLACE.search(match.group(3))
        cells[name] = (match.group(2), place.groups()[1:] if place else None)
    if not cells:
        fail(f"no components read from {path}")
    return cells


def quoted(names):
    return [f'  "{name}",' for name in sorted(names)]


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table of an ECO from its start and final layouts")
    parser.add_argument("--start", required=True, help="DEF of the release that the ECO starts from")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final layout")
    parser.add_argument("--new", action="append", default=[], help="name or pattern of a cell that the patch adds")
    parser.add_argument("--registers", action="append", default=[], help="name or pattern of a register that the patch adds")
    parser.add_argument("--reason", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    fill = lambda name: FILL.match(start.get(name, final.get(name, ("",)))[0]) is not None
    added = [name for name in final if name not in start and not fill(name)]
    removed = [name for name in start if name not in final and not fill(name)]
    resized = [name for name in start if name in final and not fill(name) and start[name][0] != final[name][0]]
    moved = [name for name in start if name in final and not fill(name) and start[name][0] == final[name][0]
             and start[name][1] != final[name][1]]
    patterns = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.new]
    unnamed = [name for name in added if not any(pattern.match(name) for pattern in patterns)]
    if unnamed:
        fail(f"{len(unnamed)} added cells match no --new pattern, first {unnamed[0]}")

    relocated = [name for name in start if name in final and not fill(name) and start[name][1] != final[name][1]]
    lines = [
        f"# Written by scripts/eco_frozen.py from {args.start} and {args.final} (make eco-frozen).",
        f"# {len(added)} cells added, {len(removed)} removed, {len(resized)} resized ({len(relocated) - len(moved)} of them",
        f"# moved too) and {len(moved)} moved; fill placed again.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        f'reason = "{args.reason}"',
        "except = [",
        "  # registers that the patch adds, new sinks of the clock tree",
        *[f'  "{pattern}",' for pattern in args.registers],
        "  # removed: the scrub's old enable logic, buffers that repair took out, and write data buffers and inverters in whose place a gate stands",
        *quoted(removed),
        "  # moved by legalisation around the new cells, most of them resized by repair on the guard outputs' trees",
        *quoted(relocated),
        "]",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")


if __name__ == "__main__":
    main()
