#!/usr/bin/env python3
# top and lane drop files in analyze_power_grid's layout, 1.2 V: the top's cells drop 6 mV, each lane's
# pins 8 mV and a lane's own cells 6 mV, 14 mV flat (1.17%); the deep copy drops 14 mV at u_lane2's pins
import sys
from pathlib import Path

top, lane = Path(sys.argv[1]) / "top", Path(sys.argv[1]) / "lane"
deep = len(sys.argv) > 2 and sys.argv[2] == "deep"
header = "Instance,Terminal,Layer,X location,Y location,Voltage"
for net, supply in (("VDD", 1.2), ("VSS", 0.0)):
    sign = -1.0 if supply else 1.0
    top_rows = [header]
    for index in range(20):
        top_rows.append(f"cell_{index},{net},Metal1,{10.0 * index:.4f},5.0000,{supply + sign * 0.0003 * index:.6f}")
    for lane_index in range(4):
        pin_drop = 0.014 if deep and lane_index == 2 else 0.008
        for pin in range(5):
            top_rows.append(f"u_lane{lane_index},{net},TopMetal1,{100.0 * pin:.4f},{300.0 * lane_index:.4f},"
                            f"{supply + sign * pin_drop * (pin + 1) / 5:.6f}")
    lane_rows = [header] + [f"cell_{index},{net},Metal1,{5.0 * index:.4f},2.0000,{supply + sign * 0.0006 * index:.6f}"
                            for index in range(11)]
    for folder, rows in ((top, top_rows), (lane, lane_rows)):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
