import re
import sys

# The busy pin of the DEF one pin pitch (144 database units) along its edge.
moved = False
inside = False
for line in sys.stdin:
    if line.startswith("    - busy "):
        inside = True
    if inside and not moved:
        placed = re.match(r"^(\s+\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$", line, re.S)
        if placed:
            line = f"{placed.group(1)}{int(placed.group(2)) + 144}{placed.group(3)}"
            moved = True
    sys.stdout.write(line)
if not moved:
    sys.exit("def_pin_moved: no placement of busy")
