#!/usr/bin/env python3
# Moves the first design register to the die's lower left corner, far from
# every island.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

corner = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
components = text.index("\nCOMPONENTS ")
placed_register = re.compile(r"^    - (?!spare_)(\S+) (SDF|DFF)\S* \+ PLACED \( (-?\d+) (-?\d+) \)", re.M)
register = placed_register.search(text, components)
if not corner or not register:
    sys.exit(f"{source}: no die area or no placed register")
text = (text[:register.start(3)] + f"{corner.group(1)} {corner.group(2)}" + text[register.end(4):])
print(f"moved {register.group(1)} to ({corner.group(1)} {corner.group(2)})")

with open(target, "w") as handle:
    handle.write(text)
