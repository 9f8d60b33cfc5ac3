#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed top to its floorplan and flow settings
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT     = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP_FLOW = os.path.join(ROOT, "flow", "ktex_top")
SIZES    = os.path.join(TOP_FLOW, "floorplan_sizes.tcl")

MAX_GAP_UM         = 12.0
TOP_SIGNAL_LAYER   = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
OWNED_DEPTH_UM     = 2.0

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}


# ============================================================================
# Floorplan sizes and flow settings
# ============================================================================

def sizes(revision):
    text = subprocess.run(["tclsh", SIZES, revision], check=True,
                          capture_output=True, text=True).stdout
    values = {}
    for line in text.splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    pipes = re.findall(r"\{(\S+) (\S+) (\S+) (\S+)\}", values["pipes"])
    values["pipes"] = {name: (float(x), float(y), orient)
                       for name, x, y, orient in pipes}
    for key in ("die_polygon", "core_polygon"):
        numbers = [float(v) for v in values[key].split()]
        values[key] = list(zip(numbers[0::2], numbers[1::2]))
    for key, value in list(values.items()):
        if isinstance(value, str):
            try:
                values[key] = float(value)
            except ValueError:
                pass
    return values


def settings(path):
    found = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                found[match.group(1)] = match.group(2)
    return found


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = tuple(float(v) for v in words[1:5])
                    macros[name]["pins"][pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": [],
              "nets": {}, "net_layers": defaultdict(set), "die": [],
              "scanchains": 0}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES",
                                  "SPECIALNETS", "NETS", "SCANCHAINS"):
                    section = words[0]
                    if section == "SCANCHAINS":
                        design["scanchains"] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    take(design, section, " ".join(statement))
                section = None
                statement = []
                continue
            if words[0] == "-" and statement:
                take(design, section, " ".join(statement))
                statement = []
            statement.append(line.strip())
            if section in ("COMPONENTS", "BLOCKAGES") and line.rstrip().endswith(";"):
                take(design, section, " ".join(statement))
                statement = []
    return design


def take(design, section, text):
    words = text.split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        place = None
        if match:
            place = (int(match.group(2)), int(match.group(3)), match.group(4),
                     match.group(1))
        design["components"][words[1]] = (words[2], place)
    elif section == "PINS":
        name = words[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][name] = {
            "layers": [(layer, tuple(int(v) for v in box)) for layer, *box in layers],
            "at": (int(match.group(2)), int(match.group(3))) if match else None,
            "orient": match.group(4) if match else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "BLOCKAGES":
        match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2]
        if match:
            design["blockages"].append((kind, tuple(int(v) for v in match.groups())))
    elif section == "SPECIALNETS":
        name = words[1]
        use = re.search(r"\+ USE (\S+)", text)
        use = use.group(1) if use else "SIGNAL"
        for layer, width, rest in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [-\d*]+ [-\d*]+ (?:[-\d]+ )?\) ?)+\S*)", text):
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", rest)
            design["special"].append((name, use, layer, int(width), points))
    elif section == "NETS":
        name = words[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", text):
            design["net_layers"][name].add(layer)


# ============================================================================
# Geometry
# ============================================================================

def macro_box(component, macros, units):
    master, place = component
    width, height = macros[master]["size"]
    x, y, orient, _ = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def inside(box, outer):
    return (box[0] >= outer[0] and box[1] >= outer[1]
            and box[2] <= outer[2] and box[3] <= outer[3])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def pin_boxes(pin):
    x, y = pin["at"]
    boxes = []
    for layer, (x0, y0, x1, y1) in pin["layers"]:
        if pin["orient"] in ("N", None):
            boxes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        elif pin["orient"] == "S":
            boxes.append((layer, (x - x1, y - y1, x - x0, y - y0)))
        else:
            boxes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    return boxes


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.misses = []
        self.notes = []

    def miss(self, check, text):
        self.misses.append(f"{check}: {text}")

    def note(self, check, text):
        self.notes.append(f"{check}: {text}")


def check_outline(design, want, report):
    units = design["units"]
    planned = sorted((round(x * units), round(y * units)) for x, y in want["die_polygon"])
    if sorted(design["die"]) != planned:
        report.miss("outline", f"die corners {design['die']} differ from floorplan_sizes.tcl's {planned}")
    else:
        report.note("outline", f"{len(planned)} corners as planned, "
                    f"{want['die_area_um2']:.0f} um2")


def check_partitions(design, want, macros, report):
    units = design["units"]
    pipes = {name: item for name, item in design["components"].items()
             if item[0] == "ktex_pipe"}
    if len(pipes) != 6:
        report.miss("partitions", f"{len(pipes)} ktex_pipe instances, expected 6")
    width, height = macros["ktex_pipe"]["size"]
    if abs(width - want["pipe_width"]) > 1e-6 or abs(height - want["pipe_height"]) > 1e-6:
        report.miss("partitions", f"abstract is {width} x {height} um, floorplan_sizes.tcl gives "
                    f"{want['pipe_width']} x {want['pipe_height']} um")
    grid_x = round(want["grid_x"] * units)
    grid_y = round(want["grid_y"] * units)
    half_y = round(want["mirror_y_offset"] * units)
    boxes = {}
    for name, item in sorted(pipes.items()):
        short = name.split("/")[-1]
        master, place = item
        if place is None or place[3] not in ("FIXED", "COVER"):
            report.miss("partitions", f"{name} is not fixed")
            continue
        x, y, orient, _ = place
        boxes[short] = macro_box(item, macros, units)
        if short not in want["pipes"]:
            report.miss("partitions", f"{name} is not in floorplan_sizes.tcl")
            continue
        plan_x, plan_y, plan_orient = want["pipes"][short]
        if (x, y) != (round(plan_x * units), round(plan_y * units)):
            report.miss("partitions", f"{short} at ({x / units:.3f}, {y / units:.3f}), "
                        f"planned ({plan_x:.3f}, {plan_y:.3f})")
        if ORIENT.get(orient) != plan_orient:
            report.miss("orientation", f"{short} is {ORIENT.get(orient, orient)}, "
                        f"planned {plan_orient}")
        offset = half_y if ORIENT.get(orient) == "MX" else 0
        if x % grid_x or (y - offset) % grid_y:
            report.miss("grid", f"{short} corner ({x / units:.3f}, {y / units:.3f}) is off "
                        f"the {want['grid_x']} x {want['grid_y']} um grid")
    return boxes


def check_port_edges(design, macros, boxes, spine, report):
    units = design["units"]
    lef = macros["ktex_pipe"]
    height = lef["size"][1]
    for short, box in sorted(boxes.items()):
        orient = ORIENT.get(design["components"][short][1][2])
        edge = spine[0] if box[3] == spine[0] else spine[1] if box[1] == spine[1] else None
        if edge is None:
            report.miss("port edge", f"{short} does not border the spine")
            continue
        away = []
        for name, shapes in lef["pins"].items():
            if name in ("VDD", "VSS"):
                continue
            for layer, (x0, y0, x1, y1) in shapes:
                if orient == "MX":
                    y0, y1 = height - y1, height - y0
                low = box[1] + round(y0 * units)
                high = box[1] + round(y1 * units)
                if edge not in (low, high):
                    away.append(name)
        if away:
            report.miss("port edge", f"{short} has {len(away)} pins off the spine edge, "
                        f"first {away[:3]}")


def check_gaps(design, want, boxes, report):
    units = design["units"]
    rows = defaultdict(list)
    for short, box in boxes.items():
        rows[box[1]].append(box)
    if len(rows) != 2:
        report.miss("rows", f"partitions stand in {len(rows)} rows, expected 2")
        return None, []
    south, north = sorted(rows)
    south_top = max(box[3] for box in rows[south])
    spine = (south_top, north)
    spine_um = (north - south_top) / units
    if spine_um > MAX_GAP_UM or spine_um <= 0:
        report.miss("spine", f"{spine_um:.3f} um between the rows, at most {MAX_GAP_UM}")
    else:
        report.note("spine", f"{spine_um:.3f} um")
    channels = []
    notch_x = round(want["notch_x"] * units)
    for bottom in (south, north):
        row = sorted(rows[bottom])
        top = max(box[3] for box in row)
        for left, right in zip(row, row[1:]):
            gap = (right[0] - left[2]) / units
            if gap <= 0 or gap > MAX_GAP_UM:
                report.miss("channel", f"{gap:.3f} um between partitions at x "
                            f"{left[2] / units:.3f}, at most {MAX_GAP_UM}")
            channels.append((left[2], bottom, right[0], top))
        if bottom == north:
            gap = (notch_x - row[-1][2]) / units
            if gap <= 0 or gap > MAX_GAP_UM:
                report.miss("channel", f"notch channel is {gap:.3f} um, at most {MAX_GAP_UM}")
            channels.append((row[-1][2], bottom, notch_x, top))
    widths = sorted({round((c[2] - c[0]) / units, 3) for c in channels})
    report.note("channel", f"{len(channels)} channels of {widths} um")
    return spine, channels


def check_keepouts(design, want, macros, boxes, spine, channels, report):
    units = design["units"]
    die = design["die"]
    die_box = (min(p[0] for p in die), min(p[1] for p in die),
               max(p[0] for p in die), max(p[1] for p in die))
    notch = (round(want["notch_x"] * units), round(want["notch_y"] * units),
             die_box[2], die_box[3])
    spine_box = (die_box[0], spine[0], die_box[2], spine[1])
    allowed = [spine_box] + channels
    misplaced = []
    on_pipe = defaultdict(list)
    in_notch = []
    top_area = 0.0
    for name, item in design["components"].items():
        master, place = item
        if place is None or master == "ktex_pipe":
            continue
        cell = macros.get(master)
        if cell is None:
            report.miss("keep-out", f"{name} has no LEF master {master}")
            continue
        box = macro_box(item, macros, units)
        if overlap(box, notch):
            in_notch.append(name)
        for short, pipe in boxes.items():
            if overlap(box, pipe):
                on_pipe[short].append(name)
        if cell["class"].startswith("CORE WELLTAP") or cell["class"].startswith("ENDCAP"):
            continue
        top_area += cell["size"][0] * cell["size"][1]
        if not any(inside(box, region) for region in allowed):
            misplaced.append(name)
    if in_notch:
        report.miss("keep-out", f"{len(in_notch)} cells in the notch, first {in_notch[:3]}")
    for short, names in sorted(on_pipe.items()):
        report.miss("keep-out", f"{len(names)} cells overlap partition {short}, "
                    f"first {names[:3]}")
    if misplaced:
        report.miss("keep-out", f"{len(misplaced)} top cells outside the spine and "
                    f"channels, first {misplaced[:5]}")
    region = sum((r[2] - r[0]) * (r[3] - r[1]) for r in allowed) / units ** 2
    share = top_area / region if region else 0.0
    report.note("utilization", f"top cells {top_area:.0f} um2 over {region:.0f} um2 "
                f"of spine and channels, {100 * share:.1f}%")
    crossing = defaultdict(int)
    for name, use, layer, width, points in design["special"]:
        for x, y in points:
            if x == "*" or y == "*":
                continue
            if notch[0] < int(x) < notch[2] and notch[1] < int(y) < notch[3]:
                report.miss("keep-out", f"{name} has a {layer} shape in the notch")
                break
        if width == 0 or layer_index(layer) > 5 or len(points) < 2:
            continue
        ends = [(int(x), int(y)) for x, y in points if x != "*" and y != "*"]
        xs = [p[0] for p in ends]
        ys = [p[1] for p in ends]
        across = width // 2
        if min(xs) == max(xs):
            wire = (xs[0] - across, min(ys), xs[0] + across, max(ys))
        else:
            wire = (min(xs), ys[0] - across, max(xs), ys[0] + across)
        for short, pipe in boxes.items():
            if overlap(wire, pipe):
                crossing[layer] += 1
    for layer, count in sorted(crossing.items()):
        report.miss("keep-out", f"{count} top supply wires on {layer} cross a partition")
    return share


def check_utilization(want, revision, report):
    target = 0.61 if revision == "A0" else 0.65
    value = want["pipe_utilization"]
    if abs(value - target) > 0.01:
        report.miss("utilization", f"pipe at {100 * value:.1f}%, planned {100 * target:.0f}%")
    else:
        report.note("utilization", f"pipe at {100 * value:.2f}% of its core "
                    f"({want['pipe_content_um2']:.0f} um2 of cells and macros)")


# Edge and layers of each interface
PIN_RULES = [
    (r"^req_", "west", ("M4", "M6")),
    (r"^(clk_|rst_)", "west", ("M4", "M6")),
    (r"^scan_", "west", ("M4", "M6")),
    (r"^res_", "south", ("M7",)),
    (r"^fill_", "notch_south", ("M5", "M7")),
    (r"^miss_", "notch_west", ("M4", "M6")),
]


def pin_edge(box, want, units):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west"
    if y0 == round(want["die_y0"] * units):
        return "south"
    if y1 == round(want["notch_y"] * units) and x0 >= round(want["notch_x"] * units):
        return "notch_south"
    if x1 == round(want["notch_x"] * units) and y0 >= round(want["notch_y"] * units):
        return "notch_west"
    return "inside"


def check_pins(design, want, other, report):
    units = design["units"]
    table = {}
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            report.miss("pins", f"{name} is not placed")
            continue
        shapes = pin_boxes(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(layer for layer, _ in shapes)
            continue
        layer, box = shapes[0]
        edge = pin_edge(box, want, units)
        table[name] = (layer, box, edge)
        rule = next((r for r in PIN_RULES if re.match(r[0], name)), None)
        if rule is None:
            report.miss("pins", f"{name} belongs to no interface")
            continue
        if edge != rule[1]:
            report.miss("pin side", f"{name} is on the {edge} edge, expected {rule[1]}")
        if layer not in rule[2]:
            report.miss("pin layer", f"{name} is on {layer}, expected {' or '.join(rule[2])}")
        if layer_index(layer) > layer_index(TOP_SIGNAL_LAYER):
            report.miss("routing layers", f"{name} is on {layer}, above {TOP_SIGNAL_LAYER}")
    if not supply_layers or not supply_layers <= set(SUPPLY_ONLY_LAYERS):
        report.miss("grid", f"supply pins on {sorted(supply_layers)}, expected M9")

    # Low-layer pins on the west and notch edges need the top's own area
    # beside them in both revisions
    for revision_plan in (want, other):
        if revision_plan is None:
            continue
        footprints = []
        for x, y, orient in revision_plan["pipes"].values():
            footprints.append((round(x * units), round(y * units),
                               round((x + revision_plan["pipe_width"]) * units),
                               round((y + revision_plan["pipe_height"]) * units)))
        depth = round(OWNED_DEPTH_UM * units)
        for name, (layer, box, edge) in table.items():
            if edge not in ("west", "notch_west", "notch_south") or layer in ("M6", "M7"):
                continue
            x0, y0, x1, y1 = box
            if edge == "notch_south":
                probe = (x0, y0 - depth, x1, y1)
            else:
                probe = (x1 - depth - (x1 - x0), y0, x1 + depth, y1)
            if any(overlap(probe, f) for f in footprints):
                report.miss("pin owner", f"{name} on {layer} sits against a partition in "
                            f"{'this' if revision_plan is want else 'the other'} revision")

    counts = defaultdict(int)
    for layer, box, edge in table.values():
        counts[(edge, layer)] += 1
    report.note("pins", ", ".join(f"{edge} {layer} {count}"
                                  for (edge, layer), count in sorted(counts.items())))
    return table


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            values = dict(zip(header, line.split()))
            rows[values["pin"]] = values
    return rows


def check_against(table_path, other_path, report):
    mine = read_table(table_path)
    theirs = read_table(other_path)
    moved = [name for name, row in mine.items()
             if row["edge"] != "south" and name in theirs
             and (row["x"], row["y"], row["layer"]) !=
             (theirs[name]["x"], theirs[name]["y"], theirs[name]["layer"])]
    if moved:
        report.miss("revisions", f"{len(moved)} west or notch pins moved, first {moved[:5]}")
    order = [name for name, row in sorted(mine.items(), key=lambda i: float(i[1]["x"]))
             if row["edge"] == "south"]
    other_order = [name for name, row in sorted(theirs.items(), key=lambda i: float(i[1]["x"]))
                   if row["edge"] == "south"]
    if order != other_order:
        report.miss("revisions", "south-edge pins changed their order")
    missing = sorted(set(mine) ^ set(theirs))
    if missing:
        report.miss("revisions", f"pins in one table only: {missing[:5]}")
    if not (moved or missing or order != other_order):
        report.note("revisions", f"west and notch pins identical, {len(order)} south pins "
                    f"in the same order")


def check_layers(design, config, report):
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    if low != "M2" or high != TOP_SIGNAL_LAYER:
        report.miss("routing layers", f"flow routes {low} to {high}, expected M2 to "
                    f"{TOP_SIGNAL_LAYER}")
    for name, layers in design["net_layers"].items():
        high_layers = [l for l in layers if layer_index(l) > layer_index(TOP_SIGNAL_LAYER)]
        if high_layers:
            report.miss("routing layers", f"signal net {name} uses {high_layers}")
    upper = defaultdict(int)
    for name, use, layer, width, points in design["special"]:
        if layer in SUPPLY_ONLY_LAYERS:
            upper[layer] += 1
            if use not in ("POWER", "GROUND"):
                report.miss("routing layers", f"{use.lower()} net {name} on {layer}")
    for layer in SUPPLY_ONLY_LAYERS:
        if upper[layer] == 0:
            report.miss("grid", f"no supply straps on {layer}")


def check_scan(design, report):
    nets = design["nets"]
    pins_of = defaultdict(dict)
    for name, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = name
    if not any(pin == "SI" for pins in nets.values() for _, pin in pins):
        report.note("scan", "chains not stitched yet, not judged")
        return

    # Scan loads of a net, through the buffers and inverters of repair
    def next_links(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
            elif pin == "SI" or re.match(r"scan_in\[\d+\]$", pin):
                found.append((inst, pin))
            elif pin == "A" and depth < 32 and set(pins_of[inst]) == {"A", "Y"}:
                found += next_links(pins_of[inst]["Y"], depth + 1)
        return found

    lengths = []
    for index in range(8):
        net = pins_of["PIN"].get(f"scan_in[{index}]")
        flops = 0
        end = None
        for _ in range(100000):
            links = next_links(net)
            if len(links) != 1:
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "SI":
                flops += 1
                net = pins_of[inst].get("QN") or pins_of[inst].get("Q")
            else:
                chain = re.search(r"\[(\d+)\]", pin).group(1)
                net = pins_of[inst].get(f"scan_out[{chain}]")
        if end != f"scan_out[{index}]":
            report.miss("scan", f"chain {index} from scan_in[{index}] does not reach "
                        f"scan_out[{index}] (stops after {flops} flops)")
        lengths.append(flops)
    report.note("scan", f"flops in chains 0 to 7: {lengths}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed top against its floorplan.")
    parser.add_argument("def_file", help="placed DEF of ktex_top")
    parser.add_argument("--revision", default="A0", choices=("A0", "B0"))
    parser.add_argument("--pipe-lef", required=True, help="abstract of ktex_pipe used")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
    parser.add_argument("--config", default=os.path.join(TOP_FLOW, "config.mk"))
    parser.add_argument("--pins", help="pin table of this run")
    parser.add_argument("--other-pins", help="pin table of the other revision")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cell_lefs = args.lef or [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                             for vt in ("R", "L", "SL")]
    want = sizes(args.revision)
    other = sizes("B0" if args.revision == "A0" else "A0")
    macros = read_lef(cell_lefs + [args.pipe_lef])
    design = read_def(args.def_file)
    config = settings(args.config)
    report = Report()

    check_outline(design, want, report)
    boxes = check_partitions(design, want, macros, report)
    spine, channels = check_gaps(design, want, boxes, report)
    if spine is not None:
        check_port_edges(design, macros, boxes, spine, report)
        check_keepouts(design, want, macros, boxes, spine, channels, report)
    check_utilization(want, args.revision, report)
    check_pins(design, want, other, report)
    if args.pins and args.other_pins:
        check_against(args.pins, args.other_pins, report)
    check_layers(design, config, report)
    check_scan(design, report)

    for line in report.notes:
        print(f"  ok    {line}")
    for line in report.misses:
        print(f"  MISS  {line}")
    if report.misses:
        print(f"check_floorplan: {len(report.misses)} misses in {args.def_file}")
        return 1
    print(f"check_floorplan: {args.revision} floorplan holds in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
