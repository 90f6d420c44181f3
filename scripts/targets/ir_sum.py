#!/usr/bin/env python3
"""Static IR drop of each rail summed over the levels, from sign-off's reports."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5
DROP = re.compile(r"^([0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?) % \(at most ([0-9.]+)\)")
RAN = {"pass", "fail", "open"}


class Unreadable(Exception):
    pass


def rail_drops(path, expected_name):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path} can't be read: {error}")

    name = report.get("name")
    if name != expected_name:
        raise Unreadable(f"{path} is the report of {name!r}, not {expected_name}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path} has no ir check")
    if check.get("status") not in RAN:
        raise Unreadable(f"the ir check of {name} did not run (status {check.get('status')!r})")

    drops = {}
    for item in check.get("items", []):
        item_name = item.get("name", "")
        if not item_name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: item {item_name} reads {item.get('text')!r}, which has no drop in %")
        drops[item_name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"the ir check of {name} in {path} lists no rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of rsv_top")
    parser.add_argument("--partition", action="append", nargs=2, metavar=("MODULE", "REPORT"), required=True,
                        help="a partition's module and report.json, once for each master")
    args = parser.parse_args()

    # The partition drop counts on top of the drop at its pins. The top's
    # worst point stands in for that, which errs high when the top's worst
    # point lies outside the partitions.
    try:
        top = rail_drops(args.top, "rsv_top")
        partitions = {module: rail_drops(path, module) for module, path in args.partition}
    except Unreadable as error:
        print(f"ir_sum: {error} FAIL")
        return 1

    failed = False
    print(f"{'rail':6} {'top (%)':>8} {'partition (%)':>14} {'worst in':10} {'sum (%)':>8} {'limit (%)':>9}")
    for rail in sorted(top):
        missing = [module for module, drops in partitions.items() if rail not in drops]
        if missing:
            print(f"ir_sum: rail {rail} of the top has no figure in {', '.join(missing)} FAIL")
            failed = True
            continue
        module = max(partitions, key=lambda module: partitions[module][rail])
        total = top[rail] + partitions[module][rail]
        print(f"{rail:6} {top[rail]:8.3f} {partitions[module][rail]:14.3f} {module:10} {total:8.3f} {LIMIT_PCT:9.2f}")
        if total > LIMIT_PCT:
            print(f"ir_sum: {rail} drops {total:.3f}% over the levels, over {LIMIT_PCT}% FAIL")
            failed = True
    for module, drops in partitions.items():
        for rail in sorted(set(drops) - set(top)):
            print(f"ir_sum: rail {rail} of {module} has no figure at the top FAIL")
            failed = True

    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
