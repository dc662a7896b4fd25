#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from each level's sign-off report."""

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def level_drops(path):
    with open(path) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path}: the ir check was not run")
    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check measured no rail ({ir.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", metavar="NAME=REPORT", help="report.json of each level")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in args.reports)
    try:
        drops = {name: level_drops(path) for name, path in levels.items()}
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_sum: {error}")
        return 2

    rails = sorted({rail for found in drops.values() for rail in found})
    print(f"{'rail':<8} " + " ".join(f"{name:>10}" for name in levels) + f" {'sum':>8}")
    failed = False
    for rail in rails:
        missing = [name for name in levels if rail not in drops[name]]
        if missing:
            print(f"{rail:<8} not measured in {', '.join(missing)}")
            failed = True
            continue
        total = sum(drops[name][rail] for name in levels)
        over = total > args.limit
        failed |= over
        print(f"{rail:<8} " + " ".join(f"{drops[name][rail]:>9.3f}%" for name in levels) + f" {total:>7.3f}%"
              + (f"  over {args.limit}%" if over else ""))
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}, limit {args.limit}% per rail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
