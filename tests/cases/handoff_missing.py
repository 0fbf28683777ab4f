#!/usr/bin/env python3
import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("target", help="folder that receives a good and a faulty small hand-off, with their databases")
arguments = parser.parse_args()
target = Path(arguments.target)

levels = ("mrg_lane", "mrg_engine")
revisions = ("a0", "b0")
left_out = "a0/mrg_lane/mrg_lane_shift.sdc"
left_empty = "b0/mrg_engine/mrg_engine_fast.lib"

# The lane holds a memory and the top a lane, so that the top's slow and fast Liberty count as estimates.
netlists = {
    "mrg_lane": "module mrg_lane (clk);\n  input clk;\n  fakeram7_64x256 u_sram (.clk(clk));\nendmodule\n",
    "mrg_engine": "module mrg_engine (clk);\n  input clk;\n  mrg_lane u_lane0 (.clk(clk));\nendmodule\n",
}

for copy in ("good", "faulty"):
    for revision in revisions:
        for level in levels:
            database = target / copy / "build" / level / ("b0" if revision == "b0" else "") / "14_final.odb"
            database.parent.mkdir(parents=True, exist_ok=True)
            database.write_text(f"{level} {revision}\n")

            folder = target / copy / "handoff" / revision / level
            folder.mkdir(parents=True, exist_ok=True)
            names = [f"{level}{suffix}" for suffix in (".gds", ".lef", ".spef")]
            names += [f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]
            names += [f"{level}_{mode}.sdc" for mode in ("func", "shift", "capture")]
            for name in names:
                relative = f"{revision}/{level}/{name}"
                if copy == "faulty" and relative == left_out:
                    continue
                empty = copy == "faulty" and relative == left_empty
                (folder / name).write_text("" if empty else f"{relative}\n")
            (folder / f"{level}.v").write_text(netlists[level])
