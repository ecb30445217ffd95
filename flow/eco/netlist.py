"""Gate-level netlist of the routed top with the cells' Liberty functions, for the metal-only ECO.

Nets are evaluated on many random patterns at once, one bit a pattern. Flop outputs, macro and
partition outputs, input ports and undriven nets are free; every other net follows from its
driver's function.
"""

import glob
import gzip
import os
import random
import re

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def read_library():
    """Output functions and input pins of every standard cell, from the slow Liberty files."""
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(f"{LIBRARY}/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not found:
                raise SystemExit(f"netlist: no {group} {vt} library in {LIBRARY}")
            files.append(found[0])
        files.append(f"{LIBRARY}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():group_end(body, pin.end())]
                outer = re.sub(r"\{[^{}]*\}", "", block)
                while re.search(r"\{[^{}]*\}", outer):
                    outer = re.sub(r"\{[^{}]*\}", "", outer)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", outer)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", outer)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


def group_end(text, start):
    """Index of the brace that closes the group opened just before start."""
    depth = 1
    for found in re.finditer(r"[{}]", text[start:]):
        depth += 1 if found.group() == "{" else -1
        if depth == 0:
            return start + found.start()
    raise SystemExit("netlist: unbalanced Liberty group")


def python_expression(function):
    """A Liberty function as a Python expression over pin names, for integers used as bit sets."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


class Netlist:
    def __init__(self, path, cells=None):
        self.cells = cells or read_library()
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.instances = {}
        self.ports = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                rest = statement.split(None, 1)[1]
                bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
                if bus:
                    high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = word
                else:
                    self.ports[rest.strip()] = word
                continue
            if word == "wire":
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"netlist: cannot read statement {statement[:120]!r}")
            master, name, connections = match.groups()
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                net = pin.group(2).strip()
                if net.startswith("\\"):
                    net = net[1:]
                if net and not net.startswith("{"):
                    pins[pin.group(1)] = net
            self.instances[name] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, (None, None))[0] if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.free = {}
        self.values = {}
        self.width = 0

    def is_free(self, net):
        if net not in self.driver:
            return True
        name, _ = self.driver[net]
        cell = self.cells.get(self.instances[name][0])
        return cell is None or cell["sequential"]

    def start(self, width=256, seed=1):
        """Draw a new random pattern set; fixed nets are kept as given."""
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.fixed = {}

    def fix(self, net, value):
        self.fixed[net] = self.mask if value else 0
        self.values = {}

    def value(self, net):
        """Bit set of the net over the patterns, evaluated through its cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.fixed:
                self.values[current] = self.fixed[current]
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if self.is_free(current):
                if current not in self.free:
                    self.free[current] = self.random.getrandbits(self.width)
                self.values[current] = self.free[current]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            missing = [pins[input_pin] for input_pin in self.inputs(master)
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                raise SystemExit(f"netlist: {master} has no function on {pin}")
            arguments = {input_pin: self.values[pins[input_pin]] for input_pin in self.inputs(master) if input_pin in pins}
            self.values[current] = eval(python_expression(function), {}, {"p": arguments}) & self.mask
            stack.pop()
        return self.values[net]

    def inputs(self, master):
        return [pin for pin, (direction, _) in self.cells[master]["pins"].items() if direction == "input"]

    def cone_inputs(self, net):
        """The free nets that a net depends on."""
        seen, stack, found = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_free(current):
                found.add(current)
                continue
            name, _ = self.driver[current]
            master, pins = self.instances[name]
            stack.extend(pins[pin] for pin in self.inputs(master) if pin in pins)
        return found

    def flop_output(self, register):
        """QN net of the flop whose instance name starts with the register's name and a '$'."""
        for name, (master, pins) in self.instances.items():
            if name.split("$")[0] == register and self.cells.get(master, {}).get("sequential"):
                return pins.get("QN") or pins.get("Q")
        raise SystemExit(f"netlist: no flop for {register}")
