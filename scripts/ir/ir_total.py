#!/usr/bin/env python3

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")

# the specification's static drop over both levels, in % of the supply
LIMIT_PCT = 3.0


def drops(path):
    """{rail: drop in %} from the items drop/RAIL of the report's ir check."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise LookupError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise LookupError(f"{path} has no ir check (verdict {report.get('verdict')}, early {report.get('early', False)})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise LookupError(f"{path}: {name} has no figure ({item.get('text')})")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        first = next(iter(check.get("items", [])), {})
        raise LookupError(f"{path}: the ir check ({check.get('status')}) gives no drop, "
                          f"{first.get('name', 'no item')}: {first.get('text', '')}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of dmap_channel")
    parser.add_argument("--top", required=True, help="report.json of dmap_top")
    args = parser.parse_args()

    levels = {}
    for level, path in (("partition", args.partition), ("top", args.top)):
        try:
            levels[level] = drops(path)
        except LookupError as error:
            print(f"FAIL ir: {error}")
    if len(levels) < 2:
        return 1

    failed = False
    for rail in RAILS:
        missing = [level for level, found in levels.items() if rail not in found]
        if missing:
            print(f"FAIL ir {rail}: no figure for the {' and the '.join(missing)}")
            failed = True
            continue
        partition, top = levels["partition"][rail], levels["top"][rail]
        total = partition + top
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir {rail}: partition {partition:.3f}% + top {top:.3f}% = {total:.3f}%, limit {LIMIT_PCT:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
