#!/usr/bin/env python3
#==============================================================================
# swap_links.py : netlist copy with two scan links swapped
#==============================================================================
# swap_links.py NETLIST REPORT OUTPUT
# The scan inputs of chain 1's 100th flop and chain 2's 200th flop trade
# nets, so that each chain continues into the other's tail.

import re
import sys

netlist_path, report_path, output_path = sys.argv[1:4]

members = {}
current = None
with open(report_path) as handle:
    for line in handle:
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
            members[current] = []
        elif line.startswith("  "):
            members[current].append(line.strip())

# Report names escape brackets, the netlist writes them plain
targets = [members[1][99], members[2][199]]
targets = [name.replace("\\[", "[").replace("\\]", "]") for name in targets]

with open(netlist_path) as handle:
    text = handle.read()

spans = []
for name in targets:
    instance = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not instance:
        sys.exit(f"swap_links.py: instance {name} not found in {netlist_path}")
    start = instance.start()
    end = text.index(";", start)
    link = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if not link:
        sys.exit(f"swap_links.py: {name} has no SCD connection")
    spans.append((link.start(1), link.end(1), link.group(1)))

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])

with open(output_path, "w") as handle:
    handle.write(text)
print(f"swap_links.py: {targets[0]} and {targets[1]} trade scan inputs ({first_net.strip()}, {second_net.strip()})")
