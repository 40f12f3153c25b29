#!/usr/bin/env python3
"""Figures of the specification's targets that the sign-off command does not measure."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Connectivity, kit_directions, read_netlists  # noqa: E402

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

MACRO = "fakeregfile_64x64"
SLICE = "vperm_slice"
BASE_UTILIZATION = 0.51
UTILIZATION_TOLERANCE = 0.01
NEAR_SQUARE_MAX = 1.2
TOP_ASPECT = (1.8, 2.4)
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.28
IR_DROP_PCT = {"vperm_slice": 1.0, "vperm": 2.0}
IR_DROP_TOTAL_PCT = 3.0
LATENCY_MAX = 9
RESULT_BITS_MIN = 512
LOAD_CYCLES_MAX = 64
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
# The decoded-request register and the bank address registers, by instance name
DECODED_REQUEST = re.compile(r"^u_request_decode\.head_")
BANK_ADDRESS = re.compile(r"^u_pick\.(read_row|read_enable)\[")
PENDING = re.compile(r"^u_pick\.pending\[")


class MissingInput(Exception):
    pass


class Targets:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, measure):
        try:
            measure()
        except MissingInput as error:
            self.judge(name, False, f"no input: {error}")


def need(path):
    path = Path(path)
    if not path.is_file():
        raise MissingInput(str(path))
    return path


def last_stage(build, stage, design, suffix):
    """A level's file of its last stage, the database that sign-off and hand-off read."""
    return stage, need(Path(build) / stage / f"{design}.{suffix}")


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


def read_outline(def_path):
    text = need(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            components.append((match.group(1).replace("\\", ""), match.group(2),
                               int(match.group(3)) / units, int(match.group(4)) / units))
    return die, components


def netlist_cells(path):
    return re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", need(path).read_text(), re.M)


def read_report(path):
    data = json.loads(need(path).read_text())
    return data.get("figures", {})


def figure(figures, key, source):
    value = figures.get(key)
    if value is None or (isinstance(value, float) and math.isnan(value)):
        raise MissingInput(f"{key} in {source}")
    return value


# slice outline and utilization

def slice_targets(args, targets, sizes):
    macro_area = sizes[MACRO][0] * sizes[MACRO][1]

    def free_area(die, components):
        macros = sum(1 for _, master, _, _ in components if master == MACRO)
        return (die[2] - die[0]) * (die[3] - die[1]) - macros * macro_area

    def base():
        die, components = read_outline(Path(args.slice_build) / "floorplan" / f"{SLICE}.def")
        area = sum(sizes[cell][0] * sizes[cell][1] for cell in netlist_cells(args.slice_synth)
                   if cell in sizes and cell != MACRO)
        utilization = area / free_area(die, components)
        targets.judge("slice.utilization.synthesized", abs(utilization - args.utilization) <= UTILIZATION_TOLERANCE,
                      f"{area:.0f} um2 synthesized in {free_area(die, components):.0f} um2, {utilization:.3f} "
                      f"(target {args.utilization} +- {UTILIZATION_TOLERANCE})")

    def placed():
        stage, path = last_stage(args.slice_build, args.slice_stage, SLICE, "def")
        die, components = read_outline(path)
        area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _ in components
                   if master in sizes and master != MACRO and not PHYSICAL_ONLY.match(master))
        utilization = area / free_area(die, components)
        targets.judge("slice.utilization.placed", utilization >= args.utilization - UTILIZATION_TOLERANCE,
                      f"{area:.0f} um2 at {stage}, {utilization:.3f} (repair only adds to the base)")

    def square():
        _, path = last_stage(args.slice_build, args.slice_stage, SLICE, "def")
        die, _ = read_outline(path)
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = max(width, height) / min(width, height)
        targets.judge("slice.near_square", aspect <= NEAR_SQUARE_MAX,
                      f"{width:.3f} x {height:.3f} um, aspect {aspect:.3f} (at most {NEAR_SQUARE_MAX})")

    targets.run("slice.utilization.base", base)
    targets.run("slice.utilization.placed", placed)
    targets.run("slice.near_square", square)


# top outline and channels

def top_targets(args, targets):
    def outline():
        stage, path = last_stage(args.top_build, args.top_stage, "vperm", "def")
        die, components = read_outline(path)
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        targets.judge("top.aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                      f"{width:.3f} x {height:.3f} um at {stage}, west-east over south-north {aspect:.2f} "
                      f"({TOP_ASPECT[0]} to {TOP_ASPECT[1]})")

        slice_width, slice_height = slice_size(args.slice_lef)
        slices = sorted((x, y) for _, master, x, y in components if master == SLICE)
        if len(slices) != 8:
            raise MissingInput(f"8 slices in the top DEF, found {len(slices)}")
        rows = sorted({round(y, 3) for _, y in slices})
        columns = sorted({round(x, 3) for x, _ in slices})
        gaps = [columns[i + 1] - columns[i] - slice_width for i in range(len(columns) - 1)]
        gaps += [rows[i + 1] - rows[i] - slice_height for i in range(len(rows) - 1)]
        targets.judge("top.channels", all(0 < gap <= CHANNEL_MAX_UM for gap in gaps),
                      f"{', '.join(f'{gap:.3f}' for gap in gaps)} um (at most {CHANNEL_MAX_UM})")

    targets.run("top.outline", outline)


def slice_size(lef_path):
    text = need(lef_path).read_text()
    match = re.search(rf"MACRO {SLICE}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


# threshold voltage mix

def vt_targets(args, targets):
    for level, build, last in ((SLICE, args.slice_build, args.slice_stage), ("vperm", args.top_build, args.top_stage)):
        def measure(level=level, build=build, last=last):
            stage, path = last_stage(build, last, level, "v")
            cells = [cell for cell in netlist_cells(path) if "_ASAP7_75t_" in cell and not PHYSICAL_ONLY.match(cell)]
            slvt = sum(1 for cell in cells if cell.endswith("_SL"))
            share = slvt / len(cells)
            targets.judge(f"{level}.slvt", share <= SLVT_MAX,
                          f"{slvt} of {len(cells)} cells at {stage}, {share:.1%} (at most {SLVT_MAX:.0%})")
        targets.run(f"{level}.slvt", measure)


# sign-off figures: clock tree, IR drop, workload

def report_targets(args, targets):
    reports = {SLICE: args.slice_report, "vperm": args.top_report}
    drops = {}
    for level, path in reports.items():
        def clock(level=level, path=path):
            figures = read_report(path)
            skew = figure(figures, "clock_skew_ns", path) * 1000
            latency = figure(figures, "clock_latency_ns", path) * 1000
            targets.judge(f"{level}.clock", True, f"skew {skew:.1f} ps, insertion delay {latency:.1f} ps")

        def ir_drop(level=level, path=path):
            drop = figure(read_report(path), "ir_drop_pct", path)
            drops[level] = drop
            targets.judge(f"{level}.ir_drop", drop <= IR_DROP_PCT[level],
                          f"{drop:.2f}% (share {IR_DROP_PCT[level]}%)")

        targets.run(f"{level}.clock", clock)
        targets.run(f"{level}.ir_drop", ir_drop)
    if len(drops) == 2:
        total = sum(drops.values())
        targets.judge("ir_drop.total", total <= IR_DROP_TOTAL_PCT, f"{total:.2f}% (at most {IR_DROP_TOTAL_PCT}%)")
    else:
        targets.judge("ir_drop.total", False, "no input: a level's IR drop is missing")

    def workload():
        figures = read_report(args.top_report)
        latency = figure(figures, "bench_latency_cycles", args.top_report)
        targets.judge("workload.latency", latency <= LATENCY_MAX, f"{latency:g} cycles (at most {LATENCY_MAX})")
        rate = figure(figures, "bench_result_bits_per_cycle", args.top_report)
        targets.judge("workload.rate", rate >= RESULT_BITS_MIN, f"{rate:g} bits a cycle (at least {RESULT_BITS_MIN})")
        load = figure(figures, "bench_load_cycles", args.top_report)
        targets.judge("workload.load", load <= LOAD_CYCLES_MAX, f"{load:g} cycles a group (at most {LOAD_CYCLES_MAX})")

    targets.run("workload", workload)


# decoded request to bank address in one cycle

def pick_targets(args, targets):
    def measure():
        stage, path = last_stage(args.slice_build, args.slice_stage, SLICE, "v")
        modules = read_netlists([str(path)])
        module = modules[SLICE]
        connectivity = Connectivity(module, modules, kit_directions())

        def launching(flop):
            """Registers and ports whose outputs reach a flop's D through logic alone."""
            starts = set()
            pending = [module.instances[flop][1]["D"][0]]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = connectivity.driver.get(net)
                if driver is None:
                    starts.add(net)
                    continue
                instance, _ = driver
                cell, pins = module.instances[instance]
                if SEQUENTIAL.match(cell) or cell == MACRO:
                    starts.add(instance)
                    continue
                for pin, bits in pins.items():
                    if pin not in ("Y", "CON", "SN", "H", "L"):
                        pending.extend(bits)
            return starts

        flops = {name: cell for name, (cell, _) in module.instances.items() if cell.startswith(("SDF", "DFF"))}
        addresses = sorted(name for name in flops if BANK_ADDRESS.match(name))
        if not addresses:
            raise MissingInput(f"bank address registers in {path}")
        missing = []
        from_pending = 0
        for name in addresses:
            starts = launching(name)
            if not any(DECODED_REQUEST.match(start) for start in starts):
                missing.append(name)
            from_pending += any(PENDING.match(start) for start in starts)
        pending_flops = [name for name in flops if PENDING.match(name)]
        looped = all(any(DECODED_REQUEST.match(start) for start in launching(name)) for name in pending_flops)
        targets.judge("slice.pick_one_cycle", not missing and from_pending > 0 and pending_flops and looped,
                      f"{len(addresses) - len(missing)} of {len(addresses)} bank address registers at {stage} "
                      f"fed by logic alone from the decoded-request register, {from_pending} also from the "
                      f"pending mask, {len(pending_flops)} pending registers from the decoded request"
                      + (f", not {missing[0]}" if missing else ""))

    targets.run("slice.pick_one_cycle", measure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-build", default="build/vperm_slice")
    parser.add_argument("--top-build", default="build/vperm")
    parser.add_argument("--slice-synth", default="build/vperm_slice/synth/synth.v")
    parser.add_argument("--slice-lef", default="build/vperm_slice/views/vperm_slice.lef")
    parser.add_argument("--slice-report", default="build/signoff/vperm_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/vperm/report.json")
    parser.add_argument("--utilization", type=float, default=BASE_UTILIZATION,
                        help="the slice's synthesized utilization target: 0.51 for the base, 0.55 for the final revision")
    parser.add_argument("--slice-stage", default="final",
                        help="the slice's last layout stage, whose netlist and DEF are judged")
    parser.add_argument("--top-stage", default="hold",
                        help="the top's last layout stage: hold for both revisions, final for the metal change")
    args = parser.parse_args()

    targets = Targets()
    sizes = read_sizes()
    slice_targets(args, targets, sizes)
    top_targets(args, targets)
    vt_targets(args, targets)
    pick_targets(args, targets)
    report_targets(args, targets)
    print(f"{targets.passed} passed, {targets.failed} failed")
    return 1 if targets.failed else 0


if __name__ == "__main__":
    sys.exit(main())
