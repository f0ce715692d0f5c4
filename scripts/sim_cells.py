#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
parser.add_argument("--out", required=True)
parser.add_argument("--clock-to-q", default="0.01", help="ns added on every register and latch output")
args = parser.parse_args()

source = os.path.join(args.platform, "verilog", "stdcell")
files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
if not files:
    sys.exit(f"no RVT cell models in {source}")
os.makedirs(args.out, exist_ok=True)

# VT COPIES
# The kit ships RVT models only. The netlist takes L and SL cells, which have
# the same functions, so each model is renamed once for each flavour.
# With specify blocks off every cell has zero delay, and a flop whose clock
# passes more buffers of the tree than its neighbour would take the
# neighbour's new output in the same time step. A small clock-to-output delay
# on registers and latches keeps shift and capture free of that race.
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
written = []
for path in files:
    text = open(path).read()
    if float(args.clock_to_q) > 0:
        text = output_buffer.sub(rf"\1buf #({args.clock_to_q}) (\2, \3);", text)
    text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    name = os.path.basename(path)
    for flavour in ("R", "L", "SL"):
        target = os.path.join(args.out, name.replace("_RVT_", f"_{flavour}VT_"))
        with open(target, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        written.append(target)

with open(os.path.join(args.out, "cells.f"), "w") as handle:
    handle.write("".join(path + "\n" for path in written))
print(f"{len(written)} cell model files in {args.out}")
