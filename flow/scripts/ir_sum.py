#!/usr/bin/env python3
"""Static IR drop of each rail summed over the levels of the hierarchy.

Reads the report.json that sign-off wrote for each level, takes the drop of each rail from the items
of its ir check (drop/RAIL, 'X % (at most Y), Z mV at ...'), and adds the levels' drops rail by
rail, since the top feeds each partition at the partition's supply pins. The specification's limit
is 3 % a rail in total. Every rail must be found at every level; a report without a passed ir check,
or an item that cannot be read, fails.
"""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV\b")


def level_drops(path):
    """Rail -> (percent, millivolts, level limit) from one level's report, or a reason it fails."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: cannot read the report ({error})"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path}: the report has no ir check"
    if check.get("status") != "pass":
        return None, f"{path}: the ir check did not pass ({check.get('status')})"
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            return None, f"{path}: cannot read item {name}: {item.get('text')!r}"
        drops[name[len("drop/"):]] = tuple(float(value) for value in (match.group(1), match.group(3), match.group(2)))
    if not drops:
        return None, f"{path}: the ir check has no drop item"
    return (report.get("name", path), drops), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="limit of the summed drop, percent")
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    args = parser.parse_args()

    levels = []
    for path in args.reports:
        level, error = level_drops(path)
        if error:
            print(f"FAIL ir sum: {error}")
            return 1
        levels.append(level)

    rails = sorted(set().union(*(drops for _, drops in levels)))
    failed = False
    print(f"{'rail':6} " + " ".join(f"{name:>24}" for name, _ in levels) + f" {'sum':>24} limit")
    for rail in rails:
        cells = []
        total_pct = total_mv = 0.0
        for name, drops in levels:
            if rail not in drops:
                print(f"FAIL ir sum: {rail} has no drop in {name}")
                return 1
            pct, mv, _ = drops[rail]
            total_pct += pct
            total_mv += mv
            cells.append(f"{pct:.4f} % ({mv:.3f} mV)")
        verdict = "met" if total_pct <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail:6} " + " ".join(f"{cell:>24}" for cell in cells)
              + f" {f'{total_pct:.4f} % ({total_mv:.3f} mV)':>24} {args.limit} % {verdict}")
    if failed:
        print(f"FAIL ir sum: a rail's summed drop is above {args.limit} %")
        return 1
    print(f"PASS ir sum: every rail within {args.limit} % over {len(levels)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
