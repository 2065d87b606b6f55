#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\d+)(_\S+)$")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB)")
WRITE_DATA_GATE = re.compile(r"^(AND2|NOR2)x")
SRAM = re.compile(r"^fakeram")
WRITE_DATA_PIN = re.compile(r"^w_?d(ata)?_in$")
SCRUB_ENABLE = re.compile(r"(^|[.])u_scrub_enable$")   # the scan guard's kept buffer of the scrub enable
ECO = re.compile(r"^eco_")

# Names outside the u_* hierarchy, by the step that gives them. The first match decides.
NAME_CLASSES = [
    ("spare", re.compile(r"^spare\d+_")),
    ("hold", re.compile(r"^hold\d+$")),
    # repair_design: wire (long wires), max_cap, max_length, max_fanout, fanout, load_slew;
    # repair_setup: rebuffer, split (split loads), remap.
    ("repair", re.compile(r"^(rebuffer|split|wire|max_[a-z_]*|fanout|remap|load[a-z_]*)\d+$")),
    # clock_tree_synthesis: clkbuf_0_..., clkbuf_leaf_..., clkbuf_regs_..., clkload<n> (dummy loads),
    # delaybuf_<n>_<n> (latency balancing).
    ("clock_tree", re.compile(r"^(clkbuf|clkload|cts|delaybuf)")),
    ("ports", re.compile(r"^(input|output)\d+$")),
    ("eco", ECO),
]
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)[./]")
# At the top of the hierarchy: synthesis names (_123_, busy$_SDFF_PP0_) and cells that the RTL instantiates.
GLUE = re.compile(r"^(_\d+_|[^./]*\$\S*|u_[A-Za-z0-9_]+)$")

# Rows of the table, in order; logic rows follow, one per unit, then top-level glue.
ROWS = [
    ("taps", "taps"),
    ("ties", "ties"),
    ("spare", "spare cells"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("clock_tree", "clock-tree buffers"),
    ("ports", "port buffers"),
    ("write_data_gates", "write-data gates"),
    ("eco_repair", "ECO repair"),
    ("clock_gates", "clock gates"),
    ("flops", "flops"),
]
GLUE_KEY = "logic:top-level glue"
PASS_THROUGH = ("hold", "repair")   # cells that layout adds on a net; the ECO's buffers and inverters too


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# LEF
class Macro:
    def __init__(self, name, width, height, kind, pins, path):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind          # "CORE", "CORE WELLTAP", "BLOCK", ...
        self.pins = pins          # base pin name: (direction, use, bits)
        self.path = path

    @property
    def area(self):
        return self.width * self.height

    @property
    def block(self):
        return self.kind.split()[0] == "BLOCK"


def read_lefs(paths):
    """Macros (size, class, pins with direction and use) and sites of the LEF files, read line by line."""
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        macro = site = pin = None
        properties = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None:
                if words == ["PROPERTYDEFINITIONS"]:
                    properties = True
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "class": None, "pins": {}, "line": number}
                elif words[0] == "SITE" and len(words) == 2:
                    site = {"name": words[1], "size": None}
                continue
            current = macro if macro is not None else site
            if words[0] == "END" and len(words) > 1 and words[1] == current["name"] and pin is None:
                if site is not None:
                    if site["size"]:
                        sites[site["name"]] = site["size"]
                    site = None
                    continue
                if not macro["size"] or not macro["class"]:
                    raise InputError(f"{path}:{macro['line']}: macro {macro['name']} has no "
                                     f"{'SIZE' if not macro['size'] else 'CLASS'}")
                made = Macro(macro["name"], macro["size"][0], macro["size"][1], macro["class"],
                             {name: tuple(value) for name, value in macro["pins"].items()}, path)
                earlier = macros.get(made.name)
                if earlier and (earlier.width, earlier.height) != (made.width, made.height):
                    raise InputError(f"{path}: macro {made.name} is {made.width} x {made.height}, "
                                     f"{earlier.path} gave {earlier.width} x {earlier.height}")
                macros[made.name] = made
                macro = None
                continue
            if site is not None:
                if words[0] == "SIZE" and len(words) >= 4:
                    site["size"] = (float(words[1]), float(words[3]))
                continue
            if pin is not None:
                if words[0] == "END" and words[1:] == [pin["name"]]:
                    entry = macro["pins"].setdefault(base_pin(pin["name"]), [pin["direction"], pin["use"], 0])
                    entry[2] += 1
                    pin = None
                elif words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1].rstrip(";")
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read the size: {line.strip()}")
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = " ".join(words[1:]).rstrip(";").strip()
        if macro is not None or site is not None:
            raise InputError(f"{path}: {(macro or site)['name']} has no END")
    if not macros:
        raise InputError("no macros in the LEF files")
    return macros, sites


# DEF
# Top-level statements of one line (up to ';'), and sections that end with END <name>.
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                "GROUPS", "BEGINEXT"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+.*)?)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW_LINE = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+"
                      r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*(?:\+.*)?;$")


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.rows = []
        self.components = []      # (name without DEF escapes, master, status)
        digest = hashlib.sha256()
        try:
            handle = open(path, "rb")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with handle:
            lines = self.lines(handle, digest)
            self.parse(lines)
        self.sha256 = digest.hexdigest()

    @staticmethod
    def lines(handle, digest):
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            yield number, raw.decode("utf-8", "replace").strip()

    def fail(self, number, text, why="cannot parse the line"):
        raise InputError(f"{self.path}:{number}: {why}: {text[:120]}")

    @staticmethod
    def statement(lines, text):
        """The statement that starts on this line, joined up to its ';'."""
        parts = [text]
        while not text.endswith(";"):
            try:
                _, text = next(lines)
            except StopIteration:
                return None
            parts.append(text)
        return " ".join(parts)

    def parse(self, lines):
        ended = False
        declared = None
        for number, text in lines:
            if not text or text.startswith("#"):
                continue
            if ended:
                self.fail(number, text, "text after END DESIGN")
            word = text.split()[0]
            if word == "END" and text.split()[1:] == ["DESIGN"]:
                ended = True
            elif word in DEF_STATEMENTS:
                statement = self.statement(lines, text)
                if statement is None:
                    self.fail(number, text, "statement without ';'")
                self.header(number, word, statement)
            elif word == "COMPONENTS":
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if not match:
                    self.fail(number, text)
                declared = int(match.group(1))
                self.read_components(lines)
                if len(self.components) != declared:
                    raise InputError(f"{self.path}: {len(self.components)} components read of {declared} declared")
            elif word in DEF_SECTIONS:
                end = "ENDEXT" if word == "BEGINEXT" else f"END {word}"
                for number, text in lines:
                    if text == end:
                        break
                else:
                    raise InputError(f"{self.path}: section {word} has no {end}")
            else:
                self.fail(number, text)
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN (a cut file?)")
        for what, value in (("DESIGN", self.design), ("UNITS", self.dbu), ("COMPONENTS", declared)):
            if value is None:
                raise InputError(f"{self.path}: no {what}")
        if not self.rows:
            raise InputError(f"{self.path}: no rows")

    def header(self, number, word, statement):
        if word == "DESIGN":
            self.design = statement.split()[1]
        elif word == "UNITS":
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", statement)
            if not match:
                self.fail(number, statement)
            self.dbu = float(match.group(1))
        elif word == "ROW":
            match = ROW_LINE.match(statement)
            if not match:
                self.fail(number, statement)
            site, x, y, across, up, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(across or 1), int(up or 1),
                              int(step_x or 0), int(step_y or 0)))

    def read_components(self, lines):
        for number, text in lines:
            if not text or text.startswith("#"):
                continue
            if text == "END COMPONENTS":
                return
            statement = self.statement(lines, text)
            match = COMPONENT.match(statement) if statement else None
            if not match:
                self.fail(number, text)
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            status = place.group(1) if place else ("UNPLACED" if "UNPLACED" in rest else None)
            if status is None:
                self.fail(number, text, "component without placement")
            self.components.append((name.replace("\\", ""), master, status))
        raise InputError(f"{self.path}: COMPONENTS has no END COMPONENTS")

    # The core box is the box around the rows, as scripts/check_targets.py takes it.
    def core_box(self, sites):
        x0 = y0 = float("inf")
        x1 = y1 = float("-inf")
        for site, x, y, across, up, step_x, step_y in self.rows:
            if site not in sites:
                raise InputError(f"{self.path}: no SITE {site} in the LEF files")
            width, height = sites[site]
            right = x + (across - 1) * step_x + width * self.dbu
            top = y + (up - 1) * step_y + height * self.dbu
            x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, right), max(y1, top)
        return [value / self.dbu for value in (x0, y0, x1, y1)]


# NETLIST
class Connectivity:
    """Drivers and loads of each net of a flat netlist, with pin directions from the LEF."""

    def __init__(self, path, design, macros, layout):
        modules = read_netlists([path])
        if design not in modules:
            raise InputError(f"{path}: no module {design} (the DEF's design)")
        others = [name for name in modules if name != design]
        module = modules[design]
        instanced = {instance.cell for instance in module.instances}
        if instanced & set(modules):
            raise InputError(f"{path}: hierarchical netlist (module {sorted(instanced & set(modules))[0]}), "
                             f"a flat one expected")
        if others:
            raise InputError(f"{path}: modules other than {design}: {', '.join(sorted(others)[:3])}")
        self.path = path
        alias = {}
        for left, right in module.assigns:
            alias[left] = right

        def canonical(net):
            seen = 0
            while net in alias and seen < 1000:
                net, seen = alias[net], seen + 1
            return net

        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}          # instance: [nets driven]
        self.inputs = {}           # instance: {pin bit: net}
        for instance in module.instances:
            macro = macros.get(instance.cell)
            if macro is None:
                raise InputError(f"{path}: no LEF for {instance.cell} of {instance.name}")
            self.instances[instance.name] = instance.cell
            outs = []
            ins = {}
            for pin, nets in instance.pins.items():
                if pin not in macro.pins:
                    raise InputError(f"{path}: {instance.name} ({instance.cell}) has no pin {pin} in the LEF")
                direction, use, bits = macro.pins[pin]
                if use in ("POWER", "GROUND"):
                    continue
                if nets and len(nets) != bits:
                    raise InputError(f"{path}: {instance.name}.{pin}: {len(nets)} bits for a pin of {bits}")
                for index, net in enumerate(nets):
                    if net.startswith("1'b"):
                        continue
                    net = canonical(net)
                    bit = f"{pin}[{bits - 1 - index}]" if bits > 1 else pin
                    if direction == "OUTPUT":
                        self.drivers[net] = (instance.name, bit)
                        outs.append(net)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, bit))
                        ins[bit] = net
            self.outputs[instance.name] = outs
            self.inputs[instance.name] = ins
        self.output_ports = {canonical(bit) for bit in module.port_bits("output")}
        self.input_ports = {canonical(bit) for bit in module.port_bits("input")}

        # The netlist must be the DEF's: the same instances of the same masters.
        placed = {name: master for name, master, _ in layout.components}
        wrong = [name for name, cell in self.instances.items() if placed.get(name) != cell]
        missing = [name for name, master in placed.items()
                   if name not in self.instances and not (FILL.match(master) or TAP.match(master))]
        if wrong or missing:
            example = ([name for name in wrong if not FILL.match(self.instances[name])] or wrong or missing)[:1]
            raise InputError(f"{path} is not the netlist of {layout.path}: {len(wrong)} instances not in the DEF "
                             f"or of another master, {len(missing)} DEF cells not in the netlist "
                             f"(e.g. {example[0]})")


# CLASSES
def name_class(name):
    for key, pattern in NAME_CLASSES:
        if pattern.match(name):
            return key
    if UNIT.match(name):
        return "unit"
    if GLUE.match(name):
        return "glue"
    return None


def plain_flop(master, macros):
    """The plain flop of a scan flop's drive and Vt, which is the scan flop without its scan mux:
    SDFHx<k> (QN out) pairs with DFFHQNx<k>, or with DFFHQx<k> where the kit has no DFFHQN of that
    drive (x4); SDFLx<k> likewise with DFFLQNx<k> or DFFLQx<k>."""
    match = SCAN_FLOP.match(master)
    if not match:
        return None
    edge, drive, vt = match.groups()
    for candidate in (f"DFF{edge}QNx{drive}{vt}", f"DFF{edge}Qx{drive}{vt}"):
        if candidate in macros:
            return candidate
    raise InputError(f"no plain flop for {master} in the LEF files "
                     f"(DFF{edge}QNx{drive}{vt} or DFF{edge}Qx{drive}{vt})")


def classify(layout, macros):
    """Each placed cell's class by master and name; ECO cells stay "eco" until write_data_gates."""
    cells = {}                 # name: (class key, master)
    fill = {"count": 0, "um2": 0.0}
    blocks = []
    prefixes = {}              # (class, prefix pattern): [count, um2]
    for name, master, status in layout.components:
        macro = macros.get(master)
        if macro is None:
            raise InputError(f"{layout.path}: no LEF for master {master} of {name}")
        if status == "UNPLACED":
            raise InputError(f"{layout.path}: {name} ({master}) is not placed")
        if FILL.match(master):
            fill["count"] += 1
            fill["um2"] += macro.area
            continue
        if macro.block:
            blocks.append((name, master))
            continue
        if TAP.match(master):
            key = "taps"
            prefix = re.sub(r"^(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_.*", r"\1_...", name)
            entry = prefixes.setdefault((key, prefix), [0, 0.0])
            entry[0] += 1
            entry[1] += macro.area
        elif TIE.match(master) and not re.match(r"^spare\d+_", name):
            key = "ties"
        else:
            key = name_class(name)
            if key is None:
                raise InputError(f"{layout.path}: cannot place the name {name} ({master}) in a class: "
                                 f"add its prefix to NAME_CLASSES if a layout step gives it")
            if key in ("eco", "unit", "glue"):
                if CLOCK_GATE.match(master):
                    key = key if key == "eco" else "clock_gates"
                elif FLOP.match(master):
                    key = key if key == "eco" else "flops"
            if key == "unit":
                key = "logic:" + UNIT.match(name).group(1)
            elif key == "glue":
                key = GLUE_KEY
            prefix = re.sub(r"\d+", "<n>", name.split(".")[0])
            if key in ("spare", "hold", "repair", "clock_tree", "ports", "eco"):
                prefix = re.sub(r"^(clkbuf_leaf|clkbuf)_.*", r"\1_...", prefix)
                prefix = re.sub(r"^(eco_scrub_[a-z]+)_.*", r"\1_...", prefix)
                prefix = re.sub(r"^(spare<n>)_.*", r"\1_...", prefix)
                entry = prefixes.setdefault((key, prefix), [0, 0.0])
                entry[0] += 1
                entry[1] += macro.area
        cells[name] = [key, master]
    return cells, fill, blocks, prefixes


def write_data_gates(cells, blocks, macros, connectivity):
    """Marks the write-data gates among the ECO and synthesised cells, and the ECO's other cells."""
    # SRAM write-data pins, and the cells that drive them through cells that layout added.
    srams = [(name, master) for name, master in blocks if SRAM.match(master)]
    write_nets = set()
    for name, master in srams:
        pins = [pin for pin, (direction, use, bits) in macros[master].pins.items()
                if direction == "INPUT" and WRITE_DATA_PIN.match(pin)]
        if not pins:
            raise InputError(f"SRAM {master} has no write-data pin (w*d_in) in its LEF")
        write_nets.update(net for bit, net in connectivity.inputs.get(name, {}).items() if base_pin(bit) in pins)
    write_bits = sum(1 for name, _ in srams for bit in connectivity.inputs.get(name, {})
                     if WRITE_DATA_PIN.match(base_pin(bit)))
    sources = set()
    for net in write_nets:
        driver = connectivity.drivers.get(net)
        for _ in range(64):
            if driver is None or driver[0] not in cells:
                break
            key, master = cells[driver[0]]
            passing = key in PASS_THROUGH or (key == "eco" and BUFFER_OR_INVERTER.match(master))
            ins = list(connectivity.inputs[driver[0]].values())
            if not passing or len(ins) != 1:
                break
            driver = connectivity.drivers.get(ins[0])
        if driver is not None and driver[0] in cells:
            sources.add(driver[0])

    # The scrub enable: the nets that the guards' kept scrub-enable buffers drive, directly or through
    # buffers and inverters.
    scrub = set()
    scrub_cells = [name for name in connectivity.instances if SCRUB_ENABLE.search(name)]
    nets = [net for name in scrub_cells for net in connectivity.outputs[name]]
    while nets:
        net = nets.pop()
        if net in scrub:
            continue
        scrub.add(net)
        for instance, _ in connectivity.loads.get(net, []):
            if BUFFER_OR_INVERTER.match(connectivity.instances[instance]):
                nets.extend(connectivity.outputs[instance])

    # The combinational fan-in of the write-data pins, up to flops, clock gates, macros and ports.
    cone = set()
    nets = list(write_nets)
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = connectivity.drivers.get(net)
        if driver is None or driver[0] not in cells or driver[0] in cone:
            continue
        master = cells[driver[0]][1]
        if FLOP.match(master) or CLOCK_GATE.match(master):
            continue
        cone.add(driver[0])
        nets.extend(connectivity.inputs[driver[0]].values())

    # ECO cells: the AND2/NOR2 gates on the write data are write-data gates. Synthesised cells: those in
    # the write data's fan-in that take the scrub enable (other than its buffers and inverters).
    for name, (key, master) in cells.items():
        if key == "eco":
            gate = WRITE_DATA_GATE.match(master) and name in sources
            cells[name][0] = "write_data_gates" if gate else "eco_repair"
        elif key.startswith("logic:") and name in cone and not BUFFER_OR_INVERTER.match(master):
            if any(net in scrub for net in connectivity.inputs[name].values()):
                cells[name][0] = "write_data_gates"
    drivers = {}
    for name in sources:
        key, master = cells[name]
        family = re.sub(r"_ASAP7_\w+$", "", master)
        entry = drivers.setdefault(key, {})
        entry[family] = entry.get(family, 0) + 1
    wrappers = tuple(name.rsplit(".", 1)[0] + "." for name, _ in srams if "." in name)
    synthesised = [name for name, (key, _) in cells.items()
                   if key == "write_data_gates" and not ECO.match(name)]
    return {
        "srams": len(srams), "bits": write_bits, "nets": len(write_nets), "drivers": drivers,
        "scrub_enable_cells": len(scrub_cells), "synthesised_gates": len(synthesised),
        "in_wrappers": sum(1 for name in synthesised if wrappers and name.startswith(wrappers))}


def hold_loads(cells, macros, connectivity):
    """What each hold buffer's chain of hold buffers ends on, and what feeds it."""
    def endpoint(instance, bit):
        if instance not in cells:
            master = connectivity.instances[instance]
            return f"{'SRAM' if SRAM.match(master) else master} {base_pin(bit)}"
        key, master = cells[instance]
        if key == "flops":
            return f"flop {bit}"
        if key in ("clock_gates",):
            return f"clock gate {bit}"
        if key.startswith("logic:"):
            return "logic"
        return dict(ROWS).get(key, key)

    ends = {}
    feeds = {}
    for name, (key, master) in cells.items():
        if key != "hold":
            continue
        seen = set()
        found = set()
        nets = list(connectivity.outputs[name])
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in connectivity.output_ports:
                found.add("output port")
            for instance, bit in connectivity.loads.get(net, []):
                if cells.get(instance, [None])[0] == "hold":
                    nets.extend(connectivity.outputs[instance])
                else:
                    found.add(endpoint(instance, bit))
        label = " and ".join(sorted(found)) or "nothing"
        entry = ends.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += macros[master].area
        # the head of the chain: the first driver that is not a hold buffer
        instance = name
        for _ in range(256):
            ins = list(connectivity.inputs[instance].values())
            driver = connectivity.drivers.get(ins[0]) if len(ins) == 1 else None
            if driver is None or cells.get(driver[0], [None])[0] != "hold":
                break
            instance = driver[0]
        if driver is None:
            source = "input port" if len(ins) == 1 and ins[0] in connectivity.input_ports else "undriven"
        else:
            source = endpoint(driver[0], driver[1])
        feeds[source] = feeds.get(source, 0) + 1
    return ends, feeds


# OUTPUT
def shown_path(path, build_dir):
    """A path as the table's command line gives it: under the build folder as build/..., under
    $FLOW_HOME as $FLOW_HOME/..., in the repository relative to it."""
    real = os.path.realpath(path)
    roots = [(os.path.realpath(build_dir), "build")]
    if os.environ.get("FLOW_HOME"):
        roots.append((os.path.realpath(os.environ["FLOW_HOME"]), "$FLOW_HOME"))
    roots.append((REPO, None))
    for root, label in roots:
        if real == root or real.startswith(root + os.sep):
            relative = os.path.relpath(real, root)
            return f"{label}/{relative}" if label else relative
    return path


PATH_OPTIONS = {"--def", "--netlist", "--lef", "--out", "--json"}


def quote_path(path):
    if path.startswith("$FLOW_HOME/"):
        return "$FLOW_HOME/" + shlex.quote(path[len("$FLOW_HOME/"):])
    return shlex.quote(path)


def command_line(argv, build_dir):
    """The command line with paths as shown_path gives them; --build-dir only says how to show them."""
    shown = ["python3", "scripts/area_classes.py"]
    words = iter(argv)
    for word in words:
        option, equals, value = word.partition("=")
        if option == "--build-dir":
            if not equals:
                next(words, None)
        elif option in PATH_OPTIONS:
            path = value if equals else next(words, "")
            shown += [option, quote_path(shown_path(path, build_dir))]
        else:
            shown.append(shlex.quote(word))
    return " ".join(shown)


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def table(rows):
    headers = ("class", "cells", "um2", "share")
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width
                                                             in zip(row[1:], widths[1:])]))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a routed level by class, from its final DEF and netlist.", allow_abbrev=False)
    parser.add_argument("--def", dest="def_path", required=True, metavar="FILE", help="the level's final DEF")
    parser.add_argument("--netlist", required=True, metavar="FILE", help="the level's final Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, metavar="FILE",
                        help="tech LEF, cell LEFs and macro LEFs (repeatable)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, metavar="FILE", help="the table, reStructuredText")
    parser.add_argument("--json", metavar="FILE", help="the same figures as JSON")
    parser.add_argument("--build-dir", default=os.path.join(REPO, "build"), metavar="DIR",
                        help="the build folder that the table's command line shows as build/ (default: build)")
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        layout = Layout(args.def_path)
        cells, fill, blocks, prefixes = classify(layout, macros)
        connectivity = Connectivity(args.netlist, layout.design, macros, layout)
        write_data = write_data_gates(cells, blocks, macros, connectivity)
        ends, feeds = hold_loads(cells, macros, connectivity)
        x0, y0, x1, y1 = layout.core_box(sites)
        core = (x1 - x0) * (y1 - y0)
        macro_area = sum(macros[master].area for _, master in blocks)
        free = core - macro_area
        if free <= 0:
            raise InputError(f"{args.def_path}: the macros ({macro_area:.1f} um2) fill the core ({core:.1f} um2)")
        scan = {"count": 0, "um2": 0.0, "pairs": {}}
        for name, (key, master) in cells.items():
            plain = plain_flop(master, macros) if key == "flops" else None
            if plain:
                scan["count"] += 1
                scan["um2"] += macros[master].area - macros[plain].area
                scan["pairs"][master] = plain
    except (InputError, NetlistError) as error:
        print(f"area_classes: {error}", file=sys.stderr)
        sys.exit(1)

    # Figures
    figures = {}
    for name, (key, master) in cells.items():
        entry = figures.setdefault(key, {"count": 0, "um2": 0.0})
        entry["count"] += 1
        entry["um2"] += macros[master].area
    total = sum(entry["um2"] for entry in figures.values())
    count = sum(entry["count"] for entry in figures.values())
    units = sorted((key for key in figures if key.startswith("logic:") and key != GLUE_KEY),
                   key=lambda key: -figures[key]["um2"])
    order = [key for key, _ in ROWS] + units + [GLUE_KEY]
    labels = dict(ROWS)
    labels.update({key: f"logic: {key[6:]}" for key in units})
    labels[GLUE_KEY] = "logic: top-level glue"
    flops_by_unit = {}
    for name, (key, master) in cells.items():
        if key == "flops":
            match = UNIT.match(name)
            unit = match.group(1) if match else "top-level"
            entry = flops_by_unit.setdefault(unit, {"count": 0, "um2": 0.0})
            entry["count"] += 1
            entry["um2"] += macros[master].area

    taps = figures.get("taps", {"um2": 0.0})["um2"]
    plan_pct = 100.0 * total / free
    check_pct = 100.0 * (total - taps) / free

    rows = []
    records = []
    for key in order:
        entry = figures.get(key, {"count": 0, "um2": 0.0})
        share = 100.0 * entry["um2"] / total if total else 0.0
        rows.append([labels[key], f"{entry['count']:,}", number(entry["um2"]), f"{share:.1f}%"])
        records.append({"key": key, "label": labels[key], "count": entry["count"],
                        "um2": round(entry["um2"], 4), "share_pct": round(share, 2)})
    rows.append(["total", f"{count:,}", number(total), "100.0%"])

    def prefix_list(key):
        listed = [f"``{prefix}`` {value[0]:,} ({number(value[1])} um2)" for (name, prefix), value
                  in sorted(prefixes.items(), key=lambda item: -item[1][1]) if name == key]
        return ", ".join(listed) or "none"

    def family(master):
        return re.sub(r"_ASAP7_\w+$", "", master)

    blocks_text = ", ".join(f"{sum(1 for _, other in blocks if other == master)} {master}"
                            for master in sorted({master for _, master in blocks}))
    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Written by scripts/area_classes.py from the layout of ``{layout.design}`` in "
                 f"``{shown_path(args.def_path, args.build_dir)}`` (sha256 {layout.sha256[:16]}) and its netlist "
                 f"``{shown_path(args.netlist, args.build_dir)}``, with cell sizes from the LEF files; build/ is "
                 f"the build folder {os.path.basename(os.path.realpath(args.build_dir))}::")
    lines += ["", "   " + command_line(sys.argv[1:], args.build_dir), ""]
    lines.append("Standard-cell area by class. Each cell is counted once, in the first class that takes it, in "
                 "the order of the rows down to flops; the rest is logic, by unit. Fillers, decaps and macros "
                 "are not standard-cell area and are left out. Shares are of the total.")
    lines += [""] + table(rows) + [""]
    scan_pairs = ", ".join(f"{scan_master} against {plain}" for scan_master, plain in
                           sorted({family(m): family(p) for m, p in scan["pairs"].items()}.items()))
    flops = figures.get("flops", {"um2": 0.0})["um2"]
    repair_other = [master for key, master in cells.values()
                    if key == "repair" and not BUFFER_OR_INVERTER.match(master)]
    repair_kinds = Counter(family(master) for master in repair_other).most_common()

    def kinds_text(kinds):
        ordered = Counter(kinds).most_common()
        return ", ".join(f"{kind} {n:,}" for kind, n in ordered[:4]) + (", ..." if len(ordered) > 4 else "")

    drivers = "; ".join(f"{labels.get(key, key)} {sum(kinds.values()):,} ({kinds_text(kinds)})" for key, kinds
                        in sorted(write_data["drivers"].items(), key=lambda item: -sum(item[1].values())))
    notes = [
        f"Scan adds {number(scan['um2'])} um2 of the flops' {number(flops)} um2: {scan['count']:,} scan flops, each "
        f"against the plain flop of the same drive and Vt, which is the scan flop without its scan mux "
        f"({scan_pairs or 'none'}).",
        f"Not counted: {fill['count']:,} filler and decap cells, {number(fill['um2'])} um2; macros "
        f"{blocks_text or 'none'}, {number(macro_area)} um2.",
        f"Utilisation as the plan defines it (taps and buffers included, fill excluded, over core area less "
        f"macro area): {plan_pct:.1f}%, {number(total)} um2 over {number(free)} um2 (core {x1 - x0:.3f} x "
        f"{y1 - y0:.3f} um, the box around the rows, less {number(macro_area)} um2 of macros).",
        f"Without the taps' {number(taps)} um2, as the own target check counted up to release 1.2: "
        f"{check_pct:.1f}%, {number(total - taps)} um2 over {number(free)} um2.",
        f"Write-data gates: ECO cells (AND2, NOR2) whose output drives an SRAM's write-data pin, directly or "
        f"through hold and repair buffers, and synthesised cells in the write data's combinational fan-in that "
        f"take the scrub enable (the nets of the scan guards' ``u_scrub_enable`` buffers, "
        f"{write_data['scrub_enable_cells']} here, through buffers and inverters): "
        f"{write_data['synthesised_gates']:,} synthesised, "
        f"{write_data['in_wrappers']:,} of them in SRAM wrappers. The {write_data['bits']:,} write-data pins of "
        f"{write_data['srams']} SRAMs are driven, through the buffers that layout added, by these cells: "
        f"{drivers or 'none'}.",
        f"Repair buffers: {len(repair_other):,} of them ({number(sum(macros[m].area for m in repair_other))} um2) "
        f"are not buffers or inverters but logic that repair rebuilt in place of synthesised cells "
        f"({', '.join(f'{kind} {n}' for kind, n in repair_kinds[:6]) or 'none'}"
        f"{', ...' if len(repair_kinds) > 6 else ''}).",
        "Flops by unit: " + ", ".join(f"{unit} {number(entry['um2'])} um2 ({entry['count']:,})" for unit, entry
                                      in sorted(flops_by_unit.items(), key=lambda item: -item[1]["um2"])) + ".",
        "Hold buffers by what their chain of hold buffers ends on: " +
        ("; ".join(f"{label} {value[0]:,} ({number(value[1])} um2)" for label, value
                   in sorted(ends.items(), key=lambda item: -item[1][1])) or "none") + "; by what drives the chain: " +
        ("; ".join(f"{label} {value:,}" for label, value in sorted(feeds.items(), key=lambda item: -item[1]))
         or "none") + ".",
        "Names by class: taps (by master) " + prefix_list("taps") + "; spare cells " + prefix_list("spare") +
        "; hold buffers " + prefix_list("hold") +
        "; repair " + prefix_list("repair") + "; clock tree " + prefix_list("clock_tree") + "; port buffers " +
        prefix_list("ports") + "; ECO " + prefix_list("eco") + ". Ties, clock gates and flops by master; logic "
        "by the unit ``u_<name>``, or top-level glue.",
    ]
    for note in notes:
        lines += [f"* {note}"]
    lines.append("")
    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
        if args.json:
            with open(args.json, "w") as handle:
                json.dump({
                    "title": args.title, "design": layout.design,
                    "def": shown_path(args.def_path, args.build_dir), "def_sha256": layout.sha256,
                    "netlist": shown_path(args.netlist, args.build_dir),
                    "rows": records, "total": {"count": count, "um2": round(total, 4)},
                    "scan_adds": {"count": scan["count"], "um2": round(scan["um2"], 4),
                                  "pairs": scan["pairs"]},
                    "flops_by_unit": {unit: {"count": entry["count"], "um2": round(entry["um2"], 4)}
                                      for unit, entry in flops_by_unit.items()},
                    "fill": {"count": fill["count"], "um2": round(fill["um2"], 4)},
                    "macros": {"count": len(blocks), "um2": round(macro_area, 4)},
                    "core_um2": round(core, 4), "free_um2": round(free, 4),
                    "utilisation_pct": {"plan": round(plan_pct, 3), "check_targets": round(check_pct, 3)},
                    "taps_um2": round(taps, 4),
                    "write_data": write_data,
                    "hold_ends": {label: {"count": value[0], "um2": round(value[1], 4)}
                                  for label, value in ends.items()},
                    "hold_feeds": feeds,
                    "prefixes": [{"class": key, "prefix": prefix, "count": value[0], "um2": round(value[1], 4)}
                                 for (key, prefix), value in sorted(prefixes.items())],
                }, handle, indent=1)
                handle.write("\n")
    except OSError as error:
        print(f"area_classes: cannot write {error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
    print(f"area_classes: {layout.design} {number(total)} um2 of standard cells, {plan_pct:.1f}% "
          f"({check_pct:.1f}% without taps), table in {args.out}")


if __name__ == "__main__":
    main()
