#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SPARE = re.compile(r"^spare(\d+)_(\w+)$")
FAMILY = re.compile(r"^([A-Z]+\d*)x")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\s*\(\s*([^\s()]+)\s+([^\s()]+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CLOCK_FAMILIES = ("BUF", "INV", "ICG", "HB")
REQUIRED_MIX = (("INV", "an inverter"), ("BUF", "a buffer"), ("NAND2", "a NAND2"), ("NOR2", "a NOR2"),
                ("SDF", "a scan flop"))
KIND_FAMILIES = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "and2": "AND2", "or2": "OR2",
                 "xor2": "XOR2", "xnor2": "XNOR2", "aoi21": "AOI21", "oai21": "OAI21", "ao22": "AO22",
                 "flop": "SDF", "tie_lo": "TIELO", "tie_hi": "TIEHI"}
EXAMPLES = 3


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def family(master):
    match = FAMILY.match(master)
    if not match:
        return ""
    return "SDF" if match.group(1).startswith("SDF") else match.group(1)


def unescape(name):
    return name.replace("\\", "")


# LEF
class Macro:
    def __init__(self, name, width, height, kind, pins):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind
        self.pins = pins

    @property
    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.kind.split()[0] in ("BLOCK", "PAD", "RING", "COVER")

    def is_physical(self):
        return self.kind in ("CORE SPACER", "CORE WELLTAP") or self.kind.startswith("ENDCAP") or \
            bool(PHYSICAL.match(self.name))


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: no SIZE or CLASS for {name}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            macros[name] = Macro(name, float(size.group(1)), float(size.group(2)), kind.group(1), pins)
    if not macros:
        raise InputError("no cells in the LEF files")
    return macros


# DEF
def def_section(text, path, keyword, required=True):
    header = re.search(r"^%s\s+(\d+)\s*;" % keyword, text, re.M)
    if not header:
        if required:
            raise InputError(f"{path}: no {keyword} section")
        return []
    end = text.find(f"\nEND {keyword}", header.end())
    if end < 0:
        raise InputError(f"{path}: {keyword} section has no end")
    statements = [item.strip() for item in text[header.end():end].split(";")]
    if statements and not statements[-1]:
        statements.pop()
    if len(statements) != int(header.group(1)):
        raise InputError(f"{path}: {len(statements)} {keyword} read of {header.group(1)}")
    for statement in statements:
        if not statement.startswith("- "):
            raise InputError(f"{path}: cannot parse in {keyword}: {statement[:80]}")
    return statements


class Component:
    def __init__(self, name, macro, status, x, y, orient):
        self.name = name
        self.macro = macro
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.kind = ""

    def box(self):
        width, height = self.macro.width, self.macro.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.x, self.y, self.x + width, self.y + height

    def centre(self):
        x0, y0, x1, y1 = self.box()
        return (x0 + x1) / 2, (y0 + y1) / 2


class Layout:
    def __init__(self, path, macros):
        text = read_text(path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not units or not design:
            raise InputError(f"{path}: no UNITS or DESIGN line")
        dbu = float(units.group(1))
        self.design = design.group(1)

        # Components
        self.components = {}
        unknown = set()
        for statement in def_section(text, path, "COMPONENTS"):
            tokens = statement.split(None, 3)
            if len(tokens) < 3:
                raise InputError(f"{path}: cannot parse component {statement[:80]}")
            name, master = unescape(tokens[1]), tokens[2]
            if master not in macros:
                unknown.add(master)
                continue
            place = PLACEMENT.search(statement)
            if place:
                status, x, y, orient = place.groups()
                if orient not in ORIENTS:
                    raise InputError(f"{path}: cannot parse the placement of {name}")
                self.components[name] = Component(name, macros[master], status, int(x) / dbu, int(y) / dbu,
                                                  orient)
            elif re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\b", statement):
                raise InputError(f"{path}: cannot parse the placement of {name}")
            else:
                self.components[name] = Component(name, macros[master], "UNPLACED", None, None, None)
        if unknown:
            raise InputError(f"{path}: no LEF for {', '.join(sorted(unknown)[:EXAMPLES])}")

        # Ports
        self.ports = {}
        for statement in def_section(text, path, "PINS", required=False):
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            self.ports[unescape(statement.split()[1])] = direction.group(1) if direction else ""

        # Nets
        self.nets = {}
        self.pin_nets = {}
        for statement in def_section(text, path, "NETS"):
            name_end = statement.find(" ", 2)
            name = unescape(statement[2:name_end].strip() if name_end > 0 else statement[2:])
            position = name_end if name_end > 0 else len(statement)
            connections = []
            while True:
                match = CONNECTION.match(statement, position)
                if not match:
                    break
                instance, pin = unescape(match.group(1)), unescape(match.group(2))
                if instance == "PIN":
                    if pin not in self.ports:
                        raise InputError(f"{path}: net {name} names unknown port {pin}")
                else:
                    component = self.components.get(instance)
                    if component is None:
                        raise InputError(f"{path}: net {name} names unknown instance {instance}")
                    if pin not in component.macro.pins:
                        raise InputError(f"{path}: net {name} names pin {pin} not in {component.macro.name}")
                    if (instance, pin) in self.pin_nets:
                        raise InputError(f"{path}: {instance} {pin} is on two nets")
                    self.pin_nets[instance, pin] = name
                connections.append((instance, pin))
                position = match.end()
            rest = statement[position:].lstrip()
            if rest and not rest.startswith("+"):
                raise InputError(f"{path}: cannot parse net {name}: {rest[:60]}")
            use = re.search(r"\+\s*USE\s+(\w+)", rest)
            self.nets[name] = (connections, use.group(1) if use else "SIGNAL")

    def drivers(self, net):
        found = []
        for instance, pin in self.nets[net][0]:
            if instance == "PIN":
                if self.ports[pin] == "INPUT":
                    found.append((instance, pin))
            elif self.components[instance].macro.pins[pin][0] == "OUTPUT":
                found.append((instance, pin))
        return found


# CLUSTERS
class Cluster:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.ties = []

    def members(self):
        return self.ties + self.cells

    def centre(self):
        boxes = [cell.box() for cell in self.members() if cell.status != "UNPLACED"]
        if not boxes:
            return None
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def area(self):
        return sum(cell.macro.area for cell in self.members())

    def mix(self):
        counts = {}
        for cell in self.cells:
            label = family(cell.macro.name) or cell.macro.name
            counts[label] = counts.get(label, 0) + 1
        return counts


def find_clusters(layout):
    clusters = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster = clusters.setdefault(int(match.group(1)), Cluster(int(match.group(1))))
        component.kind = match.group(2)
        if component.kind.startswith("tie_"):
            cluster.ties.append(component)
        else:
            cluster.cells.append(component)
    for cluster in clusters.values():
        cluster.cells.sort(key=lambda cell: cell.name)
        cluster.ties.sort(key=lambda cell: cell.name)
    return [clusters[index] for index in sorted(clusters)]


def tie_problem(layout, cluster, cell, pin):
    net = layout.pin_nets.get((cell.name, pin))
    if net is None:
        return f"{cell.name} {pin} open"
    drivers = layout.drivers(net)
    ties = {tie.name for tie in cluster.ties if family(tie.macro.name) in ("TIELO", "TIEHI")}
    if len(drivers) != 1 or drivers[0][0] not in ties:
        source = ", ".join(" ".join(driver) for driver in drivers) or "nothing"
        return f"{cell.name} {pin} on {net} driven by {source}"
    return None


def clock_problem(layout, cell, pin):
    net = layout.pin_nets.get((cell.name, pin))
    if net is None:
        return f"{cell.name} {pin} open"
    drivers = layout.drivers(net)
    if len(drivers) != 1:
        return f"{cell.name} {pin} on {net} with {len(drivers)} drivers"
    instance = drivers[0][0]
    if layout.nets[net][1] != "CLOCK":
        return f"{cell.name} {pin} on {net}, not a clock net"
    if instance != "PIN" and not family(layout.components[instance].macro.name).startswith(CLOCK_FAMILIES):
        return f"{cell.name} {pin} on {net} driven by {layout.components[instance].macro.name}"
    return None


# DISTANCE
# The search widens ring by ring until no closer centre can lie beyond.
def farthest_cell(cells, centres, bucket):
    grid = {}
    for index, (x, y) in enumerate(centres):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    columns = [key[0] for key in grid]
    rows = [key[1] for key in grid]
    worst = (-1.0, None, None)
    for cell in cells:
        x, y = cell.centre()
        column, row = int(x // bucket), int(y // bucket)
        reach = max(abs(column - min(columns)), abs(column - max(columns)), abs(row - min(rows)),
                    abs(row - max(rows)))
        best = (float("inf"), None)
        for ring in range(reach + 1):
            for key_column in range(column - ring, column + ring + 1):
                for key_row in range(row - ring, row + ring + 1):
                    if max(abs(key_column - column), abs(key_row - row)) != ring:
                        continue
                    for index in grid.get((key_column, key_row), ()):
                        distance = math.hypot(centres[index][0] - x, centres[index][1] - y)
                        if distance < best[0]:
                            best = (distance, index)
            if best[0] <= ring * bucket:
                break
        if best[0] > worst[0]:
            worst = (best[0], cell, best[1])
    return worst


# REPORT
def literal(text):
    return "``" + text + "``"


def plain(text):
    return re.sub(r"([\\*`|_])", r"\\\1", text)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def title(text, mark):
    return [text, mark * len(text), ""]


def mix_text(counts):
    return ", ".join(f"{count} {label}" if count > 1 else label for label, count in sorted(counts.items()))


def shown_path(path, build):
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
    if relative.startswith(".."):
        return literal(os.path.abspath(path))
    return f"{literal(relative)} in the build folder"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-distance-um", type=float, required=True)
    parser.add_argument("--min-area-pct", type=float, required=True)
    parser.add_argument("--build", default="build", help="build folder, against which the DEF is named")
    parser.add_argument("--bucket-um", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    verdicts = []

    def verdict(name, text, passed):
        line = f"spare_report {args.level} {name} {text} {'PASS' if passed else 'FAIL'}"
        print(line)
        verdicts.append((name, text, passed))

    clusters = []
    figures = []
    try:
        macros = read_lefs(args.lef)
        layout = Layout(args.layout, macros)
        if layout.design != args.level:
            raise InputError(f"{args.layout} holds {layout.design}, not {args.level}")
    except InputError as error:
        verdict("inputs", str(error), False)
        layout = None

    if layout:
        clusters = find_clusters(layout)
        spares = [cell for cluster in clusters for cell in cluster.cells]
        ties = [tie for cluster in clusters for tie in cluster.ties]
        none = "no spare cells"

        # PRESENCE
        if spares:
            verdict("spare_cells", f"{len(clusters)} clusters, {len(spares)} spares and {len(ties)} tie cells", True)
        else:
            verdict("spare_cells", none, False)

        # PINS
        tied, open_outputs, scan, clocks = [], [], [], []
        inputs = outputs = flops = 0
        by_index = {cluster.index: cluster for cluster in clusters}
        for cell in spares:
            cluster = by_index[int(SPARE.match(cell.name).group(1))]
            for pin, (direction, use) in sorted(cell.macro.pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "INPUT" and use == "CLOCK":
                    problem = clock_problem(layout, cell, pin)
                    if problem:
                        clocks.append(problem)
                elif direction == "INPUT":
                    inputs += 1
                    problem = tie_problem(layout, cluster, cell, pin)
                    if problem:
                        tied.append(problem)
                        if pin in ("SI", "SE") and not any(item.startswith(cell.name + " ") for item in scan):
                            scan.append(problem)
                elif direction == "OUTPUT":
                    outputs += 1
                    net = layout.pin_nets.get((cell.name, pin))
                    if net is not None and len(layout.nets[net][0]) > 1:
                        others = [" ".join(item) for item in layout.nets[net][0] if item != (cell.name, pin)]
                        open_outputs.append(f"{cell.name} {pin} on {net} with {others[0]}")
                else:
                    tied.append(f"{cell.name} {pin} of direction {direction or 'unknown'}")
            if any(use == "CLOCK" for _, use in cell.macro.pins.values()):
                flops += 1

        def pin_verdict(name, problems, total, noun, good, bad):
            if not spares:
                verdict(name, none, False)
            elif problems:
                verdict(name, f"{len(problems)} of {total} {noun} {bad} ({'; '.join(problems[:EXAMPLES])})", False)
            else:
                verdict(name, f"{total} {noun} {good}", True)

        pin_verdict("inputs_tied", tied, inputs, "inputs", "on their cluster's tie cells", "not tied in their cluster")
        pin_verdict("outputs_open", open_outputs, outputs, "outputs", "open", "connected")
        unfixed = [f"{cell.name} {cell.status}" for cell in spares if cell.status != "FIXED"]
        pin_verdict("fixed", unfixed, len(spares), "spares", "FIXED", "not FIXED")
        if spares and not flops:
            verdict("flops_off_scan", "no spare flops", False)
            verdict("flop_clocks", "no spare flops", False)
        else:
            pin_verdict("flops_off_scan", scan, flops, "flops", "with SI and SE tied", "with SI or SE untied")
            pin_verdict("flop_clocks", clocks, flops, "flops", "clocked from the clock tree", "off the clock tree")

        # MIX AND MASTERS
        lacking = []
        for cluster in clusters:
            labels = cluster.mix()
            missing = [noun for label, noun in REQUIRED_MIX if label not in labels]
            if missing:
                lacking.append(f"cluster {cluster.index} lacks {', '.join(missing)}")
        pin_verdict("cluster_mix", lacking, len(clusters), "clusters", "with an inverter, buffer, NAND2, NOR2 and "
                    "scan flop each", "short")
        mismatched = []
        for cell in ties + spares:
            word = re.sub(r"\d+$", "", cell.kind.split("_")[0])
            expected = KIND_FAMILIES.get(cell.kind if cell.kind.startswith("tie_") else word)
            if cell.kind.startswith("tie_") and expected is None:
                mismatched.append(f"{cell.name} is not a tie_lo or tie_hi")
            elif expected and family(cell.macro.name) != expected:
                mismatched.append(f"{cell.name} is {cell.macro.name}")
        pin_verdict("masters", mismatched, len(ties) + len(spares), "cells", "of the function their names give",
                    "of another function")

        # DISTANCE
        logic = [cell for name, cell in layout.components.items()
                 if not cell.macro.is_block() and not cell.macro.is_physical() and not SPARE.match(name)]
        unplaced = [cell.name for cell in logic if cell.status == "UNPLACED"]
        centres, indices = [], []
        for cluster in clusters:
            centre = cluster.centre()
            if centre:
                centres.append(centre)
                indices.append(cluster.index)
        limit = args.max_distance_um
        if unplaced:
            verdict("distance", f"{len(unplaced)} standard cells not placed ({', '.join(unplaced[:EXAMPLES])})", False)
        elif not centres or not logic:
            verdict("distance", "no placed clusters" if logic else "no standard cells", False)
        else:
            distance, cell, nearest = farthest_cell(logic, centres, args.bucket_um)
            x, y = cell.centre()
            where = (f"{cell.name} ({cell.macro.name}) at ({x:.2f}, {y:.2f}) um to cluster {indices[nearest]} at "
                     f"({centres[nearest][0]:.2f}, {centres[nearest][1]:.2f})")
            verdict("distance", f"{distance:.2f} um from {where} <= {limit:g} um", distance <= limit)
            figures.append(("largest distance to a cluster",
                            f"{distance:.2f} um, from {literal(cell.name)} ({cell.macro.name}) at ({x:.2f}, {y:.2f}) "
                            f"um to cluster {indices[nearest]}"))
        figures.append(("standard cells measured", f"{len(logic):,}"))

        # AREA
        spare_area = sum(cluster.area() for cluster in clusters)
        cell_area = sum(cell.macro.area for cell in layout.components.values()
                        if not cell.macro.is_block() and not cell.macro.is_physical())
        share = 100.0 * spare_area / cell_area if cell_area else 0.0
        verdict("area_share", f"{share:.2f}% ({spare_area:.2f} um2 of spares and ties in {cell_area:.0f} um2 of "
                f"standard cells) >= {args.min_area_pct:g}%", cell_area > 0 and share >= args.min_area_pct)
        figures[:0] = [("clusters", f"{len(clusters)}"), ("spare cells", f"{len(spares)}"),
                       ("tie cells of the clusters", f"{len(ties)}"),
                       ("spare area, tie cells included", f"{spare_area:.2f} um2"),
                       ("standard-cell area", f"{cell_area:.0f} um2"), ("spare share", f"{share:.2f}%")]

    failures = sum(1 for _, _, passed in verdicts if not passed)
    summary = f"{failures} checks FAIL" if failures else "every check PASS"
    print(f"spare_report {args.level} {summary}")

    # PAGE
    page = title(f"Spare cells of {args.level}", "=")
    page += [f"Written by scripts/spare_report.py (``make check-spares``) from {shown_path(args.layout, args.build)}. "
             "Edit the script, not this page.", ""]
    if layout:
        if clusters:
            page += [f"{args.level} holds {len(clusters)} clusters of spare cells, with {len(spares)} spares and "
                     f"{len(ties)} tie cells in all.", ""]
        else:
            page += [f"{args.level} holds no spare cells.", ""]
        page += ["Every input of a spare must be tied to a tie cell of the same cluster, and every output must be "
                 "open. Every spare must be FIXED. A spare flop has SI and SE tied, which keeps it off the scan "
                 "chains, and its clock pin on the clock tree. Every cluster must hold an inverter, a buffer, a "
                 "NAND2, a NOR2 and a scan flop.", "",
                 f"A cluster's centre is the centre of its cells' bounding box. Distances are straight lines from "
                 f"the centre of every placed standard cell to the nearest cluster centre, and the largest must not "
                 f"exceed {args.max_distance_um:g} um. Standard cells are every cell that is not a macro, filler, "
                 f"decap, tap or spare. The spare share counts the spares and their tie cells against every "
                 f"standard cell of the level, spares included, with fill, decaps, taps and macros left out. It "
                 f"must be {args.min_area_pct:g}% at least.", ""]
        rows = []
        for cluster in clusters:
            centre = cluster.centre()
            cells = ", ".join(f"{plain(cell.kind)} ({cell.macro.name})" for cell in cluster.members())
            rows.append([str(cluster.index), f"{centre[0]:.2f}, {centre[1]:.2f}" if centre else "not placed", cells,
                         mix_text(cluster.mix()), f"{cluster.area():.3f}"])
        if rows:
            page += title("Clusters", "-")
            page += table(["cluster", "centre (um)", "cells", "mix", "area (um2)"], rows)
        page += title("Figures", "-")
        page += table(["figure", "value"], [list(item) for item in figures])
    page += title("Verdicts", "-")
    page += table(["check", "result", "detail"], [[plain(name), "PASS" if passed else "FAIL", plain(text)]
                                                  for name, text, passed in verdicts])
    page += [f"The check ends with {literal(f'spare_report {args.level} {summary}')}.", ""]
    directory = os.path.dirname(args.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(page))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
