#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : holds B0's top-level pins to A0's in SoC coordinates
# ============================================================================

import argparse
import os
import re
import sys
from fractions import Fraction

EDGES      = ("west", "notch_south", "notch_west", "south", "north", "east")
KEPT_EDGES = ("west", "notch_south", "notch_west")
OTHERS     = ("north", "east", "supply")

# Pin shape offsets turned by the pin's DEF orientation
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

# Pin keywords that carry no geometry, with the count of values each takes
PLAIN_KEYWORDS = {
    "NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "NETEXPR": 1,
    "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1, "ANTENNAMODEL": 1,
}
ANTENNA_KEYWORDS = {
    "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
    "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
    "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}
PLACEMENTS = ("FIXED", "PLACED", "COVER")


class DefError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value):
    return f"{float(value) / 1000.0:.3f}"


def point_text(point):
    return f"({um(point[0])}, {um(point[1])})"


def shift_text(dx, dy):
    return f"({float(dx) / 1000.0:+.3f}, {float(dy) / 1000.0:+.3f}) um"


# ============================================================================
# DEF reading
# ============================================================================

class Pin:
    def __init__(self, name, line):
        self.name    = name
        self.line    = line
        self.special = False
        self.use     = "SIGNAL"
        self.ports   = []

    def new_port(self):
        self.ports.append({"shapes": [], "place": None, "status": None})
        return self.ports[-1]

    def shapes(self):
        """Absolute shapes as (layer, kind, box) in nm, boxes as x0 y0 x1 y1."""
        found = []
        for port in self.ports:
            x, y, orient = port["place"]
            turn = ORIENT[orient]
            for layer, kind, points in port["shapes"]:
                moved = [turn(px, py) for px, py in points]
                moved = [(x + px, y + py) for px, py in moved]
                xs = [p[0] for p in moved]
                ys = [p[1] for p in moved]
                found.append((layer, kind, (min(xs), min(ys), max(xs), max(ys))))
        return sorted(found)

    def box(self):
        boxes = [shape[2] for shape in self.shapes()]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})

    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")


class Design:
    def __init__(self, path, label):
        self.path     = path
        self.label    = label
        self.units    = None
        self.die      = None
        self.tracks   = {}
        self.pins     = {}
        self.declared = None
        self.errors   = []


def tokens_of(line, number):
    return [(token, number) for token in line.split()]


def number_of(token, line, scale):
    if not re.fullmatch(r"-?\d+", token):
        raise DefError(f"line {line}: '{token}' is not a coordinate")
    return Fraction(int(token) * 1000) / scale


def read_points(stream, line, scale, least, most=None):
    points = []
    while stream and stream[0][0] == "(":
        if len(stream) < 4 or stream[3][0] != ")":
            raise DefError(f"line {line}: unclosed point")
        x = number_of(stream[1][0], stream[1][1], scale)
        y = number_of(stream[2][0], stream[2][1], scale)
        points.append((x, y))
        del stream[:4]
        if most is not None and len(points) == most:
            break
    if len(points) < least:
        raise DefError(f"line {line}: expected {least} points, found {len(points)}")
    return points


def parse_pin(stream, scale):
    """Reads one pin statement from its tokens, up to and with its ';'."""
    _, line = stream.pop(0)
    if not stream:
        raise DefError(f"line {line}: pin without a name")
    pin  = Pin(stream.pop(0)[0], line)
    port = None

    while stream:
        token, line = stream.pop(0)
        if token == ";":
            break
        if token != "+" or not stream:
            raise DefError(f"line {line}: unexpected '{token}' in pin {pin.name}")
        keyword, line = stream.pop(0)

        if keyword in PLAIN_KEYWORDS:
            values = [stream.pop(0)[0] for _ in range(PLAIN_KEYWORDS[keyword]) if stream]
            if len(values) != PLAIN_KEYWORDS[keyword]:
                raise DefError(f"line {line}: {keyword} without its value")
            if keyword == "SPECIAL":
                pin.special = True
            elif keyword == "USE":
                pin.use = values[0]
        elif keyword in ANTENNA_KEYWORDS:
            if not stream:
                raise DefError(f"line {line}: {keyword} without its value")
            stream.pop(0)
            if stream and stream[0][0] == "LAYER":
                del stream[:2]
        elif keyword == "PORT":
            port = pin.new_port()
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = pin.new_port()
            if not stream:
                raise DefError(f"line {line}: {keyword} without a layer")
            layer = stream.pop(0)[0]
            while len(stream) >= 3 and stream[0][0] == "+" and \
                    stream[1][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                del stream[:3]
            if keyword == "LAYER":
                points = read_points(stream, line, scale, 2, 2)
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif keyword == "POLYGON":
                points = read_points(stream, line, scale, 3)
            else:
                points = read_points(stream, line, scale, 1, 1)
            port["shapes"].append((layer, keyword, points))
        elif keyword in PLACEMENTS:
            if port is None:
                port = pin.new_port()
            point  = read_points(stream, line, scale, 1, 1)[0]
            orient = stream.pop(0)[0] if stream else ""
            if orient not in ORIENT:
                raise DefError(f"line {line}: unknown orientation '{orient}'")
            port["place"]  = (point[0], point[1], orient)
            port["status"] = keyword
        else:
            raise DefError(f"line {line}: unknown pin keyword '{keyword}' in pin {pin.name}")
    else:
        raise DefError(f"line {pin.line}: pin {pin.name} has no closing ';'")
    return pin


def read_def(path, label):
    design = Design(path, label)
    header = ""
    section = None
    pending = []

    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()

            # Header: units, die and tracks
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(line.split()[3])
                elif line.startswith("DIEAREA") or header:
                    header += " " + line
                    if line.endswith(";"):
                        values = [int(v) for v in re.findall(r"-?\d+", header)]
                        design.die = list(zip(values[0::2], values[1::2]))
                        header = ""
                elif line.startswith("TRACKS"):
                    match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
                    if match:
                        axis, start, count, step, layer = match.groups()
                        design.tracks.setdefault((layer, axis),
                                                 (int(start), int(count), int(step)))
                elif re.fullmatch(r"PINS \d+ ;", line):
                    if design.units is None:
                        design.errors.append(f"line {number}: PINS before UNITS")
                        return design
                    design.declared = int(line.split()[1])
                    section = "pins"
                continue

            # Pins, one statement at a time
            if line == "END PINS":
                if pending:
                    design.errors.append(f"line {pending[0][1]}: pin statement cut off by END PINS")
                break
            if not line or line.startswith("#"):
                continue
            if not pending and not line.startswith("- "):
                design.errors.append(f"line {number}: cannot parse: {line}")
                continue
            pending += tokens_of(line, number)
            if pending[-1][0] != ";":
                continue
            try:
                pin = parse_pin(pending, Fraction(design.units))
                if pending:
                    raise DefError(f"line {pending[0][1]}: text after the end of pin {pin.name}")
                if pin.name in design.pins:
                    raise DefError(f"line {pin.line}: pin {pin.name} given twice")
                for port in pin.ports:
                    if port["place"] is None:
                        raise DefError(f"line {pin.line}: pin {pin.name} is not placed")
                    if not port["shapes"]:
                        raise DefError(f"line {pin.line}: pin {pin.name} has a port without shapes")
                if not pin.ports:
                    raise DefError(f"line {pin.line}: pin {pin.name} has no shapes")
                design.pins[pin.name] = pin
            except DefError as error:
                design.errors.append(str(error))
            pending = []
        else:
            if section == "pins":
                design.errors.append("no END PINS")

    if design.units is None:
        design.errors.append("no UNITS DISTANCE MICRONS")
    if design.die is None:
        design.errors.append("no DIEAREA")
    if section is None:
        design.errors.append("no PINS section")
    elif design.declared != len(design.pins) and not design.errors:
        design.errors.append(f"PINS gives {design.declared} pins, the section holds {len(design.pins)}")
    if design.die is not None and design.units is not None:
        scale = Fraction(design.units)
        design.die = [(Fraction(x * 1000) / scale, Fraction(y * 1000) / scale) for x, y in design.die]
    return design


# ============================================================================
# Outline and edges
# ============================================================================

def outline(die):
    """Edges of an L-shaped die with its notch at the northeast corner."""
    points = list(die)
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    if len(points) != 6:
        raise DefError(f"die has {len(points)} corners, an L has 6")

    edges = []
    for index, start in enumerate(points):
        end = points[(index + 1) % len(points)]
        if start[0] != end[0] and start[1] != end[1]:
            raise DefError(f"die edge {point_text(start)} to {point_text(end)} is not rectilinear")
        dx = (end[0] > start[0]) - (end[0] < start[0])
        dy = (end[1] > start[1]) - (end[1] < start[1])
        edges.append({"start": start, "end": end, "normal": (dy, -dx)})

    # The inside corner is the one where a counterclockwise outline turns right
    inside = []
    for index, edge in enumerate(edges):
        after = edges[(index + 1) % len(edges)]
        cross = edge["normal"][1] * after["normal"][0] - edge["normal"][0] * after["normal"][1]
        if cross > 0:
            inside.append((edge, after))
    if len(inside) != 1:
        raise DefError(f"die has {len(inside)} inside corners, an L has 1")
    first, second = inside[0]
    notch = {tuple(first["normal"]): first, tuple(second["normal"]): second}
    if set(notch) != {(0, 1), (1, 0)}:
        raise DefError("the die's notch is not at its northeast corner")

    named = {"notch_south": notch[(0, 1)], "notch_west": notch[(1, 0)]}
    facing = {(-1, 0): "west", (0, -1): "south", (0, 1): "north", (1, 0): "east"}
    for edge in edges:
        if edge in (first, second):
            continue
        name = facing[tuple(edge["normal"])]
        if name in named:
            raise DefError(f"die has two {name} edges")
        named[name] = edge
    corner = first["end"]
    return named, corner


def edge_of(box, edges):
    """Names of the die edges that a pin's box lies on."""
    found = []
    for name, edge in edges.items():
        (x0, y0), (x1, y1) = edge["start"], edge["end"]
        if x0 == x1:
            low, high = sorted((y0, y1))
            side = box[0] if edge["normal"][0] < 0 else box[2]
            if side == x0 and low <= box[1] and box[3] <= high:
                found.append(name)
        else:
            low, high = sorted((x0, x1))
            side = box[1] if edge["normal"][1] < 0 else box[3]
            if side == y0 and low <= box[0] and box[2] <= high:
                found.append(name)
    return found


def classify(design, edges, problems):
    classes = {name: [] for name in EDGES + ("supply",)}
    for name in sorted(design.pins):
        pin = design.pins[name]
        box = pin.box()
        found = edge_of(box, edges)
        if len(found) == 1:
            classes[found[0]].append(name)
        elif not found and pin.supply():
            classes["supply"].append(name)
        elif not found:
            problems.append(f"{design.label}: {name} lies on no die edge, box "
                            f"{point_text(box[:2])} to {point_text(box[2:])}")
        else:
            problems.append(f"{design.label}: {name} lies on {' and '.join(found)} at once")
    return classes


# ============================================================================
# Comparison
# ============================================================================

def soc_offset(old, new, problems):
    """B0's offset to A0's frame, from the die corners that the SoC holds."""
    old_edges, old_corner = outline(old.die)
    new_edges, new_corner = outline(new.die)

    # The strip comes off the south edge, so the west and north edges and the
    # notch stay where the SoC put them
    old_west  = old_edges["west"]["start"][0]
    new_west  = new_edges["west"]["start"][0]
    old_north = old_edges["north"]["start"][1]
    new_north = new_edges["north"]["start"][1]
    offset = (old_west - new_west, old_north - new_north)

    moved = (new_corner[0] + offset[0], new_corner[1] + offset[1])
    if moved != old_corner:
        problems.append(f"notch corner: A0 {point_text(old_corner)}, B0 {point_text(moved)} "
                        f"in A0's frame")
    old_east = old_edges["east"]["start"][0]
    new_east = new_edges["east"]["start"][0] + offset[0]
    if new_east != old_east:
        problems.append(f"east edge: A0 x {um(old_east)}, B0 x {um(new_east)} in A0's frame")
    strip = new_edges["south"]["start"][1] + offset[1] - old_edges["south"]["start"][1]
    if strip < 0:
        problems.append(f"B0's south edge lies {um(-strip)} um below A0's")
    return offset, old_edges, new_edges, old_corner, strip


def shapes_text(shapes):
    return ", ".join(f"{layer} {point_text(box[:2])}-{point_text(box[2:])}"
                     for layer, _, box in shapes)


def compare_kept(old, new, offset, old_classes, new_classes, faults):
    dx, dy = offset
    for edge in KEPT_EDGES:
        old_names = set(old_classes[edge])
        new_names = set(new_classes[edge])
        for name in sorted(old_names - new_names):
            where = next((e for e, names in new_classes.items() if name in names), None)
            if where:
                where = f"B0 has it on {where}"
            else:
                where = "B0 has it on no edge" if name in new.pins else "B0 lacks it"
            faults.append((edge, f"{name} is not on B0's {edge} edge, {where}"))
        for name in sorted(new_names - old_names):
            faults.append((edge, f"{name} is on B0's {edge} edge but not on A0's"))

        for name in sorted(old_names & new_names, key=natural):
            before = old.pins[name].shapes()
            after  = [(layer, kind, (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy))
                      for layer, kind, box in new.pins[name].shapes()]
            if before == after:
                continue
            if [s[0] for s in before] != [s[0] for s in after]:
                faults.append((edge, f"{name} changed layer, A0 {'/'.join(old.pins[name].layers())}, "
                                     f"B0 {'/'.join(new.pins[name].layers())}"))
                continue
            sizes_before = [(b[2] - b[0], b[3] - b[1]) for _, _, b in before]
            sizes_after  = [(b[2] - b[0], b[3] - b[1]) for _, _, b in after]
            if sizes_before != sizes_after or len(before) != 1:
                faults.append((edge, f"{name} changed shape, A0 {shapes_text(before)}, "
                                     f"B0 {shapes_text(after)}"))
                continue
            shift = (after[0][2][0] - before[0][2][0], after[0][2][1] - before[0][2][1])
            faults.append((edge, f"{name} moved {shift_text(*shift)} on {before[0][0]}, "
                                 f"A0 {point_text(centre(before[0][2]))}, "
                                 f"B0 {point_text(centre(after[0][2]))}"))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def south_order(design, names, faults, label):
    placed = sorted((centre(design.pins[name].box())[0], name) for name in names)
    for (x, first), (next_x, second) in zip(placed, placed[1:]):
        if x == next_x:
            faults.append(("south", f"{label}: {first} and {second} share x {um(x)}"))
    return [name for _, name in placed]


def compare_south(old, new, old_classes, new_classes, faults):
    before = south_order(old, old_classes["south"], faults, "A0")
    after  = south_order(new, new_classes["south"], faults, "B0")
    for name in sorted(set(before) - set(after)):
        faults.append(("south", f"{name} is not on B0's south edge"))
    for name in sorted(set(after) - set(before)):
        faults.append(("south", f"{name} is on B0's south edge but not on A0's"))

    # Order of the pins that both have, runs of differing places reported once
    common = set(before) & set(after)
    before = [name for name in before if name in common]
    after  = [name for name in after if name in common]
    index = 0
    while index < len(before):
        if before[index] == after[index]:
            index += 1
            continue
        end = index
        while end < len(before) and before[end] != after[end]:
            end += 1
        old_run, new_run = before[index:end], after[index:end]
        if len(old_run) == 2 and old_run == new_run[::-1]:
            text = (f"{old_run[0]} and {old_run[1]} swapped, places {index + 1} and {end} "
                    f"from the west")
        else:
            shown = 4
            more = "" if len(old_run) <= shown else f" and {len(old_run) - shown} more"
            text = (f"order differs at places {index + 1} to {end} from the west, "
                    f"A0 {' '.join(old_run[:shown])}{more}, B0 {' '.join(new_run[:shown])}{more}")
        faults.append(("south", text))
        index = end

    # Spread of the south pins' moves, for the report
    shifts = [(centre(new.pins[name].box())[0] - centre(old.pins[name].box())[0],
               centre(new.pins[name].box())[1] - centre(old.pins[name].box())[1])
              for name in before]
    return len(before), shifts


def compare(old_path, new_path):
    lines = [f"A0  {old_path}", f"B0  {new_path}", ""]
    problems = []

    designs = []
    for label, path in (("A0", old_path), ("B0", new_path)):
        if not os.path.isfile(path):
            problems.append(f"{label}: no file {path}")
            continue
        design = read_def(path, label)
        problems += [f"{label}: {error}" for error in design.errors]
        designs.append(design)
    if problems:
        return lines + ["Input errors"] + [f"  {text}" for text in problems] + ["", "FAIL"], False
    old, new = designs

    # Outline and SoC offset
    try:
        offset, old_edges, new_edges, corner, strip = soc_offset(old, new, problems)
    except DefError as error:
        return lines + ["Input errors", f"  die: {error}", "", "FAIL"], False
    height = old_edges["north"]["start"][1] - old_edges["south"]["start"][1]
    lines += ["Outline",
              f"  A0 die south edge y   {um(old_edges['south']['start'][1])} um",
              f"  B0 die south edge y   {um(new_edges['south']['start'][1])} um",
              f"  notch corner          {point_text(corner)} um in A0",
              f"  B0 to SoC (A0 frame)  {shift_text(*offset)}, west and north edges held",
              f"  strip taken by B0     {um(strip)} um, {float(strip / height):.1%} of "
              f"{um(height)} um",
              ""]

    # Edges
    old_classes = classify(old, old_edges, problems)
    new_classes = classify(new, new_edges, problems)

    faults = []
    compare_kept(old, new, offset, old_classes, new_classes, faults)
    compared, shifts = compare_south(old, new, old_classes, new_classes, faults)
    for edge in OTHERS:
        for name in sorted(set(old_classes[edge]) ^ set(new_classes[edge])):
            side = "A0" if name in old_classes[edge] else "B0"
            faults.append((edge, f"{name} is on {edge} in {side} only"))

    checks = {"west": "same place, layer and shape", "notch_south": "same place, layer and shape",
              "notch_west": "same place, layer and shape", "south": f"same order, {compared} compared",
              "north": "same names", "east": "same names", "supply": "same names, not on an edge"}
    lines += ["Pins per edge",
              f"  {'Edge':<12} {'A0':>5} {'B0':>5}  {'Faults':>6}  Check"]
    for edge in EDGES + ("supply",):
        count = sum(1 for kind, _ in faults if kind == edge)
        lines.append(f"  {edge:<12} {len(old_classes[edge]):>5} {len(new_classes[edge]):>5}  "
                     f"{count:>6}  {checks[edge]}")
    lines.append(f"  {'total':<12} {len(old.pins):>5} {len(new.pins):>5}  {len(faults):>6}")
    lines.append("")
    if shifts:
        dx = [shift[0] + offset[0] for shift in shifts]
        dy = [shift[1] + offset[1] for shift in shifts]
        lines.append(f"South pins moved in x from {um(min(dx))} to {um(max(dx))} um "
                     f"and in y from {um(min(dy))} to {um(max(dy))} um")
        lines.append("")

    for name in sorted(set(old.pins) ^ set(new.pins)):
        problems.append(f"{name} is in {'A0' if name in old.pins else 'B0'} only")

    lines.append("Mismatches")
    if not faults and not problems:
        lines.append("  none")
    lines += [f"  {text}" for text in problems]
    lines += [f"  {edge:<12} {text}" for edge, text in faults]
    passed = not faults and not problems
    lines += ["", "PASS" if passed else "FAIL"]
    return lines, passed


# ============================================================================
# Bad copy
# ============================================================================

def make_bad_copy(source, target, move_name, swap_name):
    design = read_def(source, "source")
    if design.errors:
        raise DefError("; ".join(design.errors))
    edges, _ = outline(design.die)
    problems = []
    classes = classify(design, edges, problems)
    if problems:
        raise DefError("; ".join(problems))

    # One track along the edge on the moved pin's own layer
    pin = design.pins.get(move_name)
    if pin is None or move_name not in sum((classes[e] for e in KEPT_EDGES), []):
        raise DefError(f"{move_name} is not a west or notch pin of {source}")
    if len(pin.ports) != 1 or len(pin.layers()) != 1:
        raise DefError(f"{move_name} has more than one shape")
    axis = "X" if move_name in classes["notch_south"] else "Y"
    track = design.tracks.get((pin.layers()[0], axis))
    if track is None:
        raise DefError(f"no {axis} tracks for {pin.layers()[0]} in {source}")
    step = track[2]
    x, y, orient = pin.ports[0]["place"]
    units = design.units
    raw = (int(x * units / 1000), int(y * units / 1000))
    moved = (raw[0] + step, raw[1]) if axis == "X" else (raw[0], raw[1] + step)
    places = {move_name: moved}

    # The named south pin and its east neighbour trade places
    order = sorted((centre(design.pins[name].box())[0], name) for name in classes["south"])
    order = [name for _, name in order]
    if swap_name not in order or order.index(swap_name) == len(order) - 1:
        raise DefError(f"{swap_name} is not a south pin with an east neighbour")
    neighbour = order[order.index(swap_name) + 1]
    for first, second in ((swap_name, neighbour), (neighbour, swap_name)):
        px, py, _ = design.pins[second].ports[0]["place"]
        places[first] = (int(px * units / 1000), int(py * units / 1000))

    placement = re.compile(r"^(\s*\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)( \).*)$")
    current = None
    changed = set()
    in_pins = False
    with open(source) as reader, open(target, "w") as writer:
        for text in reader:
            stripped = text.strip()
            if re.fullmatch(r"PINS \d+ ;", stripped):
                in_pins = True
            elif stripped == "END PINS":
                in_pins = False
            elif in_pins and stripped.startswith("- "):
                current = stripped.split()[1]
            elif in_pins and current in places:
                match = placement.match(text.rstrip("\n"))
                if match:
                    new_x, new_y = places[current]
                    text = f"{match.group(1)}{new_x} {new_y}{match.group(4)}\n"
                    changed.add(current)
            writer.write(text)
    if changed != set(places):
        raise DefError(f"placements not found for {sorted(set(places) - changed)}")

    print(f"{target}:")
    print(f"  {move_name} moved one {pin.layers()[0]} track ({um(Fraction(step * 1000, units))} um) "
          f"along the {'x' if axis == 'X' else 'y'} axis, "
          f"{point_text((Fraction(raw[0] * 1000, units), Fraction(raw[1] * 1000, units)))} to "
          f"{point_text((Fraction(moved[0] * 1000, units), Fraction(moved[1] * 1000, units)))}")
    print(f"  {swap_name} and {neighbour} swapped on the south edge")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Compares the top-level pins of A0 and B0 from their DEF files.")
    parser.add_argument("a0_def", help="A0 DEF, or the source DEF with --make-bad-copy")
    parser.add_argument("b0_def", help="B0 DEF, or the DEF to write with --make-bad-copy")
    parser.add_argument("--report", help="file for the report, beside standard output")
    parser.add_argument("--make-bad-copy", action="store_true",
                        help="write a copy of the first DEF with one pin moved and one south pair swapped")
    parser.add_argument("--move", default="clk_core", help="west or notch pin to move by one track")
    parser.add_argument("--swap", default="res_data[100]",
                        help="south pin to swap with its east neighbour")
    args = parser.parse_args()

    if args.make_bad_copy:
        try:
            make_bad_copy(args.a0_def, args.b0_def, args.move, args.swap)
        except (DefError, OSError) as error:
            print(f"compare_pins: {error}", file=sys.stderr)
            return 2
        return 0

    lines, passed = compare(args.a0_def, args.b0_def)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
