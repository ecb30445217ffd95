#!/usr/bin/env python3
"""Control outputs after reset from an unknown start: reset_check.py LOG NAME"""

import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


log, name = sys.argv[1], sys.argv[2]
if not Path(log).is_file():
    fail(f"reset {name}: no simulation log {log}")
cycles = 0
unknown = {}
ended = False
for line in Path(log).read_text().splitlines():
    if line == "RESET END":
        ended = True
    elif line.startswith("RESET "):
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit():
            fail(f"reset {name}: unreadable line in {log}: {line}")
        for field in fields[2:]:
            match = re.fullmatch(r"(\w+)=([01xzXZ]+)", field)
            if not match:
                fail(f"reset {name}: unreadable field in {log}: {field}")
            if re.search(r"[xzXZ]", match.group(2)):
                unknown.setdefault(match.group(1), []).append(int(fields[1]))
        cycles += 1
if not ended or cycles == 0:
    fail(f"reset {name}: the run in {log} did not finish")
if unknown:
    listed = ", ".join(f"{signal} (cycles {min(seen)} to {max(seen)})" for signal, seen in sorted(unknown.items()))
    fail(f"reset {name}: unknown after reset: {listed}")
print(f"PASS  reset {name}: every control output known in all {cycles} cycles after reset")
