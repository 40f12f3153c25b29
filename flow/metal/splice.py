#!/usr/bin/env python3
"""Splices the changed nets' new wiring from the scratch route into the
patched DEF, and reports their wire length by layer."""

import argparse
import os
import sys

from def_text import DefText, connections, layer_lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        sys.exit(f"splice: no nets in {args.nets}")
    patched = DefText(args.patched)
    routed = DefText(args.routed)

    # The scratch session may only have added wire.
    faults = []
    for section in ("HEADER", "VIAS", "COMPONENTS", "PINS"):
        if patched.sections.get(section) != routed.sections.get(section):
            faults.append(f"section {section} differs between the patched and the routed DEF")
    nets = dict(patched.nets)
    for name in changed:
        if name not in patched.nets or name not in routed.nets:
            faults.append(f"net {name} is missing from the {'patched' if name not in patched.nets else 'routed'} DEF")
            continue
        if connections(patched.nets[name]) != connections(routed.nets[name]):
            faults.append(f"net {name} has other connections in the routed DEF")
        nets[name] = routed.nets[name]
    if faults:
        sys.exit("splice: " + "; ".join(faults))

    temporary = args.out + ".new"
    patched.write(temporary, nets)
    os.replace(temporary, args.out)

    units = patched.units()
    rows = []
    layers = set()
    for name in changed:
        lengths, vias = layer_lengths(nets[name], units)
        layers.update(lengths)
        rows.append((name, lengths, sum(vias.values())))
    layers = sorted(layers)
    width = max(len(name) for name in changed)
    with open(args.report, "w") as handle:
        handle.write(f"{'net':<{width}}" + "".join(f"{layer:>9}" for layer in layers) + f"{'total':>9}{'vias':>6}\n")
        totals = dict.fromkeys(layers, 0.0)
        via_total = 0
        for name, lengths, via_count in rows:
            handle.write(f"{name:<{width}}" + "".join(f"{lengths.get(layer, 0.0):9.3f}" for layer in layers)
                         + f"{sum(lengths.values()):9.3f}{via_count:6d}\n")
            for layer in layers:
                totals[layer] += lengths.get(layer, 0.0)
            via_total += via_count
        handle.write(f"{'all':<{width}}" + "".join(f"{totals[layer]:9.3f}" for layer in layers)
                     + f"{sum(totals.values()):9.3f}{via_total:6d}\n")
    print(f"splice: {len(changed)} nets from {args.routed} into {args.out}, wire in um by layer in {args.report}")


if __name__ == "__main__":
    main()
