#!/usr/bin/env python3
# the net driven by one pin left out of a copy of a SPEF file
import re
import sys

source, target, instance, pin = sys.argv[1:5]
text = open(source).read()
names = {}
header = text.split("*D_NET", 1)[0]
for index, name in re.findall(r"^(\*\d+)\s+(\S+)$", header, re.M):
    names[index] = name.replace("\\", "")

nets = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S))
driven = []
for net in nets:
    for node, direction in re.findall(r"^\*I (\S+) (\w)", net.group(0), re.M):
        cell, _, node_pin = node.rpartition(":")
        if direction == "O" and node_pin == pin and names.get(cell, cell.replace("\\", "")) == instance:
            driven.append(net)
if len(driven) != 1:
    sys.exit(f"drop_spef_net: {len(driven)} nets driven by {instance}/{pin} in {source}")
net = driven[0]
name = names.get(net.group(1), net.group(1))
print(f"drop_spef_net: {name}, driven by {instance}/{pin}, left out of {len(nets)} nets")
open(target, "w").write(text[:net.start()] + text[net.end():])
