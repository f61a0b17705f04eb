#!/usr/bin/env python3
"""Idle power of two own-check runs, side by side by unit and by group."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="NAME=idle_power.log")
parser.add_argument("--after", required=True, help="NAME=idle_power.log")
parser.add_argument("--run", default="idle", help="the bench run whose rows are compared")
args = parser.parse_args()


def read(spec):
    name, _, path = spec.partition("=")
    if not path:
        sys.exit(f"idle_compare: give NAME=FILE, not {spec}")
    try:
        text = open(path).read()
    except OSError as error:
        print(f"idle_compare: {error}")
        sys.exit(2)
    rows = {}
    for line in text.splitlines():
        if not line.startswith("BREAKDOWN "):
            continue
        fields = line.split()
        if len(fields) != 5:
            print(f"idle_compare: unread line in {path}: {line}")
            sys.exit(2)
        _, run, unit, group, value = fields
        if run == args.run:
            rows[(unit, group)] = float(value)
    total = re.search(r"^FIGURE idle_cell_power_mw_\S+ (\S+)", text, re.M)
    if not rows or not total:
        print(f"idle_compare: {path} has no {args.run} breakdown or no idle figure")
        sys.exit(2)
    return name, rows, float(total.group(1))


before_name, before, before_total = read(args.before)
after_name, after, after_total = read(args.after)

# The figure leaves macros out, so the rows must add up to it without them.
for name, rows, total in ((before_name, before, before_total), (after_name, after, after_total)):
    cells = sum(value for (unit, group), value in rows.items() if group != "macro")
    if abs(cells - total) > 0.01 * total + 0.002:
        print(f"idle_compare: {name}'s rows add up to {cells:.3f} mW, not its figure of {total:.3f} mW")
        sys.exit(1)

print(f"{'unit':<20} {'group':<12} {before_name:>10} {after_name:>10} {'change':>10}  (mW, idle)")
for key in sorted(set(before) | set(after)):
    if key[1] == "macro":
        continue
    old = before.get(key, 0.0)
    new = after.get(key, 0.0)
    if old < 0.0005 and new < 0.0005:
        continue
    print(f"{key[0]:<20} {key[1]:<12} {old:>10.4f} {new:>10.4f} {new - old:>+10.4f}")
for title, index in (("unit", 0), ("group", 1)):
    totals = {}
    for rows, column in ((before, 0), (after, 1)):
        for key, value in rows.items():
            if key[1] != "macro":
                totals.setdefault(key[index], [0.0, 0.0])[column] += value
    for name, (old, new) in sorted(totals.items(), key=lambda item: -abs(item[1][1] - item[1][0])):
        if abs(new - old) >= 0.0005:
            print(f"CHANGE by {title} {name}: {old:.4f} to {new:.4f} mW ({new - old:+.4f})")
print(f"FIGURE idle_cell_power_mw {before_name} {before_total:.3f} {after_name} {after_total:.3f}")
