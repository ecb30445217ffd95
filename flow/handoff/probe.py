"""Figures of the hand-off probe (make handoff-probe), which traces the read-back's gap at the AHB
read data. Two commands:

  arcs   the early clock-to-output times that a Liberty model gives at 40 ps clock slew and no
         load (its own pin capacitance), against the netlist's earliest arrivals under the same
         conditions (flow/handoff/probe.tcl)
  ports  the worst port slacks of a Liberty model in its read-back against those of the netlist
         session, per side, as the read-back compares them (flow/handoff/judge.py)

Any line or table that it cannot read ends the run with an error."""
import argparse
import re
import sys
from pathlib import Path

from readback import WAIVED_PORTS

CLOCK_SLEW = 40.0


def fail(text):
    sys.exit(f"probe: {text}")


def block(text, start):
    """The text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ").strip()) if value]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block(text, match.end())
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(([^)]*)\)", body)}
        found[match.group(1)] = (variables, indices)
    return found


def early_arc(text, table_templates, port, edge):
    start = text.find(f'pin("{port}")')
    if start < 0:
        fail(f"no pin {port} in the model")
    pin = block(text, start)
    capacitance = re.search(r"^\s*capacitance\s*:\s*(\S+)\s*;", pin, re.M)
    if not capacitance:
        fail(f"{port}: no capacitance")
    groups = [block(pin, match.start()) for match in re.finditer(r"timing\s*\(\s*\)", pin)]
    early = [group for group in groups if "sdf_cond" in group]
    if len(early) != 1:
        fail(f"{port}: {len(early)} early timing groups (those with an sdf_cond), not one")
    table = re.search(rf"cell_{edge}\s*\(\s*(\w+)\s*\)\s*{{\s*values\s*\((.*?)\)\s*;", early[0], re.S)
    if not table or table.group(1) not in table_templates:
        fail(f"{port}: no cell_{edge} table with a known template")
    variables, indices = table_templates[table.group(1)]
    if variables.get("variable_1") != "input_net_transition" or variables.get("variable_2") != "total_output_net_capacitance":
        fail(f"{port}: template {table.group(1)} is not indexed by clock slew and load")
    if CLOCK_SLEW not in indices["index_1"]:
        fail(f"{port}: template {table.group(1)} has no {CLOCK_SLEW} ps slew index")
    if abs(indices["index_2"][0] - float(capacitance.group(1))) > 0.001:
        fail(f"{port}: the first load index of {table.group(1)} is not the pin capacitance")
    rows = re.findall(r'"([^"]*)"', table.group(2))
    return numbers(rows[indices["index_1"].index(CLOCK_SLEW)])[0]


def arcs(arguments):
    text = arguments.lib.read_text()
    table_templates = templates(text)
    print(f"{'port':16} {'edge':4} {'model':>8} {'netlist':>8} {'gap':>6}  start of the netlist's path  (ps)")
    largest = 0.0
    for number, line in enumerate(arguments.arrivals.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{arguments.arrivals}:{number}: unread line {line!r}")
        port, edge, arrival, start = fields[0], fields[1], float(fields[2]), fields[3]
        model = early_arc(text, table_templates, port, edge)
        largest = max(largest, abs(model - arrival))
        print(f"{port:16} {edge:4} {model:8.2f} {arrival:8.2f} {model - arrival:+6.2f}  {start}")
    print(f"{arguments.name}: largest gap {largest:.2f} ps")


def slacks(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: unread line {line!r}")
        found[(fields[0], fields[1])] = float(fields[2])
    if not found:
        fail(f"{path}: no port slacks")
    return found


def ports(arguments):
    session, model = slacks(arguments.session), slacks(arguments.model)
    if set(session) != set(model):
        fail(f"{len(set(session) ^ set(model))} port sides are timed in one of the two reads alone")
    for side in ("max", "min"):
        gaps = sorted(((model[key] - session[key], key[0]) for key in session if key[1] == side and key not in WAIVED_PORTS),
                      key=lambda item: -abs(item[0]))
        over = sum(abs(gap) > arguments.tolerance for gap, _ in gaps)
        print(f"{arguments.name} {side}: {len(gaps)} port sides, {over} over {arguments.tolerance:g} ps, "
              f"largest gap {gaps[0][0]:+.2f} ps ({gaps[0][1]})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
arcs_parser = commands.add_parser("arcs")
arcs_parser.add_argument("--name", required=True)
arcs_parser.add_argument("--lib", required=True, type=Path)
arcs_parser.add_argument("--arrivals", required=True, type=Path)
ports_parser = commands.add_parser("ports")
ports_parser.add_argument("--name", required=True)
ports_parser.add_argument("--session", required=True, type=Path)
ports_parser.add_argument("--model", required=True, type=Path)
ports_parser.add_argument("--tolerance", type=float, default=5.0)
arguments = parser.parse_args()
{"arcs": arcs, "ports": ports}[arguments.command](arguments)
