#!/usr/bin/env python3
"""Checks that two LEF abstracts of one block have the same size and pins."""

import re
import sys
from pathlib import Path


def read_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE in macro {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {pin} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no pins in macro {name}")
    return name, (size.group(1), size.group(2)), pins


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef_pins.py BASE.lef FINAL.lef", file=sys.stderr)
        return 2
    try:
        base = read_macro(sys.argv[1])
        final = read_macro(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        return 2
    failures = []
    if base[0] != final[0]:
        failures.append(f"macro {base[0]} against {final[0]}")
    if base[1] != final[1]:
        failures.append(f"size {base[1]} against {final[1]}")
    for pin in sorted(set(base[2]) | set(final[2])):
        if pin not in final[2]:
            failures.append(f"pin {pin} only in the base")
        elif pin not in base[2]:
            failures.append(f"pin {pin} only in the final revision")
        elif base[2][pin] != final[2][pin]:
            failures.append(f"pin {pin} differs: {base[2][pin]} against {final[2][pin]}")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_lef_pins: {len(failures)} differences")
        return 1
    print(f"pass  {base[0]}: size {base[1][0]} x {base[1][1]}, {len(base[2])} pins with the same direction and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
