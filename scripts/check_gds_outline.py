#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def give_up(text):
    print(f"check_gds_outline {text} FAIL")
    sys.exit(1)


# The outline is the abstract's SIZE, which is what an integrator places by.
def lef_outline(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read {path}: {error.strerror}")
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        give_up(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body.group(1), re.M)
    if not size:
        give_up(f"{path}: {macro} has no size")
    for keyword in ("ORIGIN", "FOREIGN"):
        for found in re.finditer(rf"^\s*{keyword}\s+(.*?);", body.group(1), re.M):
            offset = found.group(1).split()[1 if keyword == "FOREIGN" else 0:]
            if any(float(value) != 0 for value in offset):
                give_up(f"{path}: {macro} has {keyword} {found.group(1).strip()}, off the origin")
    return float(size.group(1)), float(size.group(2))


def layer_names(path):
    if not path:
        return {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        give_up(f"cannot read the layer names in {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract whose SIZE gives the outline")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer-names", help="a layer properties file that names the layers")
    args = parser.parse_args()

    width, height = lef_outline(args.lef, args.macro)
    names = layer_names(args.layer_names)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        give_up(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.macro:
        give_up(f"{args.gds}: top cells {', '.join(cell.name for cell in tops) or 'none'}, not {args.macro} alone")
    top = tops[0]
    dbu = layout.dbu
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    if abs(outline.right * dbu - width) > 1e-9 or abs(outline.top * dbu - height) > 1e-9:
        give_up(f"the outline {width} x {height} um is off the {dbu} um grid of {args.gds}")

    # Only shapes that reach into the frame around the outline are visited, so the
    # flat hierarchy is never walked in full.
    failed = 0
    layers = 0
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        label = f"{info.layer}/{info.datatype}" + (f" {names[(info.layer, info.datatype)]}" if (info.layer, info.datatype) in names else "")
        extent = top.bbox(index)
        if extent.empty():
            continue
        layers += 1
        count = 0
        worst = 0
        if not outline.contains(extent.p1) or not outline.contains(extent.p2):
            frame = db.Region(extent.enlarged(1, 1)) - db.Region(outline)
            shapes = db.RecursiveShapeIterator(layout, top, index, frame, True)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                overhang = max(outline.left - box.left, outline.bottom - box.bottom, box.right - outline.right, box.top - outline.top)
                if overhang > 0:
                    count += 1
                    worst = max(worst, overhang)
                shapes.next()
        failed += count > 0
        print(f"check_gds_outline {args.macro} layer {label}: {count} shapes outside"
              + (f", worst {worst * dbu:.4f} um" if count else "")
              + f", extent {extent.left * dbu:.3f} {extent.bottom * dbu:.3f} {extent.right * dbu:.3f} {extent.top * dbu:.3f}")

    if layers == 0:
        give_up(f"{args.gds}: {args.macro} holds no shapes")
    print(f"check_gds_outline {args.macro} {failed} of {layers} layers with shapes outside the {width:g} x {height:g} um "
          f"outline of {args.lef} {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
