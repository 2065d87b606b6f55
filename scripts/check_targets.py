#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import RoleError, cell_roles
from netlist import NetlistError, read_netlists

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"(^|\.)spare\d+_")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
LANES = 4


class InputError(Exception):
    pass


failures = 0


def verdict(text, passed):
    global failures
    print(f"check_targets {text} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures += 1


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes


class Layout:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS line")
        self.dbu = float(units.group(1))
        self.design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)

        # Core box from the rows
        boxes = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            site, x, y, across, up, step_x, step_y = match.groups()
            boxes.append((int(x), int(y), int(across), int(up), int(step_x or 0), int(step_y or 0), site))
        if not boxes:
            raise InputError(f"{path}: no rows")
        self.rows = boxes

        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            raise InputError(f"{path}: no COMPONENTS section")
        self.components = []
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            self.components.append((name.replace("\\", ""), master, location))
        if len(self.components) != int(section.group(1)):
            raise InputError(f"{path}: {len(self.components)} components read of {section.group(1)}")

    def core_box(self, site_size):
        x0 = y0 = float("inf")
        x1 = y1 = float("-inf")
        for x, y, across, up, step_x, step_y, site in self.rows:
            width, height = site_size
            right = x + (across - 1) * step_x + width * self.dbu
            top = y + (up - 1) * step_y + height * self.dbu
            x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, right), max(y1, top)
        return [value / self.dbu for value in (x0, y0, x1, y1)]


def site_size(lef_paths, site):
    for path in lef_paths:
        text = read_text(path)
        match = re.search(r"^SITE\s+%s\b(.*?)^END\s+%s" % (re.escape(site), re.escape(site)), text, re.S | re.M)
        if match:
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
            return float(size.group(1)), float(size.group(2))
    raise InputError(f"no SITE {site} in the LEF files")


def standard_cells(layout, sizes):
    cells = []
    for name, master, location in layout.components:
        if master not in sizes:
            raise InputError(f"{layout.design}: no LEF for {master} of {name}")
        if sizes[master][2] != "BLOCK" and not PHYSICAL.match(master):
            cells.append(master)
    return cells


# GATED FLOPS
# A flop is gated when its clock pin leads back through buffers and inverters to the output
# of a clock gate whose enable is not tied high.
def gated_flops(netlist_path, level, roles):
    modules = read_netlists([netlist_path])
    if level not in modules:
        raise InputError(f"{netlist_path}: no module {level}")
    module = modules[level]
    drivers = {}
    for left, right in module.assigns:
        drivers[left] = ("assign", right)
    for instance in module.instances:
        role = roles.get(instance.cell)
        if role is None:
            continue
        for pin in role["outputs"]:
            nets = instance.pins.get(pin, [])
            if len(nets) == 1:
                drivers[nets[0]] = ("cell", instance)

    def tied_high(net):
        driver = drivers.get(net)
        return driver is not None and driver[0] == "cell" and driver[1].cell.startswith("TIEHI")

    flops = 0
    gated = 0
    ungated = []
    spares = 0
    gated_spares = 0
    for instance in module.instances:
        role = roles.get(instance.cell)
        if role is None or role["kind"] not in ("scan_flop", "sequential"):
            continue
        flops += 1
        spare = bool(SPARE.search(instance.name))
        spares += spare
        net = instance.pins.get(role["clock"], [None])[0]
        found = False
        for depth in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = driver[1]
            cell_role = roles[cell.cell]
            if cell_role["kind"] == "buffer":
                net = cell.pins[cell_role["inputs"][0]][0]
            elif cell_role["kind"] == "clock_gate":
                enable = [pin for pin in cell_role["inputs"] if pin not in (cell_role["clock"], cell_role["test"])]
                found = not all(tied_high(cell.pins[pin][0]) for pin in enable)
                break
            else:
                break
        if found:
            gated += 1
            gated_spares += spare
        else:
            ungated.append(instance.name)
    if flops == 0:
        raise InputError(f"{netlist_path}: no flops")
    return flops, gated, ungated, spares, gated_spares


def percent(part, whole):
    return 100.0 * part / whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--utilisation", type=float, required=True)
    parser.add_argument("--channel-um", type=float, required=True)
    parser.add_argument("--slvt-pct", type=float, required=True)
    parser.add_argument("--gated-pct", type=float, required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        site = site_size(args.lef, args.site)
        roles = cell_roles(args.libs)
    except (InputError, RoleError, OSError) as error:
        verdict(f"inputs: {error}", False)
        sys.exit(1)

    slvt = {}
    gating = {}

    # LANE
    try:
        lane = Layout(args.lane_def)
        cells = standard_cells(lane, sizes)
        # The plan counts taps and spare cells as cell area, and fill as free.
        cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in lane.components
                        if sizes[master][2] != "BLOCK" and not FILL.match(master))
        macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in lane.components
                         if sizes[master][2] == "BLOCK")
        x0, y0, x1, y1 = lane.core_box(site)
        free = (x1 - x0) * (y1 - y0) - macro_area
        utilisation = percent(cell_area, free)
        high = args.utilisation
        verdict(f"lane_utilisation {utilisation:.2f}% ({cell_area:.1f} um2 of cells, taps and spares included, "
                f"over {free:.1f} um2) <= {high:g}%", utilisation <= high)
        slvt["ice_lane"] = (sum(1 for master in cells if SLVT.search(master)), len(cells))
    except InputError as error:
        verdict(f"lane layout: {error}", False)
    try:
        gating["ice_lane"] = gated_flops(args.lane_netlist, "ice_lane", roles)
    except (InputError, NetlistError) as error:
        verdict(f"lane netlist: {error}", False)

    # TOP
    try:
        top = Layout(args.top_def)
        lanes = [(name, master, location) for name, master, location in top.components if master == "ice_lane"]
        if len(lanes) != LANES or any(location is None for _, _, location in lanes):
            raise InputError(f"{len(lanes)} placed lanes in the top layout, {LANES} expected")
        boxes = []
        for name, master, (x, y, orient) in lanes:
            width, height = sizes[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, x / top.dbu, y / top.dbu, x / top.dbu + width, y / top.dbu + height))
        rows = {}
        for box in boxes:
            rows.setdefault(round(box[2], 3), []).append(box)
        if sorted(len(row) for row in rows.values()) != [2, 2]:
            raise InputError("the lanes do not stand in two rows of two")
        for row in rows.values():
            west, east = sorted(row, key=lambda box: box[1])
            channel = east[1] - west[3]
            verdict(f"channel {west[0]} to {east[0]} {channel:.2f} um <= {args.channel_um:g} um",
                    0 < channel <= args.channel_um)
        cells = standard_cells(top, sizes)
        slvt["caraway_ice"] = (sum(1 for master in cells if SLVT.search(master)), len(cells))
    except InputError as error:
        verdict(f"top layout: {error}", False)
    try:
        gating["caraway_ice"] = gated_flops(args.top_netlist, "caraway_ice", roles)
    except (InputError, NetlistError) as error:
        verdict(f"top netlist: {error}", False)

    # SHARES
    for level, (count, total) in slvt.items():
        share = percent(count, total)
        verdict(f"slvt_share {level} {share:.1f}% ({count} of {total}) <= {args.slvt_pct:g}%",
                share <= args.slvt_pct)
    # Spare flops run on the free clock, so each share is given with them and without them.
    for level, (flops, gated, ungated, spares, gated_spares) in gating.items():
        share = percent(gated, flops)
        example = f", ungated {', '.join(ungated[:3])}" if ungated else ""
        verdict(f"gated_flops {level} {share:.1f}% ({gated} of {flops}{example}; "
                f"{percent(gated - gated_spares, flops - spares):.1f}% without its {spares} spare flops) "
                f">= {args.gated_pct:g}%",
                share >= args.gated_pct)
    if len(slvt) == 2:
        count = LANES * slvt["ice_lane"][0] + slvt["caraway_ice"][0]
        total = LANES * slvt["ice_lane"][1] + slvt["caraway_ice"][1]
        share = percent(count, total)
        verdict(f"slvt_share overall {share:.1f}% ({count} of {total}) <= {args.slvt_pct:g}%", share <= args.slvt_pct)
    else:
        verdict("slvt_share overall needs both levels", False)
    if len(gating) == 2:
        flops = LANES * gating["ice_lane"][0] + gating["caraway_ice"][0]
        gated = LANES * gating["ice_lane"][1] + gating["caraway_ice"][1]
        spares = LANES * gating["ice_lane"][3] + gating["caraway_ice"][3]
        gated_spares = LANES * gating["ice_lane"][4] + gating["caraway_ice"][4]
        share = percent(gated, flops)
        verdict(f"gated_flops overall {share:.1f}% ({gated} of {flops}; {percent(gated - gated_spares, flops - spares):.1f}% "
                f"without the {spares} spare flops) >= {args.gated_pct:g}%", share >= args.gated_pct)
    else:
        verdict("gated_flops overall needs both levels", False)

    print(f"check_targets {failures} checks FAIL" if failures else "check_targets every check PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
