#!/usr/bin/env python3
"""Static IR drop of the bank and the top added per rail, against the specification's 3%."""

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def drops(path):
    """Drop per rail in percent, or the reason that there is none."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} has no ir check"
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            return None, f"cannot parse '{item.get('text')}' of {item['name']} in {path}"
        found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        return None, f"{path} gives no drop for {', '.join(missing)}"
    return found, ""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_drop_sum.py BANK_REPORT TOP_REPORT")
    bank, bank_problem = drops(sys.argv[1])
    top, top_problem = drops(sys.argv[2])
    for level, found in (("bank", bank), ("top", top)):
        if found:
            print(f"{level}: " + ", ".join(f"{rail} {found[rail]:.3f}%" for rail in RAILS))
    if bank_problem or top_problem:
        print(f"FAIL ir_drop_sum: {bank_problem or top_problem}")
        return 1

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
