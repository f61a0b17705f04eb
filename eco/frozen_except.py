#!/usr/bin/env python3
"""Write the ECO's [frozen] exceptions from the routing stage's change report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CHANGE REPORT
sections = {}
current = None
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    sys.exit(f"frozen_except: {error}")
for line in lines:
    heading = re.fullmatch(r"(added|resized|moved|removed) (\d+)", line)
    if heading:
        current = heading.group(1)
        sections[current] = (int(heading.group(2)), [])
    elif line.startswith("  ") and current:
        sections[current][1].append(line.strip().replace("\\", ""))
    elif line.strip():
        sys.exit(f"frozen_except: unread line in {args.report}: {line}")
for name in ("added", "resized", "moved", "removed"):
    if name not in sections:
        sys.exit(f"frozen_except: no '{name}' section in {args.report}")
    count, names = sections[name]
    if count != len(names):
        sys.exit(f"frozen_except: '{name}' says {count} cells and lists {len(names)}")

# EXCEPTIONS
# Placement counts start cells that moved or went; the clock tree counts
# registers that came or went. Registers keep synthesis's names, which end in
# the flop kind after a dollar sign.
registers = [name for name in sections["added"][1] if "$_" in name]
placement = sections["moved"][1] + sections["removed"][1]
names = sorted(set(placement + registers))

with open(args.out, "w") as out:
    out.write("# Written by eco/frozen_except.py from the ECO's change report; do not edit.\n")
    out.write("[frozen]\n")
    out.write("except = [\n")
    for name in names:
        out.write(f'  "{name}",\n')
    out.write("]\n")
print(f"frozen_except: {len(registers)} registers added, {len(sections['moved'][1])} moved, "
      f"{len(sections['removed'][1])} removed, {len(names)} exceptions")
