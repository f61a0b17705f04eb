#!/usr/bin/env python3
# Adds 400 unconnected BUFx24 cells (175 um2) to the slice, which takes the
# islands' share of the cell area under 2%.
import re
import sys

source, target = sys.argv[1:3]
added = 400
with open(source) as handle:
    text = handle.read()

count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + added} ;", text, count=1, flags=re.M)
cells = "".join(f"    - ballast_{index} BUFx24_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for index in range(added))
text = text.replace("END COMPONENTS\n", cells + "END COMPONENTS\n", 1)

with open(target, "w") as handle:
    handle.write(text)
