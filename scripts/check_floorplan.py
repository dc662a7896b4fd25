#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

TARGETS = {
    "ffe_half": {
        "utilization": (52.0, 1.0),
        "placed_utilization": 60.0,
        "aspect": (2.5, 0.05),
        "chains": 4,
        "top": ["core_clk", "core_srst_n", "sym_in", "tbl_we", "tbl_addr", "tbl_wdata", "tbl_commit",
                "scan_en", "scan_in", "scan_out"],
        "bottom": ["dac_data", "fwd_clk"],
        "layers": ("M2", "M6"),
        "supply_layer": "M6",
    },
}

# The 112.5 GBd grade keeps release 1.x's die and core as boxes. Its base (release 2.1) adds
# spare cells after global placement, and its cell area after the scan swap, spares included,
# may not exceed 52.5% of the core box (3,257 um2).
TARGETS["ffe_half_g112"] = dict(
    TARGETS["ffe_half"],
    boxes={"DIE_AREA": (0.0, 0.0, 52.015, 126.798), "CORE_AREA": (1.08, 1.08, 50.922, 125.55)},
    max_core_share=52.5,
    spares=True,
)

# Release 3.0's partition keeps the grade's boxes, spares and bound.
TARGETS["ffe_half_lp"] = TARGETS["ffe_half_g112"]

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = "spare_"


def read_settings(path):
    """The exported settings of a flow configuration, through the files that it includes."""
    path = pathlib.Path(path)
    settings = {}
    for line in path.read_text().splitlines():
        include = re.match(r"\s*include\s+(.*)", line)
        if include:
            name = include.group(1).strip().replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{path.parent}/")
            if "$" in name:
                sys.exit(f"cannot follow the include in {path}: {line}")
            settings.update(read_settings(name))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_cells(lefs):
    cells = {}
    for lef in lefs:
        name = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "block": False}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                cells[name]["block"] = True
    return cells


def sections(text):
    found = {}
    for name in ("PINS", "COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            components[unescape(name)] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        else:
            components[unescape(name)] = (master, None, None, None)

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.search(r"- (\S+) .*?\+ LAYER (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            pins[name] = (layer, int(x) / units, int(y) / units)

    nets = {}
    for entry in parts["NETS"].split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            ends = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in ends]
    return die, rows, components, pins, nets


def fixed_status(path, name, cache={}):
    if path not in cache:
        text = pathlib.Path(path).read_text()
        cache[path] = {unescape(m.group(1)) for m in re.finditer(r"^\s*- (\S+) \S+ \+ FIXED", text, re.M)}
    return name in cache[path]


def bus_order(pins, bus):
    bits = []
    for name, place in pins.items():
        match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), place))
    return [place for _, place in sorted(bits)]


def check(args):
    target = TARGETS[args.design]
    settings = read_settings(args.settings)
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    cells = read_cells(sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")))
    die, rows, components, pins, nets = read_def(args.def_file)
    failures = []

    # settings of the flow
    expected = {"SCAN_CHAINS": target["chains"]}
    if "boxes" in target:
        # die and core given as boxes, with no utilization to size them
        if settings.get("CORE_UTILIZATION", ""):
            failures.append(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not empty beside the boxes")
        for key, box in target["boxes"].items():
            given = tuple(float(v) for v in settings.get(key, "").split()) or None
            if given != box:
                failures.append(f"{key} is {settings.get(key)}, not {' '.join(str(v) for v in box)}")
    else:
        expected["CORE_UTILIZATION"] = target["utilization"][0]
        expected["CORE_ASPECT_RATIO"] = target["aspect"][0]
    for key, value in expected.items():
        if float(settings.get(key, "nan")) != value:
            failures.append(f"{key} is {settings.get(key)}, not {value}")
    low, high = target["layers"]
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        failures.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, not {low}-{high}")

    # core outline and utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect, tolerance = target["aspect"]
    if abs(height / width - aspect) > tolerance:
        failures.append(f"core aspect {height / width:.3f}, not {aspect}")
    def cell_area(components):
        area = 0.0
        for master, *_ in components.values():
            if not master.startswith(PHYSICAL) and not cells[master]["block"]:
                w, h = cells[master]["size"]
                area += w * h
        return area

    def utilization(components):
        return 100 * cell_area(components) / (width * height)

    floorplan_die, _, floorplan_components, _, _ = read_def(args.floorplan)
    spares = {name: entry for name, entry in components.items() if name.startswith(SPARE)}
    spare_area = cell_area(spares)
    planned_area = cell_area(floorplan_components) + spare_area
    planned = 100 * cell_area(floorplan_components) / (width * height)
    placed = utilization(components)
    if "boxes" in target:
        if tuple(round(v, 3) for v in floorplan_die) != target["boxes"]["DIE_AREA"]:
            failures.append(f"die {floorplan_die}, not {target['boxes']['DIE_AREA']}")
        if tuple(round(v, 3) for v in core) != target["boxes"]["CORE_AREA"]:
            failures.append(f"core {tuple(round(v, 3) for v in core)}, not {target['boxes']['CORE_AREA']}")
        box = target["boxes"]["CORE_AREA"]
        limit = target["max_core_share"] / 100 * (box[2] - box[0]) * (box[3] - box[1])
        if planned_area > limit:
            failures.append(f"cell area after the scan swap {planned_area:.1f} um2 with spares, "
                            f"over {target['max_core_share']}% of the core ({limit:.1f} um2)")

    # spare cells: fixed, every input on its cluster's tie net
    if target.get("spares") and not spares:
        failures.append("no spare cells")
    if spares and not target.get("spares"):
        failures.append(f"{len(spares)} spare cells in a level that has none")
    loose = [name for name, (master, *_) in spares.items() if not master.startswith("TIE")
             and components[name][3] is not None and not fixed_status(args.def_file, name)]
    if loose:
        failures.append(f"{len(loose)} spare cells not fixed, such as {loose[0]}")
    wanted, tolerance = target["utilization"]
    if abs(planned - wanted) > tolerance:
        failures.append(f"floorplan utilization {planned:.1f}%, not {wanted}% +/- {tolerance}")
    if placed > target["placed_utilization"]:
        failures.append(f"placed utilization {placed:.1f}%, over {target['placed_utilization']}%")

    # keep-outs: every cell inside the core, macros upright
    for name, (master, x, y, orient) in components.items():
        w, h = cells[master]["size"]
        if x is None:
            failures.append(f"{name} is not placed")
        elif x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + w > core[2] + 1e-3 or y + h > core[3] + 1e-3:
            failures.append(f"{name} lies outside the core")
        if cells[master]["block"] and orient not in ("N", "S", "FN", "FS"):
            failures.append(f"macro {name} is turned {orient}")

    # pin sides and order
    sides = {"top": die[3], "bottom": die[1]}
    for side, buses in (("top", target["top"]), ("bottom", target["bottom"])):
        for bus in buses:
            places = [pins[bus]] if bus in pins else bus_order(pins, bus)
            if not places:
                failures.append(f"{bus} has no pins")
            for layer, x, y in places:
                if abs(y - sides[side]) > 0.5:
                    failures.append(f"{bus} is not on the {side} edge")
                    break
    for bus in ("sym_in", "dac_data"):
        xs = [x for _, x, _ in bus_order(pins, bus)]
        if xs != sorted(xs):
            failures.append(f"{bus} is not in bit order from left to right")
    data = [x for _, x, _ in bus_order(pins, "dac_data")]
    if "fwd_clk" in pins and data and not data[191] < pins["fwd_clk"][1] < data[192]:
        failures.append("fwd_clk is not between samples 23 and 24")
    if "core_clk" in pins and abs(pins["core_clk"][1] - (die[0] + die[2]) / 2) > 1.0:
        failures.append("core_clk is not at the centre of the top edge")
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            if layer != target["supply_layer"]:
                failures.append(f"{name} pins on {layer}, not {target['supply_layer']}")
        elif int(layer[1:]) > int(high[1:]):
            failures.append(f"{name} on {layer}, above {high}")

    # scan chains, through the buffers and inverter pairs that the flow put on them
    repeater_input = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV")):
                repeater_input[inst] = net
    source = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if pin == "Y" and inst in repeater_input:
                source[net] = (repeater_input[inst], components[inst][0].startswith("INV"))

    def root(net):
        inverted = False
        while net in source:
            net, flip = source[net]
            inverted ^= flip
        return f"~{net}" if inverted else net

    si_net = {}
    se_net = {}
    qn_net = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if pin == "SI":
                si_net[inst] = root(net)
            elif pin == "SE":
                se_net[inst] = root(net)
            elif pin == "QN":
                qn_net[inst] = net
    scan = [name for name, (master, *_) in components.items() if master.startswith("SDFH") and name not in spares]
    spare_flops = [name for name, (master, *_) in spares.items() if master.startswith("SDFH")]
    tie_nets = {net for net, ends in nets.items()
                if any(pin == "L" and components.get(inst, ("",))[0].startswith("TIELO") for inst, pin in ends)}
    for name, (master, *_) in spares.items():
        inputs = [net for net, ends in nets.items() for inst, pin in ends
                  if inst == name and pin in ("A", "B", "A1", "A2", "B1", "B2", "D", "SE", "SI")]
        if any(net not in tie_nets for net in inputs):
            failures.append(f"spare {name} has an input off the tie nets")
            break
    plain = [name for name, (master, *_) in components.items() if master.startswith(("DFFH", "DFFL"))]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if any(se_net.get(name) != "scan_en" for name in scan):
        failures.append("scan enable pins not all on scan_en")
    readers = {}
    for inst, net in si_net.items():
        readers.setdefault(net, []).append(inst)
    ends_at = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                ends_at.setdefault(root(net), []).append(pin)
    seen = set()
    lengths = []
    for chain in range(target["chains"]):
        net = f"scan_in[{chain}]"
        length = 0
        while True:
            following = [inst for inst in readers.get(net, []) if inst not in seen]
            if len(following) != 1:
                break
            seen.add(following[0])
            length += 1
            net = qn_net.get(following[0])
        if f"scan_out[{chain}]" not in ends_at.get(net, []):
            failures.append(f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    if len(seen) != len(scan):
        failures.append(f"{len(scan) - len(seen)} scan flops on no chain")
    if seen & set(spare_flops):
        failures.append(f"{len(seen & set(spare_flops))} spare flops on a chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} are not balanced")

    print(f"{args.design}: core {width:.2f} x {height:.2f} um, aspect {height / width:.3f}, "
          f"cell area after the scan swap {planned_area:.1f} um2 ({100 * planned_area / (width * height):.2f}% of the core; "
          f"of which spares {len(spares)} cells, {spare_area:.1f} um2), "
          f"utilization {planned:.1f}% planned and {placed:.1f}% placed, {len(scan)} scan flops in chains of {lengths}"
          f", {len(spare_flops)} spare flops apart")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
