#!/usr/bin/env python3
# Takes input B of spare_20_nand0 off its island's tie net.
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

if text.count("( spare_20_nand0 B )") != 1:
    sys.exit(f"{source}: spare_20_nand0/B is not on one net")
text = text.replace("( spare_20_nand0 B ) ", "").replace(" ( spare_20_nand0 B )", "")

with open(target, "w") as handle:
    handle.write(text)
