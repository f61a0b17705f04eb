#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    print(f"ir_sum: {message}")
    print("FAIL")
    sys.exit(2)


def level_drop(path, name):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")

    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')!r}, not {name!r}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        fail(f"{path}: the ir check did not run")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check ended as {check.get('status')!r}")
    # A figure of the report is an object whose value is the number.
    drop = check.get("figures", {}).get("ir_drop_pct")
    if isinstance(drop, dict):
        drop = drop.get("value")
    if not isinstance(drop, (int, float)) or isinstance(drop, bool):
        fail(f"{path}: no ir_drop_pct figure")
    return float(drop)


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the levels added together")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT",
                        help="a level's sign-off name and its report.json")
    parser.add_argument("--max-pct", type=float, default=3.0)
    args = parser.parse_args()

    # The worst rail of each level is added, which bounds every rail's sum.
    total = 0.0
    for level in args.level:
        name, _, path = level.partition("=")
        if not path:
            fail(f"--level {level} is not NAME=REPORT")
        drop = level_drop(path, name)
        print(f"FIGURE ir_drop_pct_{name} {drop:.3f}")
        total += drop
    print(f"FIGURE ir_drop_pct_levels {total:.3f}")

    failed = total > args.max_pct
    if failed:
        print(f"ir_sum: {total:.3f}% over {args.max_pct}%")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
