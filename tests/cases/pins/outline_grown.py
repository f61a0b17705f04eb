import re
import sys
from decimal import Decimal

# One placement pitch wider, so the right edge moves off the power pins.
text = sys.stdin.read()
size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
if not size:
    sys.exit("outline_grown: no SIZE line")
width = Decimal(size.group(1)) + Decimal("0.054")
sys.stdout.write(text[:size.start()] + f"  SIZE {width} BY {size.group(2)} ;" + text[size.end():])
