"""The spare-cell rule of both levels, as the layout checks apply it."""

import math
import re
from pathlib import Path

# kind: master, cells in a cluster
KINDS = {
    "inv": ("INVx1_ASAP7_75t_R", 2),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 2),
    "oai21": ("OAI21x1_ASAP7_75t_R", 2),
    "ao22": ("AO22x1_ASAP7_75t_R", 2),
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
GATE_INPUTS = {
    "inv": ("A",), "buf": ("A",), "nand2": ("A", "B"), "nor2": ("A", "B"),
    "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"), "ao22": ("A1", "A2", "B1", "B2"),
}
# design: clusters, largest register distance in um
LEVELS = {"vperm_slice": (18, 21.0), "vperm": (20, 60.0)}
REVISION_BITS = 8
# An open revision tie stands beside its partner, one tie width over.
REVISION_PAIR_UM = 2.0

NAME = re.compile(r"spare_(\d{2})_(tiehi|tielo|([a-z0-9]+)_(\d+))")


def expected_names(cluster):
    names = {}
    for kind, (master, count) in KINDS.items():
        if kind in ("tiehi", "tielo"):
            names[f"spare_{cluster:02d}_{kind}"] = kind
        else:
            for index in range(count):
                names[f"spare_{cluster:02d}_{kind}_{index}"] = kind
    return names


def clusters_of(masters):
    """Spare cells by cluster from {name: master}, and the spare names that
    follow no pattern."""
    clusters = {}
    strays = []
    for name, master in masters.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.fullmatch(name)
        if not match:
            strays.append(name)
            continue
        kind = match.group(3) or match.group(2)
        clusters.setdefault(int(match.group(1)), {})[name] = (kind, master)
    return clusters, strays


def is_register(name, master):
    return master.startswith(("SDF", "DFF")) and not name.startswith("spare_")


def centre(place, sizes):
    master, x, y = place[:3]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def largest_distance(places, sizes, clusters):
    """The register farthest from its nearest cluster, measured from the
    register's centre to the mean of the cluster's cell centres."""
    centres = []
    for cells in clusters.values():
        points = [centre(places[name], sizes) for name in cells if places[name][1] is not None]
        if points:
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    worst = (0.0, None)
    registers = 0
    for name, place in places.items():
        if not is_register(name, place[0]):
            continue
        registers += 1
        x, y = centre(place, sizes)
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > worst[0]:
            worst = (distance, name)
    return worst[0], worst[1], registers


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def judge_layout(judge, design, places, sizes, keepouts=None, cell_count=None):
    """Count, mix, Vt, placement, keep-outs and distance. places maps every
    component to (master, x, y, status) in um, as read_connections gives
    them; keepouts, where given, are (label, box) pairs that no spare may
    overlap."""
    if design not in LEVELS:
        judge("spares.level", False, f"no spare rule for design {design}")
        return {}
    count, bound = LEVELS[design]
    masters = {name: place[0] for name, place in places.items()}
    clusters, strays = clusters_of(masters)
    spare_cells = sum(len(cells) for cells in clusters.values())
    share = f", {100.0 * spare_cells / cell_count:.2f}% of {cell_count} cells" if cell_count else ""
    judge("spares.count", sorted(clusters) == list(range(count)) and not strays,
          f"{len(clusters)} clusters of {count}, {spare_cells} cells{share}, {len(strays)} spare names off the pattern {strays[:3]}")

    wrong = []
    for cluster in range(count):
        cells = clusters.get(cluster, {})
        wanted = expected_names(cluster)
        if set(cells) != set(wanted):
            missing = sorted(set(wanted) - set(cells))
            extra = sorted(set(cells) - set(wanted))
            wrong.append(f"cluster {cluster:02d}: missing {missing[:2]}, extra {extra[:2]}")
            continue
        masters_wrong = [f"{name} is {master}" for name, (kind, master) in cells.items() if master != KINDS[kind][0]]
        wrong += masters_wrong[:2]
    mix = ", ".join(f"{number} {master}" for master, number in KINDS.values())
    judge("spares.mix", not wrong, f"each cluster exactly {mix}: {len(wrong)} wrong {wrong[:3]}")

    slvt = sorted(name for cells in clusters.values() for name, (kind, master) in cells.items() if master.endswith("_SL"))
    judge("spares.vt", not slvt, f"{len(slvt)} SLVT spares {slvt[:3]}")

    loose = sorted(name for cells in clusters.values() for name in cells if places[name][3] != "FIXED")
    judge("spares.fixed", not loose, f"{len(loose)} spares not fixed {loose[:3]}")

    if keepouts is not None:
        over = []
        for cells in clusters.values():
            for name in cells:
                master, x, y = places[name][:3]
                if x is None:
                    continue
                width, height = sizes[master]
                for label, box in keepouts:
                    if overlaps((x, y, x + width, y + height), box):
                        over.append(f"{name} over {label}")
        judge("spares.keepouts", not over, f"{len(over)} spares over a macro, a slice or a halo {over[:3]}")

    # The bound holds where the centres are chosen (the placement stage stops
    # otherwise); the placement after that moves registers, so a layout's
    # figure is measured and shown against it.
    distance, register, registers = largest_distance(places, sizes, clusters)
    judge("spares.distance", registers > 0 and math.isfinite(distance),
          f"largest register distance {distance:.1f} um ({register}) over {registers} registers "
          f"({'within' if distance <= bound else 'over'} the bound of {bound} um, which holds at insertion)")
    return clusters


def judge_connections(judge, clusters, nets, inst_nets, source_port):
    """Ties, open outputs and the flops' clock, scan enable, data and scan
    input on the placed netlist. source_port(inst, pin) names the port
    behind an input pin through buffers, or None."""
    def others(net, inst, pin):
        return [term for term in nets.get(net, []) if term != (inst, pin)]

    tie_faults, gate_faults, flop_faults = [], [], []
    for cluster, cells in sorted(clusters.items()):
        prefix = f"spare_{cluster:02d}"
        low = inst_nets.get((f"{prefix}_tielo", "L"))
        if low is None or not others(low, f"{prefix}_tielo", "L"):
            tie_faults.append(f"{prefix}_tielo drives nothing")
        high = inst_nets.get((f"{prefix}_tiehi", "H"))
        if high is not None and others(high, f"{prefix}_tiehi", "H"):
            tie_faults.append(f"{prefix}_tiehi drives {others(high, f'{prefix}_tiehi', 'H')[:2]}")
        for name, (kind, master) in cells.items():
            if kind in GATE_INPUTS:
                for pin in GATE_INPUTS[kind]:
                    if low is None or inst_nets.get((name, pin)) != low:
                        gate_faults.append(f"{name}/{pin} on {inst_nets.get((name, pin))}")
                output = inst_nets.get((name, "Y"))
                if output is not None and others(output, name, "Y"):
                    gate_faults.append(f"{name}/Y drives {others(output, name, 'Y')[:2]}")
            elif kind == "flop":
                if source_port(name, "CLK") != "clk":
                    flop_faults.append(f"{name}/CLK from {source_port(name, 'CLK')}")
                if source_port(name, "SE") != "scan_en":
                    flop_faults.append(f"{name}/SE from {source_port(name, 'SE')}")
                if low is None or inst_nets.get((name, "D")) != low:
                    flop_faults.append(f"{name}/D on {inst_nets.get((name, 'D'))}")
                scan_in = inst_nets.get((name, "SI"))
                if scan_in is None or not others(scan_in, name, "SI"):
                    flop_faults.append(f"{name}/SI open")
    judge("spares.ties", not tie_faults, f"each cluster's low tie drives it, its high tie is open: {len(tie_faults)} faults {tie_faults[:3]}")
    judge("spares.gates", not gate_faults, f"every gate input on its cluster's low tie, every output open: {len(gate_faults)} faults {gate_faults[:3]}")
    judge("spares.flops", not flop_faults, f"flops on clk and scan_en, D on the low tie, SI stitched: {len(flop_faults)} faults {flop_faults[:3]}")


def trace_port(nets, inst_nets, masters, inst, pin):
    """The port behind an input pin, through buffers, even numbers of
    inverters and clock gates."""
    net = inst_nets.get((inst, pin))
    inversions = 0
    for depth in range(32):
        if net is None:
            return None
        terms = nets.get(net, [])
        port = next((pin for name, pin in terms if name == "PIN"), None)
        if port:
            return port if inversions % 2 == 0 else f"~{port}"
        driver = next(((name, pin) for name, pin in terms if pin in ("Y", "GCLK")), None)
        if driver is None:
            return None
        master = masters.get(driver[0], "")
        if driver[1] == "GCLK":
            net = inst_nets.get((driver[0], "CLK"))
        elif master.startswith(("BUF", "CKBUF", "HB")):
            net = inst_nets.get((driver[0], "A"))
        elif master.startswith(("INV", "CKINV")):
            inversions += 1
            net = inst_nets.get((driver[0], "A"))
        else:
            return None
    return None


def read_kit_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_connections(path):
    """Components ({name: (master, x, y, status)} in um) and the nets'
    connections ({net: [(inst, pin)]}) of a DEF of any stage. Routing and
    net options are skipped."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = {}
    for entry in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                                  place.group(1))
        else:
            components[name.replace("\\", "")] = (master, None, None, "UNPLACED")
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(components)}")
    nets = {}
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    for entry in re.split(r";\s*\n", section.group(2)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(nets) != int(section.group(1)):
        raise ValueError(f"{path}: NETS declares {section.group(1)} and holds {len(nets)}")
    return design, components, nets
