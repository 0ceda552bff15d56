#!/usr/bin/env python3
# a small sign-off power and drop run in the layout of the signoff folders: a 1 V grid of 40 x 30 cells
# with two dips, multiplier cells at the first, clock buffers beside an SRAM at the second, a block
# whose power comes from macro_mw, and in the spoiled copy a row whose voltage is not a number
import json
import math
import sys
from pathlib import Path

folder = Path(sys.argv[1])
spoiled = len(sys.argv) > 2 and sys.argv[2] == "spoiled"
(folder / "ir").mkdir(parents=True, exist_ok=True)
(folder / "power").mkdir(parents=True, exist_ok=True)
dips = [(250.0, 600.0, 0.012), (800.0, 200.0, 0.008)]

# cells, one pin each, named by what stands at the dips
cells = []
for column in range(40):
    for row in range(30):
        x, y = 25.0 * column, 25.0 * row
        if math.dist((x, y), dips[0][:2]) < 60.0:
            name = f"u_datapath.g_one.u_multiplier.product_{column}_{row}_reg"
        elif math.dist((x, y), dips[1][:2]) < 60.0:
            name = f"clkbuf_{column}_{row}_clk"
        else:
            name = f"cell_{column}_{row}"
        watts = 1e-5 + sum(1e-4 * math.exp(-math.dist((x, y), (dip_x, dip_y)) / 50.0) for dip_x, dip_y, _ in dips)
        cells.append((name, "sg13g2_dfrbpq_1", "CORE", (x, y, x + 1.44, y + 3.78), watts, x, y))
cells.append(("u_mem.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", "BLOCK", (830.0, 230.0, 980.0, 330.0), 2e-3,
              900.0, 280.0))
cells.append(("u_part", "part", "BLOCK", (40.0, 40.0, 140.0, 140.0), 0.0, 90.0, 90.0))

for net, supply in (("VDD", 1.0), ("VSS", 0.0)):
    rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for name, _, _, _, _, x, y in cells:
        drop = sum(depth * math.exp(-math.dist((x, y), (dip_x, dip_y)) / 150.0) for dip_x, dip_y, depth in dips)
        voltage = supply - drop if supply else drop
        rows.append(f"{name},{net},Metal1,{x:.4f},{y:.4f},{voltage:.6f}")
    if spoiled and net == "VSS":
        rows[100] = rows[100].rsplit(",", 1)[0] + ",n/a"
    (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
    (folder / "ir" / f"{net}.current.csv").write_text(
        "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
        "Metal1,0.0000,0.0000,Metal1,25.0000,0.0000,1.000e-04\n")

rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
rows += [f"{name}\t{master}\t{watts}\t0.0\t0.0\t{watts}" for name, master, _, _, watts, _, _ in cells]
(folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")

# the block's power stands in the configuration
macro_mw = 5.0
(folder / "case.toml").write_text(f"[power]\nmacro_mw.part = {macro_mw}\n")
total_mw = 1e3 * sum(watts for _, _, _, _, watts, _, _ in cells) + macro_mw
(folder / "report.json").write_text(json.dumps({"figures": {"power_mw": total_mw}, "inputs": {}}))

rows = ["instance\tmaster\tclass\tx0_um\ty0_um\tx1_um\ty1_um\tnets"]
rows += [f"{name}\t{master}\t{kind}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\t"
         for name, master, kind, box, _, _, _ in cells]
(folder / "cells.tsv").write_text("\n".join(rows) + "\n")
rows = ["net\tlayer\tx0_um\ty0_um\tx1_um\ty1_um"]
rows += [f"{net}\tTopMetal2\t{x}\t{y}\t{x + 10}\t{y + 10}" for net in ("VDD", "VSS") for x, y in ((0, 0), (990, 740))]
(folder / "pins.tsv").write_text("\n".join(rows) + "\n")
