#!/usr/bin/env python3
import argparse
import json
import sys

SHARES = {"dpc_site": 0.5, "dpc_top": 1.5}
TOTAL = 2.0


def drop_of(path, level):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise SystemExit(f"IR SHARE FAIL: {level}: cannot read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise SystemExit(f"IR SHARE FAIL: {level}: {path} gives no ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--site", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    drops = {"dpc_site": drop_of(args.site, "dpc_site"), "dpc_top": drop_of(args.top, "dpc_top")}
    failures = []
    for level, share in SHARES.items():
        print(f"{level:10s} {drops[level]:.3f}% of {share:.1f}%")
        if drops[level] > share:
            failures.append(f"{level} drops {drops[level]:.3f}%, over its share of {share:.1f}%")
    total = sum(drops.values())
    print(f"{'together':10s} {total:.3f}% of {TOTAL:.1f}%")
    if total > TOTAL:
        failures.append(f"the levels together drop {total:.3f}%, over {TOTAL:.1f}%")

    if failures:
        for failure in failures:
            print(f"IR SHARE FAIL: {failure}")
        sys.exit(1)
    print("IR SHARE PASS")


if __name__ == "__main__":
    main()
