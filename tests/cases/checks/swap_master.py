#!/usr/bin/env python3
# one instance given another master of the same pins, in a copy of a netlist
import re
import sys

source, target, instance, master = sys.argv[1:5]
text = open(source).read()
name = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance + " ")
cell = re.compile(rf"^(\s*)(\w+)(\s+{name}\s*\()", re.M)
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"swap_master: {len(found)} instances named {instance}")
print(f"swap_master: {instance} from {found[0][1]} to {master}")
open(target, "w").write(cell.sub(lambda match: match.group(1) + master + match.group(3), text))
