#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import RoleError, cell_roles
from netlist import NetlistError, instance_bits, read_netlists

MAX_LINK_DEPTH = 24
SHIFT_ENABLE = re.compile(r"\.u_(count_)?shift_enable$")
GUARD_GATE = re.compile(r"\.g_chain\[\d+\]\.(u_chain_in|u_scan_out)$")


class ChainError(Exception):
    pass


def verdict(level, message, passed):
    print(f"scan_flush {level} {message} {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


# CONNECTIVITY
class Level:
    def __init__(self, module, modules, roles, guarded=False):
        self.module = module
        self.guarded = guarded
        self.modules = modules
        self.roles = roles
        self.loads = {}
        self.drivers = {}
        self.flops = []
        self.blocks = {}
        self.closed_gates = set()
        for bit in module.port_bits("input"):
            self.drivers[bit] = ("port", bit)
        for bit in module.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit, None))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, None))
            self.drivers[left] = ("assign", right)
        for instance in module.instances:
            if instance.cell in modules:
                block = modules[instance.cell]
                bits = instance_bits(instance, block)
                self.blocks[instance.name] = (instance, block, bits)
                for pin, net in bits.items():
                    if block.directions.get(pin.split("[")[0]) == "input":
                        self.loads.setdefault(net, []).append(("block", instance, pin))
                    else:
                        self.drivers[net] = ("block", instance, pin)
                continue
            role = roles.get(instance.cell)
            if role is None:
                continue
            if role["kind"] == "scan_flop":
                self.flops.append(instance)
            for pin, nets in instance.pins.items():
                if len(nets) != 1:
                    continue
                if pin in role["outputs"]:
                    self.drivers[nets[0]] = ("cell", instance, pin)
                else:
                    self.loads.setdefault(nets[0], []).append(("cell", instance, pin))

    # The next scan input behind a net, through buffers, inverters and a scan guard's chain input or
    # scan_out gate, which the chain enters on B. The guard gates passed are noted.
    def next_link(self, net, scan_out):
        frontier = [(net, False)]
        found = []
        self.gates_passed = []
        for depth in range(MAX_LINK_DEPTH):
            further = []
            for net, inverted in frontier:
                for kind, item, pin in self.loads.get(net, []):
                    if kind == "port" and item == scan_out:
                        found.append((("end", None), inverted))
                    elif kind == "assign":
                        further.append((item, inverted))
                    elif kind == "block" and pin.startswith("scan_in["):
                        found.append((("block", item, pin), inverted))
                    elif kind == "cell":
                        role = self.roles[item.cell]
                        if role["kind"] == "scan_flop" and pin == "SI":
                            found.append((("flop", item), inverted))
                        elif role["kind"] == "buffer":
                            output = item.pins.get(role["outputs"][0], [])
                            if len(output) == 1:
                                further.append((output[0], inverted != role["inverted"]))
                        elif pin == "B" and GUARD_GATE.search(item.name):
                            self.gates_passed.append(GUARD_GATE.search(item.name).group(1))
                            output = item.pins.get(role["outputs"][0], [])
                            if len(output) == 1:
                                further.append((output[0], inverted))
            if found or not further:
                break
            frontier = further
        if len(found) != 1:
            where = "nothing" if not found else ", ".join(describe(link) for link, _ in found)
            raise ChainError(f"net {net} reaches {where}")
        return found[0]

    # Input port or scan guard shift enable behind a net, through buffers and inverters.
    def source_port(self, net):
        for depth in range(MAX_LINK_DEPTH):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "block":
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            if SHIFT_ENABLE.search(driver[1].name):
                return "scan_en"
            role = self.roles[driver[1].cell]
            if role["kind"] != "buffer":
                return None
            net = driver[1].pins[role["inputs"][0]][0]
        return None

    # Clock port behind a clock pin, through buffers, inverters and clock gates. A gate whose test
    # enable is neither scan_en nor a guard's shift enable is noted, since it can hold the chain's
    # clock in shift.
    def clock_port(self, net):
        for depth in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                return None
            instance = driver[1]
            role = self.roles[instance.cell]
            if role["kind"] == "buffer":
                net = instance.pins[role["inputs"][0]][0]
            elif role["kind"] == "clock_gate":
                if self.source_port(instance.pins[role["test"]][0]) != "scan_en":
                    self.closed_gates.add(instance.name)
                net = instance.pins[role["clock"]][0]
            else:
                return None
        return None

    # Flops of a chain from scan_in on, each with the inversion between scan_in and its scan input.
    def trace(self, chain, block_chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in self.drivers or not any(kind == "port" for kind, _, _ in self.loads.get(scan_out, [])):
            raise ChainError(f"chain {chain}: no port {scan_in} or {scan_out}")
        net = scan_in
        inverted = False
        flops = []
        clocks = set()
        seen = set()
        while True:
            (link, link_inverted) = self.next_link(net, scan_out)
            inverted ^= link_inverted
            # Ends of the chain that are the level's own flops must pass the guard's gates.
            if self.guarded and not flops and link[0] == "flop" and "u_chain_in" not in self.gates_passed:
                raise ChainError(f"chain {chain}: {scan_in} reaches the first flop without a guard's chain input gate")
            if link[0] == "end":
                if self.guarded and flops and "/" not in flops[-1][0] and "u_scan_out" not in self.gates_passed:
                    raise ChainError(f"chain {chain}: the last flop reaches {scan_out} without a guard's scan_out gate")
                return flops, inverted, clocks
            if link[0] == "flop":
                flop = link[1]
                if flop.name in seen:
                    raise ChainError(f"chain {chain}: loops back to {flop.name}")
                seen.add(flop.name)
                flops.append((flop.name, inverted))
                role = self.roles[flop.cell]
                inverted ^= role["inverted"]
                clocks.add(self.clock_port(flop.pins[role["clock"]][0]))
                output = flop.pins.get(role["outputs"][0], [])
                if len(output) != 1:
                    raise ChainError(f"chain {chain}: {flop.name} drives no net")
                net = output[0]
            else:
                instance, pin = link[1], link[2]
                if instance.name in seen:
                    raise ChainError(f"chain {chain}: passes {instance.name} twice")
                seen.add(instance.name)
                inner = int(pin[len("scan_in["):-1])
                inner_flops, inner_inverted = block_chains[instance.cell][inner]
                flops.extend((f"{instance.name}/{name}", inverted ^ parity) for name, parity in inner_flops)
                inverted ^= inner_inverted
                bits = self.blocks[instance.name][2]
                net = bits[f"scan_out[{inner}]"]
                clocks.add(self.clock_port(bits["clk"]))


def describe(link):
    if link[0] == "flop":
        return f"{link[1].name}/SI"
    if link[0] == "block":
        return f"{link[1].name}/{link[2]}"
    return "the scan output"


# CHAINS OF A LEVEL
# Flops that match the guard pattern stay off the chains by design; every other flop must be on
# one, and no chain may hold more of the level's own flops than the flush covers before the scrub.
def level_chains(level_name, modules, roles, expected_chains, chain_clocks, block_chains, report, guard_pattern,
                 guard_flops, longest, spare_pattern, spare_flops):
    module = modules.get(level_name)
    if module is None:
        raise ChainError(f"no module {level_name} in the netlists")
    level = Level(module, modules, roles, guarded=bool(guard_flops))
    width = len(module.bits("scan_in"))
    if width != expected_chains or len(module.bits("scan_out")) != expected_chains:
        raise ChainError(f"{level_name} has {width} scan inputs, {expected_chains} chains expected")
    chains = []
    on_chains = set()
    for chain in range(expected_chains):
        flops, inverted, clocks = level.trace(chain, block_chains)
        if not flops:
            raise ChainError(f"chain {chain}: scan_in reaches scan_out with no flop")
        want = chain_clocks.get(chain, "clk")
        if clocks != {want}:
            raise ChainError(f"chain {chain}: flops on {', '.join(sorted(str(c) for c in clocks))}, "
                             f"expected only {want}")
        own = [name for name, _ in flops if "/" not in name]
        on_chains.update(own)
        chains.append((flops, inverted))
        report.append(f"{level_name} chain {chain}: {len(flops)} flops on {want}, "
                      f"{'inverted' if inverted else 'true'}")
        if longest is not None and len(own) > longest:
            raise ChainError(f"chain {chain} holds {len(own)} flops of {level_name}, more than the {longest} "
                             f"that the flush covers before the scrub")
    if level.closed_gates:
        report.append(f"{level_name}: {len(level.closed_gates)} clock gates of chain flops have a test enable "
                      f"that is not scan_en, first {sorted(level.closed_gates)[0]}")
    guard = re.compile(guard_pattern)
    spare = re.compile(spare_pattern)
    spares = [flop.name for flop in level.flops if flop.name not in on_chains and spare.search(flop.name)]
    guards = [flop.name for flop in level.flops if flop.name not in on_chains and guard.search(flop.name)]
    off_chains = [flop.name for flop in level.flops
                  if flop.name not in on_chains and not guard.search(flop.name) and not spare.search(flop.name)]
    if off_chains:
        raise ChainError(f"{len(off_chains)} scan flops of {level_name} on no chain, "
                         f"first {off_chains[0]}")
    plain_flops = [instance.name for instance in module.instances
                   if roles.get(instance.cell, {}).get("kind") == "sequential"]
    guards += [name for name in plain_flops if guard.search(name)]
    plain_flops = [name for name in plain_flops if not guard.search(name)]
    if plain_flops:
        raise ChainError(f"{len(plain_flops)} flops or latches of {level_name} have no scan input, "
                         f"first {plain_flops[0]}")
    report.append(f"{level_name}: {len(guards)} guard flops off the chains")
    if guard_flops is not None and len(guards) != guard_flops:
        raise ChainError(f"{len(guards)} flops of {level_name} match the guard pattern, {guard_flops} expected")
    report.append(f"{level_name}: {len(spares)} spare flops off the chains")
    if spare_flops is not None and len(spares) != spare_flops:
        raise ChainError(f"{len(spares)} spare flops of {level_name} off the chains, {spare_flops} expected")
    return chains, len(level.flops) - len(spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's first, then its blocks'")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=CHAINS:LONGEST:GUARD_FLOPS:SPARE_FLOPS for a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=CLOCK where it is not clk")
    parser.add_argument("--guard-pattern", default=r"(^|\.)noscan_\w*", help="flops kept off the chains by design")
    parser.add_argument("--guard-flops", type=int, help="how many flops of the level match the guard pattern")
    parser.add_argument("--spare-pattern", default=r"(^|\.)spare\d+_\w*", help="spare flops, off the chains")
    parser.add_argument("--spare-flops", type=int, required=True, help="how many spare flops the level has")
    parser.add_argument("--longest", type=int, help="most flops of the level in one chain")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--order-out", help="JSON of each chain's flops and their inversions from scan_in")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # STRUCTURE
    report = []
    try:
        for path in args.netlist + args.libs:
            if not os.path.isfile(path):
                raise ChainError(f"missing input {path}")
        modules = read_netlists(args.netlist)
        roles = cell_roles(args.libs)
        block_chains = {}
        for entry in args.block:
            name, figures = entry.split("=")
            count, longest, guard_flops, spare_flops = (int(figure) for figure in figures.split(":"))
            block_chains[name] = level_chains(name, modules, roles, count, {}, {}, report, args.guard_pattern,
                                              guard_flops, longest, args.spare_pattern, spare_flops)[0]
        chain_clocks = {int(entry.split("=")[0]): entry.split("=")[1] for entry in args.clock}
        chains, flops = level_chains(args.level, modules, roles, args.chains, chain_clocks, block_chains, report,
                                     args.guard_pattern, args.guard_flops, args.longest, args.spare_pattern,
                                     args.spare_flops)
    except (ChainError, NetlistError, RoleError, OSError) as error:
        print("\n".join(report))
        verdict(args.level, f"broken: {error}", False)
    print("\n".join(report))

    # The simulation reads the chains' lengths and polarities from this file.
    with open(args.chains_out, "w") as handle:
        handle.write(",".join(f"{len(flops)}:{int(inverted)}" for flops, inverted in chains) + "\n")
    if args.order_out:
        with open(args.order_out, "w") as handle:
            json.dump([{"flops": flops, "inverted": inverted} for flops, inverted in chains], handle)
    total = sum(len(flops) for flops, _ in chains)
    print(f"scan_flush {args.level} structure: {len(chains)} chains, {total} flops ({flops} own)")


if __name__ == "__main__":
    main()
