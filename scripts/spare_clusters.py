#!/usr/bin/env python3
"""Spare clusters of the top nearest the register block, from a DEF.

    spare_clusters.py DEF [COUNT]

Prints the centres of the replay counters (u_registers.replay_count), of
the register port's address registers (u_cfg_front.hold_address) and the
place of read_hold[16], which the metal change reads and feeds, then the
COUNT spare clusters (8 by default) nearest the counters, each with its
centre and its distance from the three, straight line, in um. Not a check:
it measures where the spare rule put the clusters that a change in the
register block can use.
"""

import math
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: spare_clusters.py DEF [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 8
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"spare_clusters: {sys.argv[1]} is no placed DEF")
    units = int(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)

    def centre(label, names):
        if not names:
            sys.exit(f"spare_clusters: no {label} in {sys.argv[1]}")
        return (sum(places[n][1] for n in names) / len(names), sum(places[n][2] for n in names) / len(names))

    counters = centre("replay counters", [n for n in places if n.startswith("u_registers.replay_count")])
    address = centre("address registers", [n for n in places if n.startswith("u_cfg_front.hold_address")
                                             and places[n][0].startswith(("SDF", "DFF"))])
    hold16 = centre("read_hold[16]", [n for n in places if n.startswith("u_registers.read_hold[16]")])
    print(f"replay counters   ({counters[0]:.1f}, {counters[1]:.1f})")
    print(f"address registers ({address[0]:.1f}, {address[1]:.1f})")
    print(f"read_hold[16]     ({hold16[0]:.1f}, {hold16[1]:.1f})")
    clusters = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((x, y))
    if not clusters:
        sys.exit(f"spare_clusters: no spare cells in {sys.argv[1]}")
    rows = []
    for cluster, points in clusters.items():
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        rows.append((math.dist((x, y), counters), cluster, x, y, math.dist((x, y), address), math.dist((x, y), hold16)))
    print("cluster  centre            counters  address  read_hold[16]")
    for distance, cluster, x, y, to_address, to_hold in sorted(rows)[:count]:
        print(f"{cluster:7d}  ({x:6.1f}, {y:6.1f})  {distance:8.1f}  {to_address:7.1f}  {to_hold:13.1f}")


if __name__ == "__main__":
    main()
