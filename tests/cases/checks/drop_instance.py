#!/usr/bin/env python3
# one instance left out of a copy of a netlist
import re
import sys

source, target, instance = sys.argv[1:4]
text = open(source).read()
name = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance + " ")
cell = re.compile(rf"^\s*\w+\s+{name}\s*\(.*?\);\n", re.M | re.S)
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"drop_instance: {len(found)} instances named {instance}")
print(f"drop_instance: {instance} left out")
open(target, "w").write(cell.sub("", text))
