#!/usr/bin/env python3
# Cell models for the scan shift bench

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write LVT, RVT and SLVT cell models from the kit's RVT models")
parser.add_argument("--models", required=True, type=pathlib.Path, help="kit folder of RVT Verilog models")
parser.add_argument("--clock-to-q", required=True, help="output delay of flops and latches, in ns")
parser.add_argument("--skip", action="append", default=[], help="module that the bench models itself")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

args.out.mkdir(parents=True, exist_ok=True)
sources = sorted(args.models.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if not sources:
    sys.exit(f"cells: no RVT models in {args.models}")

module_pattern = re.compile(r"^module\s+(\w+)", re.M)
written = []

for source in sources:
    text = source.read_text()

    # Delay every flop and latch output, so that a downstream register never samples the new value on the same edge.
    # The cell models have no delay of their own, and clock edges reach registers at different delta cycles
    # through buffers, gates and muxes.
    if "_SEQ_" in source.name:
        text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({args.clock_to_q}) (\2, ", text, flags=re.M)
        if not count:
            sys.exit(f"cells: no register outputs found in {source.name}")
        print(f"cells: {source.name}: {count} register outputs delayed by {args.clock_to_q} ns")

    # Write one copy per threshold voltage
    for suffix, vt in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
        for name in args.skip:
            copy = re.sub(rf"^module\s+{name}\b", f"module {name}_unused", copy, flags=re.M)
        target = args.out / source.name.replace("_RVT_", f"_{vt}_")
        target.write_text(copy)
        written.append(target)

modules = sum(len(module_pattern.findall(path.read_text())) for path in written)
print(f"cells: {len(written)} model files, {modules} modules in {args.out}")
