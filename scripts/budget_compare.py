#!/usr/bin/env python3
"""Compare what the top takes at the slice's pins with the slice's budgets.

Reads the worst figure of each port group from the flat budget logs (lines
'FIGURE slice_budget_ps_GROUP_DIR_worst_MODE_CORNER max X min Y', written by
slice_budget.tcl) and the slice's port budgets from its sign-off
configuration ([[timing.port]], input_ns or output_ns as [min, max]). A group
passes when its latest flat figure over every corner is within the budget's
maximum and its earliest is within the budget's minimum, in each mode.

Exit 0 when every group of every mode is within its budget, 1 when one is
not, 2 when a log, a figure or a budget is missing or cannot be read.
"""

import argparse
import re
import sys
import tomllib

# The first port name of each group, as the slice's configuration lists it.
GROUPS = {
    ("dsp", "in"): "dsp_valid",
    ("fil", "in"): "fil_valid",
    ("cfg_req", "in"): "cfg_req_*",
    ("cfg_rsp", "out"): "cfg_rsp_*",
    ("res", "out"): "res_*",
    ("status", "out"): "dsp_credit",
    ("reset", "in"): "rst_n",
    ("scan", "in"): "scan_en",
    ("scan", "out"): "scan_out*",
}

FIGURE = re.compile(
    r"^FIGURE slice_budget_ps_(\w+?)_(in|out)_worst_(func|shift)_(ss|ff|tt) "
    r"max (-?[0-9.]+) min (-?[0-9.]+)$")


def refuse(message):
    print(f"budget_compare: {message}")
    print("FAIL")
    sys.exit(2)


def budgets(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        refuse(f"{path}: {error}")
    found = {}
    for entry in config.get("timing", {}).get("port", []):
        for (group, way), first in GROUPS.items():
            if first not in entry.get("name", []):
                continue
            key = "input_ns" if way == "in" else "output_ns"
            if key not in entry:
                refuse(f"{path}: the entry of {first} has no {key}")
            for mode in entry.get("modes", []):
                if (group, way, mode) in found:
                    refuse(f"{path}: {first} has two budgets in {mode}")
                low, high = entry[key]
                found[(group, way, mode)] = (low * 1000.0, high * 1000.0)
    return found


def flat_figures(paths):
    worst = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            refuse(f"{path}: {error}")
        if "PASS" not in lines:
            refuse(f"{path}: the flat budget run did not end with PASS")
        for line in lines:
            if "_worst_" not in line or not line.startswith("FIGURE slice_budget_ps_"):
                continue
            match = FIGURE.match(line)
            if not match:
                refuse(f"{path}: unparsed line: {line}")
            group, way, mode, corner, high, low = match.groups()
            key = (group, way, mode)
            if (group, way) not in GROUPS:
                refuse(f"{path}: unknown port group {group} {way}")
            late, early, _ = worst.get(key, (float("-inf"), float("inf"), []))
            corners = worst.get(key, (0, 0, []))[2] + [corner]
            worst[key] = (max(late, float(high)), min(early, float(low)), corners)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--corners", default="ss,ff", help="corners every group must have")
    parser.add_argument("logs", nargs="+", help="flat budget logs")
    args = parser.parse_args()

    limits = budgets(args.config)
    worst = flat_figures(args.logs)
    wanted = set(args.corners.split(","))
    failed = False
    for (group, way, mode), (low, high) in sorted(limits.items()):
        if (group, way, mode) not in worst:
            refuse(f"no flat figure for {group} {way} in {mode}")
        late, early, corners = worst[(group, way, mode)]
        if not wanted <= set(corners):
            refuse(f"{group} {way} in {mode} has figures at {sorted(set(corners))} only")
        over = late > high
        under = early < low
        failed |= over or under
        print(f"FIGURE budget_margin_ps_{group}_{way}_{mode} max {high - late:.1f} min {early - low:.1f}"
              f"{'  OVER BUDGET' if over or under else ''}")
        if over:
            print(f"budget_compare: {group} {way}put in {mode} arrives at {late:.1f} ps, past its budget of {high:.1f} ps")
        if under:
            print(f"budget_compare: {group} {way}put in {mode} comes at {early:.1f} ps, before its minimum of {low:.1f} ps")
    for key in worst:
        if key not in limits:
            refuse(f"flat figure for {key[0]} {key[1]} in {key[2]} has no budget")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
