#!/usr/bin/env python3
# Sizes spare_11_inv1 down from INVx2 to INVx1, as a repair could.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

text, changed = re.subn(r"(- spare_11_inv1 )INVx2_ASAP7_75t_R ", r"\1INVx1_ASAP7_75t_R ", text)
if changed != 1:
    sys.exit(f"{source}: spare_11_inv1 is not an INVx2")

with open(target, "w") as handle:
    handle.write(text)
