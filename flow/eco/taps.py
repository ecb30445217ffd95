#!/usr/bin/env python3
"""Base nets that the change taps, checked against their functions in the routed netlist.

The table in the change file's header gives each tapped net and its function in the RTL's terms. The
routed netlist is evaluated on random register states (flow/eco/netlist.py), and each net must equal
its function on every pattern. With --find, the nets equal to a function, or to its complement, are
listed instead, which is how the table was filled.

    taps.py --netlist 5_2_route.v --change flow/eco/change.toml
    taps.py --netlist 5_2_route.v --find "write_phase & data_index == 4"
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist  # noqa: E402

REGISTER = "u_regs."
# STATUS at data index 2, read back through the read path: bit 0 CORE_RESET, bit 5 QUEUE_FULL
STATUS_BITS = {"core_reset_seen": 0, "queue_full": 5}


def fail(message):
    print(f"FAIL  eco taps: {message}")
    sys.exit(1)


class Functions:
    def __init__(self, netlist, width=1024, seed=11):
        self.netlist = netlist
        netlist.free = {}
        netlist.start(width, seed=seed)
        self.mask = netlist.mask
        self.status = {}

    def register(self, name):
        """A register's value: the complement of its flop's QN."""
        return ~self.netlist.value(self.netlist.flop_output(REGISTER + name)) & self.mask

    def status_bit(self, name):
        """The function that STATUS reads at a bit, as the read path gives it."""
        if name not in self.status:
            netlist = self.netlist
            netlist.fix(netlist.flop_output(REGISTER + "read_phase"), 0)
            for bit in range(5):
                netlist.fix(netlist.flop_output(f"{REGISTER}data_index[{bit}]"), 0 if (2 >> bit) & 1 else 1)
            self.status[name] = netlist.value(f"ahb_hrdata[{STATUS_BITS[name]}]")
            netlist.fixed = {}
            netlist.values = {}
        return self.status[name]

    def evaluate(self, text):
        """A function in the RTL's terms: registers, ports, data_index comparisons, ! & | and brackets."""
        index = [self.register(f"data_index[{bit}]") for bit in range(5)]
        terms = []
        expression = ""
        for token in re.finditer(r"data_index(?:\[(\d):(\d)\])?\s*(==|!=)\s*(\d+)|([A-Za-z_]\w*(?:\[\d+\])?)|([!&|()])|(\S)", text):
            compare, high, low, operator, value, name, symbol, other = (token.group(0), token.group(1), token.group(2),
                                                                        token.group(3), token.group(4), token.group(5),
                                                                        token.group(6), token.group(7))
            if other:
                raise SystemExit(f"taps: cannot read {text!r}")
            if operator:
                low, high = (0, 4) if high is None else (int(low), int(high))
                term = self.mask
                for bit in range(low, high + 1):
                    term &= index[bit] if (int(value) >> (bit - low)) & 1 else ~index[bit] & self.mask
                terms.append(term if operator == "==" else ~term & self.mask)
            elif name:
                if name in STATUS_BITS:
                    terms.append(self.status_bit(name))
                elif name in self.netlist.ports:
                    terms.append(self.netlist.value(name))
                else:
                    terms.append(self.register(name))
            else:
                expression += {"!": " ~", "&": " & ", "|": " | ", "(": "(", ")": ")"}[symbol]
                continue
            expression += f"t[{len(terms) - 1}]"
        return eval(expression, {}, {"t": terms}) & self.mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change")
    parser.add_argument("--find")
    parser.add_argument("--widest", type=int, default=20, help="most free nets that a tapped net may depend on")
    parser.add_argument("--draws", type=int, default=4, help="random draws of the nets that a tapped net does not read")
    arguments = parser.parse_args()
    if not Path(arguments.netlist).is_file():
        fail(f"no netlist {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    functions = Functions(netlist)

    if arguments.find:
        target = functions.evaluate(arguments.find)
        for net in sorted(netlist.driver):
            if netlist.is_free(net):
                continue
            value = netlist.value(net)
            if value == target:
                print(f"{net} = {arguments.find}")
            elif value == ~target & functions.mask:
                print(f"{net} = !({arguments.find})")
        return

    text = Path(arguments.change).read_text()
    table = re.findall(r"^#\s+(\S+)\s{2,}(.+?)(?:\s{2,}(\S+)\s{2,}(.+?))?\s*$", text[:text.index("\nnear")], re.M)
    entries = []
    for first, first_function, second, second_function in table:
        for net, function in ((first, first_function), (second, second_function)):
            if net and not net.startswith(("A", "The", "a")) and re.fullmatch(r"[\w\[\]]+", net) and function:
                entries.append((net, function.strip()))
    change = tomllib.loads(text)
    used = {signal.split(":", 1)[1] for gate in change["gate"] for pin, signal in gate.items()
            if re.fullmatch(r"[A-Z]\d?", pin) and signal.startswith("base:")}
    listed = {net for net, _ in entries}
    if used - listed:
        fail(f"{', '.join(sorted(used - listed))} tapped but not in the table of {arguments.change}")
    # Each net is evaluated on every state of the free nets that it depends on, the others drawn at
    # random, a few times over.
    faults = []
    widest = 0
    for net, function in entries:
        if net not in netlist.driver and net not in netlist.ports:
            faults.append(f"{net} is not in the netlist")
            continue
        if function.startswith("read data bit") or function.startswith("next state"):
            continue
        support = sorted(netlist.cone_inputs(net))
        if len(support) > arguments.widest:
            faults.append(f"{net} depends on {len(support)} nets, more than {arguments.widest} that can be enumerated")
            continue
        widest = max(widest, len(support))
        for draw in range(arguments.draws):
            functions = Functions(netlist, width=max(64, 1 << len(support)), seed=draw + 1)
            states = functions.mask.bit_length()
            for bit, free in enumerate(support):
                block = 1 << (bit + 1)
                repeat = ((1 << states) - 1) // ((1 << block) - 1)
                netlist.free[free] = (((1 << (1 << bit)) - 1) << (1 << bit)) * repeat
            netlist.values = {}
            if netlist.value(net) != functions.evaluate(function):
                faults.append(f"{net} is not {function}")
                break
    if faults:
        fail("; ".join(faults))
    checked = [net for net, function in entries if not function.startswith(("read data bit", "next state"))]
    print(f"PASS  eco taps: {len(checked)} tapped nets equal their functions on every state of the nets that they depend on "
          f"(up to {widest}), {arguments.draws} draws of the rest; {len(entries) - len(checked)} more are the read path and "
          f"next state that equiv covers")


if __name__ == "__main__":
    main()
