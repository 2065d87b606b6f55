#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

GEOMETRY_SKIPPED = {"WIDTH", "CLASS"}
OUTSIDE_LISTED = 40


def give_up(text):
    print(f"check_abstract {text} FAIL")
    sys.exit(1)


class Shape:
    def __init__(self, owner, layer, box, line):
        self.owner = owner
        self.layer = layer
        self.box = box
        self.line = line

    def overhang(self, width, height):
        x0, y0, x1, y1 = self.box
        return max(-x0, -y0, x1 - width, y1 - height)

    def __str__(self):
        return f"{self.owner} {self.layer} ({', '.join(f'{value:g}' for value in self.box)}) at line {self.line}"


def numbers(words, path, line):
    try:
        return [float(word) for word in words]
    except ValueError:
        give_up(f"{path}:{line}: cannot read the coordinates {' '.join(words)}")


# One statement of a PORT or OBS section, up to its semicolon.
def geometry(words, owner, layer, path, line):
    keyword = words[0]
    if keyword == "LAYER":
        if len(words) < 2:
            give_up(f"{path}:{line}: LAYER without a name")
        return words[1], None
    if keyword in GEOMETRY_SKIPPED:
        return layer, None
    if keyword not in ("RECT", "POLYGON"):
        give_up(f"{path}:{line}: {owner} holds {keyword}, which this check does not read")
    if layer is None:
        give_up(f"{path}:{line}: {owner} has a {keyword} before any LAYER")
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    points = numbers(values, path, line)
    if keyword == "RECT" and len(points) != 4 or keyword == "POLYGON" and (len(points) < 6 or len(points) % 2):
        give_up(f"{path}:{line}: {owner} {keyword} with {len(points)} coordinates")
    xs, ys = points[0::2], points[1::2]
    return layer, Shape(owner, layer, (min(xs), min(ys), max(xs), max(ys)), line)


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read {path}: {error.strerror}")
    lines = text.splitlines()
    start = next((number for number, line in enumerate(lines) if re.match(rf"^\s*MACRO\s+{re.escape(macro)}\s*$", line)), None)
    if start is None:
        give_up(f"{path} has no macro {macro}")

    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    pending = []
    for number in range(start + 1, len(lines)):
        words = lines[number].split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if section:
            if words == ["END"] and not pending:
                section = None
                continue
            pending += words
            while ";" in pending:
                statement, pending = pending[:pending.index(";")], pending[pending.index(";") + 1:]
                if statement:
                    layer, shape = geometry(statement, pin or "OBS", layer, path, number + 1)
                    if shape:
                        (pins[pin][1] if section == "port" else obstructions).append(shape)
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == [macro]:
            break
        if keyword == "SIZE":
            if len(words) < 5 or words[2] != "BY":
                give_up(f"{path}:{number + 1}: cannot read the SIZE")
            size = numbers([words[1], words[3]], path, number + 1)
        elif keyword in ("ORIGIN", "FOREIGN"):
            offset = [word for word in words[2 if keyword == "FOREIGN" else 1:] if word != ";"][:2]
            if offset and any(value != 0 for value in numbers(offset, path, number + 1)):
                give_up(f"{path}:{number + 1}: {keyword} is off the origin, which this check does not handle")
        elif keyword == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif keyword == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif keyword == "USE" and pin is not None:
            pins[pin][0] = words[1]
        elif keyword == "PORT" and pin is not None:
            section = "port"
            layer = None
        elif keyword == "OBS":
            section = "obs"
            layer = None
    else:
        give_up(f"{path}: {macro} has no END {macro}")
    if section or pending:
        give_up(f"{path}: {macro} ends inside a PORT or OBS section")
    if size is None:
        give_up(f"{path}: {macro} has no size")
    return size[0], size[1], {name: tuple(value) for name, value in pins.items()}, obstructions


def on_side(shape, side, width, height):
    x0, y0, x1, y1 = shape.box
    edge = {"south": y0 <= 0.001, "north": y1 >= height - 0.001, "west": x0 <= 0.001, "east": x1 >= width - 0.001}
    return edge[side]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--side", action="append", required=True, help="PATTERN=SIDE, the first match binds")
    parser.add_argument("--supply", action="append", required=True, help="NET=USE=LAYER")
    args = parser.parse_args()

    width, height, pins, obstructions = read_lef(args.lef, args.macro)
    sides = [item.split("=") for item in args.side]
    failed = 0

    # SUPPLY PINS
    for item in args.supply:
        net, use, layer = item.split("=")
        found_use, shapes = pins.get(net, (None, []))
        passed = found_use == use and any(shape.layer == layer for shape in shapes)
        count = sum(shape.layer == layer for shape in shapes)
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

    # OUTLINE
    # Coordinates are read to the nanometre, so anything past half of one is outside.
    shapes = [shape for _, pin_shapes in pins.values() for shape in pin_shapes] + obstructions
    outside = sorted((shape for shape in shapes if shape.overhang(width, height) > 0.0005),
                     key=lambda shape: -shape.overhang(width, height))
    for shape in outside[:OUTSIDE_LISTED]:
        print(f"check_abstract {args.macro} outside by {shape.overhang(width, height):.3f} um: {shape}")
    if len(outside) > OUTSIDE_LISTED:
        print(f"check_abstract {args.macro} and {len(outside) - OUTSIDE_LISTED} more shapes outside")
    worst = f", worst {outside[0].overhang(width, height):.3f} um" if outside else ""
    print(f"check_abstract {args.macro} {len(outside)} of {len(shapes)} shapes ({len(obstructions)} obstructions) "
          f"outside the {width:g} x {height:g} um outline{worst} {'PASS' if shapes and not outside else 'FAIL'}")
    failed += bool(outside) or not shapes

    print(f"check_abstract {args.macro} {failed} checks FAIL" if failed else
          f"check_abstract {args.macro} every check PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
