#!/usr/bin/env python3
import json
import os
import sys

TOTAL = 2.5
SHARES = {"top": 2.2, "partition": 0.3}


def drop(level, path):
    if not os.path.isfile(path):
        print(f"ir_split: FAIL not run: missing {level} report {path}")
        sys.exit(1)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"ir_split: FAIL not run: {level} report {path} cannot be read ({error})")
        sys.exit(1)
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        print(f"ir_split: FAIL not run: {level} report {path} has no figure ir_drop_pct")
        sys.exit(1)
    return float(value)


def main():
    if len(sys.argv) != 3:
        print("ir_split: FAIL not run: give the top's and the partition's report.json")
        sys.exit(1)
    drops = {"top": drop("top", sys.argv[1]), "partition": drop("partition", sys.argv[2])}
    failed = 0
    for level, share in SHARES.items():
        print(f"ir_split: {level} {drops[level]:.3f}% (limit {share}%)")
        failed += drops[level] > share
    total = sum(drops.values())
    print(f"ir_split: top and partition {total:.3f}% (limit {TOTAL}%)")
    failed += total > TOTAL
    if failed:
        print("ir_split: FAIL")
        sys.exit(1)
    print("ir_split: PASS")


if __name__ == "__main__":
    main()
