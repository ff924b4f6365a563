#!/usr/bin/env python3
"""Flops that the resets alone bring to a known value, written as a checker for the reset bench."""

import argparse
import json
import re
import sys

X = 2

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}

# The kit's clock gate: a flop behind it takes an edge when either enable
# is high before the edge
CLOCK_GATES = {"ICGx1_ASAP7_75t_L": (("ENA", "SE"), "GCLK")}


def merge(a, b):
    return a if a == b else X


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if set(value) <= {"0", "1"} else value


def constant_bits(value, width):
    """A parameter such as SRST_VALUE, most significant bit first."""
    bits = [{"0": 0, "1": 1}.get(char, X) for char in reversed(value)]
    return (bits + [0] * width)[:width]


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def to_int(bits, signed):
    if X in bits:
        return None
    value = sum(bit << index for index, bit in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> index) & 1 for index in range(width)]


def reduce_or(bits):
    if 1 in bits:
        return 1
    return X if X in bits else 0


def reduce_and(bits):
    if 0 in bits:
        return 0
    return X if X in bits else 1


def ternary_not(bit):
    return X if bit == X else 1 - bit


def ternary_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def ternary_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def ternary_xor(a, b):
    return X if X in (a, b) else a ^ b


def equal(a, b):
    if any(x != X and y != X and x != y for x, y in zip(a, b)):
        return 0
    return X if X in a or X in b else 1


ARITHMETIC = {
    "$add": lambda a, b: a + b,
    "$sub": lambda a, b: a - b,
    "$mul": lambda a, b: a * b,
    "$div": lambda a, b: None if b == 0 else abs(a) // abs(b) * (1 if (a < 0) == (b < 0) else -1),
    "$mod": lambda a, b: None if b == 0 else abs(a) % abs(b) * (1 if a >= 0 else -1),
    "$lt": lambda a, b: int(a < b),
    "$le": lambda a, b: int(a <= b),
    "$gt": lambda a, b: int(a > b),
    "$ge": lambda a, b: int(a >= b),
}


def evaluate(cell, get):
    """Output bits of a combinational cell, by port name."""
    kind = cell["type"]
    a_signed = bool(parameter(cell, "A_SIGNED"))
    b_signed = bool(parameter(cell, "B_SIGNED"))
    y_width = parameter(cell, "Y_WIDTH")
    a = get("A")
    b = get("B")

    if kind in ("$not", "$pos", "$neg"):
        a = extend(a, y_width, a_signed)
        if kind == "$not":
            return {"Y": [ternary_not(bit) for bit in a]}
        if kind == "$pos":
            return {"Y": a}
        value = to_int(a, a_signed)
        return {"Y": [X] * y_width if value is None else from_int(-value, y_width)}

    if kind in ("$and", "$or", "$xor", "$xnor"):
        a = extend(a, y_width, a_signed)
        b = extend(b, y_width, b_signed)
        if kind == "$and":
            return {"Y": [ternary_and(x, y) for x, y in zip(a, b)]}
        if kind == "$or":
            return {"Y": [ternary_or(x, y) for x, y in zip(a, b)]}
        bits = [ternary_xor(x, y) for x, y in zip(a, b)]
        return {"Y": bits if kind == "$xor" else [ternary_not(bit) for bit in bits]}

    if kind.startswith("$reduce_") or kind.startswith("$logic_"):
        if kind in ("$reduce_and",):
            bit = reduce_and(a)
        elif kind in ("$reduce_or", "$reduce_bool"):
            bit = reduce_or(a)
        elif kind in ("$reduce_xor", "$reduce_xnor"):
            bit = X if X in a else sum(a) % 2
            if kind == "$reduce_xnor":
                bit = ternary_not(bit)
        elif kind == "$logic_not":
            bit = ternary_not(reduce_or(a))
        elif kind == "$logic_and":
            bit = ternary_and(reduce_or(a), reduce_or(b))
        elif kind == "$logic_or":
            bit = ternary_or(reduce_or(a), reduce_or(b))
        else:
            return None
        return {"Y": [bit] + [0] * (y_width - 1)}

    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        width = max(len(a), len(b))
        signed = a_signed and b_signed
        if kind in ("$eqx", "$nex"):
            bit = int(extend(a, width, signed) == extend(b, width, signed))
        else:
            bit = equal(extend(a, width, signed), extend(b, width, signed))
        if kind in ("$ne", "$nex"):
            bit = ternary_not(bit)
        return {"Y": [bit] + [0] * (y_width - 1)}

    if kind in ARITHMETIC:
        signed = a_signed and b_signed
        comparison = kind in ("$lt", "$le", "$gt", "$ge")
        width = max(len(a), len(b)) if comparison else y_width
        x = to_int(extend(a, width, signed), signed)
        y = to_int(extend(b, width, signed), signed)
        value = None if x is None or y is None else ARITHMETIC[kind](x, y)
        if value is None:
            return {"Y": [X] * y_width}
        return {"Y": from_int(value, y_width)}

    if kind in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
        amount = to_int(b, b_signed and kind in ("$shift", "$shiftx"))
        if amount is None:
            return {"Y": [X] * y_width}
        if kind in ("$shl", "$sshl"):
            amount = -amount
        width = max(len(a), y_width)
        fill = 0
        if kind == "$shiftx":
            fill = X
        source = a if kind in ("$shift", "$shiftx") else extend(a, width, a_signed)
        if kind == "$sshr" and a_signed:
            fill = source[-1]
        bits = []
        for index in range(y_width):
            position = index + amount
            bits.append(source[position] if 0 <= position < len(source) else fill)
        return {"Y": bits}

    if kind == "$mux":
        select = get("S")[0]
        if select == X:
            return {"Y": [merge(x, y) for x, y in zip(a, b)]}
        return {"Y": b if select else a}

    if kind == "$pmux":
        width = parameter(cell, "WIDTH")
        select = get("S")
        cases = [b[index * width:(index + 1) * width] for index in range(len(select))]
        chosen = [case for case, bit in zip(cases, select) if bit != 0]
        if 1 not in select:
            chosen.append(a)
        if len(chosen) == 1 and X not in select:
            return {"Y": chosen[0]}
        result = chosen[0]
        for case in chosen[1:]:
            result = [merge(x, y) for x, y in zip(result, case)]
        if select.count(1) > 1:
            result = [X] * width
        return {"Y": result}

    if kind == "$bmux":
        width = parameter(cell, "WIDTH")
        select = get("S")
        index = to_int(select, False)
        words = [a[number * width:(number + 1) * width] for number in range(len(a) // width)]
        if index is not None:
            return {"Y": words[index]}
        result = words[0]
        for word in words[1:]:
            result = [merge(x, y) for x, y in zip(result, word)]
        return {"Y": result}

    if kind == "$demux":
        width = parameter(cell, "WIDTH")
        select = get("S")
        index = to_int(select, False)
        words = []
        for number in range(1 << len(select)):
            if index is None:
                words += [merge(bit, 0) for bit in a]
            else:
                words += a if number == index else [0] * width
        return {"Y": words}

    return None


def flop_next(cell, get, current):
    kind = cell["type"]
    width = parameter(cell, "WIDTH")
    data = get("D")

    def active(port, polarity_name):
        bit = get(port)[0]
        if bit == X:
            return X
        return int(bit == parameter(cell, polarity_name, 1))

    def choose(condition, when_true, when_false):
        if condition == X:
            return [merge(x, y) for x, y in zip(when_true, when_false)]
        return when_true if condition else when_false

    if kind in ("$sdff", "$sdffe", "$sdffce"):
        reset_value = constant_bits(cell["parameters"]["SRST_VALUE"], width)
        reset = active("SRST", "SRST_POLARITY")
    elif kind in ("$adff", "$adffe"):
        reset_value = constant_bits(cell["parameters"]["ARST_VALUE"], width)
        reset = active("ARST", "ARST_POLARITY")
    else:
        reset_value, reset = None, 0
    enable = active("EN", "EN_POLARITY") if kind in ("$dffe", "$sdffe", "$sdffce", "$adffe") else 1

    if kind == "$sdffce":
        return choose(enable, choose(reset, reset_value, data), current)
    loaded = choose(enable, data, current)
    return choose(reset, reset_value, loaded) if reset_value else loaded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened design from Yosys write_json")
    parser.add_argument("checker", help="SystemVerilog checker module to write")
    parser.add_argument("--scope", required=True, help="hierarchical path of the design in the bench")
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE",
                        help="inputs held during reset; every other input is unknown")
    parser.add_argument("--cycles", type=int, default=8, help="reset cycles")
    args = parser.parse_args()

    with open(args.netlist) as file:
        design = json.load(file)
    tops = [module for module in design["modules"].values() if module["attributes"].get("top")]
    if len(tops) != 1:
        print(f"xcheck_reset_flops: {args.netlist} has no single top module")
        return 2
    module = tops[0]

    # signal values, all unknown to start
    values = {}

    def bits_of(connection):
        return [values.get(bit, X) if isinstance(bit, int) else {"0": 0, "1": 1}.get(bit, X)
                for bit in connection]

    held = dict(item.split("=") for item in args.set)
    for name, port in module["ports"].items():
        if name in held:
            for bit, value in zip(port["bits"], from_int(int(held.pop(name), 0), len(port["bits"]))):
                values[bit] = value
    if held:
        print(f"xcheck_reset_flops: no input {', '.join(held)}")
        return 2

    # combinational cells in order, flops apart
    flops = []
    logic = []
    driver = {}
    unknown_types = set()
    for name, cell in module["cells"].items():
        if cell["type"] in FLOPS:
            flops.append((name, cell))
            continue
        if not cell["type"].startswith("$"):
            continue
        directions = cell.get("port_directions", {})
        outputs = [bit for port, direction in directions.items() if direction == "output"
                   for bit in cell["connections"][port] if isinstance(bit, int)]
        index = len(logic)
        logic.append((name, cell))
        for bit in outputs:
            driver[bit] = index

    order = []
    state = [0] * len(logic)

    def visit(start):
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                state[index] = 2
                order.append(index)
                continue
            if state[index]:
                continue
            state[index] = 1
            stack.append((index, True))
            cell = logic[index][1]
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "input":
                    continue
                for bit in cell["connections"][port]:
                    source = driver.get(bit) if isinstance(bit, int) else None
                    if source is not None and state[source] == 0:
                        stack.append((source, False))

    for index in range(len(logic)):
        visit(index)

    def settle():
        for index in order:
            name, cell = logic[index]
            connections = cell["connections"]
            outputs = evaluate(cell, lambda port: bits_of(connections.get(port, [])))
            if outputs is None:
                unknown_types.add(cell["type"])
                continue
            for port, bits in outputs.items():
                for bit, value in zip(connections[port], bits):
                    if isinstance(bit, int):
                        values[bit] = value

    # clock enables of the gated flops
    gates = {}
    for cell in module["cells"].values():
        if cell["type"] in CLOCK_GATES:
            enables, output = CLOCK_GATES[cell["type"]]
            gates[cell["connections"][output][0]] = [cell["connections"][port][0] for port in enables]

    # Both clocks are taken to tick together, once a cycle
    for _ in range(args.cycles):
        settle()
        updates = []
        for name, cell in flops:
            connections = cell["connections"]
            current = bits_of(connections["Q"])
            next_values = flop_next(cell, lambda port: bits_of(connections[port]), current)
            enables = gates.get(connections["CLK"][0])
            if enables:
                enable = reduce_or(bits_of(enables))
                if enable != 1:
                    next_values = current if enable == 0 else [merge(x, y) for x, y in zip(next_values, current)]
            updates.append((connections["Q"], next_values))
        for bits, next_values in updates:
            for bit, value in zip(bits, next_values):
                if isinstance(bit, int):
                    values[bit] = value

    # A flop is named after the register it drives, with its part select,
    # such as u_smp_feeder.smp_write_address[3:0]$sdff. A flop that Yosys
    # merged from separate bits takes the names of its bits instead.
    aliases = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        path = ".".join(net["attributes"].get("hdlname", name.replace(".", " ")).split())
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append((path, position))

    # A flop whose reset input is asserted counts as reached even where its
    # clock gate stays closed, so that the simulation shows the gate.
    def reset_asserted(cell):
        for port, polarity in (("SRST", "SRST_POLARITY"), ("ARST", "ARST_POLARITY")):
            if port in cell["connections"]:
                return bits_of(cell["connections"][port])[0] == parameter(cell, polarity, 1)
        return False

    total = reached = unnamed = 0
    masks = {}
    for name, cell in flops:
        q_bits = cell["connections"]["Q"]
        total += len(q_bits)
        asserted = reset_asserted(cell)
        known = [position for position, bit in enumerate(q_bits)
                 if isinstance(bit, int) and (asserted or values.get(bit, X) != X)]
        reached += len(known)
        register = re.sub(r"\$[a-z]+(_\d+)?$", "", name)
        if "$" not in register:
            if known:
                masks.setdefault(register, set()).update(known)
            continue
        scope = register.split("$")[0].rsplit(".", 1)[0]
        for position in known:
            candidates = aliases.get(q_bits[position], [])
            if not candidates:
                unnamed += 1
                continue
            path, bit = min(candidates, key=lambda alias: (not alias[0].startswith(scope + "."), len(alias[0])))
            masks.setdefault(path, set()).add(bit)

    with open(args.checker, "w") as file:
        file.write("// Generated by scripts/xcheck_reset_flops.py from the RTL; do not edit\n")
        file.write("module reset_flops;\n\n")
        file.write("  task automatic check(output int unknown);\n")
        file.write("    unknown = 0;\n")
        for path, positions in sorted(masks.items()):
            width = max(positions) + 1
            mask = sum(1 << position for position in positions)
            signal = f"{args.scope}.{path}"
            file.write(f"    if ((^({signal} & {width}'h{mask:x})) === 1'bx) begin\n")
            file.write("      unknown++;\n")
            file.write(f"      $display(\"  unknown after reset: {path} = %b\", {signal});\n")
            file.write("    end\n")
        file.write("  endtask\n\n")
        file.write(f"  localparam int FLOP_BITS = {total};\n")
        file.write(f"  localparam int REACHED_BITS = {reached - unnamed};\n")
        file.write(f"  localparam int SIGNALS = {len(masks)};\n\n")
        file.write("endmodule\n")

    if unknown_types:
        print(f"xcheck_reset_flops: no evaluation for {', '.join(sorted(unknown_types))}")
        return 2
    print(f"{reached} of {total} flop bits are reached by reset, {len(masks)} signals; {unnamed} without a name")
    return 0


if __name__ == "__main__":
    sys.exit(main())
