#!/usr/bin/env python3
"""Plans the metal change of the base top: REPLAYs.lost on spare cells.

Reads the routed netlist and DEF of the base top, finds the nets that the
change needs by their logic function, and writes the connection edits that
wire spare cells into the design (eco/metal_rtl.patch gives the RTL).

    plan.py NETLIST.v DEF EDITS.tcl REPORT.txt [AVOID] [--timing TIMING] [--read tree|onehot]
            [--places PLACES] [--start PLACES] [--tap-buffers] [--tap-slews]
    plan.py NETLIST.v DEF --taps NETS [--read tree|onehot]

AVOID lists spare instances, one a line, that an earlier round could not
route to, and lines that start with '#' as comments; the plan takes none
of those spares. With --taps the plan writes the
design nets that the change reads, one a line, for flow/metal/taps.tcl,
and stops. With --timing, that script's report, the first places are
improved by flow/metal/timing_place.py. --read chooses how the flags are
read: a tree of muxes on the address bits (the default), or one-hot on
the design's decoded address. --places writes the spares that each cell,
buffer and tapped net's buffer takes; --start repairs such places of an
earlier round (with --timing) in place of planning anew. --tap-buffers
lets the timing-driven placement put spare buffers on tapped nets, and
--tap-slews gives its model the tapped nets' slews from the base's timing.
"""

import glob
import gzip
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_place  # noqa: E402

SLICES = 8
PATTERNS = 64 * 64
BUFFER_UM = 30
NAND_LAST_MUX = False
SEED = 1

# spare kinds by master
KINDS = {
    "INVx1_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "AO22x1_ASAP7_75t_R": "ao22",
    "SDFHx1_ASAP7_75t_R": "flop",
}
SPARE = re.compile(r"^spare_(\d+)_")


def fail(message):
    sys.exit(f"plan: {message}")


# Liberty functions
def read_functions():
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        fail(f"no Liberty files in {library}")
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell \(", text)[1:]:
            name = cell.split(")")[0]
            outputs = {}
            for match in re.finditer(r'pin \((\w+)\)[^{]*\{[^}]*?function\s*:\s*"([^"]+)"', cell, re.S):
                outputs[match.group(1)] = match.group(2)
            functions[name] = outputs
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ")


# netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in re.finditer(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances.append((master, name.lstrip("\\"), connections))
    if len(instances) < 1000:
        fail(f"{path} holds only {len(instances)} instances")
    return instances


def read_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def read_upper_nets(path, layers=("M5", "M6", "M7", "M8", "M9")):
    """Nets with wiring on the held layers: the change must not reroute them."""
    upper = set()
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    pattern = re.compile(r"(?:ROUTED|NEW) (\S+)")
    for entry in section.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if any(layer in layers for layer in pattern.findall(entry)):
            upper.add(name)
    return upper


class Design:
    def __init__(self, instances, functions):
        self.functions = functions
        self.instances = {name: (master, connections) for master, name, connections in instances}
        self.driver = {}
        self.loads = {}
        for master, name, connections in instances:
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if pin in outputs or pin in ("QN", "Q"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = numpy.random.default_rng(SEED)
        self.values = {}
        self.biased = set()

    def combinational(self, master):
        return (master in self.functions and self.functions[master]
                and not master.startswith(("SDF", "DFF", "ICG", "TIE")))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            master = self.instances[source[0]][0] if source else None
            if current.startswith("1'b"):
                self.values[current] = numpy.full(PATTERNS, current.endswith("1"))
                stack.pop()
                continue
            if source is None or not self.combinational(master):
                probability = 0.12 if current in self.biased else 0.5
                self.values[current] = self.random.random(PATTERNS) < probability
                stack.pop()
                continue
            connections = self.instances[source[0]][1]
            function = self.functions[master][source[1]]
            pins = set(re.findall(r"[A-Za-z_]\w*", function))
            missing = [connections[pin] for pin in pins
                       if pin in connections and connections[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {pin: self.values[connections[pin]] if pin in connections
                           else numpy.zeros(PATTERNS, bool) for pin in pins}
            self.values[current] = eval(python_expression(function), {}, environment)
            stack.pop()
        return self.values[net]


# Clusters that the timing-driven placement may use: their centres lie within
# this distance of the replay counters. Beyond it (the next clusters of the
# base top lie 150 um and more away) a wire to the register block and back
# is far longer than an x1 spare drives within the slew limit.
TIMING_RADIUS_UM = 125


def read_start(path):
    """The places of an earlier round, as --places wrote them."""
    start = {"cell": {}, "buffer": {}, "tap": {}}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 3 or fields[0] not in start:
                    fail(f"{path}: unreadable line: {line.strip()}")
                start[fields[0]][fields[1]] = fields[2]
    except OSError as error:
        fail(str(error))
    if not start["cell"]:
        fail(f"{path} holds no places")
    return start


def place_by_timing(cells, chosen, buffered, places, design, avoid, centres, block_centre, read_anchor,
                    hold16, stand_ins, timing_path, report, start=None, model_options=None):
    """Moves the first places by flow/metal/timing_place.py; returns chosen, buffered and used."""
    try:
        timing = timing_place.read_timing(timing_path)
    except (OSError, ValueError) as error:
        fail(str(error))
    near_clusters = {c for c, centre in centres.items()
                     if ((centre[0] - block_centre[0]) ** 2 + (centre[1] - block_centre[1]) ** 2) ** 0.5
                     <= TIMING_RADIUS_UM}
    slots = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and master in KINDS and name not in avoid and int(match.group(1)) in near_clusters:
            slots[name] = (KINDS[master], int(match.group(1)), (x, y))
    for output, (instance, real, pin_map, tied, cluster) in chosen.items():
        if instance not in slots:
            slots[instance] = (real, cluster, places[instance][1:])
    for output, instance in buffered.items():
        if instance not in slots:
            match = SPARE.match(instance)
            slots[instance] = ("buf", int(match.group(1)), places[instance][1:])
    tap_pins = {}
    for kind, pins, output, group in cells:
        for source in pins.values():
            if source[0] != "net" or source[1] in tap_pins:
                continue
            net = source[1]
            names = [design.driver[net][0]] if net in design.driver else []
            names += [name for name, pin in design.loads.get(net, [])]
            tap_pins[net] = [places[name][1:] for name in names if name in places]
    # tapped nets that drive the driver of another, directly or through one cell
    def inputs_of(net):
        source = design.driver.get(net)
        if source is None:
            return set()
        master, connections = design.instances[source[0]]
        if not design.combinational(master):
            return set()
        return {n for p, n in connections.items() if p != source[1] and n in design.driver}
    upstream = {}
    for net in tap_pins:
        near = inputs_of(net)
        for n in list(near):
            near |= inputs_of(n)
        upstream[net] = sorted(n for n in near if n in tap_pins and n != net)
    placer = timing_place.Placer(cells, slots, tap_pins, timing, read_anchor, hold16, stand_ins, fail, upstream,
                                 **(model_options or {}))
    assign = [chosen[output][0] for kind, pins, output, group in cells]
    if start is None:
        assign, buffers, tap_buffers = placer.anneal(assign, dict(buffered), report)
    else:
        # A later round repairs the earlier one's places: cells on spares
        # now left out move to the nearest free spare that can stand in,
        # and the annealing starts cooler, so that the rest mostly stays.
        first = []
        taken = set()
        for kind, pins, output, group in cells:
            instance = start["cell"].get(output)
            if instance is None:
                fail(f"the earlier places have no cell {output}")
            first.append(instance if instance in slots and instance not in avoid else None)
            taken.add(first[-1])
        buffers = {o: b for o, b in start["buffer"].items() if b in slots and b not in avoid}
        tap_buffers = {n: b for n, b in start["tap"].items() if b in slots and b not in avoid and n in tap_pins}
        taken |= set(buffers.values()) | set(tap_buffers.values())
        for i, instance in enumerate(first):
            if instance is not None:
                continue
            output = cells[i][2]
            old = places[start["cell"][output]][1:]
            options = [slot for slot in slots if slot not in taken and placer.compatible(i, slot)]
            if not options:
                fail(f"no free spare for {output}")
            first[i] = min(options, key=lambda slot: (abs(slots[slot][2][0] - old[0]) + abs(slots[slot][2][1] - old[1]), slot))
            taken.add(first[i])
        report.append("places repaired from the earlier round's, annealing from %.0f" % timing_place.REPAIR_TEMPERATURE)
        assign, buffers, tap_buffers = placer.anneal(first, buffers, report, tap_buffers, timing_place.REPAIR_TEMPERATURE)
    new_chosen = {}
    for (kind, pins, output, group), instance in zip(cells, assign):
        real = slots[instance][0]
        for choice_real, pin_map, tied in stand_ins.get(kind, [(kind, {}, {})]):
            if choice_real == real:
                new_chosen[output] = (instance, real, pin_map, tied, slots[instance][1])
                break
        else:
            fail(f"{instance} cannot stand in for {kind}")
    used = []
    for kind, pins, output, group in cells:
        instance, real, pin_map, tied, cluster = new_chosen[output]
        points = [places[design.driver[source[1]][0]][1:] for source in pins.values()
                  if source[0] == "net" and source[1] in design.driver]
        points += [places[new_chosen[source[1]][0]][1:] for source in pins.values() if source[0] in ("cell", "flop")]
        here = places[instance][1:]
        reach = max((abs(here[0] - p[0]) + abs(here[1] - p[1]) for p in points), default=0.0)
        used.append((output, kind if real == kind else f"{kind} ({real})", instance, reach))
    for output, instance in buffers.items():
        here = places[instance][1:]
        start = places[new_chosen[output][0]][1:]
        used.append((f"{output}_buffer", "buf", instance, abs(here[0] - start[0]) + abs(here[1] - start[1])))
    for net, instance in tap_buffers.items():
        here = places[instance][1:]
        start = places[design.driver[net][0]][1:]
        used.append((f"tap {net}", "buf", instance, abs(here[0] - start[0]) + abs(here[1] - start[1])))
    report.append("timing-driven places: the distance after each cell is its longest input wire, Manhattan")
    return new_chosen, buffers, tap_buffers, used


def main():
    arguments = sys.argv[1:]
    timing_path = taps_path = None
    places_out = start_path = None
    model_options = {"tap_buffers": "--tap-buffers" in arguments, "tap_slews": "--tap-slews" in arguments}
    arguments = [a for a in arguments if a not in ("--tap-buffers", "--tap-slews")]
    read_mux = "tree"
    for option in ("--places", "--start"):
        if option in arguments:
            at = arguments.index(option)
            if at + 1 >= len(arguments):
                fail(f"{option} needs a file")
            if option == "--places":
                places_out = arguments[at + 1]
            else:
                start_path = arguments[at + 1]
            del arguments[at:at + 2]
    if "--read" in arguments:
        at = arguments.index("--read")
        if at + 1 >= len(arguments) or arguments[at + 1] not in ("tree", "onehot"):
            fail("--read takes tree or onehot")
        read_mux = arguments[at + 1]
        del arguments[at:at + 2]
    for option in ("--timing", "--taps"):
        if option in arguments:
            at = arguments.index(option)
            if at + 1 >= len(arguments):
                fail(f"{option} needs a file")
            if option == "--timing":
                timing_path = arguments[at + 1]
            else:
                taps_path = arguments[at + 1]
            del arguments[at:at + 2]
    if taps_path is not None:
        if len(arguments) != 2 or timing_path is not None:
            fail("usage: plan.py NETLIST.v DEF --taps NETS")
        netlist, def_path = arguments
        edits_path = report_path = None
    elif len(arguments) in (4, 5):
        netlist, def_path, edits_path, report_path = arguments[:4]
    else:
        fail("usage: plan.py NETLIST.v DEF EDITS.tcl REPORT.txt [AVOID] [--timing TIMING]")
    avoid = set()
    if len(arguments) == 5:
        with open(arguments[4]) as handle:
            avoid = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    functions = read_functions()
    instances = read_netlist(netlist)
    places = read_places(def_path)
    design = Design(instances, functions)
    upper = read_upper_nets(def_path)
    report = [f"nets with wiring on M5 and above, never tapped: {len(upper)}"]

    # registers by name
    def register(fragment):
        found = [name for name in design.instances if fragment in name
                 and design.instances[name][0].startswith(("SDF", "DFF"))]
        if len(found) != 1:
            fail(f"register {fragment}: {len(found)} matches")
        return found[0]

    def output_net(name):
        connections = design.instances[name][1]
        net = connections.get("QN")
        if net is None:
            fail(f"{name} has no QN net")
        return net

    counters = {}
    for s in range(SLICES):
        bits = [register(f"u_registers.replay_count[{s}][{b}]$") for b in range(16)]
        counters[s] = bits
        for bit in bits:
            design.biased.add(output_net(bit))
    for name in design.driver:
        design.value(name)

    def state(name):
        return ~design.value(output_net(name))

    nets = [net for net in design.values if net in design.driver and net not in upper]
    block = [places[name][1:3] for name in places if name.startswith("u_registers.replay_count")]
    if not block:
        fail(f"no replay counters in {def_path}")
    block_centre = (sum(p[0] for p in block) / len(block), sum(p[1] for p in block) / len(block))

    def find(target, label, required=True):
        same = [net for net in nets if numpy.array_equal(design.values[net], target)]
        inverse = [net for net in nets if numpy.array_equal(design.values[net], ~target)]
        if target.all() or not target.any():
            fail(f"{label}: the patterns never set it apart")
        # of equal nets, the one whose driver is nearest the register block
        def rank(net):
            source = design.driver.get(net)
            if source is None or source[0] not in places:
                return (1, 0.0, net)
            x, y = places[source[0]][1:3]
            return (0, ((x - block_centre[0]) ** 2 + (y - block_centre[1]) ** 2) ** 0.5, net)
        choice = (sorted(same, key=rank) or [None])[0]
        choice_inverse = (sorted(inverse, key=rank) or [None])[0]
        report.append(f"match {label}: {choice or '-'} (inverse {choice_inverse or '-'})")
        if required and choice is None and choice_inverse is None:
            print("\n".join(report))
            fail(f"no net for {label}")
        return choice, choice_inverse

    reset = state(register("u_reset_sync.stage2"))
    serve = state(register("u_request_sync.stage2")) ^ state(register("u_registers.answer_toggle"))
    address = [state(register(f"u_cfg_front.hold_address[{i}]")) for i in range(6)]
    write = state(register("u_cfg_front.hold_write$"))
    replay_address = ~address[5] & ~address[4] & address[3]
    write_replay = serve & write & replay_address
    load_replay = serve & ~write & replay_address

    # cells of the change, as (kind, {pin: signal}, output signal)
    cells = []
    signals = {}

    def signal(name, positive, negative):
        signals[name] = (positive, negative)

    def need(name, polarity, group="counter"):
        positive, negative = signals[name]
        net = positive if polarity else negative
        if net is not None:
            return ("net", net)
        other = negative if polarity else positive
        if other is None:
            fail(f"no net for {name}")
        inverted = f"{name}_{'p' if polarity else 'n'}"
        if inverted not in [cell[2] for cell in cells]:
            cells.append(("inv", {"A": ("net", other)}, inverted, group))
        return ("cell", inverted)

    def and_tree(terms, polarity, output, group="counter"):
        """AND of the terms (polarity True) or its inverse, of NAND2 and NOR2."""
        if len(terms) == 1:
            if output is None:
                return need(terms[0], polarity, group)
            cells.append(("inv", {"A": need(terms[0], not polarity, group)}, output, group))
            return ("cell", output)
        half = (len(terms) + 1) // 2
        name = output or f"{'and' if polarity else 'nand'}_{'_'.join(terms)}"
        if polarity:
            left = and_tree(terms[:half], False, None, group)
            right = and_tree(terms[half:], False, None, group)
            cells.append(("nor2", {"A": left, "B": right}, name, group))
        else:
            left = and_tree(terms[:half], True, None, group)
            right = and_tree(terms[half:], True, None, group)
            cells.append(("nand2", {"A": left, "B": right}, name, group))
        return ("cell", name)

    lost_flops = {}
    for s in range(SLICES):
        seen = state(register(f"u_registers.replay_seen[{s}]"))
        full = numpy.ones(PATTERNS, bool)
        for bit in counters[s]:
            full &= state(bit)
        decode = numpy.ones(PATTERNS, bool)
        for i in range(3):
            decode &= address[i] if (s >> i) & 1 else ~address[i]
        signal(f"seen{s}", *find(seen, f"seen{s}"))
        increment = find(seen & ~full, f"increment{s}", False)
        kill = find(~reset | (write_replay & decode), f"kill{s}", False)
        if kill[0] or kill[1]:
            signal(f"kill{s}", *kill)
            kill_input = need(f"kill{s}", True)
        else:
            # ~reset | clear = NAND2(reset, ~clear), where the clear may be
            # NAND2(write_replay, decode)
            signal("reset", *find(reset, "reset"))
            clear = find(write_replay & decode, f"clear{s}", False)
            if clear[0] or clear[1]:
                signal(f"clear{s}", *clear)
                clear_input = need(f"clear{s}", False)
            else:
                signal("write_replay", *find(write_replay, "write_replay"))
                signal(f"decode{s}", *find(decode, f"decode{s}"))
                cells.append(("nand2", {"A": need("write_replay", True), "B": need(f"decode{s}", True)},
                              f"clear{s}_n", "counter"))
                clear_input = ("cell", f"clear{s}_n")
            cells.append(("nand2", {"A": need("reset", True), "B": clear_input},
                          f"kill{s}", "counter"))
            kill_input = ("cell", f"kill{s}")
        # ~(seen & full) as a NAND-NOR tree over seen and the fewest terms
        # whose AND is the full counter: ~(seen & ~full), full, or a run of
        # low bits and a run of high bits that the counter's own logic gives,
        # with single bits from the flops between them
        if increment[0] or increment[1]:
            signal(f"not_increment{s}", increment[1], increment[0])
            terms = [f"not_increment{s}"]
        else:
            whole = find(full, f"full{s}", False)
            if whole[0] or whole[1]:
                signal(f"full{s}", *whole)
                terms = [f"full{s}"]
            else:
                runs = {}
                for split in range(1, 16):
                    low = numpy.ones(PATTERNS, bool)
                    for bit in counters[s][:split]:
                        low &= state(bit)
                    nets_low = find(low, f"count{s}[{split - 1}:0] all ones", False)
                    if nets_low[0] or nets_low[1]:
                        runs[("low", split)] = nets_low
                    high = numpy.ones(PATTERNS, bool)
                    for bit in counters[s][split:]:
                        high &= state(bit)
                    nets_high = find(high, f"count{s}[15:{split}] all ones", False)
                    if nets_high[0] or nets_high[1]:
                        runs[("high", split)] = nets_high
                best = None
                for low_end in [0] + [k for (side, k) in runs if side == "low"]:
                    for high_start in [16] + [k for (side, k) in runs if side == "high"]:
                        if high_start < low_end:
                            continue
                        count = (low_end > 0) + (high_start < 16) + (high_start - low_end)
                        if best is None or count < best[0]:
                            best = (count, low_end, high_start)
                _, low_end, high_start = best
                terms = []
                if low_end:
                    signal(f"count{s}_low", *runs[("low", low_end)])
                    terms.append(f"count{s}_low")
                if high_start < 16:
                    signal(f"count{s}_high", *runs[("high", high_start)])
                    terms.append(f"count{s}_high")
                for bit in range(low_end, high_start):
                    signal(f"count{s}_{bit}", *find(state(counters[s][bit]), f"count{s}[{bit}]"))
                    terms.append(f"count{s}_{bit}")
                report.append(f"slice {s}: full counter from {len(terms)} terms")
        and_tree([f"seen{s}"] + terms, False, f"set{s}_n")
        # D = ~kill & (lost | set) = AOI21(~lost, ~set, kill)
        cells.append(("aoi21", {"A1": ("flop", f"lost{s}"), "A2": ("cell", f"set{s}_n"), "B": kill_input},
                      f"lost{s}_next", "counter"))
        cells.append(("flop", {"D": ("cell", f"lost{s}_next")}, f"lost{s}", "counter"))
        lost_flops[s] = f"lost{s}"

    # read: ~lost[address], then into bit 16 of the read hold
    if read_mux == "tree":
        # a tree of muxes on the address bits
        for i in range(3):
            signal(f"address{i}", *find(address[i], f"address{i}"))
        level = [("flop", f"lost{s}") for s in range(SLICES)]
        for i in range(3):
            following = []
            for k in range(0, len(level), 2):
                output = f"select{i}_{k // 2}"
                if len(level) > 2 or not NAND_LAST_MUX:
                    cells.append(("ao22", {"A1": need(f"address{i}", True, "read"), "A2": level[k + 1],
                                           "B1": need(f"address{i}", False, "read"), "B2": level[k]},
                                  output, "read"))
                else:
                    # the last mux of NAND2s, since a cluster holds two AO22s
                    cells.append(("nand2", {"A": need(f"address{i}", True, "read"), "B": level[k + 1]},
                                  f"{output}_high_n", "read"))
                    cells.append(("nand2", {"A": need(f"address{i}", False, "read"), "B": level[k]},
                                  f"{output}_low_n", "read"))
                    cells.append(("nand2", {"A": ("cell", f"{output}_high_n"), "B": ("cell", f"{output}_low_n")},
                                  output, "read"))
                following.append(("cell", output))
            level = following
    else:
        # One-hot: the design's decoded address (address[2:0] == s) selects
        # each flag, an AO22 for each pair of slices, and their OR is the
        # selected flag, as only one decode is high. Each decode net gains
        # one branch, where the tree loads each address bit at every mux.
        for s in range(SLICES):
            decode = numpy.ones(PATTERNS, bool)
            for i in range(3):
                decode &= address[i] if (s >> i) & 1 else ~address[i]
            signal(f"decode{s}", *find(decode, f"decode{s}"))
        for k in range(SLICES // 2):
            cells.append(("ao22", {"A1": need(f"decode{2 * k}", True, "read"), "A2": ("flop", f"lost{2 * k}"),
                                   "B1": need(f"decode{2 * k + 1}", True, "read"),
                                   "B2": ("flop", f"lost{2 * k + 1}")}, f"pair{k}", "read"))
        for k in range(2):
            cells.append(("nor2", {"A": ("cell", f"pair{2 * k}"), "B": ("cell", f"pair{2 * k + 1}")},
                          f"pairs{k}_n", "read"))
        cells.append(("nand2", {"A": ("cell", "pairs0_n"), "B": ("cell", "pairs1_n")}, "selected", "read"))
        level = [("cell", "selected")]
    hold16 = register("u_registers.read_hold[16]")
    old_data = design.instances[hold16][1]["D"]
    if old_data in upper:
        fail(f"the data net of {hold16}, {old_data}, has wiring on M5 or above")
    signal("load_replay", *find(load_replay, "load_replay", False))
    if signals["load_replay"] == (None, None):
        # ~(load & a3 & ~a4 & ~a5) = NAND2(NOR2(~load, ~a3), ~a4 & ~a5)
        signal("load", *find(serve & ~write, "load"))
        signal("address3", *find(address[3], "address3"))
        cells.append(("nor2", {"A": need("load", False, "read"), "B": need("address3", False, "read")},
                      "load_address3", "read"))
        high_zero = find(~address[4] & ~address[5], "high_zero", False)
        if high_zero[0] or high_zero[1]:
            signal("high_zero", *high_zero)
            high_zero_input = need("high_zero", True, "read")
        else:
            for i in (4, 5):
                signal(f"address{i}", *find(address[i], f"address{i}"))
            cells.append(("nor2", {"A": need("address4", True, "read"), "B": need("address5", True, "read")},
                          "high_zero", "read"))
            high_zero_input = ("cell", "high_zero")
        cells.append(("nand2", {"A": ("cell", "load_address3"), "B": high_zero_input},
                      "load_replay_n", "read"))
        load_input = ("cell", "load_replay_n")
    else:
        load_input = need("load_replay", False, "read")
    cells.append(("inv", {"A": ("net", old_data)}, "hold16_data_n", "read"))
    # (load & replay & lost) | old = OAI21(~(load & replay), ~lost, ~old)
    cells.append(("oai21", {"A1": load_input, "A2": level[0], "B": ("cell", "hold16_data_n")},
                  "hold16_data", "read"))

    # the cells' function against the change, on the same patterns
    lost_state = {f"lost{s}": design.random.random(PATTERNS) < 0.5 for s in range(SLICES)}
    computed = {}
    gate_functions = {
        "inv": lambda p: ~p["A"],
        "nand2": lambda p: ~(p["A"] & p["B"]),
        "nor2": lambda p: ~(p["A"] | p["B"]),
        "aoi21": lambda p: ~((p["A1"] & p["A2"]) | p["B"]),
        "oai21": lambda p: ~((p["A1"] | p["A2"]) & p["B"]),
        "ao22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    }

    def evaluate(source):
        kind, name = source
        if kind == "net":
            return design.value(name)
        if kind == "flop":
            return ~lost_state[name]
        return computed[name]

    for kind, pins, output, group in cells:
        if kind == "flop":
            continue
        computed[output] = gate_functions[kind]({pin: evaluate(source) for pin, source in pins.items()})
    select = sum((address[i].astype(int) << i) for i in range(3))
    for s in range(SLICES):
        seen = state(register(f"u_registers.replay_seen[{s}]"))
        full = numpy.ones(PATTERNS, bool)
        for bit in counters[s]:
            full &= state(bit)
        decode = select == s
        expected = reset & ~(write_replay & decode) & (lost_state[f"lost{s}"] | (seen & full))
        if not numpy.array_equal(computed[f"lost{s}_next"], expected):
            fail(f"lost{s}: the planned cells differ from the change")
    selected = numpy.choose(select, [lost_state[f"lost{s}"] for s in range(SLICES)])
    expected = design.value(old_data) | (load_replay & selected)
    if not numpy.array_equal(computed["hold16_data"], expected):
        fail("read_hold[16]: the planned cells differ from the change")
    report.append(f"function of the planned cells: equal to the change on {PATTERNS} patterns")

    tapped_nets = sorted({source[1] for kind, pins, output, group in cells
                          for source in pins.values() if source[0] == "net"})
    if taps_path is not None:
        with open(taps_path, "w") as handle:
            handle.write("\n".join(tapped_nets) + "\n")
        print("\n".join(report))
        print(f"{len(tapped_nets)} tapped nets written to {taps_path}")
        return

    # spares
    spares = {}
    centres = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and master in KINDS and name not in avoid:
            cluster = int(match.group(1))
            spares.setdefault((cluster, KINDS[master]), []).append(name)
            centres.setdefault(cluster, []).append((x, y))
    if not spares:
        fail(f"no spare cells in {def_path}")
    for cluster in centres:
        points = centres[cluster]
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for key in spares:
        spares[key].sort()

    def place_of(instance):
        if instance not in places:
            fail(f"{instance} is not in {def_path}")
        return places[instance][1:]

    # A gate may stand in for another with one input tied: OAI21 with A2 low
    # is a NAND2, OAI21 with B high a NOR2, NOR2 with B low an inverter. The
    # AOI21s are kept for the flags' next state.
    stand_ins = {
        "nand2": [("nand2", {}, {}), ("oai21", {"A": "A1", "B": "B"}, {"A2": "low"})],
        "nor2": [("nor2", {}, {}), ("oai21", {"A": "A1", "B": "A2"}, {"B": "high"})],
        "inv": [("inv", {}, {}), ("nor2", {"A": "A"}, {"B": "low"})],
    }

    def take(kind, near):
        choices = []
        for rank, (real, pin_map, tied) in enumerate(stand_ins.get(kind, [(kind, {}, {})])):
            for (c, k) in spares:
                if k == real and spares[(c, k)]:
                    distance = ((centres[c][0] - near[0]) ** 2 + (centres[c][1] - near[1]) ** 2) ** 0.5
                    choices.append((distance, rank, c, real, pin_map, tied))
        if not choices:
            fail(f"no spare {kind} left")
        distance, _, cluster, real, pin_map, tied = min(choices, key=lambda choice: choice[:3])
        return spares[(cluster, real)].pop(0), distance, real, pin_map, tied, cluster

    # Places. A cell that reads nets of the design (taps) goes to the spare
    # nearest to those nets' drivers, so that each tapped net gains a short
    # branch: cells with the most taps first. The other cells follow, in the
    # order of the change, each between the cells that feed it (and, for
    # the last read cell, read_hold[16]).
    read_anchor = place_of(hold16)

    def driver_place(net):
        source = design.driver.get(net)
        if source is None or source[0] not in places:
            fail(f"no placed driver for net {net}")
        return place_of(source[0])

    def distance_to(cluster, point):
        return ((centres[cluster][0] - point[0]) ** 2 + (centres[cluster][1] - point[1]) ** 2) ** 0.5

    chosen = {}
    used = []
    taps = {}
    for index, (kind, pins, output, group) in enumerate(cells):
        taps[index] = [driver_place(source[1]) for source in pins.values() if source[0] == "net"]

    def candidates(kind):
        found = []
        for rank, (real, pin_map, tied) in enumerate(stand_ins.get(kind, [(kind, {}, {})])):
            for (cluster, k), names in spares.items():
                if k == real and names:
                    found.append((cluster, rank, real, pin_map, tied))
        if not found:
            fail(f"no spare {kind} left")
        return found

    def settle(index, cost):
        kind, pins, output, group = cells[index]
        cluster, rank, real, pin_map, tied = min(candidates(kind), key=lambda c: (cost(c[0]), c[1], c[0]))
        instance = spares[(cluster, real)].pop(0)
        chosen[output] = (instance, real, pin_map, tied, cluster)
        return instance, cluster, real

    tapped = sorted((index for index in taps if taps[index]), key=lambda index: (-len(taps[index]), index))
    for index in tapped:
        points = taps[index]
        instance, cluster, real = settle(index, lambda c: max(distance_to(c, p) for p in points))
        kind, pins, output, group = cells[index]
        reach = max(distance_to(cluster, p) for p in points)
        used.append((output, kind if real == kind else f"{kind} ({real})", instance, reach))
    report.append(f"longest branch to a tap: {max(u[3] for u in used):.1f} um" if used else "no taps")
    for index, (kind, pins, output, group) in enumerate(cells):
        if output in chosen:
            continue
        points = [centres[chosen[source[1]][4]] for source in pins.values()
                  if source[0] in ("cell", "flop") and source[1] in chosen]
        if output == "hold16_data":
            points.append(read_anchor)
        if not points:
            points = [read_anchor]
        near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        instance, cluster, real = settle(index, lambda c: distance_to(c, near))
        used.append((output, kind if real == kind else f"{kind} ({real})", instance, distance_to(cluster, near)))

    lines = [
        "# Connection edits of the metal change, written by flow/metal/plan.py",
        "set eco_block [ord::get_db_block]",
        "proc eco_net {name} {",
        "  set net [$::eco_block findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create $::eco_block $name]",
        "  }",
        "  return $net",
        "}",
        "proc eco_connect {instance pin net} {",
        "  set inst [$::eco_block findInst $instance]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"no instance $instance\"",
        "  }",
        "  $inst setDoNotTouch 0",
        "  set iterm [$inst findITerm $pin]",
        "  if {[$iterm getNet] ne \"NULL\"} {",
        "    [$iterm getNet] setDoNotTouch 0",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect [eco_net $net]",
        "}",
    ]
    # Long wires: a cell or spare flop whose loads lie over BUFFER_UM from
    # its cluster drives them through its cluster's buffer, where one is left.
    loads_of = {}
    for kind, pins, output, group in cells:
        for pin, source in pins.items():
            if source[0] in ("cell", "flop"):
                loads_of.setdefault(source[1], []).append(centres[chosen[output][4]])
    loads_of.setdefault("hold16_data", []).append(read_anchor)
    buffered = {}
    tap_buffers = {}
    for kind, pins, output, group in cells:
        cluster = chosen[output][4]
        far = [point for point in loads_of.get(output, []) if distance_to(cluster, point) > BUFFER_UM]
        if far and spares.get((cluster, "buf")):
            buffered[output] = spares[(cluster, "buf")].pop(0)
            used.append((f"{output}_buffer", "buf", buffered[output], distance_to(cluster, far[0])))

    if timing_path is not None:
        chosen, buffered, tap_buffers, used = place_by_timing(
            cells, chosen, buffered, places, design, avoid, centres, block_centre, read_anchor, hold16,
            stand_ins, timing_path, report, read_start(start_path) if start_path else None, model_options)
    if places_out is not None:
        with open(places_out, "w") as handle:
            for kind, pins, output, group in cells:
                handle.write(f"cell {output} {chosen[output][0]}\n")
            for output, instance in sorted(buffered.items()):
                handle.write(f"buffer {output} {instance}\n")
            for net, instance in sorted(tap_buffers.items()):
                handle.write(f"tap {net} {instance}\n")

    flop_outputs = {}
    for kind, pins, output, group in cells:
        if kind == "flop":
            instance = chosen[output][0]
            connections = design.instances.get(instance, (None, {}))[1]
            net = connections.get("QN")
            if net is None:
                fail(f"spare flop {instance} has no QN net: is it on a scan chain?")
            if net in upper:
                fail(f"spare flop {instance}'s output net {net} has wiring on M5 or above")
            flop_outputs[output] = net


    def resolve(source, load_cluster=None):
        kind, name = source
        if kind == "net":
            return f"eco_tap{name}" if name in tap_buffers else name
        if kind == "flop":
            if name in buffered and load_cluster != chosen[name][4]:
                return f"eco_{name}_far"
            return flop_outputs[name]
        return f"eco_{name}"

    # a buffer on a tapped net drives the change's loads of that net
    for net, instance in tap_buffers.items():
        lines.append(f"eco_connect {{{instance}}} A {{{net}}}")
        lines.append(f"eco_connect {{{instance}}} Y {{eco_tap{net}}}")
    for output, instance in buffered.items():
        if chosen[output][1] == "flop":
            lines.append(f"eco_connect {{{instance}}} A {{{flop_outputs[output]}}}")
            lines.append(f"eco_connect {{{instance}}} Y {{eco_{output}_far}}")
        else:
            lines.append(f"eco_connect {{{instance}}} A {{eco_{output}_near}}")
            lines.append(f"eco_connect {{{instance}}} Y {{eco_{output}}}")

    def tie_net(cluster, level):
        tie = f"spare_{cluster:02d}_tie{'hi' if level == 'high' else 'lo'}"
        if tie not in design.instances:
            fail(f"no {tie}")
        pin = "H" if level == "high" else "L"
        net = design.instances[tie][1].get(pin)
        if net is None:
            net = f"eco_{tie}"
            lines.append(f"eco_connect {{{tie}}} {pin} {{{net}}}")
        return net

    for kind, pins, output, group in cells:
        instance, real, pin_map, tied, cluster = chosen[output]
        for pin, source in pins.items():
            lines.append(f"eco_connect {{{instance}}} {pin_map.get(pin, pin)} {{{resolve(source, cluster)}}}")
        for pin, level in tied.items():
            lines.append(f"eco_connect {{{instance}}} {pin} {{{tie_net(cluster, level)}}}")
        if kind != "flop":
            suffix = "_near" if output in buffered else ""
            lines.append(f"eco_connect {{{instance}}} Y {{eco_{output}{suffix}}}")
    lines.append(f"eco_connect {{{hold16}}} D {{eco_hold16_data}}")

    # revision 0x02: bit 1 from its high tie
    ties = [name for name in design.instances if name.startswith("u_revision") and "bit1_" in name]
    low = [name for name in ties if name.endswith("bit1_low")]
    high = [name for name in ties if name.endswith("bit1_high")]
    if len(low) != 1 or len(high) != 1:
        fail(f"revision bit 1 ties: {ties}")
    bit_net = design.instances[low[0]][1].get("L")
    if bit_net is None:
        fail(f"{low[0]} drives no net")
    lines.append(f"[$eco_block findInst {{{low[0]}}}] setDoNotTouch 0")
    lines.append(f"[$eco_block findNet {{{bit_net}}}] setDoNotTouch 0")
    lines.append(f"[[$eco_block findInst {{{low[0]}}}] findITerm L] disconnect")
    lines.append(f"eco_connect {{{high[0]}}} H {{{bit_net}}}")

    with open(edits_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report
    kinds = {}
    for output, kind, instance, distance in used:
        kinds[kind] = kinds.get(kind, 0) + 1
    report.append("")
    report.append("cells of the change: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    for output, kind, instance, distance in used:
        report.append(f"  {output:20s} {kind:6s} {instance:24s} {distance:6.1f} um")
    report.append(f"revision bit 1: net {bit_net} from {low[0]} to {high[0]}")
    if avoid:
        report.append(f"spares left out after an earlier round: {', '.join(sorted(avoid))}")
    left = {}
    taken = {entry[2] for entry in used}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if (match and master in KINDS and name not in avoid and name not in taken
                and centres[int(match.group(1))][1] < 19.016):
            left[KINDS[master]] = left.get(KINDS[master], 0) + 1
    report.append("spares left in the south strip's clusters: " + ", ".join(f"{k} {v}" for k, v in sorted(left.items())))
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
