#!/usr/bin/env python3
# ---------------------------------------------------------------
# ramp_netlist_eco.py  The ECO applied to revision A's netlist
# ---------------------------------------------------------------
# Makes the changes that ramp_eco.tcl makes, on revision A's synthesised
# netlist instead of its layout, and writes the cones of the changed
# registers as ramp_cut.tcl does. ramp_equiv.py then proves the method
# before any layout exists: revision A's compare with its step-threshold
# pins on the ramp point, and the mapped ECO logic.
#
# ramp_netlist_eco.py NETLIST CONES CUT [PATCHED]
#
# With PATCHED, it also writes the whole of revision A's netlist with the
# ECO made in it: revision B's synthesised netlist, from which its layout
# is made (the layout ECO makes the same changes on revision A's final
# database). Cells whose connections change are written again, with their
# other connections as NETLIST spells them; the ECO's cells and RAMP_MIN's
# flops (on core_clk, as the RTL clocks them) are added before endmodule,
# and their new nets are declared with the netlist's wires.
import re
import sys

netlist_path, cones_path, out_path = sys.argv[1:4]
patched_path = sys.argv[4] if len(sys.argv) > 4 else None

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def plain(name):
    return name.strip().lstrip("\\").strip()


# ---------------------------------------------------------------
# Revision A's netlist
# ---------------------------------------------------------------
netlist_text = open(netlist_path).read()
cells = {}
spans = {}
spelled = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\);", netlist_text, re.M):
    kind, name, body = match.groups()
    if kind in ("module", "wire", "input", "output", "assign", "reg"):
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        pins[pin] = plain(net)
        # an escaped name ends at white space, which its spelling keeps
        spelled.setdefault(plain(net), net.strip() + (" " if net.strip().startswith("\\") else ""))
    cells[plain(name)] = [kind, pins]
    spans[plain(name)] = (match.start(), match.end())
original = {cell: dict(pins) for cell, (kind, pins) in cells.items()}


def sequential(cell):
    return re.match(r"(DFF|SDF)", cells[cell][0]) is not None


drivers = {}
loads = {}


def index():
    drivers.clear()
    loads.clear()
    for cell, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads.setdefault(net, []).append((cell, pin))


index()
registers = {}
for cell in cells:
    match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", cell)
    if match and sequential(cell):
        registers[match.group(1)] = cell


def qn(register):
    return cells[registers[register]][1]["QN"]


def d_net(register):
    return cells[registers[register]][1]["D"]


# ---------------------------------------------------------------
# RAMP_MIN and the nets at the edge of the new logic
# ---------------------------------------------------------------
for bit in range(8):
    name = f"u_csr.u_core.ramp_min[{bit}]$_SDFFE_PP{(0x60 >> bit) & 1}P_"
    cells[name] = ["SDFHx1_ASAP7_75t_L", {"D": f"ramp_min_d_{bit}", "QN": f"ramp_min_qn_{bit}"}]
    registers[f"u_csr.u_core.ramp_min[{bit}]"] = name

inputs = {"reset_q_n": qn("u_csr.u_core.reset_q"), "command_write_n": qn("u_csr.u_core.command_write")}
for bit in range(8):
    inputs[f"ramp_min_n[{bit}]"] = qn(f"u_csr.u_core.ramp_min[{bit}]")
    inputs[f"command_wdata_n[{bit}]"] = qn(f"u_csr.u_core.lfsr_seed[{bit}]")
    inputs[f"result_rdata_d_a[{bit}]"] = d_net(f"u_csr.u_core.result_rdata[{bit}]")
    inputs[f"sojourn_random_n[{bit + 8}]"] = qn(f"u_mark.sojourn_random[{bit + 8}]")
for bit in range(10):
    inputs[f"command_address_n[{bit}]"] = qn(f"u_csr.u_core.command_address[{bit}]")
for bit in range(3):
    inputs[f"state_n[{bit}]"] = qn(f"u_csr.u_core.state[{bit}]")
cut_nets = {inputs[f"result_rdata_d_a[{bit}]"]: ("u_csr.u_core.result_rdata.d_a", bit) for bit in range(8)}

outputs = {}
for bit in range(8):
    outputs[f"ramp_min_d[{bit}]"] = [(registers[f"u_csr.u_core.ramp_min[{bit}]"], "D")]
    outputs[f"result_rdata_d[{bit}]"] = [(registers[f"u_csr.u_core.result_rdata[{bit}]"], "D")]

# ---------------------------------------------------------------
# Compare pins of the decision registers
# ---------------------------------------------------------------
decisions = ["u_mark.decision_action[0]", "u_mark.decision_action[1]", "u_mark.mark_event", "u_mark.drop_event"]
cone = set()
pending = [d_net(register) for register in decisions]
while pending:
    net = pending.pop()
    cell = drivers.get(net)
    if cell is None or sequential(cell) or cell in cone:
        continue
    cone.add(cell)
    pending += [net for pin, net in cells[cell][1].items() if pin not in OUTPUT_PINS]

compare_pins = 0
for bit in range(16):
    nets = [qn(f"u_csr.u_core.step_thresh[{bit}]")]
    for net in nets:
        for cell, pin in loads.get(net, []):
            if cells[cell][0].startswith(("BUF", "HB")):
                nets.append(cells[cell][1]["Y"])
            elif cell in cone:
                outputs.setdefault(f"ramp_point_n[{bit}]", []).append((cell, pin))
                compare_pins += 1

# A compare gate that also drives logic outside the cone directly (the
# register read-back shares the threshold's inverters with the compare)
# is split, as ramp_eco.tcl splits it in the layout: a copy of it, on the
# same inputs, takes the outside loads, and the original is left to the
# cone. Without the split the read-back of result_rdata[7] changed with
# the ramp point (sign-off's equiv on the first patched netlist, against
# run 19's revision B layout).
target_cells = {registers[register] for register in decisions}
rewired = sorted({cell for port, pins in outputs.items() if port.startswith("ramp_point_n") for cell, pin in pins})


def output_net(cell):
    return next(net for pin, net in cells[cell][1].items() if pin in OUTPUT_PINS)


# Logic that reaches no register, macro or output port is dead: synthesis
# keeps it for a kept wire (u_mark.step_greater, step_equal), and the
# layout has removed it, so it neither splits a gate nor stops the ECO.
output_ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", netlist_text, re.M))


def live(cell):
    pending, seen_cells = [cell], set()
    while pending:
        cell = pending.pop()
        if cell in seen_cells:
            continue
        seen_cells.add(cell)
        if sequential(cell) or not re.search(r"_ASAP7_75t_(L|R|SL)$", cells[cell][0]):
            return True
        for pin, net in cells[cell][1].items():
            if pin not in OUTPUT_PINS:
                continue
            if re.sub(r"\[\d+\]$", "", net) in output_ports:
                return True
            pending += [load for load, load_pin in loads.get(net, [])]
    return False


splits = 0
for cell in rewired:
    outside = [(load, pin) for load, pin in loads.get(output_net(cell), [])
               if load not in target_cells and load not in cone and live(load)]
    if not outside:
        continue
    copy, kept = f"ramp_eco_keep_{splits}", f"ramp_eco_keep_net_{splits}"
    print(f"ramp_netlist_eco: {cell} split, {len(outside)} loads outside the cone moved to {copy}")
    cells[copy] = [cells[cell][0], {pin: (kept if pin in OUTPUT_PINS else net)
                                    for pin, net in cells[cell][1].items()}]
    for load, pin in outside:
        cells[load][1][pin] = kept
    splits += 1

# A compare gate that still feeds logic outside the cone, through other
# gates, would change that logic as well
pending = list(rewired)
seen = set()
while pending:
    cell = pending.pop()
    if cell in seen:
        continue
    seen.add(cell)
    for load, pin in loads.get(output_net(cell), []):
        if load in target_cells or cells[load][1].get(pin) != output_net(cell):
            continue
        if load not in cone and live(load):
            sys.exit(f"ramp_netlist_eco: compare gate {cell} reaches {load} outside the decision cone")
        pending.append(load)

# ---------------------------------------------------------------
# ECO logic
# ---------------------------------------------------------------
cones_text = open(cones_path).read()
aliases = {}
for lhs, rhs in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", cones_text):
    sources = [plain(part) for part in rhs.strip("{} \n").split(",")]
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", lhs)
    if match:
        for offset, source in enumerate(sources):
            aliases[f"{match.group(1)}[{int(match.group(2)) - offset}]"] = source
    else:
        aliases[plain(lhs)] = sources[0]


def eco_net(name):
    name = aliases.get(plain(name), plain(name))
    return inputs.get(name, "ramp_eco_" + name)


for master, name, body in re.findall(r"\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);", cones_text):
    pins = {pin: eco_net(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells["ramp_eco" + name.strip("\\_ ")] = [master, pins]
for port, pins in outputs.items():
    for cell, pin in pins:
        cells[cell][1][pin] = eco_net(port)
index()

# ---------------------------------------------------------------
# Cones of the changed registers, as ramp_cut.tcl writes them
# ---------------------------------------------------------------
def register_bit(register):
    match = re.match(r"^(.*)\[(\d+)\]$", register)
    return (match.group(1), int(match.group(2))) if match else (register, 0)


targets = decisions + [f"u_csr.u_core.result_rdata[{bit}]" for bit in range(8)] \
    + [f"u_csr.u_core.ramp_min[{bit}]" for bit in range(8)]
cut_inputs = {}
cut_outputs = {}
cut_cells = set()
pending = []
for register in targets:
    base, bit = register_bit(register)
    cut_outputs[(base + ".d", bit)] = d_net(register)
    pending.append(d_net(register))
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in cut_nets:
        cut_inputs[net] = (*cut_nets[net], False)
        continue
    cell = drivers[net]
    if sequential(cell):
        base, bit = register_bit(re.match(r"^(.*)\$_[A-Z0-9_]+_$", cell).group(1))
        cut_inputs[net] = (base + ".q", bit, cells[cell][1].get("QN") == net)
        continue
    cut_cells.add(cell)
    pending += [net for pin, net in cells[cell][1].items() if pin not in OUTPUT_PINS]

widths = {}
for base, bit, inverted in cut_inputs.values():
    widths[("input", base)] = max(widths.get(("input", base), 0), bit + 1)
for base, bit in cut_outputs:
    widths[("output", base)] = max(widths.get(("output", base), 0), bit + 1)

names = {}


def wire(net):
    return names.setdefault(net, f"n{len(names)}")


lines = ["module ramp_cut ("]
lines.append(",\n".join(f"  {direction} [{width - 1}:0] \\{base} " for (direction, base), width in widths.items()))
lines.append(");")
instances = []
for number, cell in enumerate(sorted(cut_cells)):
    kind, pins = cells[cell]
    instances.append(f"  {kind} c{number} (" + ", ".join(f".{pin}({wire(net)})" for pin, net in pins.items()) + ");")
assigns = [f"  assign {wire(net)} = {'~' if inverted else ''}\\{base} [{bit}];"
           for net, (base, bit, inverted) in cut_inputs.items()]
assigns += [f"  assign \\{base} [{bit}] = {wire(net)};" for (base, bit), net in cut_outputs.items()]
lines += [f"  wire {name};" for name in names.values()] + assigns + instances + ["endmodule"]
open(out_path, "w").write("\n".join(lines) + "\n")
print(f"ramp_netlist_eco: {len(cone)} cells in the decision cone, {compare_pins} compare pins, {splits} split, "
      f"{len(cut_cells)} cells and {len(cut_inputs)} inputs in the cut")

# ---------------------------------------------------------------
# The whole netlist with the ECO made in it
# ---------------------------------------------------------------
if patched_path:
    new_nets = {}

    def spell_net(net):
        if net in spelled:
            return spelled[net]
        return new_nets.setdefault(net, re.sub(r"[^A-Za-z0-9_]", "_", net))

    def spell_cell(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "

    def instance(kind, name, pins):
        connections = ",\n".join(f"    .{pin}({spell_net(net)})" for pin, net in pins.items())
        return f"  {kind} {spell_cell(name)} (\n{connections}\n  );"

    added = [cell for cell in cells if cell not in original]
    changed = [cell for cell in original if cells[cell][1] != original[cell]]
    for cell in added:
        if sequential(cell):
            # RAMP_MIN's flops: the cut's stand-in master becomes the flop
            # that synthesis maps the RTL's registers to, on core_clk
            cells[cell] = ["DFFHQNx1_ASAP7_75t_L", {"CLK": "core_clk", **cells[cell][1]}]
    edits = sorted((spans[cell][0], spans[cell][1], instance(cells[cell][0], cell, cells[cell][1]).lstrip())
                   for cell in changed)
    text = []
    at = 0
    for start, end, replacement in edits:
        start += len(netlist_text[start:end]) - len(netlist_text[start:end].lstrip())
        text.append(netlist_text[at:start])
        text.append(replacement)
        at = end
    text.append(netlist_text[at:])
    patched = "".join(text)
    additions = "\n".join(instance(cells[cell][0], cell, cells[cell][1]) for cell in added)
    module_end = patched.rindex("endmodule")
    patched = patched[:module_end] + additions + "\n" + patched[module_end:]
    clash = set(new_nets.values()) & set(spelled.values())
    if clash:
        sys.exit(f"ramp_netlist_eco: new nets clash with the netlist's: {sorted(clash)[:5]}")
    first_wire = patched.index("\n  wire ") + 1
    patched = patched[:first_wire] + "".join(f"  wire {net};\n" for net in sorted(new_nets.values())) \
        + patched[first_wire:]
    open(patched_path, "w").write(patched)
    print(f"ramp_netlist_eco: {len(added)} cells added and {len(changed)} reconnected in the patched netlist, "
          f"{len(new_nets)} new nets")
