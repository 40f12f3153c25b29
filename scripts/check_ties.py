#!/usr/bin/env python3
"""Counts the spare clusters' ties and the top's revision ties in routed layouts."""

import argparse
import math
import sys

import spare_rule

TIE_MASTERS = {"low": "TIELOx1_ASAP7_75t_L", "high": "TIEHIx1_ASAP7_75t_L"}
TIE_PINS = {"low": "L", "high": "H"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check(path, checks):
    design, components, nets = spare_rule.read_connections(path)
    if design not in spare_rule.LEVELS:
        checks.judge(f"{design}.level", False, f"{path}: no spare rule for design {design}")
        return
    count = spare_rule.LEVELS[design][0]
    pin_nets = {term: net for net, terms in nets.items() for term in terms}

    def loads(inst, pin):
        net = pin_nets.get((inst, pin))
        return [term for term in nets.get(net, []) if term != (inst, pin)] if net else []

    # spare ties, two a cluster
    wrong = []
    found = 0
    for cluster in range(count):
        for value in ("low", "high"):
            name = f"spare_{cluster:02d}_tie{'lo' if value == 'low' else 'hi'}"
            master = components.get(name, (None,))[0]
            if master != TIE_MASTERS[value]:
                wrong.append(f"{name} is {master}" if master else f"{name} missing")
                continue
            found += 1
            if value == "low" and not loads(name, "L"):
                wrong.append(f"{name} drives nothing")
    checks.judge(f"{design}.spare_ties", found == 2 * count and not wrong,
                 f"{found} spare ties of {2 * count} in {path}: {len(wrong)} faults {wrong[:3]}")

    if design != "vperm":
        return

    # revision ties, one driving and one open a bit, side by side
    wrong = []
    found = 0
    for bit in range(spare_rule.REVISION_BITS):
        pair = {}
        for value in ("low", "high"):
            name = f"u_revision/bit{bit}_{value}"
            entry = components.get(name)
            if entry is None or entry[0] != TIE_MASTERS[value] or entry[1] is None:
                wrong.append(f"{name} is {entry[0]}" if entry else f"{name} missing")
                continue
            found += 1
            pair[value] = (name, entry, bool(loads(name, TIE_PINS[value])))
        if len(pair) != 2:
            continue
        driving = [value for value, (_, _, used) in pair.items() if used]
        if len(driving) != 1:
            wrong.append(f"bit {bit}: {len(driving)} driving ties")
            continue
        (_, low, _), (_, high, _) = pair["low"], pair["high"]
        distance = math.hypot(low[1] - high[1], low[2] - high[2])
        if distance > spare_rule.REVISION_PAIR_UM:
            wrong.append(f"bit {bit}: ties {distance:.2f} um apart")
    checks.judge(f"{design}.revision_ties", found == 2 * spare_rule.REVISION_BITS and not wrong,
                 f"{found} revision ties of {2 * spare_rule.REVISION_BITS}, one driving and one open a bit within "
                 f"{spare_rule.REVISION_PAIR_UM} um: {len(wrong)} faults {wrong[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="routed DEF of a slice or a top")
    args = parser.parse_args()
    checks = Checks()
    for path in args.layouts:
        try:
            check(path, checks)
        except Exception as error:
            checks.judge("read", False, f"{path}: {type(error).__name__}: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
