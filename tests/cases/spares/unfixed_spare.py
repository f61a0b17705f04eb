#!/usr/bin/env python3
# Leaves spare_09_xor2 in its place but PLACED, so that a later legalization
# could move it.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

text, changed = re.subn(r"(- spare_09_xor2 \S+ \+ )FIXED", r"\1PLACED", text)
if changed != 1:
    sys.exit(f"{source}: spare_09_xor2 is not fixed")

with open(target, "w") as handle:
    handle.write(text)
