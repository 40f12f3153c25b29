#!/usr/bin/env python3
"""Holds the placed vperm and the flow's settings to the floorplan, grid, scan and spare-cell targets."""

import argparse
import os
import re
import sys
from pathlib import Path

import spare_rule

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

SLICE = "vperm_slice"
SLICE_COUNT = 8
COLUMNS = 4
WIDTH_UM = (420.0, 460.0)
ASPECT = (1.8, 2.4)
CHANNEL_UM_MAX = 12.0
PLACED_UTILIZATION_MAX = 0.40
CHAIN_COUNT = 8
TOP_LAYER = "M7"
SLICE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# M7 supply pairs: VDD at die x = offset + k * pitch, VSS east of it
STRAP_PITCH_UM = 6.848
STRAP_OFFSET_UM = 6.672
STRAP_WIDTH_UM = 0.576
STRAP_VSS_SHIFT_UM = 1.28
STRAPS_PER_COLUMN = 15
M7_TRACK = (0.016, 0.064)
EPSILON = 0.0015
EDGE_RULES = [
    (("src_", "idx_"), "west", ("M4", "M6")),
    (("res_",), "east", ("M4", "M6")),
    (("cfg_", "clk", "rst_n", "scan_"), "south", ("M5",)),
]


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


def read_slice_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {SLICE}\b(.*?)^END {SLICE}\b", text, re.S | re.M).group(1)
    width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro).groups())
    obstructions = {}
    section = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", macro, re.S | re.M)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return width, height, obstructions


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
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in terms]

    # Special wires as (net, layer, width, points, via) in microns
    special = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(?:(?!NEW\b)([A-Za-z]\w*))?", entry):
                layer, width, points, via = wire.groups()
                coordinates = []
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points):
                    previous = coordinates[-1] if coordinates else (0, 0)
                    coordinates.append((previous[0] if x == "*" else int(x) / units,
                                        previous[1] if y == "*" else int(y) / units))
                special.append((match.group(1), layer, int(width) / units, coordinates, via))
    return die, components, pins, nets, special


def tcl_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", Path(path).read_text(), re.M)
    return match.group(1) if match else None


def slice_feed_columns(path):
    """The x positions of the slice IR check's feed points, by net."""
    import tomllib
    power = tomllib.loads(Path(path).read_text()).get("power", {})
    return {net: tuple(sorted({round(point[1], 3) for point in points}))
            for net, points in power.get("sources", {}).items()}


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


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


def check(args, checks):
    sizes = read_sizes()
    slice_width, slice_height, obstructions = read_slice_lef(args.slice_lef)
    def_path = Path(args.build) / "place/vperm.def"
    die, components, pins, nets, special = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    checks.judge("outline.width", WIDTH_UM[0] <= width <= WIDTH_UM[1], f"{width:.3f} um west to east, {WIDTH_UM[0]} to {WIDTH_UM[1]}")
    aspect = width / height
    checks.judge("outline.aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{width:.3f} x {height:.3f} um, aspect {aspect:.2f}")

    # slices by index: north row R0, south row mirrored about x
    slices = {}
    for name, component in components.items():
        if component[0] == SLICE:
            match = re.fullmatch(r"u_slice_(\d+)", name)
            slices[int(match.group(1)) if match else name] = component
    checks.judge("slices.count", sorted(slices) == list(range(SLICE_COUNT)), f"slice indices {sorted(slices, key=str)}")
    if sorted(slices) != list(range(SLICE_COUNT)):
        return
    boxes = {index: (c[1], c[2], c[1] + slice_width, c[2] + slice_height) for index, c in slices.items()}
    wrong = [f"u_slice_{i} {c[3]}" for i, c in slices.items() if c[3] != ("N" if i < COLUMNS else "FS")]
    checks.judge("slices.orientation", not wrong, f"north row N, south row FS (mirrored about x): {wrong or 'all'}")
    north_y = {slices[i][2] for i in range(COLUMNS)}
    south_y = {slices[i][2] for i in range(COLUMNS, SLICE_COUNT)}
    rows_ok = len(north_y) == 1 and len(south_y) == 1 and min(north_y) > max(south_y)
    checks.judge("slices.rows", rows_ok, f"north row at y {sorted(north_y)}, south row at y {sorted(south_y)}")
    column_x = [slices[c][1] for c in range(COLUMNS)]
    columns_ok = all(abs(slices[c][1] - slices[c + COLUMNS][1]) < EPSILON for c in range(COLUMNS)) and column_x == sorted(column_x)
    checks.judge("slices.columns", columns_ok, f"columns 0 to 3 west to east at x {[f'{x:.3f}' for x in column_x]}")

    # channels and strips
    channels = [column_x[c + 1] - column_x[c] - slice_width for c in range(COLUMNS - 1)]
    row_channel = min(north_y) - (max(south_y) + slice_height)
    checks.judge("channels.columns", all(0 < c <= CHANNEL_UM_MAX for c in channels),
                 f"{[f'{c:.3f}' for c in channels]} um, at most {CHANNEL_UM_MAX}")
    checks.judge("channels.rows", 0 < row_channel <= CHANNEL_UM_MAX, f"{row_channel:.3f} um between the rows")
    strips = {"west": column_x[0] - die[0], "east": die[2] - column_x[-1] - slice_width,
              "south": min(south_y) - die[1], "north": die[3] - max(north_y) - slice_height}
    checks.judge("strips", all(s > 0 for s in strips.values()), ", ".join(f"{k} {v:.3f} um" for k, v in strips.items()))

    # Each row's source runs from slice to slice across the channels.
    broken = []
    for index in range(SLICE_COUNT):
        if index % COLUMNS == COLUMNS - 1:
            continue
        for net, terms in nets.items():
            outputs = [pin for inst, pin in terms if inst == f"u_slice_{index}" and pin.startswith("src_out_")]
            if outputs and sorted(terms) != sorted([(f"u_slice_{index}", outputs[0]),
                                                    (f"u_slice_{index + 1}", "src_in_" + outputs[0][len("src_out_"):])]):
                broken.append(f"{net}: {terms[:3]}")
    checks.judge("source.pass_through", not broken, f"{len(broken)} source nets not straight to the next slice {broken[:2]}")

    # top cells in the strips and channels only
    intruders = []
    placed_area = 0.0
    for name, (master, x, y, orientation) in components.items():
        if master == SLICE or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if not master.startswith("TAPCELL"):
            placed_area += cell_width * cell_height
        for index, box in boxes.items():
            if overlaps((x, y, x + cell_width, y + cell_height), box):
                intruders.append(f"{name} in u_slice_{index}")
    checks.judge("cells.outside_slices", not intruders, f"{len(intruders)} cells over a slice {intruders[:3]}")
    free_area = width * height - SLICE_COUNT * slice_width * slice_height
    utilization = placed_area / free_area
    checks.judge("cells.utilization", utilization <= PLACED_UTILIZATION_MAX,
                 f"{placed_area:.0f} um2 of cells in {free_area:.0f} um2 of strips and channels, {utilization:.3f}, at most {PLACED_UTILIZATION_MAX}")

    # pins on their edges and layers
    unplaced = [name for name, pin in pins.items() if pin[0] is None]
    checks.judge("pins.placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    wrong = []
    for name, (layer, x, y) in pins.items():
        if layer is None or name in ("VDD", "VSS"):
            continue
        rule = next((r for r in EDGE_RULES if name.startswith(r[0])), None)
        if rule is None:
            wrong.append(f"{name} has no edge")
            continue
        at = {"west": abs(x - die[0]) < 0.1, "east": abs(x - die[2]) < 0.1, "south": abs(y - die[1]) < 0.1}
        if not at[rule[1]] or layer not in rule[2]:
            wrong.append(f"{name} {layer} ({x:.3f}, {y:.3f})")
    checks.judge("pins.edges", not wrong, f"{len(wrong)} pins off their edge or layer {wrong[:3]}")

    # routing layers
    signal = tcl_setting(ROOT / "flow/vperm/setup.tcl", "signal_layers") or ""
    clock = tcl_setting(ROOT / "flow/vperm/setup.tcl", "clock_layers") or ""
    tops = [layers.split("-")[-1] for layers in (signal, clock)]
    checks.judge("layers.routing", all(top == TOP_LAYER for top in tops), f"signal {signal}, clock {clock}")
    covered = [layer for layer in SLICE_LAYERS
               if any(r[0] <= EPSILON and r[1] <= EPSILON and r[2] >= slice_width - EPSILON and r[3] >= slice_height - EPSILON
                      for r in obstructions.get(layer, []))]
    checks.judge("layers.slice_blocked", covered == SLICE_LAYERS and TOP_LAYER not in obstructions,
                 f"slice abstract blocks {covered} whole, {TOP_LAYER} {'blocked' if TOP_LAYER in obstructions else 'free'}")
    too_high = sorted({w[1] for w in special} | {p[0] for p in pins.values() if p[0]},
                      key=LAYER_ORDER.index)
    too_high = [layer for layer in too_high if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    checks.judge("layers.used", not too_high, f"layers above {TOP_LAYER}: {too_high}")
    over = []
    for net, layer, wire_width, points, via in special:
        if via or layer == TOP_LAYER or len(points) < 2:
            continue
        (x1, y1), (x2, y2) = points[0], points[-1]
        half = wire_width / 2
        # Special wires end flush with their points, so only the width widens them.
        if abs(y1 - y2) < EPSILON:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        for index, slice_box in boxes.items():
            if overlaps(box, slice_box):
                over.append(f"{net} {layer} over u_slice_{index}")
    checks.judge("layers.over_slices", not over, f"{len(over)} supply wires below {TOP_LAYER} over a slice {over[:3]}")

    # M7 straps
    straps = {"VDD": [], "VSS": []}
    for net, layer, wire_width, points, via in special:
        if layer == TOP_LAYER and not via and len(points) == 2 and net in straps:
            (x1, y1), (x2, y2) = points
            if abs(x1 - x2) < EPSILON:
                straps[net].append((x1, wire_width, min(y1, y2), max(y1, y2)))
    vdd = sorted(s[0] for s in straps["VDD"])
    vss = sorted(s[0] for s in straps["VSS"])
    column_vdd = [x for x in vdd if abs((x - STRAP_OFFSET_UM) % STRAP_PITCH_UM) < EPSILON
                  or abs((x - STRAP_OFFSET_UM) % STRAP_PITCH_UM - STRAP_PITCH_UM) < EPSILON]
    pitch_ok = len(column_vdd) > 2 and all(abs(b - a - STRAP_PITCH_UM) < EPSILON for a, b in zip(column_vdd, column_vdd[1:]))
    checks.judge("straps.pitch", pitch_ok, f"{len(column_vdd)} VDD column straps, pitch {STRAP_PITCH_UM} um")
    offset_ok = bool(column_vdd) and abs(column_vdd[0] - STRAP_OFFSET_UM) < EPSILON
    checks.judge("straps.offset", offset_ok,
                 f"first VDD at x {column_vdd[0] if column_vdd else None}, VDD at {STRAP_OFFSET_UM} + {STRAP_PITCH_UM} k um")
    # One more pair in each channel and in the east strip, clear of the slices
    channel_vdd = [x for x in vdd if x not in column_vdd]
    east_edges = sorted(box[2] for box in boxes.values())
    clear = [x for x in channel_vdd
             if not any(x - STRAP_WIDTH_UM / 2 < box[2] and box[0] < x + STRAP_VSS_SHIFT_UM + STRAP_WIDTH_UM / 2
                        for box in boxes.values())]
    in_channels = sorted({sum(1 for edge in east_edges if edge < x) for x in clear})
    channel_ok = len(channel_vdd) == COLUMNS and len(clear) == COLUMNS and len(in_channels) == COLUMNS
    checks.judge("straps.channels", channel_ok,
                 f"{len(channel_vdd)} VDD channel straps, {len(clear)} clear of the slices, {COLUMNS} wanted")
    # A strap whose partner would fall outside the die stands alone.
    paired = [x for x in vdd if x + STRAP_VSS_SHIFT_UM + STRAP_WIDTH_UM / 2 <= die[2]]
    paired_vss = [x for x in vss if x - STRAP_VSS_SHIFT_UM - STRAP_WIDTH_UM / 2 >= die[0]]
    pairs_ok = len(paired_vss) == len(paired) and all(abs(b - a - STRAP_VSS_SHIFT_UM) < EPSILON
                                                      for a, b in zip(paired, paired_vss))
    widths_ok = all(abs(s[1] - STRAP_WIDTH_UM) < EPSILON for s in straps["VDD"] + straps["VSS"])
    spans_ok = all(s[2] <= die[1] + 0.1 and s[3] >= die[3] - 0.1 for s in straps["VDD"] + straps["VSS"])
    checks.judge("straps.pairs", pairs_ok and widths_ok and spans_ok,
                 f"VSS {STRAP_VSS_SHIFT_UM} um east of each VDD, {STRAP_WIDTH_UM} um wide, south edge to north edge")
    track_ok = all(abs(((x - M7_TRACK[0]) / M7_TRACK[1]) - round((x - M7_TRACK[0]) / M7_TRACK[1])) < 0.01 for x in vdd + vss)
    checks.judge("straps.tracks", track_ok, f"strap centres on M7 tracks ({M7_TRACK[0]} + {M7_TRACK[1]} k um)")
    column_pitches = {round(b - a, 3) for a, b in zip(column_x, column_x[1:])}
    divides = len(column_pitches) == 1 and abs(column_pitches.copy().pop() - STRAPS_PER_COLUMN * STRAP_PITCH_UM) < EPSILON
    checks.judge("straps.columns", divides, f"column pitch {sorted(column_pitches)} um, {STRAPS_PER_COLUMN} strap pitches")
    vias = {index: 0 for index in boxes}
    for net, layer, wire_width, points, via in special:
        if via and via.lower().startswith("via6_7") and layer == "M6":
            x, y = points[0]
            for index, box in boxes.items():
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    vias[index] += 1
    joined_ok = min(vias.values()) > 0 and len(set(vias.values())) == 1
    checks.judge("straps.slices_joined", joined_ok, f"M6 to M7 vias on each slice {sorted(set(vias.values()))}")
    # Every slice must see its M7 taps where the slice's own IR check is fed.
    feed = slice_feed_columns(args.slice_config)
    for net, xs in (("VDD", vdd), ("VSS", vss)):
        seen = set()
        for index, box in boxes.items():
            seen.add(tuple(round(x - box[0], 3) for x in xs if box[0] <= x <= box[2]))
        taps_ok = len(seen) == 1 and seen.pop() == feed.get(net)
        checks.judge(f"straps.slice_taps.{net}", taps_ok,
                     f"{net} taps over each slice against the slice's IR feed points {feed.get(net)}")

    # scan chains
    inst_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            inst_nets[(inst, pin)] = net

    def master(inst):
        return components.get(inst, ("",))[0]

    # The clock port behind a clock pin, through buffers and clock gates
    def clock_port(inst):
        net = inst_nets.get((inst, "CLK"))
        for depth in range(16):
            if net is None:
                return None
            terms = nets[net]
            port = next((pin for i, pin in terms if i == "PIN"), None)
            if port:
                return port
            driver = next(((i, pin) for i, pin in terms if pin in ("Y", "GCLK")), None)
            if driver is None:
                return None
            net = inst_nets.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        return None

    # Repair may put buffers or inverter pairs between two stages, clock
    # inverters among them, so the walk goes through them.
    def next_stages(net):
        reached = []
        nets_seen = [net]
        for depth in range(64):
            following = []
            for current in nets_seen:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out["):
                        reached.append(("port", pin))
                    elif inst.startswith("u_slice_") and pin.startswith("scan_in["):
                        reached.append((inst, pin))
                    elif pin == "SI" and master(inst).startswith("SDF"):
                        reached.append((inst, "SI"))
                    elif pin == "A" and master(inst).startswith(("BUF", "INV", "CKINV")):
                        output = inst_nets.get((inst, "Y"))
                        if output:
                            following.append(output)
            if reached:
                return reached
            nets_seen = following
        return reached

    scan_flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    on_chain = {}
    lengths = []
    problems = []
    for chain in range(CHAIN_COUNT + 1):
        net = inst_nets.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        slices_seen = []
        end = None
        while net is not None and end is None and length <= len(scan_flops):
            stages = next_stages(net)
            if len(stages) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops: {stages[:2]}")
                break
            inst, pin = stages[0]
            if inst == "port":
                end = pin
            elif inst.startswith("u_slice_"):
                if pin != f"scan_in[{chain}]":
                    problems.append(f"chain {chain} enters {inst} at {pin}")
                    break
                slices_seen.append(int(inst.split("_")[-1]))
                net = inst_nets.get((inst, f"scan_out[{chain}]"))
            else:
                if chain < CHAIN_COUNT and len(slices_seen) < SLICE_COUNT:
                    problems.append(f"chain {chain} has top flop {inst} ahead of slice {len(slices_seen)}")
                on_chain[inst] = chain
                length += 1
                net = inst_nets.get((inst, "QN"))
        expected = list(range(SLICE_COUNT)) if chain < CHAIN_COUNT else []
        if end != f"scan_out[{chain}]" or slices_seen != expected:
            problems.append(f"chain {chain} ends at {end} through slices {slices_seen}")
        lengths.append(length)
    checks.judge("scan.chains", not problems and all(lengths),
                 f"scan_in to scan_out, top flops {lengths}, chains 0 to {CHAIN_COUNT - 1} through u_slice_0 to u_slice_7, then the top's flops {problems[:2]}")
    top_lengths = lengths[:CHAIN_COUNT]
    checks.judge("scan.balance", max(top_lengths) - min(top_lengths) <= 1, f"top flops on chains 0 to {CHAIN_COUNT - 1} within one: {min(top_lengths)} to {max(top_lengths)}")
    checks.judge("scan.coverage", set(on_chain) == scan_flops, f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")
    wrong = [f"{inst} on chain {chain} clocked by {clock_port(inst)}" for inst, chain in on_chain.items()
             if clock_port(inst) != ("cfg_clk" if chain == CHAIN_COUNT else "clk")]
    checks.judge("scan.clocks", not wrong, f"clk flops on chains 0 to {CHAIN_COUNT - 1}, cfg_clk flops on chain {CHAIN_COUNT}: {len(wrong)} wrong {wrong[:2]}")

    # spare cells
    # The placed netlist has no clock tree yet, so each spare flop's clock
    # is the clk port's own net.
    design, placed, connections = spare_rule.read_connections(def_path)
    keepouts = [(f"u_slice_{index}", box) for index, box in boxes.items()]
    clusters = spare_rule.judge_layout(checks.judge, design, placed, sizes, keepouts, len(placed))
    pin_nets = {term: net for net, terms in connections.items() for term in terms}
    masters = {name: c[0] for name, c in placed.items()}
    spare_rule.judge_connections(checks.judge, clusters, connections, pin_nets,
                                 lambda inst, pin: spare_rule.trace_port(connections, pin_nets, masters, inst, pin))
    off_chain = sorted(name for cells in clusters.values() for name, (kind, _) in cells.items()
                       if kind == "flop" and on_chain.get(name, CHAIN_COUNT) >= CHAIN_COUNT)
    checks.judge("spares.chains", not off_chain, f"spare flops on the clk chains 0 to {CHAIN_COUNT - 1}: {len(off_chain)} off them {off_chain[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/vperm"))
    parser.add_argument("--slice-lef", default=str(ROOT / "build/vperm_slice/views/vperm_slice.lef"))
    parser.add_argument("--slice-config", default=str(ROOT / "signoff/vperm_slice.toml"))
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
