#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
SHIFT = re.compile(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$")

# Bits compared after the delay, so that a chance match of random bits is
# out of the question.
MIN_COMPARED = 200


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL")
    sys.exit(2)


def count_flops(path, module, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} has no module {module}")
    flops = 0
    for line in match.group(1).splitlines():
        found = INSTANCE.match(line)
        # Spare flops are tied and on no chain until an ECO uses one.
        if found and re.match(pattern, found.group(1)) and not found.group(2).lstrip("\\").startswith("spare_"):
            flops += 1
    return flops


def read_shifts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    shifts = []
    done = None
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        if line.startswith("SHIFT DONE"):
            done = int(line.split()[2])
            continue
        found = SHIFT.match(line)
        if not found or int(found.group(1)) != len(shifts):
            fail(f"unparsed line: {line}")
        scan_in, scan_out = found.group(2).lower(), found.group(3).lower()
        if len(scan_in) != len(scan_out):
            fail(f"unequal widths: {line}")
        shifts.append((scan_in, scan_out))
    if done is None or done != len(shifts) or not shifts:
        fail(f"{path}: the shift did not run to its end ({len(shifts)} cycles logged)")
    return shifts


def main():
    parser = argparse.ArgumentParser(description="scan chains of a shift simulation: flush, length and inversion")
    parser.add_argument("log", help="the simulator's log of the shift")
    parser.add_argument("--netlist", action="append", required=True, metavar="MODULE=NETLIST[*COPIES]",
                        help="a level's netlist, counted once or COPIES times")
    parser.add_argument("--flop-cells", default=r"^SDF", help="regular expression of the scan flop cells")
    args = parser.parse_args()

    flops = 0
    for entry in args.netlist:
        module, _, rest = entry.partition("=")
        path, _, copies = rest.partition("*")
        if not path:
            fail(f"--netlist {entry} is not MODULE=NETLIST[*COPIES]")
        count = count_flops(path, module, args.flop_cells)
        if count == 0:
            fail(f"{path}: no scan flops in {module}")
        flops += count * int(copies or 1)
    print(f"FIGURE scan_flops {flops}")

    shifts = read_shifts(args.log)
    cycles = len(shifts)
    width = len(shifts[0][0])
    failed = False

    # CHAINS
    # Bit i of scan_in goes through chain i to bit i of scan_out. Bit numbers
    # are printed most significant first.
    total = 0
    for chain in range(width):
        column = width - 1 - chain
        sent = "".join(line[0][column] for line in shifts)
        seen = "".join(line[1][column] for line in shifts)
        flipped = sent.translate(str.maketrans("01", "10"))
        found = None
        for delay in range(1, cycles - MIN_COMPARED + 1):
            tail = seen[delay:]
            if tail == sent[:cycles - delay]:
                found = (delay, False)
                break
            if tail == flipped[:cycles - delay]:
                found = (delay, True)
                break
        if found is None:
            unknown = seen[-MIN_COMPARED:].count("x") + seen[-MIN_COMPARED:].count("z")
            print(f"scan_shift: chain {chain} does not flush within {cycles - MIN_COMPARED} cycles"
                  f" ({unknown} unknown bits among the last {MIN_COMPARED})")
            failed = True
            continue
        delay, inverted = found
        total += delay
        print(f"FIGURE scan_chain_{chain}_length {delay}")
        print(f"FIGURE scan_chain_{chain}_inverted {int(inverted)}")
        if inverted != bool(delay % 2):
            print(f"scan_shift: chain {chain} of {delay} flops is {'' if inverted else 'not '}inverted,"
                  f" one inversion a flop gives {'odd' if delay % 2 else 'even'}")
            failed = True

    # Every flop lies on exactly one chain.
    print(f"FIGURE scan_chained_flops {total}")
    if not failed and total != flops:
        print(f"scan_shift: the chains hold {total} flops, the netlists {flops}")
        failed = True

    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
