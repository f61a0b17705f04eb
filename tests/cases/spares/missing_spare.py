#!/usr/bin/env python3
# Takes spare_05_nand1 out of the slice, with its tie net connections, as a
# repair that removed it would.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

text, removed = re.subn(r"\n\s*- spare_05_nand1 [^;]*;", "", text)
if removed != 1:
    sys.exit(f"{source}: spare_05_nand1 not found")
text = re.sub(r" ?\( spare_05_nand1 \w+ \)", "", text)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.M)

with open(target, "w") as handle:
    handle.write(text)
