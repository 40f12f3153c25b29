#!/usr/bin/env python3
"""Holds a layout's DEF to the frozen frame of the base floorplan's DEF and to the spare-cell rule."""

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

import spare_rule

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

SUPPLY_NETS = ("VDD", "VSS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SLOTS",
            "PINPROPERTIES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
PIN_ANTENNA = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
               "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
               "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
VIA_KEYWORDS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
FRAME_KEYS = ("master", "status", "place", "halo")
REQUIRED = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


class ParseError(Exception):
    pass


class Reader:
    """Tokens of a DEF file with their line numbers, one token of look-ahead."""

    def __init__(self, path):
        self.path = path
        self.stream = self._tokens()
        self.line = 0
        self.ahead = None

    def _tokens(self):
        with open(self.path, encoding="ascii") as handle:
            for number, text in enumerate(handle, 1):
                if "#" in text:
                    text = text.split("#", 1)[0]
                if '"' in text:
                    words = self._quoted(text, number)
                else:
                    words = text.split()
                for word in words:
                    yield word, number

    def _quoted(self, text, number):
        words = []
        parts = text.split('"')
        if len(parts) % 2 == 0:
            raise ParseError(f"{self.path}:{number}: unbalanced quotes")
        for index, part in enumerate(parts):
            if index % 2:
                words.append(f'"{part}"')
            else:
                words.extend(part.split())
        return words

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, (None, self.line))
        return self.ahead[0]

    def take(self):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: the file ends inside a statement (line {self.line})")
        self.line = self.ahead[1]
        self.ahead = None
        return token

    def expect(self, *words):
        token = self.take()
        if token not in words:
            self.fail(f"expected {' or '.join(words)}, found {token}")
        return token

    def name(self):
        token = self.take()
        if token in (";", "+", "-", "(", ")"):
            self.fail(f"expected a name, found {token}")
        return token

    def integer(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.fail(f"expected an integer, found {token}")

    def number(self):
        token = self.take()
        try:
            float(token)
        except ValueError:
            self.fail(f"expected a number, found {token}")
        return token

    def point(self, previous=None):
        self.expect("(")
        values = []
        for axis in range(2):
            token = self.take()
            if token == "*":
                if previous is None:
                    self.fail("a '*' coordinate without a point before it")
                values.append(previous[axis])
            else:
                try:
                    values.append(int(token))
                except ValueError:
                    self.fail(f"expected a coordinate, found {token}")
        if self.peek() != ")":
            values.append(self.integer())
        self.expect(")")
        return tuple(values)

    def rest(self):
        """Tokens up to the end of the statement, without the ';'."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return words

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line}: {message}")


def read_def(path):
    reader = Reader(path)
    layout = {"sections": set(), "rows": Counter(), "tracks": Counter(), "vias": {}, "components": {},
              "pins": {}, "special": {}}
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail("no END DESIGN")
        reader.take()
        if keyword == "END":
            reader.expect("DESIGN")
            break
        if keyword in SECTIONS:
            read_section(reader, keyword, layout)
        elif keyword in STATEMENTS:
            read_statement(reader, keyword, layout)
        else:
            reader.fail(f"unknown statement {keyword}")
        layout["sections"].add(keyword)
    if reader.peek() is not None:
        reader.take()
        reader.fail("text after END DESIGN")
    return layout


def read_statement(reader, keyword, layout):
    if keyword == "DESIGN":
        layout["design"] = reader.take()
        reader.expect(";")
    elif keyword == "UNITS":
        reader.expect("DISTANCE")
        reader.expect("MICRONS")
        layout["units"] = reader.integer()
        reader.expect(";")
    elif keyword == "DIEAREA":
        points = []
        while reader.peek() != ";":
            points.append(reader.point(points[-1] if points else None))
        reader.take()
        if len(points) < 2:
            reader.fail("DIEAREA with fewer than two points")
        layout["die"] = tuple(points)
    elif keyword == "ROW":
        name, site = reader.name(), reader.name()
        origin = (reader.integer(), reader.integer())
        orient = reader.expect(*ORIENTS)
        repeat = ()
        if reader.peek() == "DO":
            reader.take()
            columns = reader.integer()
            reader.expect("BY")
            repeat = (columns, reader.integer())
            if reader.peek() == "STEP":
                reader.take()
                repeat += (reader.integer(), reader.integer())
        while reader.peek() == "+":
            reader.take()
            reader.expect("PROPERTY")
            while reader.peek() not in ("+", ";"):
                reader.take()
        reader.expect(";")
        layout["rows"][(name, site, origin, orient, repeat)] += 1
    elif keyword == "TRACKS":
        axis = reader.expect("X", "Y")
        start = reader.integer()
        reader.expect("DO")
        count = reader.integer()
        reader.expect("STEP")
        step = reader.integer()
        extra = []
        if reader.peek() == "MASK":
            extra = [reader.take(), reader.integer()]
            if reader.peek() == "SAMEMASK":
                extra.append(reader.take())
        layers = []
        if reader.peek() == "LAYER":
            reader.take()
            while reader.peek() != ";":
                layers.append(reader.take())
        reader.expect(";")
        if not layers:
            reader.fail("TRACKS without a layer")
        layout["tracks"][(axis, start, count, step, tuple(extra), tuple(layers))] += 1
    else:
        # VERSION, DIVIDERCHAR, BUSBITCHARS, TECHNOLOGY, HISTORY, GCELLGRID and
        # COMPONENTMASKSHIFT are not part of the frame
        reader.rest()


def read_section(reader, keyword, layout):
    declared = None
    if keyword != "PROPERTYDEFINITIONS":
        declared = reader.integer()
        reader.expect(";")
    count = 0
    while True:
        if reader.peek() == "END":
            reader.take()
            reader.expect(keyword)
            break
        if keyword == "PROPERTYDEFINITIONS":
            reader.rest()
            continue
        reader.expect("-")
        count += 1
        if keyword == "VIAS":
            read_via(reader, layout)
        elif keyword == "COMPONENTS":
            read_component(reader, layout)
        elif keyword == "PINS":
            read_pin(reader, layout)
        elif keyword == "SPECIALNETS":
            read_special_net(reader, layout)
        else:
            reader.rest()
    if declared is not None and declared != count:
        reader.fail(f"{keyword} declares {declared} items and holds {count}")


def read_via(reader, layout):
    name = reader.name()
    parts = []
    while reader.peek() != ";":
        reader.expect("+")
        word = reader.take()
        if word == "RECT":
            layer = reader.take()
            mask = ()
            if reader.peek() == "+":
                reader.take()
                reader.expect("MASK")
                mask = (reader.integer(),)
            parts.append(("RECT", layer) + mask + reader.point() + reader.point())
        elif word == "POLYGON":
            layer = reader.take()
            points = []
            while reader.peek() == "(":
                points.append(reader.point(points[-1] if points else None))
            parts.append(("POLYGON", layer, tuple(points)))
        elif word in VIA_KEYWORDS:
            parts.append((word,) + tuple(reader.take() for _ in range(VIA_KEYWORDS[word])))
        else:
            reader.fail(f"unknown via part {word}")
    reader.take()
    layout["vias"][name] = tuple(sorted(parts, key=repr))


def read_component(reader, layout):
    name, master = reader.name(), reader.name()
    component = {"master": master, "status": "UNPLACED", "place": None, "source": None, "halo": None}
    while reader.peek() != ";":
        reader.expect("+")
        word = reader.take()
        if word in PLACEMENTS:
            component["status"] = word
            component["place"] = reader.point() + (reader.expect(*ORIENTS),)
        elif word == "UNPLACED":
            component["status"] = word
        elif word == "SOURCE":
            component["source"] = reader.take()
        elif word in ("WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            reader.take()
        elif word == "HALO":
            if reader.peek() == "SOFT":
                reader.take()
            component["halo"] = tuple(reader.integer() for _ in range(4))
        elif word == "ROUTEHALO":
            reader.integer()
            reader.take()
            reader.take()
        elif word == "PROPERTY":
            while reader.peek() not in ("+", ";"):
                reader.take()
        else:
            reader.fail(f"unknown component part {word}")
    reader.take()
    layout["components"][name] = component


def read_pin_shape(reader, word):
    layer = reader.take()
    extra = ()
    while reader.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        extra += (reader.take(), reader.integer())
    if word == "LAYER":
        return ("LAYER", layer) + extra + reader.point() + reader.point()
    points = []
    while reader.peek() == "(":
        points.append(reader.point(points[-1] if points else None))
    return ("POLYGON", layer) + extra + (tuple(points),)


def read_pin(reader, layout):
    name = reader.name()
    ports = []
    port = None
    while reader.peek() != ";":
        reader.expect("+")
        word = reader.take()
        if word == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif word in ("LAYER", "POLYGON", "VIA") or word in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            if word == "VIA":
                via = reader.take()
                mask = ()
                if reader.peek() == "MASK":
                    mask = (reader.take(), reader.integer())
                port["shapes"].append(("VIA", via) + mask + reader.point())
            elif word in PLACEMENTS:
                port["place"] = (word,) + reader.point() + (reader.expect(*ORIENTS),)
            else:
                port["shapes"].append(read_pin_shape(reader, word))
        elif word in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            reader.take()
        elif word == "SPECIAL":
            pass
        elif word in PIN_ANTENNA:
            while reader.peek() not in ("+", ";"):
                reader.take()
        else:
            reader.fail(f"unknown pin part {word}")
    reader.take()
    canonical = tuple(sorted((port["place"], tuple(sorted(port["shapes"]))) for port in ports))
    layout["pins"][name] = canonical


def read_routing(reader, status, items):
    """The wires of one routing part of a special net, up to the net's next
    part. Returns True when the '+' in front of that part has been read."""
    while True:
        layer = reader.name()
        width = reader.integer()
        options = {"SHAPE": None, "STYLE": None, "MASK": None}
        while reader.peek() == "+":
            reader.take()
            if reader.peek() not in options:
                return True
            word = reader.take()
            options[word] = reader.take()
        head = (status, layer, width, options["SHAPE"], options["STYLE"], options["MASK"])
        points = []
        vias = 0
        mask = None
        while True:
            word = reader.peek()
            if word == "(":
                point = reader.point(points[-1] if points else None)
                if points:
                    items[("WIRE",) + head + (points[-1], point)] += 1
                points.append(point)
                continue
            if word == "MASK":
                reader.take()
                mask = reader.integer()
                continue
            if word in ("NEW", "+", ";", None):
                break
            if word in ("VIRTUAL", "RECT"):
                reader.take()
                reader.fail(f"{word} inside a special wire is not understood")
            via = reader.take()
            if not points:
                reader.fail(f"via {via} without a point")
            orient = reader.take() if reader.peek() in ORIENTS else "N"
            repeat = ()
            if reader.peek() == "DO":
                reader.take()
                columns = reader.integer()
                reader.expect("BY")
                rows = reader.integer()
                reader.expect("STEP")
                repeat = (columns, rows, reader.integer(), reader.integer())
            items[("VIA",) + head + (via, orient, mask, points[-1], repeat)] += 1
            vias += 1
            mask = None
        if not points:
            reader.fail("a special wire without points")
        if len(points) == 1 and not vias:
            items[("POINT",) + head + (points[0],)] += 1
        if word == ";":
            return False
        reader.take()
        if word != "NEW":
            return True


def read_special_net(reader, layout):
    name = reader.name()
    net = {"use": None, "items": Counter()}
    while reader.peek() == "(":
        reader.take()
        while reader.peek() != ")":
            reader.take()
        reader.take()
    plus_read = False
    while plus_read or reader.peek() != ";":
        if not plus_read:
            reader.expect("+")
        plus_read = False
        word = reader.take()
        if word in ("ROUTED", "FIXED", "COVER"):
            plus_read = read_routing(reader, word, net["items"])
        elif word == "SHIELD":
            shielded = reader.take()
            plus_read = read_routing(reader, f"SHIELD {shielded}", net["items"])
        elif word == "USE":
            net["use"] = reader.take()
        elif word in ("VOLTAGE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
            reader.take()
        elif word == "FIXEDBUMP":
            pass
        elif word == "PROPERTY":
            while reader.peek() not in ("+", ";"):
                reader.take()
        elif word == "RECT":
            layer = reader.take()
            net["items"][("RECT", layer) + reader.point() + reader.point()] += 1
        elif word == "POLYGON":
            layer = reader.take()
            points = []
            while reader.peek() == "(":
                points.append(reader.point(points[-1] if points else None))
            net["items"][("POLYGON", layer, tuple(points))] += 1
        elif word == "VIA":
            via = reader.take()
            orient = reader.take() if reader.peek() in ORIENTS else "N"
            while reader.peek() == "(":
                net["items"][("NETVIA", via, orient) + reader.point()] += 1
        else:
            reader.fail(f"unknown special net part {word}")
    reader.expect(";")
    layout["special"][name] = net


def describe(key):
    words = []
    for part in key:
        if part is None or part == ():
            continue
        if isinstance(part, tuple):
            words.append("( " + " ".join(str(value) for value in part) + " )")
        else:
            words.append(str(part))
    return " ".join(words)


def compare_counters(base, final, limit=3):
    missing = base - final
    extra = final - base
    notes = [f"missing {describe(key)}" for key in sorted(missing, key=repr)[:limit]]
    notes += [f"extra {describe(key)}" for key in sorted(extra, key=repr)[:limit]]
    return sum(missing.values()), sum(extra.values()), notes


class Report:
    def __init__(self):
        self.failures = 0
        self.rules = 0

    def rule(self, name, passed, text, notes=()):
        self.rules += 1
        if not passed:
            self.failures += 1
        print(f"{'pass' if passed else 'FAIL'}  {name:<16} {text}")
        for note in notes:
            print(f"      {note}")


def port_places(pin):
    return ", ".join(f"{describe(place)} with {len(shapes)} shapes" if place else f"unplaced with {len(shapes)} shapes"
                     for place, shapes in pin)


def check_sets(report, name, noun, base, final):
    if not base:
        report.rule(name, False, f"no {noun} in the base")
        return
    missing, extra, notes = compare_counters(base, final)
    total = sum(base.values())
    if missing or extra:
        report.rule(name, False, f"{total} {noun} in the base, {missing} missing, {extra} extra", notes)
    else:
        report.rule(name, True, f"{total} {noun}")


def place(component):
    text = f"{component['master']} {component['status']}"
    if component["place"]:
        x, y, orient = component["place"]
        text += f" ( {x} {y} ) {orient}"
    if component["halo"]:
        text += " HALO " + " ".join(str(value) for value in component["halo"])
    return text


def check_components(report, name, noun, base_names, base, final, masters, limit=3):
    if not base_names:
        report.rule(name, False, f"no {noun} in the base")
        return
    changed = []
    for component in sorted(base_names):
        old = base[component]
        new = final.get(component)
        if new is None:
            changed.append(f"{component} missing")
        elif [old[key] for key in FRAME_KEYS] != [new[key] for key in FRAME_KEYS]:
            changed.append(f"{component}: base {place(old)}, final {place(new)}")
    extra = [component for component, entry in final.items()
             if component not in base and masters(entry)]
    changed += [f"{component} extra" for component in sorted(extra)]
    if changed:
        report.rule(name, False, f"{len(base_names)} {noun} in the base, {len(changed)} differ", changed[:limit])
    else:
        report.rule(name, True, f"{len(base_names)} {noun}")


def compare(base, final, report):
    same = base.get("design") == final.get("design") and base.get("units") == final.get("units")
    report.rule("DESIGN", same, f"{final.get('design')}, {final.get('units')} units per micron"
                if same else f"base {base.get('design')} {base.get('units')}, "
                f"final {final.get('design')} {final.get('units')}")

    report.rule("DIEAREA", base["die"] == final["die"],
                " ".join(f"( {x} {y} )" for x, y in final["die"]) if base["die"] == final["die"]
                else f"base {base['die']}, final {final['die']}")
    check_sets(report, "ROWS", "rows", base["rows"], final["rows"])
    check_sets(report, "TRACKS", "track patterns", base["tracks"], final["tracks"])

    if not base["pins"]:
        report.rule("PINS", False, "no pins in the base")
    else:
        differ = [pin for pin in sorted(base["pins"]) if final["pins"].get(pin) != base["pins"][pin]]
        extra = sorted(set(final["pins"]) - set(base["pins"]))
        shapes = sum(len(port[1]) for pin in base["pins"].values() for port in pin)
        notes = [f"{pin} missing" if pin not in final["pins"] else
                 f"{pin}: base {port_places(base['pins'][pin])}, final {port_places(final['pins'][pin])}"
                 for pin in differ[:3]]
        notes += [f"{pin} extra" for pin in extra[:3]]
        report.rule("PINS", not differ and not extra,
                    f"{len(base['pins'])} pins, {shapes} shapes" if not differ and not extra
                    else f"{len(base['pins'])} pins in the base, {len(differ)} differ, {len(extra)} extra", notes)

    placed = {name: entry for name, entry in base["components"].items() if entry["status"] in PLACEMENTS}
    taps = {name for name, entry in placed.items() if entry["source"] == "DIST"}
    macros = set(placed) - taps
    macro_masters = {placed[name]["master"] for name in macros}
    tap_masters = {placed[name]["master"] for name in taps}
    check_components(report, "MACROS", "macros", macros, base["components"], final["components"],
                     lambda entry: entry["master"] in macro_masters)
    check_components(report, "TAPS", "taps and endcaps", taps, base["components"], final["components"],
                     lambda entry: entry["source"] == "DIST" and entry["master"] in tap_masters)

    used_vias = set()
    for net_name in SUPPLY_NETS:
        rule = f"SPECIALNETS {net_name}"
        old = base["special"].get(net_name)
        new = final["special"].get(net_name)
        if old is None or not old["items"]:
            report.rule(rule, False, "no wiring in the base")
            continue
        if new is None:
            report.rule(rule, False, "missing in the final layout")
            continue
        used_vias |= {key[7] for key in old["items"] if key[0] == "VIA"}
        wires = sum(count for key, count in old["items"].items() if key[0] != "VIA")
        vias = sum(count for key, count in old["items"].items() if key[0] == "VIA")
        missing, extra, notes = compare_counters(old["items"], new["items"])
        if old["use"] != new["use"]:
            notes.insert(0, f"USE {old['use']} in the base, {new['use']} in the final layout")
        if missing or extra or old["use"] != new["use"]:
            report.rule(rule, False, f"{wires} wires and {vias} vias in the base, {missing} missing, {extra} extra",
                        notes)
        else:
            report.rule(rule, True, f"{wires} wires, {vias} vias, USE {old['use']}")

    differ = sorted(via for via in used_vias if via in base["vias"] and final["vias"].get(via) != base["vias"][via])
    unknown = sorted(via for via in used_vias if via not in base["vias"])
    report.rule("VIAS", bool(used_vias) and not differ,
                f"{len(used_vias)} via definitions of the supply wiring ({len(unknown)} from the technology)"
                if used_vias and not differ else f"{len(differ)} of {len(used_vias)} via definitions differ",
                [f"{via} differs" for via in differ[:3]])


def check_spares(final, report):
    """The spare rule on the final layout, whose clusters may stand
    elsewhere than the base's."""
    units = final["units"]
    places = {}
    for name, entry in final["components"].items():
        name = name.replace("\\", "")
        if entry["place"] is None:
            places[name] = (entry["master"], None, None, entry["status"])
        else:
            x, y, orient = entry["place"]
            places[name] = (entry["master"], x / units, y / units, entry["status"])
    sizes = spare_rule.read_kit_sizes(KIT_LEF)
    spare_rule.judge_layout(lambda name, passed, text: report.rule(name.replace("spares.", "SPARES ").upper(), passed, text),
                            final.get("design"), places, sizes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base floorplan")
    parser.add_argument("final", help="DEF of the final revision's layout, of any stage")
    args = parser.parse_args()

    layouts = []
    for label, path in (("base", args.base), ("final", args.final)):
        try:
            if not Path(path).is_file():
                raise ParseError(f"{path}: no such file")
            layout = read_def(path)
            missing = [section for section in REQUIRED if section not in layout["sections"]]
            if missing:
                raise ParseError(f"{path}: no {', '.join(missing)}")
        except (ParseError, UnicodeDecodeError) as error:
            print(f"FAIL  PARSE            {label}: {error}")
            print("check_frame: failed, the layouts could not be read")
            return 2
        layouts.append(layout)

    report = Report()
    compare(*layouts, report)
    try:
        check_spares(layouts[1], report)
    except (KeyError, TypeError, ValueError) as error:
        report.rule("SPARES", False, f"{type(error).__name__}: {error}")
    passed = report.rules - report.failures
    print(f"check_frame: {report.rules} rules, {passed} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
