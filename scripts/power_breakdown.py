"""Power of a level by the sign-off run's groups, by unit and, at the top, by the four parts
that the macro group adds up: the partitions at their own run's figure, the SRAMs' Liberty
power, the fixed adders of the limits and the top's own cells."""
import argparse
import collections
import csv
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ["clock", "sequential", "combinational", "macro"]
TOLERANCE_MW = 0.05


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def figures_of(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "leakage_power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def instances_of(path):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        fail(f"{path} is empty or has unknown columns")
    return rows


def unit_of(name, cell):
    name = name.lstrip("\\")
    if cell.startswith("ICG") and not name.startswith("spare_"):
        match = re.match(r"(u_[A-Za-z_]+\d*)", name)
        return f"{match.group(1)} gates" if match else "clock gates"
    if re.match(r"(clkbuf|clock_|sram_clock|output_clock|cts_)", name):
        return "clock tree"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        match = re.match(r"(u_[A-Za-z_]+\d*|out\[\d+\]\.u_sample)", name)
        if not match:
            return "registers of the level's own module"
        unit = re.sub(r"\[\d+\]", "[*]", match.group(1))
        return f"{unit} registers"
    return "logic cells (no unit name)"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--name", required=True)
    parser.add_argument("--partition", help="the partition's own run (report.json), for a top")
    parser.add_argument("--limits", help="the limits file with [power] macro_mw, for a top")
    parser.add_argument("--units", type=int, default=12, help="units listed; the rest are summed")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    figures = figures_of(run / "report.json")
    rows = instances_of(run / "power" / "instances.tsv")
    total = figures["power_mw"]
    groups = sum(figures[f"{group}_power_mw"] for group in GROUPS)
    if abs(groups - total) > TOLERANCE_MW:
        fail(f"the groups add up to {groups:.3f} mW, the total is {total:.3f} mW")

    out = [f"{args.name}: {total:.2f} mW"]
    group_rows = [[group, f"{figures[f'{group}_power_mw']:.2f}"] for group in GROUPS]
    group_rows.append(["leakage (within the groups)", f"{figures['leakage_power_mw']:.2f}"])
    out.append(table(f"{args.name} by group", ["group", "mW"], group_rows))

    cells = collections.Counter()
    counts = collections.Counter()
    macros = collections.Counter()
    for row in rows:
        power = float(row["total_w"]) * 1e3
        if row["cell"].startswith("fake") or row["cell"] == "ffe_half":
            macros[row["cell"]] += 1
            cells["sram views"] += power if row["cell"].startswith("fake") else 0.0
            continue
        unit = unit_of(row["instance"], row["cell"])
        cells[unit] += power
        counts[unit] += 1
    own = total - figures["macro_power_mw"]
    listed = sum(value for unit, value in cells.items() if unit != "sram views")
    if abs(listed - own) > TOLERANCE_MW:
        fail(f"the instance table's cells add up to {listed:.3f} mW, the level's own cells to {own:.3f} mW")

    ranked = sorted(((value, unit) for unit, value in cells.items() if unit != "sram views"), reverse=True)
    unit_rows = [[unit, counts[unit], f"{value:.3f}"] for value, unit in ranked[:args.units]]
    rest = ranked[args.units:]
    if rest:
        unit_rows.append([f"{len(rest)} further units", sum(counts[unit] for _, unit in rest),
                          f"{sum(value for value, _ in rest):.3f}"])
    unit_rows.append(["all own cells", sum(counts.values()), f"{own:.3f}"])
    out.append(table(f"{args.name} own cells by unit", ["unit", "cells", "mW"], unit_rows))

    if args.partition:
        partition = figures_of(args.partition)["power_mw"]
        limits = tomllib.loads(pathlib.Path(args.limits).read_text()) if args.limits else {}
        adders = limits.get("power", {}).get("macro_mw", {})
        missing = [cell for cell in macros if cell.startswith("fake") and cell not in adders]
        if missing:
            fail(f"no macro_mw for {', '.join(missing)}")
        parts = [
            [f"{macros['ffe_half']} partitions at {partition:.2f} mW", f"{macros['ffe_half'] * partition:.2f}"],
            [f"{sum(n for cell, n in macros.items() if cell.startswith('fake'))} SRAMs by their views",
             f"{cells['sram views']:.2f}"],
            ["fixed adders (macro_mw)", f"{sum(n * adders.get(cell, 0.0) for cell, n in macros.items()):.2f}"],
            ["top's own cells", f"{own:.2f}"],
        ]
        added = sum(float(part[1]) for part in parts)
        parts.append(["sum of the parts", f"{added:.2f}"])
        out.append(table(f"{args.name} by part", ["part", "mW"], parts))
        # A run of the power check alone counts no partition, so its total lacks them.
        macros_alone = float(parts[1][1]) + float(parts[2][1])
        if abs(figures["macro_power_mw"] - macros_alone) <= TOLERANCE_MW:
            total += float(parts[0][1])
            out.append(f"The run counted no partition in its macro group ({figures['macro_power_mw']:.2f} mW, "
                       f"the SRAMs alone), so its total with the partitions' own figures is {total:.2f} mW.\n")
        if abs(added - total) > 2 * TOLERANCE_MW:
            print("\n".join(out))
            fail(f"the four parts add up to {added:.3f} mW, the total is {total:.3f} mW")

    print("\n".join(out))
    print(f"power_breakdown: {args.name} PASS")


if __name__ == "__main__":
    main()
