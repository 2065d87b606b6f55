#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# NETLIST CELLS
# A cell whose every instance has an empty port list is a physical cell (fill, decap, tap).
def used_cells(netlists):
    defined = set()
    used = set()
    connected = set()
    for path in netlists:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                used.add(match.group(1))
                if not line[match.end():].lstrip().startswith(")"):
                    connected.add(match.group(1))
    used -= defined
    return sorted(used), sorted(used - connected)


# LIBERTY
def read_liberty(path, wanted, cells):
    cell = None
    group = None
    depth = 0
    with open_text(path) as handle:
        for raw in handle:
            line = raw.strip()
            opened = line.count("{")
            closed = line.count("}")
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and match.group(1) in wanted and match.group(1) not in cells:
                    cell = {"name": match.group(1), "pins": {}, "order": [], "ff": None, "latch": None,
                            "icg": False}
                    cells[cell["name"]] = cell
                elif match:
                    cell = None
            elif cell is not None and depth == 2:
                match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([\w,\s]+?)\"?\s*\)", line)
                if match and match.group(1) == "pin":
                    group = {"name": match.group(2), "direction": None, "function": None}
                    cell["pins"][group["name"]] = group
                    cell["order"].append(group["name"])
                elif match:
                    names = [name.strip() for name in match.group(2).split(",")]
                    group = {"names": names}
                    cell[match.group(1)] = group
                else:
                    group = None
                if "clock_gating_integrated_cell" in line:
                    cell["icg"] = True
            elif cell is not None and depth == 3 and group is not None:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            depth += opened - closed
            if depth <= 1:
                group = None


def expression(function, state):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|[01]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = IDENTIFIER.fullmatch(token) or token in "01(!"
        if previous is not None and (IDENTIFIER.fullmatch(previous) or previous in "01)'") and operand_start:
            out.append("&")
        if token == "'":
            fail(f"postfix negation in {function!r} is not handled")
        if token in state:
            out.append(state[token])
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "01":
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous = token
    return " ".join(out)


class RoleError(Exception):
    pass


class Everything:
    def __contains__(self, name):
        return True


# CELL ROLES
# Scan flops, buffers and inverters are told apart by their Liberty functions.
def evaluate(function, values):
    text = expression(function, {})
    text = text.replace("~", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    text = text.replace("1'b0", " False ").replace("1'b1", " True ")
    return bool(eval(text, {}, {name: bool(value) for name, value in values.items()}))


def cell_roles(libraries):
    cells = {}
    for path in libraries:
        read_liberty(path, Everything(), cells)
    roles = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        outputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "output"]
        inputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "input"]
        role = {"outputs": outputs, "inputs": inputs}
        if cell["ff"] and "SI" in inputs and len(outputs) == 1:
            state, inverse = cell["ff"]["names"]
            output_function = pins[outputs[0]]["function"].strip()
            values = {pin: 0 for pin in inputs}
            values["SE"] = 1
            stored = []
            for bit in (0, 1):
                values["SI"] = bit
                stored.append(evaluate(cell["ff"]["next_state"], values))
            if stored not in ([False, True], [True, False]):
                raise RoleError(f"{name}: SI does not reach the state with SE high")
            inverted = stored == [True, False]
            if output_function == inverse:
                inverted = not inverted
            elif output_function != state:
                raise RoleError(f"{name}: output {output_function} is not the state")
            role.update(kind="scan_flop", inverted=inverted, clock=cell["ff"]["clocked_on"].lstrip("!").strip())
        elif cell["ff"]:
            role.update(kind="sequential", clock=cell["ff"]["clocked_on"].lstrip("!").strip())
        elif cell["latch"]:
            role.update(kind="sequential", clock=cell["latch"]["enable"].lstrip("!").strip())
        elif cell["icg"]:
            roles_of_pins = {}
            for pin in inputs + outputs:
                for attribute in ("clock_gate_clock_pin", "clock_gate_test_pin"):
                    if pins[pin].get(attribute) == "true":
                        roles_of_pins[attribute] = pin
            if len(roles_of_pins) != 2:
                raise RoleError(f"{name}: clock gate without a clock or test pin")
            role.update(kind="clock_gate", clock=roles_of_pins["clock_gate_clock_pin"],
                        test=roles_of_pins["clock_gate_test_pin"])
        elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]].get("function"):
            function = pins[outputs[0]]["function"]
            low = evaluate(function, {inputs[0]: 0})
            high = evaluate(function, {inputs[0]: 1})
            if (low, high) == (False, True):
                role.update(kind="buffer", inverted=False)
            elif (low, high) == (True, False):
                role.update(kind="buffer", inverted=True)
            else:
                role.update(kind="logic")
        else:
            role.update(kind="logic")
        roles[name] = role
    return roles


# MODELS
def write_model(cell, out, delay):
    name = cell["name"]
    pins = [cell["pins"][pin] for pin in cell["order"]]
    signals = [pin for pin in pins if pin.get("direction") in ("input", "output")]
    ports = ", ".join(pin["name"] for pin in signals)
    out.write(f"module {name} ({ports});\n")
    for pin in signals:
        out.write(f"  {pin['direction']} {pin['name']};\n")

    if cell["icg"]:
        enable = [pin["name"] for pin in pins if pin.get("clock_gate_enable_pin") == "true"]
        test = [pin["name"] for pin in pins if pin.get("clock_gate_test_pin") == "true"]
        clock = [pin["name"] for pin in pins if pin.get("clock_gate_clock_pin") == "true"]
        gated = [pin["name"] for pin in pins if pin.get("clock_gate_out_pin") == "true"]
        if len(enable) != 1 or len(clock) != 1 or len(gated) != 1:
            fail(f"{name}: clock gate pins not found")
        opened = enable[0] + (f" | {test[0]}" if test else "")
        out.write("  reg open;\n")
        out.write(f"  always_latch if (!{clock[0]}) open = {opened};\n")
        out.write(f"  assign {gated[0]} = {clock[0]} & open;\n")
        out.write("endmodule\n\n")
        return

    state = {}
    if cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            fail(f"{name}: flops with a set or reset are not modelled")
        direct, inverted = ff["names"]
        state = {direct: direct, inverted: f"(~{direct})"}
        out.write(f"  reg {direct};\n")
        edge = ff["clocked_on"]
        event = f"negedge {edge[1:].strip()}" if edge.startswith("!") else f"posedge {edge}"
        out.write(f"  always @({event}) {direct} <= {delay}{expression(ff['next_state'], {})};\n")
    elif cell["latch"]:
        latch = cell["latch"]
        direct, inverted = latch["names"]
        state = {direct: direct, inverted: f"(~{direct})"}
        out.write(f"  reg {direct};\n")
        out.write(f"  always_latch if ({expression(latch['enable'], {})}) "
                  f"{direct} = {expression(latch['data_in'], {})};\n")

    outputs = [pin for pin in signals if pin["direction"] == "output"]
    for pin in outputs:
        if not pin.get("function"):
            fail(f"{name}: output {pin['name']} has no function")
        out.write(f"  assign {pin['name']} = {expression(pin['function'], state)};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-q-ps", type=int, default=0,
                        help="flop delay, so that a clock tree of zero delay cannot race the data")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    used, physical = used_cells(args.netlist)
    wanted = set(used) - set(args.skip)
    cells = {}
    for path in args.libs:
        try:
            read_liberty(path, wanted, cells)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    missing = sorted(wanted - set(cells) - set(physical))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    with open(args.out, "w") as out:
        for name in sorted(cells):
            write_model(cells[name], out, f"#{args.clock_to_q_ps}ps " if args.clock_to_q_ps else "")
        for name in sorted(set(physical) - set(cells)):
            out.write(f"module {name} ();\nendmodule\n\n")
    print(f"cell_models: {len(cells)} cells and {len(set(physical) - set(cells))} physical cells into {args.out}")


if __name__ == "__main__":
    main()
