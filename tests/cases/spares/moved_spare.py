#!/usr/bin/env python3
# Moves spare_07_buf1 ten sites east, still FIXED.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()


def move(found):
    return f"{found.group(1)}{int(found.group(2)) + 540}{found.group(3)}"


text, moved = re.subn(r"(- spare_07_buf1 \S+ \+ FIXED \( )(\d+)( \d+ \))", move, text)
if moved != 1:
    sys.exit(f"{source}: spare_07_buf1 is not fixed")

with open(target, "w") as handle:
    handle.write(text)
