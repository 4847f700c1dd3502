#!/usr/bin/env python3
"""Static IR drop shared between slc_slice and slc_top: each level's own drop
within its half of the 2% budget, and the two together within 2%."""

import argparse
import json
import sys

BUDGET_PCT = {"slc_slice": 1.0, "slc_top": 1.0}
TOTAL_PCT = 2.0


def drop_of(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: ir check has status {check.get('status')!r}")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path}: no ir_drop_pct figure")
    figure = figures["ir_drop_pct"]
    # A check's own figures come as {"value": ..., "recorded": ...}; the
    # report's summary gives the plain number.
    if isinstance(figure, dict):
        if "value" not in figure:
            raise ValueError(f"{path}: ir_drop_pct has no value")
        figure = figure["value"]
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/slc_slice/report.json")
    parser.add_argument("--top", default="build/signoff/slc_top/report.json")
    args = parser.parse_args()

    failed = False
    drops = {}
    for level, path in (("slc_slice", args.slice), ("slc_top", args.top)):
        try:
            drops[level] = drop_of(path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"ir_split: {level}: {error}")
            failed = True
            continue
        within = drops[level] <= BUDGET_PCT[level]
        failed |= not within
        print(f"ir_split: {level} {drops[level]:.3f}% of the supply, budget {BUDGET_PCT[level]:.1f}%"
              f" {'ok' if within else 'OVER'}")
    if len(drops) == 2:
        total = sum(drops.values())
        within = total <= TOTAL_PCT
        failed |= not within
        print(f"ir_split: both levels {total:.3f}%, limit {TOTAL_PCT:.1f}% {'ok' if within else 'OVER'}")
    print("IR SPLIT FAIL" if failed else "IR SPLIT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
