#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import RoleError, cell_roles
from netlist import NetlistError, read_netlists
from scan_flush import ChainError, level_chains

# Spare flops stay off the chains; the scan trace counts them.
SPARE_PATTERN = r"(^|\.)spare\d+_\w*"


def verdict(level, message, passed):
    print(f"scan_keys {level} {message} {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# A flop of a chain, level's own or inside a block instance, as a path below the bench's dut.
def flop_path(name):
    if "/" in name:
        block, inner = name.split("/", 1)
        return f"dut.{escaped(block)}.{escaped(inner)}"
    return f"dut.{escaped(name)}"


# BENCH INCLUDE
# The include holds the design instance, whose ports follow the netlist, each chain's flops with
# their inversions, the key SRAM's read pins and the guards' first synchronizer stages.
def write_include(path, level, module, chains, roles, modules, read_sram, blocks):
    lines = []
    longest = max(len(flops) for flops, _ in chains)
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(f)) for f, _ in chains) + "};")
    parities = []
    for flops, _ in chains:
        value = 0
        for position, (_, parity) in enumerate(flops):
            value |= int(parity) << position
        parities.append(f"{longest}'h{value:x}")
    lines.append("localparam logic [LONGEST-1:0] PARITY [CHAINS] = '{" + ", ".join(parities) + "};")
    lines.append(f"localparam bit HAS_SCAN_MODE = 1'b{int('scan_mode' in module.ports)};")
    lines.append("")

    connections = ",\n".join(f"  .{port}({port})" for port in module.ports)
    lines.append(f"{level} dut (\n{connections}\n);")
    lines.append("")

    # Q of each chain flop, from its inverted output; an unknown reads as 0.
    lines.append("function automatic void read_states(ref logic [LONGEST-1:0] state [CHAINS]);")
    for chain, (flops, _) in enumerate(chains):
        for position, (name, _) in enumerate(flops):
            lines.append(f"  state[{chain}][{position}] = {flop_path(name)}.QN === 1'b0;")
    lines.append("endfunction")
    lines.append("")

    macro = sram_path(module, modules, read_sram, blocks)
    lines.append("function automatic bit key_sram_read();")
    lines.append(f"  return {macro}.ce_in === 1'b1 && {macro}.we_in === 1'b0;")
    lines.append("endfunction")
    lines.append("")

    stages = first_stages(module, modules, roles, blocks)
    lines.append("task automatic hold_synchronizers(bit hold);")
    lines.append("  if (hold) begin")
    lines.extend(f"    force {stage}.D = 1'b1;" for stage in stages)
    lines.append("  end else begin")
    lines.extend(f"    release {stage}.D;" for stage in stages)
    lines.append("  end")
    lines.append("endtask")
    lines.append(f"localparam int SYNCHRONIZERS = {len(stages)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return longest, len(stages), macro


def sram_path(module, modules, read_sram, blocks):
    for instance in module.instances:
        if instance.name == read_sram:
            return f"dut.{escaped(instance.name)}"
    for instance in module.instances:
        if instance.cell in modules and instance.name == blocks[0]:
            for inner in modules[instance.cell].instances:
                if inner.name == read_sram:
                    return f"dut.{escaped(instance.name)}.{escaped(inner.name)}"
    raise ChainError(f"no instance {read_sram} in {module.name} or its first block")


def first_stages(module, modules, roles, blocks):
    stages = []
    for instance in module.instances:
        if instance.cell in modules:
            for inner in modules[instance.cell].instances:
                if "noscan_mode_first_stage" in inner.name and inner.cell in roles:
                    stages.append(f"dut.{escaped(instance.name)}.{escaped(inner.name)}")
        elif "noscan_mode_first_stage" in instance.name and instance.cell in roles:
            stages.append(f"dut.{escaped(instance.name)}")
    return stages


def netlist_step(args):
    report = []
    try:
        for path in args.netlist + args.libs:
            if not os.path.isfile(path):
                raise ChainError(f"missing input {path}")
        modules = read_netlists(args.netlist)
        roles = cell_roles(args.libs)
        block_chains = {}
        blocks = []
        for entry in args.block:
            name, count = entry.split("=")
            block_chains[name] = level_chains(name, modules, roles, int(count), {}, {}, report, r"(^|\.)noscan_\w*",
                                              None, None, SPARE_PATTERN, None)[0]
        module = modules.get(args.level)
        if module is None:
            raise ChainError(f"no module {args.level} in the netlists")
        blocks = [instance.name for instance in module.instances if instance.cell in block_chains]
        chain_clocks = {int(entry.split("=")[0]): entry.split("=")[1] for entry in args.clock}
        chains = level_chains(args.level, modules, roles, args.chains, chain_clocks, block_chains, report,
                              r"(^|\.)noscan_\w*", None, None, SPARE_PATTERN, None)[0]
        longest, stages, macro = write_include(args.include_out, args.level, module, chains, roles, modules,
                                               args.read_sram, blocks)
    except (ChainError, NetlistError, RoleError, OSError) as error:
        print("\n".join(report))
        verdict(args.level, f"broken: {error}", False)
    print(f"scan_keys {args.level} bench: {len(chains)} chains of at most {longest} flops, "
          f"{'a' if 'scan_mode' in module.ports else 'no'} scan_mode port, {stages} synchronizers held for the "
          f"pulse, reads of {macro}")


# STREAMS
# Each line is one scan clock cycle: every output port in hexadecimal, then scan_out.
def bits_of(text, width):
    bits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdefABCDEF" else "xxxx" for digit in text)
    return bits[-width:].rjust(width, "0")


def differing_ports(first, second, fields):
    widths = [int(field.split(":")[1]) for field in fields]
    names = [field.split(":")[0] for field in fields]
    outputs = sum(widths[:-1])
    ports = []
    for text_a, text_b, width, port_names in ((first[0], second[0], outputs, list(zip(names[:-1], widths[:-1]))),
                                              (first[1], second[1], widths[-1], [(names[-1], widths[-1])])):
        bits_a = bits_of(text_a, width)
        bits_b = bits_of(text_b, width)
        position = 0
        for name, port_width in port_names:
            if bits_a[position:position + port_width] != bits_b[position:position + port_width]:
                ports.append(name)
            position += port_width
    return ports


def compare_step(args):
    streams = []
    for path in args.streams:
        try:
            with open(path) as handle:
                streams.append([line.split() for line in handle if line.strip()])
        except OSError as error:
            verdict(args.level, f"cannot read {path}: {error.strerror}", False)
    fields = args.fields.split(",")
    failed = False
    for path, stream in zip(args.streams, streams):
        if not stream:
            print(f"scan_keys {args.level} {os.path.basename(path)}: no cycle recorded")
            failed = True
            continue
        unknown = [number for number, fields in enumerate(stream) if any(c in "xXzZ" for c in "".join(fields))]
        if unknown:
            print(f"scan_keys {args.level} {os.path.basename(path)}: {len(unknown)} cycles with an unknown bit, "
                  f"first cycle {unknown[0]}: {' '.join(stream[unknown[0]])}")
            failed = True
    first, second = streams
    if len(first) != len(second):
        print(f"scan_keys {args.level} streams of {len(first)} and {len(second)} cycles")
        failed = True
    differing = [number for number in range(min(len(first), len(second))) if first[number] != second[number]]
    if differing:
        number = differing[0]
        ports = differing_ports(first[number], second[number], fields)
        print(f"scan_keys {args.level} {len(differing)} of {len(first)} cycles differ between the key sets, "
              f"first cycle {number} in {', '.join(ports)}")
        failed = True
    verdict(args.level, f"{len(first)} cycles of outputs and scan_out compared", not failed)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    netlist = steps.add_parser("netlist")
    netlist.add_argument("--level", required=True)
    netlist.add_argument("--chains", type=int, required=True)
    netlist.add_argument("--netlist", action="append", required=True, help="the level's first, then its blocks'")
    netlist.add_argument("--block", action="append", default=[], help="NAME=CHAINS for a hardened block")
    netlist.add_argument("--clock", action="append", default=[], help="CHAIN=CLOCK where it is not clk")
    netlist.add_argument("--read-sram", required=True, help="SRAM instance whose reads set up the capture")
    netlist.add_argument("--include-out", required=True)
    netlist.add_argument("libs", nargs="+")
    compare = steps.add_parser("compare")
    compare.add_argument("--level", required=True)
    compare.add_argument("--fields", required=True, help="NAME:WIDTH of each output port in order, then scan_out")
    compare.add_argument("streams", nargs=2)
    args = parser.parse_args()
    if args.step == "netlist":
        netlist_step(args)
    else:
        compare_step(args)


if __name__ == "__main__":
    main()
