#!/usr/bin/env python3
"""Netlist change of the ECO, by endpoint: the fan-in cones of the changed registers, copied from the
reference netlist, and the read terms of the changed read data bits. Writes a Tcl file of lists that
flow/eco/1_edit.tcl applies to the base's database.

cones.py --reference REF.v --base BASE.v --change flow/eco/change.toml --out CHANGE.tcl --report CONES.txt
"""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACROS = re.compile(r"^(meq_part|fakeram)")


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path} has no module {module}")
    text = body.group(0)
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = plain(net)
        cells[plain(name)] = (master, connections)
    return inputs, cells


def matches(name, pattern):
    """Only * is a wildcard, so that bus indices match as written."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def net_name(prefix, net):
    """New nets take the prefix, and brackets become underscores, so that no new net reads as a bus bit."""
    return prefix + net.replace("[", "_").replace("]", "_")


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    change = tomllib.loads(Path(args.change).read_text())
    top = change["top"]
    prefix = change["prefix"]
    inputs, cells = read_netlist(args.reference, top)
    _, base_cells = read_netlist(args.base, top)
    base_registers = {name for name, (master, _) in base_cells.items() if REGISTER.match(master)}

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers in the reference")
                driver[net] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if REGISTER.match(master)}
    changed = set()
    for pattern in change["registers"]:
        found = {name for name in registers if matches(name, pattern)}
        if not found:
            fail(f"no reference register matches {pattern}")
        changed |= found
    new_flops = sorted(name for name in changed if name not in base_registers)
    reconnected = sorted(name for name in changed if name in base_registers)

    # fan-in cones, from each changed register's inputs back to registers, ports and macro pins
    copied = set()
    leaves = Counter()

    def reference(net):
        if net in driver:
            name, pin = driver[net]
            master = cells[name][0]
            if REGISTER.match(master):
                if name in base_registers:
                    leaves["base register"] += 1
                    return f"reg:{name}/{pin}"
                if name not in changed:
                    fail(f"cone reaches register {name}, which the base lacks and the change does not list")
                return f"new:{net_name(prefix, net)}"
            if MACROS.match(master):
                leaves["macro pin"] += 1
                return f"reg:{name}/{pin}"
            stack.append(name)
            return f"new:{net_name(prefix, net)}"
        if net in inputs:
            leaves["input port"] += 1
            return f"port:{net}"
        fail(f"net {net} has no driver in the reference")

    stack = []
    flop_lines = []
    endpoint_lines = []
    read = change["read"]
    read_lines = []
    for bit in read.get("copied_bits", []):
        port = f"{read['port']}[{bit}]"
        read_lines.append(f"{tcl_word(port)} {tcl_word(reference(port))}")
    for name in new_flops:
        master, pins = cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            connections += [pin, reference(net) if pin not in OUTPUT_PINS else f"new:{net_name(prefix, net)}"]
        flop_lines.append(f"{tcl_word(name)} {master} {{{' '.join(tcl_word(item) for item in connections)}}}")
    for name in reconnected:
        master, pins = cells[name]
        endpoint_lines.append(f"{tcl_word(name)} D {tcl_word(reference(pins['D']))}")

    cell_lines = []
    while stack:
        name = stack.pop()
        if name in copied:
            continue
        copied.add(name)
        master, pins = cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, f"new:{net_name(prefix, net)}" if pin in OUTPUT_PINS else reference(net)]
        cell_lines.append(f"{tcl_word(prefix + name)} {master} {{{' '.join(tcl_word(item) for item in connections)}}}")
    cell_lines.sort()

    # read terms: each changed bit of the read data gets its field ORed in ahead of its output buffer
    def register_named(pattern):
        found = sorted(name for name in registers if matches(name, pattern))
        if len(found) != 1:
            fail(f"{len(found)} reference registers match {pattern}")
        return found[0]

    index_qn = [f"reg:{register_named(read['index'] + f'[{bit}]$*')}/QN" for bit in range(5)]
    phase_qn = f"reg:{register_named(read['phase'] + '$*')}/QN"
    wanted = read["index_value"]
    ones = [bit for bit in range(5) if wanted >> bit & 1]
    zeros = [bit for bit in range(5) if not wanted >> bit & 1]
    if len(ones) != 2 or len(zeros) != 3:
        fail("the read decode is written for an index with two bits set")
    term = f"{prefix}read"
    gates = [
        (f"{term}_zeros", "AND3x1_ASAP7_75t_R", ["A", index_qn[zeros[0]], "B", index_qn[zeros[1]], "C", index_qn[zeros[2]], "Y", f"new:{term}_zeros"]),
        (f"{term}_ones", "NOR3x1_ASAP7_75t_R", ["A", phase_qn, "B", index_qn[ones[0]], "C", index_qn[ones[1]], "Y", f"new:{term}_ones"]),
        (f"{term}_select_n", "NAND2x1_ASAP7_75t_R", ["A", f"new:{term}_zeros", "B", f"new:{term}_ones", "Y", f"new:{term}_select_n"]),
    ]
    id_change = read.get("id_bits", {})
    if id_change:
        # the old ID's bits, read at index 0
        gates += [
            (f"{term}_phase", "INVx1_ASAP7_75t_R", ["A", phase_qn, "Y", f"new:{term}_phase"]),
            (f"{term}_id_low", "AND3x1_ASAP7_75t_R", ["A", index_qn[ones[0]], "B", index_qn[ones[1]], "C", f"new:{term}_phase", "Y", f"new:{term}_id_low"]),
            (f"{term}_id", "AND2x2_ASAP7_75t_R", ["A", f"new:{term}_zeros", "B", f"new:{term}_id_low", "Y", f"new:{term}_id"]),
            (f"{term}_id_n", "INVx1_ASAP7_75t_R", ["A", f"new:{term}_id", "Y", f"new:{term}_id_n"]),
        ]
    for field in read["fields"]:
        for offset in range(field["width"]):
            bit = field["low"] + offset
            if bit in read.get("copied_bits", []):
                continue
            port = f"{read['port']}[{bit}]"
            flop = register_named(f"{field['register']}[{offset}]$*")
            if flop not in new_flops:
                fail(f"read field register {flop} is not new")
            gates.append((f"{term}_{bit}", "NOR2x1_ASAP7_75t_R",
                          ["A", f"new:{term}_select_n", "B", f"new:{net_name(prefix, cells[flop][1]['QN'])}", "Y", f"new:{term}_{bit}"]))
            old = f"outin:{port}"
            kind = id_change.get(str(bit))
            if kind == "clear":
                gates.append((f"{term}_{bit}_kept", "AND2x2_ASAP7_75t_R", ["A", old, "B", f"new:{term}_id_n", "Y", f"new:{term}_{bit}_kept"]))
                gates.append((f"{term}_{bit}_or", "OR2x2_ASAP7_75t_R", ["A", f"new:{term}_{bit}_kept", "B", f"new:{term}_{bit}", "Y", f"new:{term}_{bit}_or"]))
            elif kind == "set":
                gates.append((f"{term}_{bit}_or", "OR3x1_ASAP7_75t_R", ["A", old, "B", f"new:{term}_{bit}", "C", f"new:{term}_id", "Y", f"new:{term}_{bit}_or"]))
            elif kind is None:
                gates.append((f"{term}_{bit}_or", "OR2x2_ASAP7_75t_R", ["A", old, "B", f"new:{term}_{bit}", "Y", f"new:{term}_{bit}_or"]))
            else:
                fail(f"ID bit change {kind!r} is neither set nor clear")
            read_lines.append(f"{tcl_word(port)} {tcl_word('new:' + term + '_' + str(bit) + '_or')}")
    # cells and nets share the netlist's name space
    for name, master, connections in gates:
        cell_lines.append(f"{tcl_word(name + '_gate')} {master} {{{' '.join(tcl_word(item) for item in connections)}}}")

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/eco/cones.py from {args.reference}; read by flow/eco/1_edit.tcl\n")
        out.write("set eco_flops {\n" + "".join(f"    {{{line}}}\n" for line in flop_lines) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"    {{{line}}}\n" for line in cell_lines) + "}\n")
        out.write("set eco_endpoints {\n" + "".join(f"    {{{line}}}\n" for line in endpoint_lines) + "}\n")
        out.write("set eco_read_bits {\n" + "".join(f"    {{{line}}}\n" for line in read_lines) + "}\n")

    # the base cells of the replaced cones, which bound what the sweep may remove; the cones of the
    # read data bits with a term ORed in stay
    base_driver = {}
    for name, (master, pins) in base_cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                base_driver[net] = name
    base_cone = set()
    nets = [base_cells[name][1]["D"] for name in reconnected]
    nets += [base_cells[base_driver[f"{read['port']}[{bit}]"]][1]["A"] for bit in read.get("copied_bits", [])]
    while nets:
        net = nets.pop()
        name = base_driver.get(net)
        if name is None or name in base_cone:
            continue
        master, pins = base_cells[name]
        if REGISTER.match(master) or MACROS.match(master):
            continue
        base_cone.add(name)
        nets += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]

    masters = Counter(cells[name][0] for name in copied)
    with open(args.report, "w") as report:
        report.write(f"reference {args.reference}\n")
        report.write(f"new registers {len(new_flops)}\n")
        report.write(f"reconnected registers {len(reconnected)}: {' '.join(reconnected)}\n")
        report.write(f"copied cone cells {len(copied)}\n")
        report.write(f"read path cells {len(gates)}\n")
        report.write(f"base cells in the replaced cones {len(base_cone)}\n")
        report.write(f"cone leaves: {', '.join(f'{kind} {count}' for kind, count in sorted(leaves.items()))}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
    print(f"cones: {len(new_flops)} new registers, {len(reconnected)} reconnected, {len(copied)} cone cells, {len(gates)} read path cells")


if __name__ == "__main__":
    main()
