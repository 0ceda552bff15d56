#!/usr/bin/env python3
# a top cell with one kit-named macro of 10 x 10 um at (100, 100), a report with an off-grid pin marker
# inside it, and a spoiled report with one such marker outside it and a spacing marker inside it
import sys
from pathlib import Path

import pya

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
layout = pya.Layout()
layout.dbu = 0.001
macro = layout.create_cell("RM_IHPSG13_1P_64x8_c2_bm_bist")
macro.shapes(layout.layer(8, 2)).insert(pya.Box(0, 0, 10000, 10000))
top = layout.create_cell("demo")
top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(pya.Trans.M90, 110000, 100000)))
layout.write(str(folder / "demo.gds"))

item = """  <item>
   <category>{category}</category>
   <cell>demo</cell>
   <values>
    <value>edge-pair: ({x},{y};{x},{y})/({x},{y};{x},{y})</value>
   </values>
  </item>
"""
for name, entries in (("good", [("metal1_pin_Offgrid", 105.001, 104.999)]),
                      ("spoiled", [("metal1_pin_Offgrid", 105.001, 104.999), ("metal1_pin_Offgrid", 95.001, 104.999),
                                   ("M1.b", 102.0, 103.0)])):
    body = "".join(item.format(category=category, x=x, y=y) for category, x, y in entries)
    (folder / f"{name}.lyrdb").write_text(
        "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n" + body + " </items>\n</report-database>\n")
