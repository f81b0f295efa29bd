#!/usr/bin/env python3
#==============================================================================
# shrunk_netlist.py : netlist copy with every tenth cell removed
#==============================================================================
# shrunk_netlist.py NETLIST OUTPUT
# The copy is never simulated or linked. It only changes the synthesized
# area from which the outline rule is computed.

import re
import sys

netlist_path, output_path = sys.argv[1:3]
with open(netlist_path) as handle:
    text = handle.read()

statement = re.compile(r"^\s*sg13g2_\w+\s+\S+\s*\(.*?\);\n", re.MULTILINE | re.DOTALL)
kept = []
removed = 0
position = 0
for index, found in enumerate(statement.finditer(text)):
    kept.append(text[position:found.start()])
    if index % 10 == 9:
        removed += 1
    else:
        kept.append(found.group(0))
    position = found.end()
kept.append(text[position:])

with open(output_path, "w") as handle:
    handle.write("".join(kept))
print(f"shrunk_netlist.py: {removed} of {index + 1} cells removed")
