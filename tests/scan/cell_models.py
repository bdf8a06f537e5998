#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description="Write the ASAP7 cell models for a gate-level simulation.")
parser.add_argument("kit", type=pathlib.Path, help="the platform's verilog/stdcell folder")
parser.add_argument("output", type=pathlib.Path)
args = parser.parse_args()

sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [args.kit / "empty.v"]
if len(sources) < 6:
    raise SystemExit(f"cell models missing in {args.kit}")

# Flop and latch outputs get 10 ps. With zero delay, a flop behind more clock buffers or gates than its neighbour
# sees the edge some delta cycles later and could take the neighbour's new value.
text = ""
for source in sources:
    body = source.read_text()
    if "_SEQ_" in source.name:
        body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body)
        if count == 0:
            raise SystemExit(f"no flop output found in {source}")
    text += f"// {source.name}\n{body}\n"

# The kit has RVT models only, and the LVT and SLVT cells have the same function
with args.output.open("w") as output:
    for flavour in ("R", "L", "SL"):
        output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
