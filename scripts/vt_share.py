#!/usr/bin/env python3
"""Share of SLVT cells in the final netlists, at each level and over the whole hierarchy."""

import argparse
import fnmatch
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)(?:\s*\[[^\]]*\])?\s*\(", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        found = re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise ValueError(f"{path}: no module")
        for name, body in found:
            statements = body.split(";")[1:]
            masters = []
            for statement in statements:
                statement = statement.strip()
                if not statement or statement.split()[0] in DECLARATIONS:
                    continue
                match = INSTANCE.match(statement)
                if not match:
                    raise ValueError(f"{path}: module {name}: cannot read '{statement[:60]}'")
                masters.append(match.group(1))
            # A partition can also appear as an empty stub in the top's netlist.
            if name not in modules or len(masters) > len(modules[name]):
                modules[name] = masters
    return modules


def count(module, modules, macros, stop, memo):
    if module in memo:
        return memo[module]
    cells = slvt = 0
    for master in modules[module]:
        vt = CELL.search(master)
        if vt and PHYSICAL.match(master):
            continue
        if vt:
            cells += 1
            slvt += vt.group(1) == "SL"
        elif master in modules and master not in stop:
            sub_cells, sub_slvt = count(master, modules, macros, stop, memo)
            cells += sub_cells
            slvt += sub_slvt
        elif master not in stop and not any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            raise ValueError(f"module {module}: {master} is neither a cell, a module nor a macro")
    memo[module] = (cells, slvt)
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the whole hierarchy")
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--macro", action="append", default=["fakeram*", "fakeregfile*"], metavar="PATTERN")
    parser.add_argument("--limit", type=float, default=28.0, help="percent")
    args = parser.parse_args()

    levels = dict(level.split("=", 1) for level in args.level)
    try:
        modules = read_modules(levels.values())
        missing = [name for name in [args.top, *levels] if name not in modules]
        if missing:
            raise ValueError(f"no module {', '.join(missing)} in the netlists")
        rows = []
        for name in levels:
            others = set(levels) - {name}
            rows.append((name, *count(name, modules, args.macro, others, {})))
        rows.append(("total", *count(args.top, modules, args.macro, set(), {})))
    except (OSError, ValueError) as error:
        print(f"vt_share: {error}")
        return 2

    print(f"{'level':<12} {'cells':>8} {'slvt':>8} {'share':>7}")
    failed = False
    for name, cells, slvt in rows:
        if cells == 0:
            print(f"{name:<12} no cells")
            failed = True
            continue
        share = 100.0 * slvt / cells
        over = share > args.limit
        failed |= over
        print(f"{name:<12} {cells:>8} {slvt:>8} {share:>6.2f}%{'  over ' + str(args.limit) + '%' if over else ''}")
    print(f"vt_share: {'FAIL' if failed else 'PASS'}, limit {args.limit}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
