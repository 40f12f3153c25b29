#!/usr/bin/env python3
"""Holds the placed vperm_slice and the flow's settings to the floorplan, scan and spare-cell targets."""

import argparse
import os
import re
import sys
from pathlib import Path

import spare_rule

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

MACRO = "fakeregfile_64x64"
MACRO_COUNT = 16
TARGET_UTILIZATION = 0.51
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.70
HALO_MAX_UM = 1.0
CHANNEL_UM = (6.5, 7.5)
FLUSH_UM = 0.05
CHAIN_COUNT = 8
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Pins face the channel: the lower bank of a pair is mirrored about y.
ORIENTATIONS = {("north", "lower"): "FN", ("north", "upper"): "N",
                ("south", "lower"): "S", ("south", "upper"): "FS"}


def read_sizes():
    sizes = {}
    for lef in KIT_LEF.glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
        elif name:
            pins[name.group(1).replace("\\", "")] = (None, None, None)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]

    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return die, components, pins, nets, special_layers


def tcl_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", Path(path).read_text(), re.M)
    return match.group(1) if match else None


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


def netlist_area(path, sizes):
    area = 0.0
    for master in re.findall(r"^\s*(\S+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M):
        if master in sizes and master != MACRO:
            width, height = sizes[master]
            area += width * height
    return area


def check(args, checks):
    sizes = read_sizes()
    def_path = Path(args.build) / "place/vperm_slice.def"
    die, components, pins, nets, special_layers = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    macro_width, macro_height = sizes[MACRO]
    macros = {name: c for name, c in components.items() if c[0] == MACRO}
    free_area = width * height - len(macros) * macro_width * macro_height

    # utilization
    base = netlist_area(args.netlist, sizes) / free_area
    checks.judge("utilization.base", abs(base - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells {base:.3f} of the core less the macros, target {TARGET_UTILIZATION}")
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                      if c[0] != MACRO and not c[0].startswith("TAPCELL"))
    placed = placed_area / free_area
    checks.judge("utilization.placed", placed <= PLACED_UTILIZATION_MAX,
                 f"placed cells {placed:.3f}, at most {PLACED_UTILIZATION_MAX}")
    setting = tcl_setting(ROOT / "flow/vperm_slice/floorplan.tcl", "target_utilization")
    checks.judge("utilization.setting", setting is not None and float(setting) == TARGET_UTILIZATION,
                 f"floorplan target {setting}")

    # macros, orientation and facing pairs
    checks.judge("macros.count", len(macros) == MACRO_COUNT, f"{len(macros)} {MACRO}")
    banks = {}
    for name, (master, x, y, orientation) in macros.items():
        match = re.search(r"bank\D*(\d+)", name)
        if match:
            banks[int(match.group(1))] = (name, x, y, orientation)
    checks.judge("macros.banks", sorted(banks) == list(range(MACRO_COUNT)), f"bank indices {sorted(banks)}")
    for pair in range(MACRO_COUNT // 2):
        if pair not in banks or pair + 8 not in banks:
            continue
        row = "north" if pair < 4 else "south"
        lower, upper = banks[pair], banks[pair + 8]
        orientation_ok = (lower[3] == ORIENTATIONS[(row, "lower")] and upper[3] == ORIENTATIONS[(row, "upper")])
        checks.judge(f"macros.pair{pair}.orientation", orientation_ok,
                     f"banks {pair} and {pair + 8} at {lower[3]} and {upper[3]} in the {row} row")
        channel = upper[1] - (lower[1] + macro_width)
        checks.judge(f"macros.pair{pair}.channel", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1] and lower[2] == upper[2],
                     f"pin channel {channel:.3f} um, rows at {lower[2]:.3f} and {upper[2]:.3f}")
        if row == "north":
            gap = die[3] - (lower[2] + macro_height)
        else:
            gap = lower[2] - die[1]
        checks.judge(f"macros.pair{pair}.flush", 0 <= gap <= FLUSH_UM, f"{gap:.3f} um from the {row} edge")
    xs = sorted(x for _, x, _, _ in macros.values())
    checks.judge("macros.flush_sides", xs and xs[0] - die[0] <= FLUSH_UM and die[2] - (xs[-1] + macro_width) <= FLUSH_UM,
                 f"west gap {xs[0] - die[0]:.3f} um, east gap {die[2] - (xs[-1] + macro_width):.3f} um")

    # keep-outs
    halo = tcl_setting(ROOT / "flow/vperm_slice/floorplan.tcl", "macro_halo")
    checks.judge("halo.setting", halo is not None and 0 < float(halo) < HALO_MAX_UM, f"macro halo {halo} um")
    halo = float(halo or 0)
    intruders = []
    for name, (master, x, y, orientation) in components.items():
        if master == MACRO or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for macro_name, macro_x, macro_y, _ in banks.values():
            if (x < macro_x + macro_width + halo - 1e-6 and x + cell_width > macro_x - halo + 1e-6 and
                    y < macro_y + macro_height + halo - 1e-6 and y + cell_height > macro_y - halo + 1e-6):
                intruders.append(f"{name} in {macro_name}")
    checks.judge("halo.cells", not intruders, f"{len(intruders)} cells in a macro or its halo {intruders[:3]}")

    # pins
    unplaced = [name for name, pin in pins.items() if pin[0] is None]
    checks.judge("pins.placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    wrong = []
    for name, (layer, x, y) in pins.items():
        if layer is None or name in ("VDD", "VSS"):
            continue
        if name.startswith("src_in_"):
            ok = x <= die[0] + 0.1 and layer in ("M4", "M6")
            partner = pins.get("src_out_" + name[len("src_in_"):])
            ok = ok and partner is not None and partner[0] == layer and abs(partner[2] - y) < 1e-6
        elif name.startswith("src_out_"):
            ok = x >= die[2] - 0.1 and layer in ("M4", "M6")
        else:
            ok = y >= die[3] - 0.1 and layer == "M5"
        if not ok:
            wrong.append(f"{name} {layer} ({x:.3f}, {y:.3f})")
    checks.judge("pins.sides", not wrong, f"{len(wrong)} pins off their edge, layer or partner {wrong[:3]}")

    # scan chains
    inst_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            inst_nets[(inst, pin)] = net
    scan_flops = [name for name, c in components.items() if c[0].startswith("SDF")]
    # Repair may put buffers or inverter pairs between a flop and the next
    # scan input, so the walk goes through them.
    def next_stage(net, chain):
        nets_seen = [net]
        for depth in range(8):
            following = []
            for current in nets_seen:
                for inst, pin in nets[current]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        return "end"
                    master = components.get(inst, ("",))[0]
                    if pin == "SI" and master.startswith("SDF"):
                        return inst
                    if pin == "A" and (master.startswith("BUF") or master.startswith("INV")):
                        output = inst_nets.get((inst, "Y"))
                        if output:
                            following.append(output)
            nets_seen = following
        return None

    lengths = []
    on_chain = set()
    for chain in range(CHAIN_COUNT):
        net = inst_nets.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None and length <= len(scan_flops):
            stage = next_stage(net, chain)
            if stage == "end":
                break
            if stage is None:
                net = None
                break
            on_chain.add(stage)
            length += 1
            net = inst_nets.get((stage, "QN"))
        lengths.append(length if net is not None else -1)
    checks.judge("scan.chains", all(length > 0 for length in lengths),
                 f"{CHAIN_COUNT} chains from scan_in to scan_out, lengths {lengths}")
    checks.judge("scan.balance", min(lengths) > 0 and max(lengths) - min(lengths) <= 1, f"lengths within one flop: {min(lengths)} to {max(lengths)}")
    checks.judge("scan.coverage", len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")

    # spare cells
    design, placed, connections = spare_rule.read_connections(def_path)
    keepouts = [(macro_name, (macro_x - halo, macro_y - halo, macro_x + macro_width + halo, macro_y + macro_height + halo))
                for macro_name, macro_x, macro_y, _ in banks.values()]
    clusters = spare_rule.judge_layout(checks.judge, design, placed, sizes, keepouts, len(placed))
    pin_nets = {term: net for net, terms in connections.items() for term in terms}
    masters = {name: c[0] for name, c in placed.items()}
    spare_rule.judge_connections(checks.judge, clusters, connections, pin_nets,
                                 lambda inst, pin: spare_rule.trace_port(connections, pin_nets, masters, inst, pin))

    # routing layers
    signal = tcl_setting(ROOT / "flow/vperm_slice/setup.tcl", "signal_layers") or ""
    clock = tcl_setting(ROOT / "flow/vperm_slice/setup.tcl", "clock_layers") or ""
    tops = [layers.split("-")[-1] for layers in (signal, clock)]
    checks.judge("layers.routing", all(top == TOP_LAYER for top in tops), f"signal {signal}, clock {clock}")
    power = Path(ROOT / "flow/vperm_slice/power.tcl").read_text()
    checks.judge("layers.supply_pins", re.search(rf"-pins\s+{TOP_LAYER}\b", power) is not None, f"grid pins on {TOP_LAYER}")
    too_high = sorted(layer for layer in special_layers | {p[0] for p in pins.values() if p[0]}
                      if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER))
    checks.judge("layers.used", not too_high, f"layers above {TOP_LAYER}: {too_high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/vperm_slice"))
    parser.add_argument("--netlist", default=str(ROOT / "build/vperm_slice/synth/synth.v"))
    args = parser.parse_args()
    checks = Checks()
    try:
        check(args, checks)
    except Exception as error:
        checks.judge("run", False, f"{type(error).__name__}: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
