#!/usr/bin/env python3
"""Scan flush: chain lengths traced in the placed DEF, against a shift simulation of the final netlist.

scan_flush.py trace --def PLACED.def [--block-def PART_PLACED.def] [--used-spares LIST] --out CHAINS.txt
scan_flush.py judge --chains CHAINS.txt --log SHIFT.log --netlist NAME
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from used_spares import UsedSparesError, check_against, read_used_spares


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_def(path):
    if not Path(path).is_file():
        fail(f"scan_flush: no DEF {path}")
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets_section:
        fail(f"scan_flush: {path} has no COMPONENTS or NETS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[name.replace("\\", "")] = master
    loads = defaultdict(list)
    net_of = {}
    for entry in nets_section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            inst, pin = inst.replace("\\", ""), pin.replace("\\", "")
            loads[net].append((inst, pin))
            net_of[(inst, pin)] = net
    return components, loads, net_of


# Cells that pass a chain on unchanged, with the output pin and whether they invert
PASSING = [(re.compile(r"^(BUF|HB\dx)"), "Y", False), (re.compile(r"^(INV|CKINV)"), "Y", True)]


def next_stops(design, net, used):
    """Scan inputs, block pins and chain ports reached from net through buffers and inverters."""
    components, loads, net_of = design
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            master = components.get(inst, "")
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None, inverted))
            elif inst.startswith("spare_") and inst not in used:
                # Spare cells sit on no chain: their inputs are tied off until a metal-only
                # change takes them. Those that it has taken are traced as any other cell.
                continue
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, master, inverted))
            elif pin.startswith("scan_in") and not master.startswith(("SDFH", "BUF", "INV", "CKINV", "HB")):
                found.append(("block", inst, (master, pin), inverted))
            else:
                for pattern, output, inverts in PASSING:
                    if pattern.match(master) and pin == "A" and (inst, output) in net_of:
                        frontier.append((net_of[(inst, output)], inverted ^ inverts))
    return found


def trace(design, block_chains, start, used=frozenset()):
    components, loads, net_of = design
    net = net_of.get(("PIN", start))
    if net is None:
        fail(f"scan_flush: no net on port {start}")
    flops = 0
    inversions = 0
    taken = []
    while True:
        stops = next_stops(design, net, used)
        if len(stops) != 1:
            fail(f"scan_flush: chain from {start} forks or stops after {flops} flops ({len(stops)} next stops)")
        kind, name, detail, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            return name, flops, inversions, taken
        if kind == "flop":
            flops += 1
            if name in used:
                taken.append(name)
            net = net_of.get((name, "QN"))
        else:
            master, pin = detail
            index = re.search(r"\[(\d+)\]", pin).group(1)
            if master not in block_chains or index not in block_chains[master]:
                fail(f"scan_flush: {start} enters {name} ({master}) at {pin}, a block with no traced chains")
            block_flops, block_inversions = block_chains[master][index]
            flops += block_flops
            inversions += block_inversions
            net = net_of.get((name, f"scan_out[{index}]"))
        if net is None:
            fail(f"scan_flush: chain from {start} ends on an unconnected output after {flops} flops")


def scan_inputs(design):
    ports = {pin for (inst, pin) in design[2] if inst == "PIN" and pin.startswith("scan_in")}
    return sorted(ports, key=lambda port: int(re.search(r"\d+", port).group()))


def command_trace(arguments):
    block_chains = {}
    if arguments.block_def:
        block = read_def(arguments.block_def)
        chains = {}
        for port in scan_inputs(block):
            end, flops, inversions, _ = trace(block, {}, port)
            chains[re.search(r"\[(\d+)\]", port).group(1)] = (flops, inversions)
        block_chains[arguments.block_name] = chains
    design = read_def(arguments.def_file)

    # The list names spares of the top alone; the partition's spares, which carry the same
    # names, stay skipped.
    used = {}
    if arguments.used_spares:
        try:
            used = read_used_spares(arguments.used_spares)
            check_against(used, design[0], arguments.used_spares)
        except UsedSparesError as fault:
            fail(f"scan_flush: {fault}")

    ports = scan_inputs(design)
    if not ports:
        fail(f"scan_flush: {arguments.def_file} has no scan_in ports")
    lines = []
    taken = []
    for port in ports:
        end, flops, inversions, chain_taken = trace(design, block_chains, port, used)
        taken += chain_taken
        if end != port.replace("scan_in", "scan_out"):
            fail(f"scan_flush: the chain from {port} ends on {end}")
        if flops == 0:
            fail(f"scan_flush: the chain from {port} holds no flop")
        lines.append(f"{port} {flops} {inversions}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"scan_flush: {len(lines)} chains in {arguments.def_file}, of "
          + ", ".join(line.split()[1] for line in lines) + " flops")
    if used:
        used_flops = sum(1 for master, _, _ in used.values() if master.startswith("SDFH"))
        print(f"scan_flush: {len(taken)} of the {used_flops} used spare flops of {arguments.used_spares} "
              f"are in the chains" + (f" ({', '.join(sorted(taken))})" if taken else ""))


def command_judge(arguments):
    chains = []
    for line in Path(arguments.chains).read_text().splitlines():
        match = re.fullmatch(r"scan_in\[(\d+)\] (\d+) (\d+)", line)
        if not match:
            fail(f"scan_flush: unreadable chain line: {line}")
        chains.append(tuple(int(v) for v in match.groups()))
    if not Path(arguments.log).is_file():
        fail(f"scan_flush: no simulation log {arguments.log}")
    inputs, outputs, ended = [], [], False
    for line in Path(arguments.log).read_text().splitlines():
        if line == "SHIFT END":
            ended = True
        elif line.startswith("SHIFT "):
            match = re.fullmatch(r"SHIFT (\d+) ([01]+) ([01xz]+)", line)
            if not match or int(match.group(1)) != len(inputs):
                fail(f"scan_flush: unreadable line in {arguments.log}: {line}")
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
    if not ended:
        fail(f"scan_flush: the shift run in {arguments.log} did not finish")
    width = max(index for index, _, _ in chains) + 1
    if any(len(bits) != width for bits in inputs + outputs):
        fail(f"scan_flush: the run shows chains of another width than {width}")

    # SDFH has only QN, so each flop inverts, as does each inverter on the way.
    wrong = 0
    checked = 0
    misses = []
    for index, flops, inversions in chains:
        invert = (flops + inversions) % 2
        bits = [(inputs[cycle - flops + 1][index], outputs[cycle][index]) for cycle in range(flops - 1, len(outputs))]
        if len(bits) < 64:
            fail(f"scan_flush: the run is too short for chain {index} of {flops} flops")
        bad = sum(1 for given, seen in bits if seen not in "01" or int(given) ^ invert != int(seen))
        checked += len(bits)
        wrong += bad
        if bad:
            measured = measure(inputs, outputs, index)
            misses.append(f"chain {index}: {bad} wrong bits, {flops} flops placed, "
                          + (f"{measured} shifted" if measured else "no length fits"))
    lengths = " ".join(str(flops) for _, flops, _ in chains)
    summary = (f"scan flush {arguments.netlist}: {len(chains)} chains of {lengths} flops, "
               f"{wrong} wrong of {checked} bits")
    if wrong:
        print(f"FAIL  {summary}; " + "; ".join(misses))
        sys.exit(1)
    print(f"PASS  {summary}")


def measure(inputs, outputs, index):
    """The delay at which the chain's output repeats its input, either way round, if any."""
    for flops in range(1, len(outputs) - 64):
        for invert in (0, 1):
            if all(outputs[c][index] in "01" and int(inputs[c - flops + 1][index]) ^ invert == int(outputs[c][index])
                   for c in range(flops - 1, len(outputs))):
                return flops
    return None


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trace_parser = commands.add_parser("trace")
trace_parser.add_argument("--def", dest="def_file", required=True)
trace_parser.add_argument("--block-def")
trace_parser.add_argument("--block-name", default="meq_part")
trace_parser.add_argument("--used-spares")
trace_parser.add_argument("--out", required=True)
judge_parser = commands.add_parser("judge")
judge_parser.add_argument("--chains", required=True)
judge_parser.add_argument("--log", required=True)
judge_parser.add_argument("--netlist", required=True)
arguments = parser.parse_args()
{"trace": command_trace, "judge": command_judge}[arguments.command](arguments)
