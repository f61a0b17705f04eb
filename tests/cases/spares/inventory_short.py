#!/usr/bin/env python3
# Drops spare_14_flop2 from the inventory, as if placement had not made it.
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

kept = [line for line in lines if not line.startswith("spare_14_flop2\t")]
if len(kept) != len(lines) - 1:
    sys.exit(f"{source}: spare_14_flop2 is not listed once")

with open(target, "w") as handle:
    handle.writelines(kept)
