"""Timing-driven placement of the metal change on the spare cells.

The plan (flow/metal/plan.py) gives the change's cells, their first places
on spares and the buffers on its long wires. This module moves cells between
free spares of a kind that can stand in for them, and adds or drops buffers,
to raise the worst setup slack that a wire and gate model gives, by simulated
annealing from a fixed seed, so that a run repeats exactly.

The model, at SS:

* Each net of the change is the minimum spanning tree of its pins; its
  capacitance is WIRE_C per um of that tree plus PIN_C a load. A hop costs the driver's
  intrinsic delay, its output resistance times that capacitance, the wire's
  own RC to the load (WIRE_R), and SLEW_TO_DELAY of the input slew. A driver's
  output slew is its intrinsic slew plus its slew slope times the capacitance;
  a load's adds SLEW_WIRE of the wire's RC to it. The constants were set
  against sign-off's report of the greedy placement's worst paths.
* A tapped design net gains a branch from the nearest of its pins (or of the
  change's loads already on it), which its driver then charges too. Its
  slew rises from the one that sign-off's extracted wires give
  (flow/metal/taps.tcl) by the driver's slew slope times the added
  capacitance. The added delay counts on the net's own arrival, which the
  same wires give at its driver, and BASE_SLEW_FACTOR times on the base
  paths through the net, whose worst slack is known: the slower slew costs
  the next stage about as much again. A tapped net behind another (an
  address bit's inverter behind its flop) adds both.
* Paths are timed in two frames: clk paths from clock arrival to clock
  arrival, and cfg_clk paths into clk registers without clock latency, under
  the constraints' maximum delay. The required time at a register of the
  change is its clock arrival plus the clk frame's offset, or the cfg_clk
  frame's required time.

The cost is the worst negative slack, weighted, plus the sum of negative
slacks, a penalty for each pin whose slew passes SLEW_LIMIT and a small
weight on wire length. The model ranks placements; sign-off judges them.
"""

import math
import re

import numpy

WIRE_R = 0.022       # kohm per um, mostly M4, where the change's long wires run
WIRE_C = 0.18        # fF per um
PIN_C = 0.6          # fF
SLEW_TO_DELAY = 0.25
STEINER = 0.85       # the router's tree against the spanning tree
SLEW_WIRE = 0.7      # slew gained along a wire, against its RC
BASE_SLEW_FACTOR = 2.0  # a tapped driver's added delay, and its slower slew in the next stage
SLEW_LIMIT = 300.0   # ps, under the 320 ps limit
ITERATIONS = 60000
SEED = 7
REPAIR_TEMPERATURE = 2.0  # where a later round repairs an earlier round's places
INTRINSIC_TAP_SLEW = 20.0  # ps, a tapped net's slew before its branch, unless measured

# intrinsic delay (ps), output resistance (ps/fF), intrinsic slew (ps),
# slew slope (ps/fF) of the spare cells at SS, from the kit's tables
SPARE_CELLS = {
    "inv": (10.0, 6.4, 8.0, 14.0),
    "nand2": (15.0, 6.5, 12.0, 14.2),
    "nor2": (14.0, 6.4, 9.0, 13.8),
    "aoi21": (12.0, 6.4, 9.0, 13.6),
    "oai21": (15.0, 6.4, 13.0, 13.8),
    "ao22": (29.0, 6.5, 10.0, 13.8),
    "buf": (25.0, 3.2, 8.0, 7.0),
    "flop": (72.0, 6.6, 18.0, 13.8),
}


def drive_resistance(master):
    """Output resistance of a design cell, from its drive strength."""
    match = re.search(r"x(\d+)(p\d+)?_ASAP7", master)
    if not match:
        return 6.4
    strength = float(match.group(1)) + (0.5 if match.group(2) else 0.0)
    return 6.4 / max(strength, 0.5)


def read_timing(path):
    taps = {}
    base = {}
    slews = {}
    clocks = {}
    required = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tap" and len(fields) == 8:
                # The clk frame counts clock latency, the cfg_clk frame (paths
                # into clk registers under a maximum delay) does not. A path
                # within one clock counts it, one between the clocks does not.
                name, master, launch, capture, arrival, latency, slack = fields[1:]
                frame = "cfg" if launch == "cfg_clk" else "clk"
                value = float(arrival)
                if launch == capture:
                    value -= float(latency)
                if frame == "clk":
                    value += float(latency)
                entry = taps.setdefault(name, {"master": master, "arrival": {}})
                entry["arrival"][frame] = value
            elif fields[0] == "base" and len(fields) == 4:
                base[fields[1]] = float(fields[2])
            elif fields[0] == "slew" and len(fields) == 3:
                slews[fields[1]] = float(fields[2])
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1].split("/")[0]] = float(fields[2])
            elif fields[0] == "required" and len(fields) == 4:
                frame = "cfg" if fields[1] == "cfg_clk" else "clk"
                required[frame] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
    if set(required) != {"clk", "cfg"}:
        raise ValueError(f"{path}: required times of both frames are missing")
    missing = sorted(set(taps) - set(slews))
    if missing:
        raise ValueError(f"{path}: no slew of {missing[0]}")
    return taps, base, slews, clocks, required


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_length(points):
    """Length of the rectilinear minimum spanning tree of the points, which
    the router's Steiner tree does not exceed."""
    if len(points) < 2:
        return 0.0
    distance = [manhattan(points[0], p) for p in points]
    joined = [False] * len(points)
    joined[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        k = min((i for i in range(len(points)) if not joined[i]), key=lambda i: distance[i])
        joined[k] = True
        total += distance[k]
        for i in range(len(points)):
            if not joined[i]:
                distance[i] = min(distance[i], manhattan(points[k], points[i]))
    return total


class Placer:
    def __init__(self, cells, slots, tap_pins, timing, anchor, anchor_name, stand_ins, fail, upstream=None,
                 tap_buffers=False, tap_slews=False):
        """cells: [(kind, pins, output, group)]; slots: {instance: (kind, cluster, (x, y))};
        tap_pins: {net: [(x, y)]} of the design's pins on each tapped net; upstream:
        {net: [tapped nets that drive its driver, directly or through one cell]}."""
        self.upstream = upstream or {}
        # Options: buffers of the change on tapped nets, and the tapped nets'
        # slews as sign-off's wires give them rather than INTRINSIC_TAP_SLEW.
        self.use_tap_buffers = tap_buffers
        self.tap_slews = tap_slews
        self.cells = cells
        self.slots = slots
        self.tap_pins = tap_pins
        self.taps, self.base, self.slews, self.clocks, required = timing
        self.clk_offset = required["clk"][1] - required["clk"][0]
        self.cfg_required = required["cfg"][1]
        self.anchor = anchor
        self.anchor_clock = self.clocks.get(anchor_name)
        if self.anchor_clock is None:
            fail(f"no clock arrival for {anchor_name}")
        self.stand_ins = stand_ins
        self.fail = fail
        self.index = {cell[2]: i for i, cell in enumerate(cells)}
        self.order = self.topological()
        # loads of each output and of each tapped net
        self.loads = {cell[2]: [] for cell in cells}
        self.tap_loads = {}
        for i, (kind, pins, output, group) in enumerate(cells):
            for pin, source in pins.items():
                if source[0] in ("cell", "flop"):
                    self.loads[source[1]].append(i)
                else:
                    self.tap_loads.setdefault(source[1], []).append(i)
        self.loads["hold16_data"].append(None)  # read_hold[16]'s D pin
        for net in self.tap_loads:
            if net not in self.taps or net not in self.base:
                fail(f"no timing of tapped net {net}")
            if not tap_pins.get(net):
                fail(f"no placed pin on tapped net {net}")

    def topological(self):
        done = set()
        order = []
        pending = list(range(len(self.cells)))
        while pending:
            progress = False
            for i in list(pending):
                kind, pins, output, group = self.cells[i]
                ready = kind == "flop" or all(
                    source[0] == "net" or source[1] in done or self.cells[self.index[source[1]]][0] == "flop"
                    for source in pins.values())
                if ready:
                    order.append(i)
                    done.add(output)
                    pending.remove(i)
                    progress = True
            if not progress:
                self.fail("the change's cells form a loop without a flop")
        return order

    def compatible(self, i, slot):
        kind = self.cells[i][0]
        real = self.slots[slot][0]
        return any(choice[0] == real for choice in self.stand_ins.get(kind, [(kind, {}, {})]))

    def evaluate(self, assign, buffers, tap_buffers=None):
        tap_buffers = tap_buffers or {}
        """Returns (cost, worst slack, negative slack sum, slew faults, wire um)."""
        self.trace = {}
        position = {self.cells[i][2]: self.slots[assign[i]][2] for i in range(len(self.cells))}
        cluster = {self.cells[i][2]: self.slots[assign[i]][1] for i in range(len(self.cells))}
        wire = 0.0
        slew_faults = 0
        slacks = []
        arrival = {}   # output name -> {frame: (arrival at the load pins' net, slew)}
        at_pin = {}    # (cell index, pin) -> {frame: (arrival, slew)}

        # tapped nets: their own added delay first, then that of tapped
        # nets ahead of them on the same base paths. A tapped net with a
        # buffer of the change gains one branch, to the buffer, which
        # drives the change's loads of the net.
        own = {}
        for net, loads in self.tap_loads.items():
            pins = list(self.tap_pins[net])
            tap = self.taps[net]
            resistance = drive_resistance(tap["master"])
            if net in tap_buffers:
                point = self.slots[tap_buffers[net]][2]
                added = min(manhattan(point, p) for p in pins)
                own[net] = (resistance * (WIRE_C * added + PIN_C), added, None, resistance, 1)
                wire += added
                continue
            added = 0.0
            far = {}
            for i in sorted(loads, key=lambda i: min(manhattan(position[self.cells[i][2]], p) for p in pins)):
                point = position[self.cells[i][2]]
                branch = min(manhattan(point, p) for p in pins)
                added += branch
                far[i] = manhattan(point, self.tap_pins[net][0])
                pins.append(point)
            wire += added
            own[net] = (resistance * (WIRE_C * added + PIN_C * len(loads)), added, far, resistance, len(loads))
        for net, loads in self.tap_loads.items():
            tap = self.taps[net]
            extra_own, added, far, resistance, new_pins = own[net]
            extra = extra_own + sum(own[up][0] for up in self.upstream.get(net, ()) if up in own)
            slacks.append((self.base[net] - BASE_SLEW_FACTOR * extra, f"base paths through {net}"))
            before = self.slews[net] if self.tap_slews else INTRINSIC_TAP_SLEW
            slew = before + 14.0 / (6.4 / resistance) * (WIRE_C * added + PIN_C * new_pins)
            if slew > SLEW_LIMIT:
                # every pin on the net, the design's loads too
                slew_faults += len(self.tap_pins[net]) - 1 + new_pins
            if net in tap_buffers:
                point = self.slots[tap_buffers[net]][2]
                d = manhattan(point, self.tap_pins[net][0])
                slew_in = slew + SLEW_WIRE * WIRE_R * WIRE_C * d * d
                start_delay = extra + WIRE_R * d * (WIRE_C * d / 2 + PIN_C)
                sinks = [position[self.cells[i][2]] for i in loads]
                length = STEINER * tree_length([point] + sinks)
                wire += length
                load = WIRE_C * length + PIN_C * len(sinks)
                intrinsic, buffer_resistance, slew0, slope = SPARE_CELLS["buf"]
                slew_out = slew0 + slope * load
                buffer_delay = intrinsic + buffer_resistance * load + SLEW_TO_DELAY * slew_in
                for i in loads:
                    d = manhattan(point, position[self.cells[i][2]])
                    if slew_out + SLEW_WIRE * WIRE_R * WIRE_C * d * d > SLEW_LIMIT:
                        slew_faults += 1
                    delay = start_delay + buffer_delay + WIRE_R * d * (WIRE_C * d / 2 + PIN_C)
                    for frame, value in tap["arrival"].items():
                        for pin, source in self.cells[i][1].items():
                            if source == ("net", net):
                                at_pin.setdefault((i, pin), {})[frame] = (
                                    value + delay, slew_out + SLEW_WIRE * WIRE_R * WIRE_C * d * d)
                continue
            for i in loads:
                d = far[i]
                delay = extra + WIRE_R * d * (WIRE_C * d / 2 + PIN_C)
                for frame, value in tap["arrival"].items():
                    for pin, source in self.cells[i][1].items():
                        if source == ("net", net):
                            at_pin[(i, pin)] = at_pin.get((i, pin), {})
                            at_pin[(i, pin)][frame] = (value + delay, slew + SLEW_WIRE * WIRE_R * WIRE_C * d * d)

        # nets of the change, in topological order
        def drive(output, kind, start, sinks, frames):
            """sinks: [(index or None, position)]; returns wire length."""
            nonlocal slew_faults
            intrinsic, resistance, slew0, slope = SPARE_CELLS[kind]
            length = STEINER * tree_length([start] + [p for _, p in sinks])
            load = WIRE_C * length + PIN_C * len(sinks)
            farthest = max(manhattan(start, p) for _, p in sinks)
            slew_out = slew0 + slope * load
            for _, point in sinks:
                d = manhattan(start, point)
                if slew_out + SLEW_WIRE * WIRE_R * WIRE_C * d * d > SLEW_LIMIT:
                    slew_faults += 1
            result = {}
            for frame, (t, slew_in) in frames.items():
                base_delay = intrinsic + resistance * load + SLEW_TO_DELAY * slew_in
                result[frame] = (t + base_delay, slew_out)
            self.trace[output] = (kind, start, dict(frames), result, load, length, farthest)
            for index, point in sinks:
                d = manhattan(start, point)
                wire_delay = WIRE_R * d * (WIRE_C * d / 2 + PIN_C)
                for frame, (t, s) in result.items():
                    key = ("end",) if index is None else (index, output)
                    at_pin.setdefault(key, {})
                    previous = at_pin[key].get(frame)
                    value = (t + wire_delay, s + SLEW_WIRE * WIRE_R * WIRE_C * d * d)
                    if previous is None or value[0] > previous[0]:
                        at_pin[key][frame] = value
            return length

        flop_frames = {}
        for i, (kind, pins, output, group) in enumerate(self.cells):
            if kind == "flop":
                instance = assign[i]
                clock = self.clocks.get(instance)
                if clock is None:
                    self.fail(f"no clock arrival for {instance}")
                flop_frames[output] = {"clk": (clock, 20.0)}

        def source_frames(i, pin, source):
            if source[0] == "net":
                return at_pin.get((i, pin), {})
            return at_pin.get((i, source[1]), {})

        # The loads of a flop's output are timed once the flop is driven,
        # so every flop output goes first: flops start paths.
        sequence = [i for i in self.order if self.cells[i][0] == "flop"] + \
                   [i for i in self.order if self.cells[i][0] != "flop"]
        for i in sequence:
            kind, pins, output, group = self.cells[i]
            if kind == "flop":
                frames = flop_frames[output]
            else:
                frames = {}
                for pin, source in pins.items():
                    for frame, value in source_frames(i, pin, source).items():
                        if frame not in frames or value[0] > frames[frame][0]:
                            frames[frame] = value
            start = position[output]
            sinks = [(j, self.anchor if j is None else position[self.cells[j][2]]) for j in self.loads[output]]
            real_kind = self.slots[assign[i]][0]
            if output in buffers:
                buffer_point = self.slots[buffers[output]][2]
                if kind == "flop":
                    near = [s for s in sinks if s[0] is not None and cluster[self.cells[s[0]][2]] == cluster[output]]
                    rest = [s for s in sinks if s not in near]
                else:
                    near, rest = [], sinks
                # the buffer as a load of the driver: a stand-in sink
                wire += drive(output, real_kind, start, near + [(-1, buffer_point)], frames)
                buffered_frames = at_pin.pop((-1, output), {})
                if rest:
                    wire += drive(output, "buf", buffer_point, rest, buffered_frames)
            else:
                wire += drive(output, real_kind, start, sinks, frames)

        # endpoints: the flops of the change and read_hold[16]
        for i, (kind, pins, output, group) in enumerate(self.cells):
            if kind != "flop":
                continue
            clock = self.clocks[assign[i]]
            for frame, (t, s) in source_frames(i, "D", pins["D"]).items():
                required = clock + self.clk_offset if frame == "clk" else self.cfg_required
                slacks.append((required - t, f"{output} ({assign[i]}) D, {frame}"))
        for frame, (t, s) in at_pin.get(("end",), {}).items():
            required = self.anchor_clock + self.clk_offset if frame == "clk" else self.cfg_required
            slacks.append((required - t, f"read_hold[16] D, {frame}"))
        self.last_slacks = sorted(slacks)
        worst = self.last_slacks[0][0]
        negative = sum(min(0.0, s) for s, label in slacks)
        cost = -20.0 * min(0.0, worst) - negative + 100.0 * slew_faults + 0.05 * wire
        return cost, worst, negative, slew_faults, wire

    def anneal(self, assign, buffers, report, tap_buffers=None, temperature=200.0):
        """Returns the best (assign, buffers, tap_buffers) found."""
        random = numpy.random.default_rng(SEED)
        n = len(self.cells)
        buffer_slots = [s for s in self.slots if self.slots[s][0] == "buf"]
        tapped = sorted(self.tap_loads)
        state = (list(assign), dict(buffers), dict(tap_buffers or {}))
        cost = self.evaluate(*state)
        best = (cost, state)
        report.append("timing model, first places: worst %.1f ps, negative sum %.1f ps, %d slew faults, %.0f um"
                      % cost[1:])
        for slack, label in self.last_slacks[:6]:
            report.append(f"  model slack {slack:8.1f} ps  {label}")
        final_temperature = 1.0
        factor = (final_temperature / temperature) ** (1.0 / ITERATIONS)
        drivers = [i for i in range(n) if self.loads[self.cells[i][2]]]
        # chances of a move, a swap, a buffer of the change and a buffer on
        # a tapped net
        moves = (0.4, 0.75, 0.9) if self.use_tap_buffers else (0.45, 0.85, 1.0)
        for step in range(ITERATIONS):
            assign, buffers, tap_buffers = list(state[0]), dict(state[1]), dict(state[2])
            taken = set(assign) | set(buffers.values()) | set(tap_buffers.values())
            move = random.random()
            if move < moves[0]:
                i = int(random.integers(n))
                options = [s for s in self.slots if s not in taken and self.compatible(i, s)]
                if not options:
                    continue
                assign[i] = options[int(random.integers(len(options)))]
            elif move < moves[1]:
                i, j = (int(k) for k in random.integers(n, size=2))
                if i == j or not (self.compatible(i, assign[j]) and self.compatible(j, assign[i])):
                    continue
                assign[i], assign[j] = assign[j], assign[i]
            elif move < moves[2]:
                i = drivers[int(random.integers(len(drivers)))]
                output = self.cells[i][2]
                if output in buffers:
                    del buffers[output]
                else:
                    options = [s for s in buffer_slots if s not in taken]
                    if not options:
                        continue
                    assign_cluster = self.slots[assign[i]][1]
                    near = [s for s in options if self.slots[s][1] == assign_cluster]
                    pool = near if near and random.random() < 0.7 else options
                    buffers[output] = pool[int(random.integers(len(pool)))]
            else:
                # a buffer of the change on a tapped net, near its driver
                net = tapped[int(random.integers(len(tapped)))]
                if net in tap_buffers:
                    del tap_buffers[net]
                else:
                    options = [s for s in buffer_slots if s not in taken]
                    if not options:
                        continue
                    options.sort(key=lambda s: (manhattan(self.slots[s][2], self.tap_pins[net][0]), s))
                    tap_buffers[net] = options[0] if random.random() < 0.7 else \
                        options[int(random.integers(len(options)))]
            candidate = self.evaluate(assign, buffers, tap_buffers)
            delta = candidate[0] - cost[0]
            if delta <= 0 or random.random() < math.exp(-delta / temperature):
                state = (assign, buffers, tap_buffers)
                cost = candidate
                if cost[0] < best[0][0]:
                    best = (cost, state)
            temperature *= factor
        report.append("timing model, after %d steps: worst %.1f ps, negative sum %.1f ps, %d slew faults, %.0f um"
                      % ((ITERATIONS,) + best[0][1:]))
        self.evaluate(*best[1])
        for slack, label in self.last_slacks[:6]:
            report.append(f"  model slack {slack:8.1f} ps  {label}")
        return best[1]
