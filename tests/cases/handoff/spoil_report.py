#!/usr/bin/env python3
# a copy of a hand-off timing report, spoiled: "cut" drops its closing line as a crashed session would,
# "miss" moves its worst setup slack, in the summary and the path table alike, to -0.100 ns
import re
import sys
from pathlib import Path

spoil, source, target = sys.argv[1:4]
lines = Path(source).read_text().splitlines()
if spoil == "cut":
    lines = lines[:-1]
elif spoil == "miss":
    summary = next(index for index, line in enumerate(lines) if line.startswith("setup "))
    lines[summary] = re.sub(r"^setup\s+-?\d+\.\d+", "setup      -0.100", lines[summary])
    table = lines.index("== worst 10 setup paths") + 2
    lines[table] = re.sub(r"^\s*-?\d+\.\d+", "   -0.100", lines[table])
else:
    sys.exit(f"no spoil {spoil}")
Path(target).write_text("\n".join(lines) + "\n")
