"""DEF files as text: sections and net entries exactly as written, and the
layers and lengths of a net's regular wiring."""

import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS")
WIRE_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


class DefText:
    """A DEF file split into its sections, with the NETS section split into
    one entry a net. Joining the parts gives the file back unchanged."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            lines = handle.readlines()
        self.sections = {}
        self.order = []
        name = "HEADER"
        start = 0
        for number, line in enumerate(lines):
            word = line.split(" ", 1)[0]
            if word in SECTIONS and not line.startswith("END"):
                self._add(name, lines[start:number])
                name, start = word, number
            elif line.startswith("END ") and line.split()[1] == name:
                self._add(name, lines[start:number + 1])
                name, start = "BETWEEN " + name, number + 1
        self._add(name, lines[start:])
        if "NETS" not in self.sections:
            raise ValueError(f"{path}: no NETS section")
        self.nets_line, self.nets, self.nets_end = self._split_nets(self.sections["NETS"])

    def _add(self, name, lines):
        if name in self.sections:
            raise ValueError(f"{self.path}: section {name} twice")
        self.sections[name] = "".join(lines)
        self.order.append(name)

    def _split_nets(self, text):
        lines = text.splitlines(keepends=True)
        nets = {}
        index = 1
        while index < len(lines) - 1:
            first = lines[index]
            if not first.startswith("    - "):
                raise ValueError(f"{self.path}: no net entry at '{first.strip()[:60]}'")
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
                if end >= len(lines) - 1:
                    raise ValueError(f"{self.path}: net entry {first.split()[1]} has no end")
            nets[first.split()[1]] = "".join(lines[index:end + 1])
            index = end + 1
        return lines[0], nets, lines[-1]

    def units(self):
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.sections["HEADER"], re.M)
        if not match:
            raise ValueError(f"{self.path}: no UNITS")
        return int(match.group(1))

    def write(self, path, nets):
        """Writes the file with the NETS section's entries from nets, in order."""
        with open(path, "w") as handle:
            for name in self.order:
                if name != "NETS":
                    handle.write(self.sections[name])
                    continue
                handle.write(f"NETS {len(nets)} ;\n")
                for entry in nets.values():
                    handle.write(entry)
                handle.write(self.nets_end)


def connections(entry):
    """The set of (instance, pin) pairs of a net entry."""
    head = entry.split("+", 1)[0]
    return set(re.findall(r"\( (\S+) (\S+) \)", head))


def wiring(entry):
    """Routing statements of a net entry, each a list of words: the layer
    first, then points as (x, y) pairs, via names and RECT offsets."""
    words = entry.replace(";", " ").split()
    statements = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            wire = "+ " + words[index + 1]
            current = None
            if wire in WIRE_STARTS:
                current = [words[index + 2]]
                statements.append(current)
                index += 3
                continue
            index += 2
            continue
        if current is not None and word == "NEW":
            current = [words[index + 1]]
            statements.append(current)
            index += 2
            continue
        if current is not None:
            if word == "(":
                close = words.index(")", index)
                current.append(tuple(words[index + 1:close]))
                index = close + 1
                continue
            current.append(word)
        index += 1
    return statements


def layer_lengths(entry, units):
    """Wire length in microns by layer, and the count of each via, of a net
    entry's regular wiring (centre lines, without end extensions)."""
    lengths = {}
    vias = {}
    for statement in wiring(entry):
        layer = statement[0]
        last = None
        rect = False
        for item in statement[1:]:
            if item == "RECT":
                rect = True
            elif isinstance(item, tuple):
                if rect:
                    rect = False
                    continue
                x = last[0] if item[0] == "*" else int(item[0])
                y = last[1] if item[1] == "*" else int(item[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif item not in ("MASK", "TAPER", "VIRTUAL") and not item.isdigit():
                vias[item] = vias.get(item, 0) + 1
    return lengths, vias
