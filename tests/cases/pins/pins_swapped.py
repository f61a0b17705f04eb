import re
import sys

# Swap the ports of two neighbours on the same edge, leaving every other line.
first, second = "cfg_req_field[0]", "cfg_req_field[1]"
text = sys.stdin.read()


def port(name):
    found = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"pins_swapped: no pin {name}")
    body = re.search(r"^    PORT\n.*?^    END\n", found.group(1), re.M | re.S)
    return found.start(1) + body.start(), found.start(1) + body.end()


(a_start, a_end), (b_start, b_end) = sorted((port(first), port(second)))
sys.stdout.write(text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:])
