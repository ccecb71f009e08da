#!/usr/bin/env python3
import sys
from pathlib import Path

from check_floorplan import LEFS, ORIENT, PLATFORM, TARGETS, masters, settings

TECH_LEF = PLATFORM / "asap7_tech_1x_201209.lef"
POWER_NETS = {"VDD", "VSS"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS",
                    "PINPROPERTIES", "NONDEFAULTRULES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY"}
# Net attributes and how many words follow each.
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1,
                  "NONDEFAULTRULE": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "SHIELDNET": 1, "XTALK": 1}

# LEVELS
# A ceiling holds every net, a signal ceiling every net but the supplies, and
# the keep-out floor every cell and shape in the keep-out.
RULES = {
    "tdu_tile": {"ceiling": TARGETS["tdu_tile"]["max_layer"]},
    "tdu": {"signal_ceiling": TARGETS["tdu"]["max_layer"], "keep_out_floor": "M8"},
}


class ParseError(Exception):
    pass


def technology(path):
    order, widths, vias = [], {}, {}
    layer = kind = via = via_layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if via:
            if words[0] == "LAYER":
                via_layer = words[1]
                vias[via].setdefault(via_layer, [])
            elif words[0] == "RECT":
                vias[via][via_layer].append(tuple(float(value) for value in words[1:5]))
            elif words == ["END", via]:
                via = None
        elif words[0] == "VIA":
            via = words[1]
            vias[via] = {}
        elif words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
        elif layer and words[0] == "TYPE" and kind is None:
            kind = words[1]
            if kind in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
        elif words == ["END", layer]:
            layer = None
    return order, widths, vias


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def moved(rect, orient, at):
    x1, y1 = transform(rect[0], rect[1], orient)
    x2, y2 = transform(rect[2], rect[3], orient)
    return (min(x1, x2) + at[0], min(y1, y2) + at[1], max(x1, x2) + at[0], max(y1, y2) + at[1])


def union(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


class Reader:
    def __init__(self, path):
        self.file = open(path)
        self.number = 0

    def lines(self):
        for line in self.file:
            self.number += 1
            yield line

    def words(self, section):
        for line in self.lines():
            words = line.split()
            if words == ["END", section]:
                return
            if words and not words[0].startswith("#"):
                yield from words
        raise ParseError(f"no END {section}")

    def statements(self, section):
        statement = []
        for word in self.words(section):
            if word == ";":
                if statement:
                    if statement[0] != "-":
                        raise ParseError(f"line {self.number}: statement in {section} does not start with '-'")
                    yield statement
                statement = []
            else:
                statement.append(word)
        if statement:
            raise ParseError(f"{section} ends inside a statement")


class Check:
    def __init__(self, level, path, lefs):
        self.path = path
        self.rules = RULES[level]
        self.order, self.widths, self.lef_vias = technology(TECH_LEF)
        self.index = {name: number for number, name in enumerate(self.order)}
        self.sizes, self.keep_out = {}, None
        if "keep_out_floor" in self.rules:
            self.sizes = masters([PLATFORM / name for name in LEFS] + lefs)
            self.keep_out = float(settings(Path("flow") / level / "config.mk")["KEEP_OUT"])
            if self.keep_out != TARGETS[level]["keep_out"]:
                raise ParseError(f"KEEP_OUT is {self.keep_out} in flow/{level}/config.mk, the target {TARGETS[level]['keep_out']}")
        self.ceiling = self.index[self.rules["ceiling"]] if "ceiling" in self.rules else None
        self.signal_ceiling = self.index[self.rules["signal_ceiling"]] if "signal_ceiling" in self.rules else None
        self.floor = self.index[self.rules["keep_out_floor"]] if "keep_out_floor" in self.rules else None
        self.units = None
        self.die = None
        self.zone = None
        self.vias = {}
        self.ndr_width = {}
        self.counts = {"components": 0, "pins": 0, "nets": 0, "special nets": 0, "wires": 0, "vias": 0,
                       "pin shapes": 0, "fills": 0, "shapes over the keep-out": 0}
        self.declared = {}
        self.highest = {"signal": -1, "power": -1}
        self.faults = {}
        self.examples = []

    def fault(self, kind, text):
        self.faults[kind] = self.faults.get(kind, 0) + 1
        if len(self.examples) < 12:
            self.examples.append(text)

    # SHAPES
    # Layers are indices into the stack. A via passes the part of its box
    # below the keep-out floor separately.
    def shape(self, net, power, layers, box, where, low=False):
        top = max(layers)
        die = self.die
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            self.fault("outside the outline", f"{net}: {self.order[top]} {where} leaves the die")
        group = "power" if power else "signal"
        self.highest[group] = max(self.highest[group], top)
        if self.ceiling is not None and top > self.ceiling:
            self.fault(f"above {self.order[self.ceiling]}", f"{net}: {self.order[top]} {where}")
        if self.signal_ceiling is not None and not power and top > self.signal_ceiling:
            self.fault(f"signal above {self.order[self.signal_ceiling]}", f"{net}: {self.order[top]} {where}")
        if self.zone:
            low = box if low is False else low
            if low and min(layers) < self.floor and self.inside(low):
                self.fault(f"below {self.order[self.floor]} in the keep-out",
                           f"{net}: {self.order[min(layers)]} {where} in the keep-out")
            elif self.inside(box):
                self.counts["shapes over the keep-out"] += 1

    def inside(self, box):
        zone = self.zone
        return box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]

    def define_via(self, name, rects):
        layers = sorted(self.index[layer] for layer in rects if layer in self.index)
        if not layers:
            raise ParseError(f"via {name} has no routing or cut layer")
        low = [rect for layer, found in rects.items() if layer in self.index and self.floor is not None
               and self.index[layer] < self.floor for rect in found]
        every = [rect for layer, found in rects.items() if layer in self.index for rect in found]
        self.vias[name] = (layers, union(every), union(low) if low else None)

    def lef_via(self, name):
        rects = {layer: [tuple(value * self.units for value in rect) for rect in found]
                 for layer, found in self.lef_vias[name].items()}
        self.define_via(name, rects)

    def via(self, net, power, name, at, orient="N"):
        if name not in self.vias:
            if name not in self.lef_vias:
                raise ParseError(f"line {self.reader.number}: unknown via {name} on {net}")
            self.lef_via(name)
        layers, box, low = self.vias[name]
        self.counts["vias"] += 1
        self.shape(net, power, layers, moved(box, orient, at), f"via {name} at {at[0] / self.units:.3f} {at[1] / self.units:.3f}",
                   moved(low, orient, at) if low else None)

    def wire(self, net, power, layer, start, end, half, extension):
        self.counts["wires"] += 1
        if start == end and extension == 0:
            return
        # A wire is half its width wide on either side, and runs on past its
        # ends by its extension.
        grow_x = extension if start[1] == end[1] and start[0] != end[0] else half
        grow_y = extension if start[0] == end[0] and start[1] != end[1] else half
        if start == end:
            grow_x = grow_y = max(half, extension)
        box = (min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
               max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)
        self.shape(net, power, [layer], box, f"wire at {start[0] / self.units:.3f} {start[1] / self.units:.3f}")

    def rect(self, net, power, layer, box, kind="wires"):
        self.counts[kind] += 1
        self.shape(net, power, [layer], box, f"{kind[:-1]} at {box[0] / self.units:.3f} {box[1] / self.units:.3f}")

    def layer(self, name):
        if name not in self.index:
            raise ParseError(f"line {self.reader.number}: unknown layer {name}")
        return self.index[name]

    # SECTIONS
    def header(self, words):
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(value) for value in words if value.lstrip("-").isdigit()]
            if len(values) != 4:
                raise ParseError("DIEAREA is not a rectangle")
            self.die = tuple(values)
            if self.keep_out is not None:
                size = self.keep_out * self.units
                self.zone = (values[2] - size, values[1], values[2], values[1] + size)

    def via_section(self):
        for words in self.reader.statements("VIAS"):
            name, rects, rule = words[1], {}, {}
            at = 2
            while at < len(words):
                if words[at] != "+":
                    raise ParseError(f"line {self.reader.number}: via {name}: {words[at]}")
                key = words[at + 1]
                if key == "RECT":
                    layer = words[at + 2]
                    at += 3
                    if words[at] == "+" and words[at + 1] == "MASK":
                        at += 3
                    values = [float(value) for value in words[at:at + 8] if value not in "()"]
                    rects.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                                        max(values[0], values[2]), max(values[1], values[3])))
                    at += 8
                elif key == "POLYGON":
                    layer = words[at + 2]
                    end = at + 3
                    while end < len(words) and words[end] != "+":
                        end += 1
                    values = [float(value) for value in words[at + 3:end] if value not in "()"]
                    rects.setdefault(layer, []).append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                    at = end
                elif key == "LAYERS":
                    rule[key] = words[at + 2:at + 5]
                    at += 5
                elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    rule[key] = [float(value) for value in words[at + 2:at + 4]]
                    at += 4
                elif key in ("ENCLOSURE", "OFFSET"):
                    rule[key] = [float(value) for value in words[at + 2:at + 6]]
                    at += 6
                elif key in ("VIARULE", "PATTERN"):
                    at += 3
                else:
                    raise ParseError(f"line {self.reader.number}: via {name}: + {key}")
            if "LAYERS" in rule:
                bottom, cut, top = rule["LAYERS"]
                rows, columns = rule.get("ROWCOL", [1, 1])
                width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
                height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
                x, y = rule.get("ORIGIN", [0, 0])
                enclosure = rule.get("ENCLOSURE", [0, 0, 0, 0])
                offset = rule.get("OFFSET", [0, 0, 0, 0])
                rects[cut] = [(x - width / 2, y - height / 2, x + width / 2, y + height / 2)]
                for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    rects[layer] = [(x + dx - width / 2 - ex, y + dy - height / 2 - ey,
                                     x + dx + width / 2 + ex, y + dy + height / 2 + ey)]
            self.define_via(name, rects)
        self.counts["defined vias"] = len(self.vias)

    def rules_section(self):
        for words in self.reader.statements("NONDEFAULTRULES"):
            for at, word in enumerate(words):
                if word == "LAYER" and words[at + 2] == "WIDTH":
                    layer = words[at + 1]
                    self.ndr_width[layer] = max(self.ndr_width.get(layer, 0), float(words[at + 3]))

    def component_section(self):
        for words in self.reader.statements("COMPONENTS"):
            self.counts["components"] += 1
            name, master = words[1], words[2]
            place = None
            for tag in ("PLACED", "FIXED", "COVER"):
                if tag in words:
                    at = words.index(tag)
                    place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                    if place[2] not in ORIENT:
                        raise ParseError(f"line {self.reader.number}: {name} has no orientation")
            if place is None:
                self.fault("unplaced cells", f"{name} {master} unplaced")
                continue
            if not self.zone:
                continue
            if master not in self.sizes:
                self.fault("cells of unknown size", f"{name}: no LEF for {master}")
                continue
            width, height = (size * self.units for size in self.sizes[master]["size"])
            if place[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y, zone = place[0], place[1], self.zone
            if x < zone[2] and x + width > zone[0] and y < zone[3] and y + height > zone[1]:
                self.fault("cells in the keep-out", f"{name} {master} at {x / self.units:.3f} {y / self.units:.3f}")

    def pin_section(self):
        for words in self.reader.statements("PINS"):
            self.counts["pins"] += 1
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            power = "SPECIAL" in words and net in POWER_NETS
            ports, shapes = [], []
            at = 2
            while at < len(words):
                word = words[at]
                if word == "PORT" and shapes:
                    ports.append((shapes, None))
                    shapes = []
                elif word == "LAYER":
                    end = words.index(")", words.index(")", at) + 1)
                    values = [float(value) for value in words[at + 2:end] if value.lstrip("-").isdigit()][-4:]
                    shapes.append((words[at + 1], tuple(values)))
                    at = end
                elif word == "VIA":
                    shapes.append(("via " + words[at + 1], (float(words[at + 3]), float(words[at + 4]))))
                    at += 5
                elif word == "POLYGON":
                    raise ParseError(f"line {self.reader.number}: pin {name} has a polygon")
                elif word in ("PLACED", "FIXED", "COVER"):
                    ports.append((shapes, (float(words[at + 2]), float(words[at + 3]), words[at + 5])))
                    shapes = []
                    at += 5
                at += 1
            if shapes:
                ports.append((shapes, None))
            for found, place in ports:
                if place is None and found:
                    self.fault("unplaced pins", f"pin {name} unplaced")
                    continue
                for layer, values in found:
                    self.counts["pin shapes"] += 1
                    if layer.startswith("via "):
                        at_point = moved((values[0], values[1], values[0], values[1]), place[2], place[:2])[:2]
                        self.via(f"pin {name}", power, layer[4:], at_point, place[2])
                        continue
                    box = moved(values, place[2], place[:2])
                    self.shape(f"pin {name}", power, [self.layer(layer)], box,
                               f"pin shape at {box[0] / self.units:.3f} {box[1] / self.units:.3f}")

    def fill_section(self):
        for words in self.reader.statements("FILLS"):
            if words[1] != "LAYER":
                raise ParseError(f"line {self.reader.number}: fill {words[1]}")
            layer = self.layer(words[2])
            values = [float(value) for value in words if value.lstrip("-").isdigit()]
            for at in range(0, len(values) - 3, 4):
                x1, y1, x2, y2 = values[at:at + 4]
                self.rect("fill", False, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "fills")

    # NETS
    # Word by word, because a supply net's routing runs to many megabytes.
    def net_section(self, section):
        special = section == "SPECIALNETS"
        words = self.reader.words(section)
        for word in words:
            if word != "-":
                raise ParseError(f"line {self.reader.number}: {section}: '{word}' where a net should start")
            net = next(words)
            power = special and net in POWER_NETS
            self.counts["special nets" if special else "nets"] += 1
            word = next(words)
            while word == "(":
                while next(words) != ")":
                    pass
                word = next(words)
            key = None
            while key or word != ";":
                if key is None:
                    if word != "+":
                        raise ParseError(f"line {self.reader.number}: net {net}: '{word}'")
                    key = next(words)
                if key in ROUTE_STARTS or key == "SHIELD":
                    if key == "SHIELD":
                        next(words)
                    word, key = self.route(words, net, power, special)
                    continue
                if key in NET_ATTRIBUTES:
                    for _ in range(NET_ATTRIBUTES[key]):
                        next(words)
                    word = next(words)
                elif key == "PROPERTY":
                    next(words)
                    value = next(words)
                    while value.startswith('"') and not (value.endswith('"') and len(value) > 1):
                        value = next(words)
                    word = next(words)
                elif special and key == "RECT":
                    layer = self.layer(next(words))
                    word = next(words)
                    if word == "+":
                        next(words), next(words)
                        word = next(words)
                    values = [float(next(words)) for _ in range(2)]
                    next(words), next(words)
                    values += [float(next(words)) for _ in range(2)]
                    next(words)
                    self.rect(net, power, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                  max(values[0], values[2]), max(values[1], values[3])))
                    word = next(words)
                elif special and key == "VIA":
                    name = next(words)
                    word = next(words)
                    orient = "N"
                    if word in ORIENT:
                        orient, word = word, next(words)
                    while word == "(":
                        at = (float(next(words)), float(next(words)))
                        next(words)
                        self.via(net, power, name, at, orient)
                        word = next(words)
                else:
                    raise ParseError(f"line {self.reader.number}: net {net}: + {key}")
                key = None
        declared = self.declared.get(section)
        found = self.counts["special nets" if special else "nets"]
        if declared is not None and declared != found:
            raise ParseError(f"{section} declares {declared} nets and holds {found}")

    # Routing up to the next net attribute, whose keyword is handed back, or
    # the end of the net.
    def route(self, words, net, power, special):
        word = "NEW"
        layer = None
        while True:
            if word == "NEW":
                layer = self.layer(next(words))
                name = self.order[layer]
                if special:
                    half = float(next(words)) / 2
                else:
                    half = max(self.widths.get(name, 0) * self.units, self.ndr_width.get(name, 0)) / 2
                last = None
                word = next(words)
            elif word == "(":
                x, y = next(words), next(words)
                word = next(words)
                extension = None
                if word != ")":
                    extension = float(word)
                    if next(words) != ")":
                        raise ParseError(f"line {self.reader.number}: net {net}: bad point")
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)) if last else (float(x), float(y))
                # A special wire ends at its point unless an extension is
                # given; a regular wire runs on by half its width.
                if extension is None:
                    extension = 0 if special else half
                if last is not None:
                    self.wire(net, power, layer, last, point, half, extension)
                last = point
                word = next(words)
            elif word == "RECT":
                if next(words) != "(":
                    raise ParseError(f"line {self.reader.number}: net {net}: bad RECT")
                values = [float(next(words)) for _ in range(4)]
                next(words)
                self.rect(net, power, layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                word = next(words)
            elif word == "VIRTUAL":
                next(words)
                last = (float(next(words)), float(next(words)))
                next(words)
                word = next(words)
            elif word == "TAPER":
                word = next(words)
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                next(words)
                word = next(words)
            elif word == "+":
                key = next(words)
                if key in ("SHAPE", "STYLE", "MASK"):
                    next(words)
                    word = next(words)
                elif key in ROUTE_STARTS or key == "SHIELD":
                    if key == "SHIELD":
                        next(words)
                    word = "NEW"
                else:
                    return None, key
            elif word == ";":
                return ";", None
            else:
                if last is None:
                    raise ParseError(f"line {self.reader.number}: net {net}: via {word} without a point")
                orient = "N"
                following = next(words)
                if following in ORIENT:
                    orient, following = following, next(words)
                self.via(net, power, word, last, orient)
                word = following

    def run(self):
        self.reader = Reader(self.path)
        seen = set()
        lines = self.reader.lines()
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                seen.add("END DESIGN")
                break
            if keyword in HEADER_STATEMENTS:
                while words[-1] != ";":
                    words += next(lines).split()
                self.header(words)
                continue
            if self.units is None:
                raise ParseError(f"line {self.reader.number}: {keyword} before UNITS")
            seen.add(keyword)
            if len(words) > 1 and words[1].isdigit():
                self.declared[keyword] = int(words[1])
            if keyword in SKIPPED_SECTIONS:
                if keyword == "NONDEFAULTRULES":
                    self.rules_section()
                else:
                    for _ in self.reader.words(keyword):
                        pass
            elif keyword == "VIAS":
                self.via_section()
            elif keyword == "COMPONENTS":
                self.component_section()
            elif keyword == "PINS":
                self.pin_section()
            elif keyword == "FILLS":
                self.fill_section()
            elif keyword in ("NETS", "SPECIALNETS"):
                self.net_section(keyword)
            else:
                raise ParseError(f"line {self.reader.number}: unknown statement {keyword}")
        missing = [name for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END DESIGN") if name not in seen]
        if missing:
            raise ParseError(f"no {', '.join(missing)}")
        for section, count in (("COMPONENTS", "components"), ("PINS", "pins")):
            if self.declared.get(section, self.counts[count]) != self.counts[count]:
                raise ParseError(f"{section} declares {self.declared[section]} and holds {self.counts[count]}")
        if self.keep_out is not None and self.zone is None:
            raise ParseError("no DIEAREA")


def main():
    level, path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        if not Path(path).is_file():
            raise ParseError(f"no file {path}")
        check = Check(level, path, lefs)
        check.run()
    except (ParseError, StopIteration, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        text = str(error) or "DEF ends inside a statement"
        print(f"FAIL {path}: cannot be read ({type(error).__name__}: {text})")
        print(f"{level} routed: FAIL, unreadable DEF")
        return 1
    above_zone = check.counts.pop("shapes over the keep-out")
    counts = ", ".join(f"{value:,} {name}" for name, value in check.counts.items())
    highest = ", ".join(f"{group} up to {check.order[top]}" for group, top in check.highest.items() if top >= 0)
    for text in check.examples:
        print(f"FAIL {text}")
    die = [value / check.units for value in check.die]
    limits = [f"{check.faults.get('outside the outline', 0)} shapes outside the die {die[2]:.3f} x {die[3]:.3f} um"]
    if check.ceiling is not None:
        limits.append(f"{check.faults.get(f'above {check.order[check.ceiling]}', 0)} shapes above {check.order[check.ceiling]}")
    if check.signal_ceiling is not None:
        name = check.order[check.signal_ceiling]
        limits.append(f"{check.faults.get(f'signal above {name}', 0)} signal shapes above {name}")
    if check.zone:
        zone = [value / check.units for value in check.zone]
        floor = check.order[check.floor]
        limits.append(f"keep-out {zone[0]:.3f} to {zone[2]:.3f} x {zone[1]:.3f} to {zone[3]:.3f} um: "
                      f"{check.faults.get('cells in the keep-out', 0)} cells, "
                      f"{check.faults.get(f'below {floor} in the keep-out', 0)} shapes below {floor}, "
                      f"{above_zone:,} from {floor} up")
    others = {kind: count for kind, count in check.faults.items()
              if not kind.startswith(("above", "signal above", "below", "cells in the keep-out", "outside the outline"))}
    limits += [f"{count} {kind}" for kind, count in others.items()]
    verdict = "FAIL" if check.faults else "PASS"
    print(f"{level} routed: {verdict}, {'; '.join(limits)} ({counts}; {highest})")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
