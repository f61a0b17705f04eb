#!/usr/bin/env python3
# Joins the output of spare_12_inv0 to the first design net.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

nets = text.index("\nNETS ")
found = re.compile(r"^(    - (?!spare_)\S+) ", re.M).search(text, nets)
if not found:
    sys.exit(f"{source}: no design net")
text = text[:found.end(1)] + " ( spare_12_inv0 Y )" + text[found.end(1):]

with open(target, "w") as handle:
    handle.write(text)
