#!/usr/bin/env python3
"""Checks a metal-only ECO of the top against its start: every section of
the DEF but the nets is unchanged, only the listed nets' entries differ,
and their old and new wiring stays at or below the top routing layer."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "metal"))
from def_text import SECTIONS, DefText, wiring  # noqa: E402


def via_layers(lef_paths, defs):
    """Layers of every via, from the LEF files and the DEFs' VIAS sections."""
    layers = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            layers[name] = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
    for design in defs:
        for line in design.sections.get("VIAS", "").splitlines():
            match = re.match(r"\s*- (\S+)", line)
            if match:
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                layers[match.group(1)] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", line))
    return layers


def level(layer):
    """Routing level of a metal (M4: 4) or of the metal above a cut (V3: 4)."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return None
    return int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def net_layers(entry, vias):
    layers = set()
    for statement in wiring(entry):
        layers.add(statement[0])
        for item in statement[1:]:
            if isinstance(item, str) and item in vias:
                layers.update(vias[item])
            elif isinstance(item, str) and item not in ("RECT", "MASK", "VIRTUAL") and not item.isdigit():
                layers.add("unknown via " + item)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the vias")
    parser.add_argument("--top-layer", default="M4")
    args = parser.parse_args()

    results = []

    def check(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    try:
        start = DefText(args.start)
        final = DefText(args.final)
        listed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
        vias = via_layers(args.lef, (start, final))
    except (OSError, ValueError) as error:
        check("inputs", False, str(error))
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        sys.exit(1)
    check("inputs", bool(listed) and bool(args.lef), f"{len(listed)} listed nets, {len(vias)} vias known")

    # every section but the nets, byte for byte
    for name in ("HEADER",) + SECTIONS:
        if name == "NETS":
            continue
        same = start.sections.get(name) == final.sections.get(name)
        check(f"same.{name}", same, "as in the start" if same else "differs from the start")
    rest = [name for name in set(start.order) | set(final.order) if name.startswith("BETWEEN")]
    same = all(start.sections.get(name) == final.sections.get(name) for name in rest)
    check("same.between", same, "text between the sections as in the start" if same else "text between the sections differs")

    # nets
    listed_set = set(listed)
    differing = [name for name in start.nets if start.nets[name] != final.nets.get(name)]
    unlisted = [name for name in differing if name not in listed_set]
    check("nets.kept", not unlisted,
          f"{len(start.nets) - len(differing)} nets as in the start, {len(differing)} differ, "
          f"{len(unlisted)} of them not listed {unlisted[:10]}")
    missing = [name for name in listed if name not in final.nets]
    unrouted = [name for name in listed if name in final.nets
                and len(re.findall(r"\( \S+ \S+ \)", final.nets[name].split("+", 1)[0])) > 1
                and not wiring(final.nets[name])]
    check("nets.routed", not missing and not unrouted,
          f"{len(listed)} listed nets, missing {missing[:10]}, without wire {unrouted[:10]}")
    created = [name for name in final.nets if name not in start.nets]
    check("nets.created", all(name in listed_set for name in created),
          f"{len(created)} new nets, all listed" if all(name in listed_set for name in created)
          else f"new nets not listed {[name for name in created if name not in listed_set][:10]}")

    # layers of the listed nets, before and after
    top = level(args.top_layer)
    high = []
    for name in listed:
        for design, when in ((start, "start"), (final, "final")):
            if name in design.nets:
                layers = net_layers(design.nets[name], vias)
                above = sorted(layer for layer in layers if level(layer) is None or level(layer) > top)
                if above:
                    high.append(f"{name} ({when}: {' '.join(above)})")
    check("nets.layers", not high, f"listed nets' wiring at or below {args.top_layer}, above it: {high[:10]}")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
