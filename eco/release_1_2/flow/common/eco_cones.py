#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import NetlistError, read_netlists

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIES = {"TIEHIx1": ("H", 1), "TIELOx1": ("L", 0)}
ANONYMOUS = re.compile(r"(^|\.)_\d+_$")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    return "{" + text + "}"


# NETLIST VIEW
# Drivers and loads of every bit of the level's top module, with assigns folded into one name.
class Level:
    def __init__(self, modules, top):
        if top not in modules:
            fail(f"no module {top}")
        self.module = modules[top]
        self.alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.cells = {}
        self.driver = {}
        for instance in self.module.instances:
            self.cells[instance.name] = instance
            for pin, nets in instance.pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        self.driver[self.resolve(net)] = (instance.name, pin)
        for port in self.module.port_bits("input"):
            self.driver[port] = ("port", port)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def input_net(self, name, pin):
        instance = self.cells.get(name)
        if instance is None or pin not in instance.pins:
            fail(f"no pin {name}/{pin} in the patched netlist")
        nets = instance.pins[pin]
        if len(nets) != 1:
            fail(f"{name}/{pin} is not a single bit")
        return self.resolve(nets[0])


def master(instance):
    return instance.cell


def is_register(instance):
    return bool(SEQUENTIAL.match(master(instance)))


# CONE COPY
# A cone ends at a register or named cell that the layout already has, at a port, or at a constant.
# Every other cell on the way is copied under the prefix, and so is every register that the layout
# lacks, with the cone of each of its inputs.
def copy_cones(level, layout_cells, targets, prefix):
    cells = {}
    connections = []
    queue = []
    for name, instance in level.cells.items():
        if is_register(instance) and name not in layout_cells:
            cells[name] = master(instance)
            for pin, nets in instance.pins.items():
                if pin in OUTPUT_PINS:
                    connections.append((name, pin, ("net", prefix + level.resolve(nets[0]))))
                elif pin != "CLK":
                    queue.append((name, pin, level.resolve(nets[0])))
    for name, pin in targets:
        queue.append((name, pin, level.input_net(name, pin)))

    copied = set()
    while queue:
        name, pin, net = queue.pop()
        connections.append((name, pin, leaf(level, layout_cells, cells, net, prefix)))
        source = level.driver.get(net)
        if source is None or source[0] == "port" or net in copied:
            continue
        instance = level.cells[source[0]]
        if not copies(instance, layout_cells):
            continue
        copied.add(net)
        cell_name = prefix + instance.name
        cells[cell_name] = master(instance)
        connections.append((cell_name, source[1], ("net", prefix + net)))
        for input_pin, nets in instance.pins.items():
            if input_pin not in OUTPUT_PINS:
                queue.append((cell_name, input_pin, level.resolve(nets[0])))
    return cells, connections


def copies(instance, layout_cells):
    if master(instance).split("_ASAP7")[0] in TIES:
        return False
    if is_register(instance):
        return False
    return instance.name not in layout_cells or bool(ANONYMOUS.search(instance.name))


def leaf(level, layout_cells, new_cells, net, prefix):
    if net in ("1'b0", "1'h0"):
        return ("tie", "0")
    if net in ("1'b1", "1'h1"):
        return ("tie", "1")
    source = level.driver.get(net)
    if source is None:
        fail(f"net {net} has no driver in the patched netlist")
    if source[0] == "port":
        return ("port", source[1])
    instance = level.cells[source[0]]
    kind = master(instance).split("_ASAP7")[0]
    if kind in TIES:
        return ("tie", str(TIES[kind][1]))
    if instance.name in new_cells or copies(instance, layout_cells):
        return ("net", prefix + net)
    return ("pin", instance.name, source[1])


def main():
    parser = argparse.ArgumentParser(description="Copy the cones of a patched netlist's new registers into a layout")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched sources")
    parser.add_argument("--layout", required=True, help="netlist of the layout to be patched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--target", action="append", default=[], help="INSTANCE/PIN whose input cone is copied too")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        patched = Level(read_netlists([args.patched]), args.top)
        layout = Level(read_netlists([args.layout]), args.top)
    except NetlistError as error:
        fail(str(error))
    targets = [tuple(target.rsplit("/", 1)) for target in args.target]
    cells, connections = copy_cones(patched, set(layout.cells), targets, args.prefix)

    with open(args.out, "w") as stream:
        stream.write("set eco_cells {\n")
        for name in sorted(cells):
            stream.write(f"  {{{tcl_word(name)} {cells[name]}}}\n")
        stream.write("}\nset eco_connections {\n")
        for name, pin, source in sorted(set(connections)):
            stream.write(f"  {{{tcl_word(name)} {pin} {source[0]} {' '.join(tcl_word(part) for part in source[1:])}}}\n")
        stream.write("}\n")
    registers = sorted(name for name in cells if SEQUENTIAL.match(cells[name]))
    print(f"eco_cones: {len(cells)} cells to add, {len(registers)} of them registers: {' '.join(registers)}")


if __name__ == "__main__":
    main()
