#!/usr/bin/env python3
"""Spare cells on the nets of a metal route's violations, one a line.

    avoid.py DRC.rpt EDITS.tcl

A plan that takes none of them moves those nets to other spares. Fails when
the report names no net of the change, since another plan would not help.
"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("avoid: usage: avoid.py DRC.rpt EDITS.tcl")
with open(sys.argv[1]) as handle:
    report = handle.read()
nets = set(re.findall(r"net:(\S+)", report))
if not nets:
    sys.exit(f"avoid: no nets in {sys.argv[1]}")
spares = set()
with open(sys.argv[2]) as handle:
    for line in handle:
        match = re.match(r"eco_connect \{(spare_\S+)\} \w+ \{(\S+)\}", line)
        if match and match.group(2) in nets:
            spares.add(match.group(1))
if not spares:
    sys.exit(f"avoid: the violations of {sys.argv[1]} touch no spare cell of the change")
print("\n".join(sorted(spares)))
