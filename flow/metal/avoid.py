#!/usr/bin/env python3
"""Spare cells to leave out after a metal route with violations, one a line.

    avoid.py DRC.rpt EDITS.tcl DEF [ROUTE.log]

For each violation, of the spare cells that the edits wire to the nets it
names, the one nearest to the violation is left out, so that the next plan
moves those nets and keeps the rest of the cluster. The loops that the
wiring check lists in the route's log count as violations on their net. On
a cluster's tie net, where the violation names no net of a spare of the
change, the spares of that cluster that the change takes stand for it.
Fails when a violation touches no spare cell of the change, since another
plan would not help.
"""

import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("avoid: usage: avoid.py DRC.rpt EDITS.tcl DEF [ROUTE.log]")
with open(sys.argv[1]) as handle:
    report = handle.read()
violations = []
for block in report.split("violation type:")[1:]:
    nets = re.findall(r"net:(\S+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not nets or not box:
        sys.exit(f"avoid: unreadable violation in {sys.argv[1]}: {block.strip()[:80]}")
    x0, y0, x1, y1 = map(float, box.groups())
    violations.append((set(nets), ((x0 + x1) / 2, (y0 + y1) / 2)))
if len(sys.argv) == 5:
    with open(sys.argv[4]) as handle:
        for line in handle:
            match = re.match(r"Loop (\S+) \S+ \(([\d.]+), ([\d.]+)\)\s*$", line)
            if match:
                violations.append(({match.group(1)}, (float(match.group(2)), float(match.group(3)))))
if not violations:
    sys.exit(f"avoid: no violations in {' or '.join(sys.argv[1::3] if len(sys.argv) == 5 else sys.argv[1:2])}")

on_net = {}
with open(sys.argv[2]) as handle:
    for line in handle:
        match = re.match(r"eco_connect \{(spare_\S+)\} \w+ \{(\S+)\}", line)
        if match:
            on_net.setdefault(match.group(2), set()).add(match.group(1))

with open(sys.argv[3]) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {name: (int(x) / units, int(y) / units)
          for name, x, y in re.findall(r"- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)}

left_out = set()
changed_spares = {spare for spares in on_net.values() for spare in spares}
for nets, (x, y) in violations:
    spares = {spare for net in nets for spare in on_net.get(net, ())}
    # A cluster's tie net changes where the change takes one of the spares
    # tied to it: where no spare of the change is on the nets, those spares
    # stand for it.
    for net in nets if not spares else ():
        tie = re.match(r"spare_(\d+)_(low|high)$", net)
        if tie:
            spares |= {spare for spare in changed_spares if spare.startswith(f"spare_{tie.group(1)}_")}
    if not spares:
        sys.exit(f"avoid: a violation at ({x:.2f}, {y:.2f}) on {sorted(nets)} touches no spare cell of the change")
    missing = [spare for spare in spares if spare not in places]
    if missing:
        sys.exit(f"avoid: {missing[0]} is not in {sys.argv[3]}")
    left_out.add(min(spares, key=lambda spare: ((places[spare][0] - x) ** 2 + (places[spare][1] - y) ** 2, spare)))
print("\n".join(sorted(left_out)))
