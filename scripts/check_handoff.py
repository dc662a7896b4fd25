#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOP = "txffe"
PARTITION = "ffe_half"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
BUSES = 8
LANES = 4


def expected_views():
    views = []
    for design in (TOP, PARTITION):
        views += [(f"{design}.gds", "gds", design), (f"{design}.lef", "lef", design), (f"{design}.v", "netlist", design)]
        views += [(f"{design}_{corner}.lib", "liberty", design) for corner in CORNERS]
        views += [(f"{design}_{corner}.spef", "spef", design) for corner in CORNERS]
    views += [(f"{TOP}_{mode}.sdc", "sdc", TOP) for mode in MODES]
    views += [(f"{TOP}_pins.csv", "pins", TOP), (f"{TOP}_skew.txt", "skew", TOP)]
    return views


def head(path, size=1 << 16):
    with open(path, errors="replace") as stream:
        return stream.read(size)


def find_line(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as stream:
        return any(expression.search(line) for line in stream)


def check_gds(path, design):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return f"top cells {tops}, not {design}"
    top = layout.top_cells()[0]
    shapes = lambda cell: sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if design == PARTITION:
        return None if shapes(top) else "no shapes in the top cell"

    partition = layout.cell(PARTITION)
    if partition is None or not shapes(partition):
        return f"no layout of {PARTITION}"
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == PARTITION)
    if placed != BUSES:
        return f"{placed} instances of {PARTITION}"

    # the partition's layout as merged, against its own GDS
    own = db.Layout()
    own.read(str(path.with_name(f"{PARTITION}.gds")))
    if shapes(own.top_cells()[0]) != shapes(partition):
        return f"{PARTITION} differs from {PARTITION}.gds"
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_leaf() and not shapes(cell))
    print(f"handoff: {path.name} holds no layout for {', '.join(empty) or 'no cell'}")
    return None


def check_lef(path, design):
    text = path.read_text(errors="replace")
    for pattern in (rf"^MACRO {design}$", r"^\s+SIZE [\d.]+ BY [\d.]+ ;", r"^\s+PIN \S+", rf"^END {design}$"):
        if not re.search(pattern, text, re.M):
            return f"no line matching {pattern}"
    if design == TOP and not re.search(r"^\s+POLYGON ", text, re.M):
        return "no polygon obstruction"
    return None


def check_liberty(path, design):
    text = head(path, 1 << 20)
    if not re.search(r"^\s*library\s*\(\s*\"?\w+\"?\s*\)", text, re.M):
        return "no library group"
    if not find_line(path, rf"^\s*cell\s*\(\s*\"?{design}\"?\s*\)"):
        return f"no cell {design}"
    if not find_line(path, r"related_pin\s*:"):
        return "no timing arcs"
    return None


def check_netlist(path, design):
    if not find_line(path, rf"^module {design}\s*\("):
        return f"no module {design}"
    if not find_line(path, r"^endmodule"):
        return "no endmodule"
    return None


def check_spef(path, design):
    text = head(path)
    if not text.startswith("*SPEF"):
        return "no SPEF header"
    if f'*DESIGN "{design}"' not in text:
        return f"design is not {design}"
    if not find_line(path, r"^\*D_NET "):
        return "no nets"
    return None


def check_sdc(path, design):
    text = path.read_text(errors="replace")
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    generated = set(re.findall(r"^create_generated_clock -name (\S+)", text, re.M))
    missing = sorted({"core_clk", "cap_clk", "reg_clk"} - clocks) + sorted({f"fwd_clk{bus}" for bus in range(BUSES)} - generated)
    if missing:
        return f"no clock {', '.join(missing)}"
    if re.search(r"^\s*source\s|::env\(|\$env\(", text, re.M):
        return "reads a file or the environment"
    return None


def check_pins(path, design):
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0] != "edge,position,port,direction,layer,x_um,y_um":
        return "no header"
    ports = {line.split(",")[2] for line in lines[1:]}
    missing = [port for port in ["core_clk"] + [f"fwd_clk{bus}" for bus in range(BUSES)] if port not in ports]
    return f"no row for {', '.join(missing)}" if missing else None


def check_skew(path, design):
    text = path.read_text(errors="replace")
    for corner in ("SS", "FF"):
        if f"corner {corner}," not in text:
            return f"no corner {corner}"
    for bus in range(BUSES):
        if len(re.findall(rf"^dac{bus}_data ", text, re.M)) != 2:
            return f"dac{bus}_data not at both corners"
    if len(re.findall(r"^fwd_clk\d fwd_clk\d ", text, re.M)) != 2 * LANES:
        return "lane pairs not at both corners"
    return None


CHECKS = {
    "gds": check_gds,
    "lef": check_lef,
    "liberty": check_liberty,
    "netlist": check_netlist,
    "spef": check_spef,
    "sdc": check_sdc,
    "pins": check_pins,
    "skew": check_skew,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder

    failures = 0
    rows = []
    for name, kind, design in expected_views():
        path = folder / name
        if not path.is_file():
            problem = "missing"
        elif path.stat().st_size == 0:
            problem = "empty"
        else:
            try:
                problem = CHECKS[kind](path, design)
            except Exception as error:
                problem = f"unreadable ({error})"
        if problem:
            print(f"FAIL handoff: {name}: {problem}")
            failures += 1
        else:
            rows.append((name, path.stat().st_size))

    if failures:
        print(f"FAIL handoff: {failures} of {len(expected_views())} views")
        return 1
    for name, size in rows:
        print(f"handoff: {name:22s} {size / 1e3:12,.0f} kB")
    print(f"handoff: PASS, {len(rows)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
