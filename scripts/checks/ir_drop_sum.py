#!/usr/bin/env python3
"""Static IR drop of the bank and the top added per rail, against the specification's 3%."""

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL ir_drop_sum: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"FAIL ir_drop_sum: {path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            sys.exit(f"FAIL ir_drop_sum: cannot parse '{item.get('text')}' of {item['name']} in {path}")
        found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        sys.exit(f"FAIL ir_drop_sum: {path} gives no drop for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_drop_sum.py BANK_REPORT TOP_REPORT")
    bank = drops(sys.argv[1])
    top = drops(sys.argv[2])

    print(f"{'rail':6} {'bank %':>8} {'top %':>8} {'sum %':>8}")
    worst = None
    for rail in RAILS:
        total = bank[rail] + top[rail]
        print(f"{rail:6} {bank[rail]:8.3f} {top[rail]:8.3f} {total:8.3f}")
        if worst is None or total > worst[1]:
            worst = (rail, total)

    rail, total = worst
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_drop_sum: {total:.3f}% on {rail}, bank plus top (limit {LIMIT_PCT}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
