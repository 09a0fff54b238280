#!/usr/bin/env python3
# ---------------------------------------------------------------
# cone_equiv.py  Next states of named registers, proven equal in two netlists
# ---------------------------------------------------------------
# cone_equiv.py --gold NETLIST --gate NETLIST --registers NAME... \
#               --libs LIBERTY... --out DIR
#
# Cuts the logic in front of the D pins of the named registers out of two
# flat gate-level netlists: gold (revision B's resynthesised RTL) and gate
# (revision B's final netlist). The cut is made at the outputs of
# flip-flops, latches and macros, and at the ports. A flip-flop enters as
# <register>.q, true polarity, a macro output as <instance>.<pin>, a port as
# port.<name>; each register bit's D pin leaves as <register>.d. Scan
# flip-flops are taken with scan enable low, as in sign-off's comparison.
#
# yosys builds the miter of the two cuts, with the cells' functions from
# their Liberty, and ABC's iprove decides it with no conflict limit on the
# whole. Prints CONE EQUIV PASS when every bit is proven equal, and
# CONE EQUIV FAIL otherwise: a difference, an undecided proof, a register
# that either netlist lacks, a cell without a Liberty function, a net
# without a driver, or a line that this parser cannot read.
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"cone_equiv: {message}")
    print("CONE EQUIV FAIL")
    sys.exit(1)


# ---------------------------------------------------------------
# Liberty: pin directions, and which cells are sequential
# ---------------------------------------------------------------
def read_liberty(paths):
    """Returns {cell: {"outputs": set, "inputs": set, "buses": {bus: [bits]},
    "sequential": bool, "functions": set of output pins with a function}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": set(), "inputs": set(),
                                                             "sequential": False, "functions": set(),
                                                             "path": str(path)})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) \
                        or re.match(r"clock_gating_integrated_cell\s*:", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).add(pin)
                    continue
                if re.match(r"function\s*:", line) and pin is not None:
                    cell["functions"].add(pin)
    return cells


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[(\d+)(?::(\d+))?\])?|(\d+)'([bh])([0-9a-fA-F]+)")


def bits_of(expression, widths):
    """The nets of a connection, most significant first; constants as 1'b0 and 1'b1."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        expression = expression[1:-1]
    nets = []
    position = 0
    text = expression + " "
    while position < len(text):
        if text[position] in " \t\n,":
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(expression)
        position = match.end()
        escaped, name, high, low, size, base, value = match.groups()
        if escaped is not None:
            nets.append(escaped)
        elif size is not None:
            number = int(value, 2 if base == "b" else 16)
            nets += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        elif high is not None and low is not None:
            step = -1 if int(high) >= int(low) else 1
            nets += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        elif high is not None:
            nets.append(f"{name}[{high}]")
        elif name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            nets += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            nets.append(name)
    return nets


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    widths = {}
    ports = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in bits_of(names.replace(",", " "), {}):
                if msb is not None:
                    widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    ports.update([name] if msb is None else
                                 [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)),
                                                                     max(int(msb), int(lsb)) + 1)])
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        if master not in library:
            fail(f"{path}: no Liberty for {master} ({name})")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            try:
                pins[pin] = bits_of(expression, widths)
            except ValueError:
                fail(f"{path}: unparsed connection .{pin}({expression.strip()[:60]}) of {name}")
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


# ---------------------------------------------------------------
# Cut
# ---------------------------------------------------------------
def register_bit(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def cut(path, library, targets):
    ports, instances = read_netlist(path, library)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in library[master]["outputs"]:
                for position, net in enumerate(nets):
                    drivers[net] = (name, pin, len(nets) - 1 - position)
    outputs = {}
    found = set()
    for name, (master, pins) in instances.items():
        if not library[master]["sequential"] or "D" not in pins:
            continue
        base, bit = register_bit(name)
        if base in targets:
            outputs[(f"{base}.d", bit)] = pins["D"][0]
            found.add(base)
    for target in targets:
        if target not in found:
            fail(f"{path}: no flip-flop of {target}")

    inputs = {}
    cells = set()
    pending = list(outputs.values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            continue
        if net not in drivers:
            if net in ports:
                base, bit = (re.match(r"^(.*)\[(\d+)\]$", net).groups() if "[" in net else (net, 0))
                inputs[net] = (f"port.{base}", int(bit), False)
                continue
            fail(f"{path}: net {net} has no driver")
        name, pin, bit = drivers[net]
        master, pins = instances[name]
        cell = library[master]
        if cell["sequential"] or pin not in cell["functions"]:
            if cell["sequential"] and pin in ("Q", "QN"):
                base, register = register_bit(name)
                inputs[net] = (f"{base}.q", register, pin == "QN")
            else:
                inputs[net] = (f"{name}.{pin}", bit, False)
            continue
        cells.add(name)
        for input_pin, nets in pins.items():
            if input_pin in cell["inputs"]:
                pending += nets
    return instances, cells, inputs, outputs


def write_cut(path, module, instances, cells, inputs, outputs, all_inputs):
    names = {}

    def wire(net):
        if net.startswith("1'b"):
            return net
        return names.setdefault(net, f"n{len(names)}")

    widths = {}
    for base, bit in all_inputs:
        widths[("input", base)] = max(widths.get(("input", base), 0), bit + 1)
    for base, bit in outputs:
        widths[("output", base)] = max(widths.get(("output", base), 0), bit + 1)
    body = []
    for net, (base, bit, inverted) in inputs.items():
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}\\{base} [{bit}];")
    for (base, bit), net in outputs.items():
        body.append(f"  assign \\{base} [{bit}] = {wire(net)};")
    for name in sorted(cells):
        master, pins = instances[name]
        connections = []
        for pin, nets in pins.items():
            if len(nets) != 1:
                fail(f"{name}: pin {pin} of a cell in the cut has {len(nets)} nets")
            connections.append(f".{pin}({wire(nets[0])})")
        body.append(f"  {master} \\{name} ({', '.join(connections)});")
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {direction} [{width - 1}:0] \\{base} "
                            for (direction, base), width in sorted(widths.items())))
    lines.append(");")
    lines += [f"  wire {name};" for name in names.values()] + body + ["endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    library = read_liberty(args.libs)
    targets = set(args.registers)
    sides = {}
    for side, path in (("gold", args.gold), ("gate", args.gate)):
        sides[side] = cut(path, library, targets)
        instances, cells, inputs, outputs = sides[side]
        print(f"cone_equiv: {side}: {len(cells)} cells, {len(inputs)} cut inputs, {len(outputs)} register bits")
    if set(sides["gold"][3]) != set(sides["gate"][3]):
        fail("the two netlists' register bits differ: "
             f"{sorted(set(sides['gold'][3]) ^ set(sides['gate'][3]))[:6]}")
    all_inputs = set()
    for instances, cells, inputs, outputs in sides.values():
        all_inputs |= {(base, bit) for base, bit, inverted in inputs.values()}
    for side, (instances, cells, inputs, outputs) in sides.items():
        write_cut(out / f"{side}.v", side, instances, cells, inputs, outputs, all_inputs)

    # The cells' functions, the miter and its AIG
    used = sorted({sides[side][0][name][0] for side in sides for name in sides[side][1]})
    # Only the Liberty files of the cut's cells: a macro's has no functions
    lib_reads = " ".join(f"read_liberty -ignore_miss_func {path};"
                         for path in sorted({library[master]["path"] for master in used}))
    script = (f"{lib_reads} read_verilog {out / 'gold.v'} {out / 'gate.v'}; hierarchy -check; "
              f"miter -equiv -flatten gold gate miter; hierarchy -top miter; "
              f"flatten; opt_clean; select -assert-none t:$dff t:$_DFF_* t:$dlatch t:$_DLATCH_*; "
              f"techmap; opt -fast; aigmap; write_aiger -map {out / 'miter.map'} {out / 'miter.aig'}")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not build the miter (see {out / 'miter.log'}): "
             f"{(result.stdout + result.stderr).strip()[-300:]}")
    print(f"cone_equiv: miter of {len(used)} cell types written")

    # The miter's one output (trigger) is high where any pair differs.
    # print_status gives iprove's verdict: 1 proven, 0 a counterexample,
    # -1 undecided. ABC writes its reduced miter into the working folder.
    abc = "read_aiger miter.aig; strash; iprove -v; print_status"
    result = subprocess.run(["yosys-abc", "-c", abc], capture_output=True, text=True, cwd=out)
    (out / "iprove.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ABC stopped (see {out / 'iprove.log'})")
    status = re.findall(r"^Status = (-?\d+)", result.stdout, re.M)
    if status == ["1"]:
        print(f"cone_equiv: {len(sides['gold'][3])} register bits proven equal (ABC iprove)")
        print("CONE EQUIV PASS")
        return
    if status == ["0"]:
        fail(f"the next states differ (see {out / 'iprove.log'})")
    fail(f"undecided or unread verdict {status} (see {out / 'iprove.log'})")


if __name__ == "__main__":
    main()
