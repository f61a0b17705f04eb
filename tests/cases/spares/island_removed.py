#!/usr/bin/env python3
# Takes island spare_31, its cells and its tie net, out of both the slice
# and its inventory, which leaves 31 islands.
import re
import sys

def_source, def_target, inventory_source, inventory_target = sys.argv[1:5]
with open(def_source) as handle:
    text = handle.read()

text, cells = re.subn(r"\n\s*- spare_31_\w+ \S+ \+[^;]*;", "", text)
text, nets = re.subn(r"\n\s*- spare_31_tielo \(.*?;(?=\n)", "", text, flags=re.S)
if cells != 16 or nets != 1:
    sys.exit(f"{def_source}: island spare_31 has {cells} cells and {nets} tie nets")
for section, removed in (("COMPONENTS", cells), ("NETS", nets)):
    count = int(re.search(rf"^{section} (\d+) ;", text, re.M).group(1))
    text = re.sub(rf"^{section} \d+ ;", f"{section} {count - removed} ;", text, count=1, flags=re.M)

with open(def_target, "w") as handle:
    handle.write(text)
with open(inventory_source) as handle:
    lines = [line for line in handle if not line.startswith("spare_31_")]
with open(inventory_target, "w") as handle:
    handle.writelines(lines)
