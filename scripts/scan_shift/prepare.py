#!/usr/bin/env python3
"""Prepares a scan shift run of the final netlists."""

import argparse
import os
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent))
from vt_share import INSTANCE, read_modules  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(R|L|SL)$")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def scan_flops(module, modules, spares):
    total = -spares.get(module, 0)
    for master in modules[module]:
        if SCAN_FLOP.match(master):
            total += 1
        elif master in modules:
            total += scan_flops(master, modules, spares)
    return total


def spare_flops(paths):
    """Spare flops of each module, which stay out of the chains."""
    spares = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
            for statement in body.split(";")[1:]:
                match = INSTANCE.match(statement.strip())
                if match and SCAN_FLOP.match(match.group(1)) and match.group(2).lstrip("\\").startswith("spare_"):
                    spares[name] = spares.get(name, 0) + 1
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    models = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    missing = [name for name in KIT_MODELS if not (models / name).is_file()]
    if missing:
        print(f"prepare: no kit model {', '.join(missing)} in {models}")
        return 2

    try:
        modules = read_modules(args.netlist)
    except (OSError, ValueError) as error:
        print(f"prepare: {error}")
        return 2
    if args.top not in modules:
        print(f"prepare: no module {args.top} in {', '.join(args.netlist)}")
        return 2

    # The kit has models of the regular Vt only. Cells of the other flavours have the same
    # function, so the copies name the regular cell instead.
    args.out.mkdir(parents=True, exist_ok=True)
    copies = []
    for index, netlist in enumerate(args.netlist):
        text = pathlib.Path(netlist).read_text()
        copy = args.out / f"netlist{index}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        copies.append(copy.resolve())

    files = [models / name for name in KIT_MODELS] + [pathlib.Path(model).resolve() for model in args.model] + copies + [HERE / f"{args.top}_dut.sv", HERE / "scan_tb.sv"]
    (args.out / "files.f").write_text("".join(f"{path}\n" for path in files))
    spares = spare_flops(args.netlist)
    flops = scan_flops(args.top, modules, spares)
    (args.out / "flops").write_text(f"{flops}\n")
    print(f"prepare: {flops} scan flops under {args.top}, spare flops apart: "
          f"{scan_flops(args.top, modules, {}) - flops}")
    return 0 if flops else 1


if __name__ == "__main__":
    sys.exit(main())
