#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def give_up(text):
    print(f"check_abstract {text} FAIL")
    sys.exit(1)


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read {path}: {error.strerror}")
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        give_up(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    if not size:
        give_up(f"{path}: {macro} has no size")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer,) + tuple(float(value) for value in found.groups()))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def on_side(shape, side, width, height):
    layer, x0, y0, x1, y1 = shape
    edge = {"south": y0 <= 0.001, "north": y1 >= height - 0.001, "west": x0 <= 0.001, "east": x1 >= width - 0.001}
    return edge[side]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--side", action="append", required=True, help="PATTERN=SIDE, the first match binds")
    parser.add_argument("--supply", action="append", required=True, help="NET=USE=LAYER")
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)
    sides = [item.split("=") for item in args.side]
    failed = 0

    # SUPPLY PINS
    for item in args.supply:
        net, use, layer = item.split("=")
        found_use, shapes = pins.get(net, (None, []))
        passed = found_use == use and any(shape[0] == layer for shape in shapes)
        count = sum(shape[0] == layer for shape in shapes)
        print(f"check_abstract {args.macro} {net}: {f'USE {found_use}' if found_use else 'no pin'}, {count} shapes on {layer} "
              f"{'PASS' if passed else 'FAIL'}")
        failed += not passed

    # SIGNAL PINS
    signals = {name: shapes for name, (use, shapes) in pins.items() if use in ("SIGNAL", "CLOCK")}
    off_side = []
    for name, shapes in sorted(signals.items()):
        side = next(side for pattern, side in sides + [["*", "none"]] if fnmatch.fnmatchcase(name, pattern))
        if side == "none" or not shapes or not all(on_side(shape, side, width, height) for shape in shapes):
            off_side.append(f"{name} (wanted {side})")
    example = f", first {', '.join(off_side[:3])}" if off_side else ""
    print(f"check_abstract {args.macro} {len(signals)} signal pins, {len(off_side)} off their edge{example} "
          f"{'PASS' if signals and not off_side else 'FAIL'}")
    failed += bool(off_side) or not signals

    print(f"check_abstract {args.macro} {failed} checks FAIL" if failed else
          f"check_abstract {args.macro} every check PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
