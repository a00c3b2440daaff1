#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_summary.py
# Pin, clock and keep-out tables from the views
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_LAYERS = re.compile(r"via(\d)_?(\d)", re.I)


def fail(text):
    sys.exit(f"view_summary: {text}")


def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip())
    print()


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# =============================================================================
# LEF abstract
# =============================================================================
def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    obstructions = defaultdict(list)
    name = None
    layer = None
    in_obstruction = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "USE" and name:
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if name:
                pins[name]["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions[layer].append(box)
    if not pins:
        fail(f"{path} has no pins")
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def edge_of(box, width, height):
    left, bottom, right, top = box
    if left <= 0:
        return "west", (bottom + top) / 2
    if right >= width:
        return "east", (bottom + top) / 2
    if bottom <= 0:
        return "south", (left + right) / 2
    if top >= height:
        return "north", (left + right) / 2
    return None, None


# Ports that share the word before their first underscore form one group.
def pin_groups(width, height, pins):
    words = defaultdict(list)
    for name in pins:
        words[re.split(r"[_\[]", name)[0]].append(name)
    groups = defaultdict(list)
    for word, names in words.items():
        label = f"{word}_*" if len(names) > 1 else names[0]
        for name in names:
            pin = pins[name]
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, box in pin["shapes"]:
                edge, position = edge_of(box, width, height)
                if edge is None:
                    fail(f"pin {name} does not reach an edge")
                groups[(label, edge, layer)].append(position)
    rows = []
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for (label, edge, layer), positions in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]))):
        rows.append([label, edge, layer, f"{min(positions):.3f} to {max(positions):.3f}", len(positions)])
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
            widths = {round(box[2] - box[0] if vertical else box[3] - box[1], 3) for box in boxes}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            span = (min(box[1] for box in boxes), max(box[3] for box in boxes)) if vertical else \
                   (min(box[0] for box in boxes), max(box[2] for box in boxes))
            rows.append([name, layer, "vertical" if vertical else "horizontal", len(boxes),
                         "/".join(um(value) for value in sorted(widths)),
                         "/".join(um(value) for value in sorted(pitches)) or "-",
                         um(centres[0]), f"{um(span[0])} to {um(span[1])}"])
    return rows


# =============================================================================
# Liberty models
# =============================================================================
def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace(",", " ").split()]


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0]
    if at >= index[-1]:
        return values[-1]
    upper = bisect_left(index, at)
    lower = upper - 1
    share = (at - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_liberty(path, slew):
    text = read(path)
    figures = {}
    for attribute in ("nom_process", "nom_voltage", "nom_temperature", "time_unit"):
        match = re.search(rf"^\s*{attribute}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
        if not match:
            fail(f"{path} has no {attribute}")
        figures[attribute] = match.group(1).strip()
    if figures["time_unit"] != "1ps":
        fail(f"{path} counts time in {figures['time_unit']}, not 1ps")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.start())
        index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    clock = re.search(r"pin\s*\(\s*\"?clk\"?\s*\)", text)
    if not clock:
        fail(f"{path} has no clk pin")
    clock_body = group_body(text, clock.start())
    for match in re.finditer(r"timing\s*\(\s*\)", clock_body):
        body = group_body(clock_body, match.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", body)
        rise_body = group_body(body, rise.start())
        own_index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", rise_body)
        index = numbers(own_index.group(1)) if own_index else templates[rise.group(1)]
        values = numbers(re.search(r"values\s*\(([^)]*)\)", rise_body).group(1))
        figures[kind.group(1)] = interpolate(index, values, slew)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in figures:
            fail(f"{path} has no {kind} on clk")
    return figures


# =============================================================================
# Routed DEF over the keep-out
# =============================================================================
def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def clipped_extent(boxes, area):
    clipped = [(max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))
               for box in boxes]
    return (min(box[0] for box in clipped), min(box[1] for box in clipped),
            max(box[2] for box in clipped), max(box[3] for box in clipped))


def segment_box(points, width):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2)


def resolve(matches):
    points = []
    for x, y in matches:
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
    return points


def read_def(path):
    keepout = None
    scale = None
    supplies = defaultdict(list)
    vias = defaultdict(int)
    wires = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] in ("BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                if section != "BLOCKAGES" and keepout is None:
                    fail(f"{path} names no placement blockage for the keep-out before its nets")
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                if keepout:
                    fail(f"{path} has more than one placement blockage")
                keepout = tuple(int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])[:4])
            elif section in ("SPECIALNETS", "NETS") and words[0] == "-":
                net = words[1]
            elif section in ("SPECIALNETS", "NETS") and words[0] in ("+", "NEW"):
                shape = re.search(r"(?:ROUTED|NEW)\s+(\w+)(.*)", line)
                if not shape:
                    continue
                layer, rest = shape.groups()
                width = 0
                if section == "SPECIALNETS":
                    width = int(rest.split()[0])
                route, _, patch = rest.partition("RECT")
                points = resolve(POINT.findall(route))
                if not points:
                    continue
                via = VIA_LAYERS.match(rest.rstrip(" ;\n").split()[-1])
                if via:
                    x, y = points[0]
                    if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
                        vias[(net, f"M{via.group(1)}-M{via.group(2)}")] += 1
                    continue
                if patch:
                    x, y = points[0]
                    offsets = [int(value) for value in re.findall(r"-?\d+", patch)[:4]]
                    box = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
                elif len(points) > 1:
                    box = segment_box(points, width)
                else:
                    continue
                if not overlaps(box, keepout):
                    continue
                if section == "SPECIALNETS":
                    supplies[(layer, net, width)].append(box)
                else:
                    wires[(layer, net)].append(box)
    if scale is None or keepout is None:
        fail(f"{path} has no units or no nets")
    return scale, keepout, supplies, vias, wires


# =============================================================================
# Tables
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Print the integration tables of the hand-off views")
    parser.add_argument("--views", type=Path, default=Path("build/flow/views"))
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/flow/eco/6_final.def"))
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the pin in ps")
    options = parser.parse_args()

    width, height, pins, obstructions = read_lef(options.views / "rideau_tnr.lef")
    print(f"Outline {um(width)} x {um(height)} um\n")

    print("Signal pins by edge and layer (span in um along the edge)")
    table(["group", "edge", "layer", "span", "count"], pin_groups(width, height, pins))

    print("Supply pins (um)")
    table(["net", "layer", "runs", "straps", "width", "pitch", "first_centre", "extent"], supply_rows(pins))

    print(f"Clock insertion delay, rise, at a clock slew of {options.slew:g} ps")
    rows = []
    for corner in CORNERS:
        figures = read_liberty(options.views / f"rideau_tnr_{corner}.lib", options.slew)
        rows.append([corner, figures["nom_process"], f"{float(figures['nom_voltage']):.2f} V",
                     f"{float(figures['nom_temperature']):g} C", f"{figures['min_clock_tree_path']:.1f}",
                     f"{figures['max_clock_tree_path']:.1f}"])
    table(["corner", "process", "voltage", "temperature", "min_ps", "max_ps"], rows)

    scale, keepout, supplies, vias, wires = read_def(options.def_file)
    area = tuple(value / scale for value in keepout)
    print(f"Keep-out {um(area[0])} to {um(area[2])} by {um(area[1])} to {um(area[3])} um")
    rows = []
    for layer, boxes in sorted(obstructions.items()):
        if any(overlaps(box, area) for box in boxes):
            rows.append([layer, "obstruction", "", ""])
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            if overlaps(box, area):
                rows.append([layer, "pin", name, f"{um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])}"])
    print("Abstract over the keep-out")
    table(["layer", "kind", "name", "box"], sorted(rows) or [["none", "", "", ""]])

    rows = []
    for (layer, net, wire_width), boxes in sorted(supplies.items()):
        vertical = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
        centres = sorted({(box[0] + box[2]) / 2 / scale if vertical else (box[1] + box[3]) / 2 / scale
                          for box in boxes})
        rows.append([layer, net, "vertical" if vertical else "horizontal", um(wire_width / scale),
                     " ".join(um(centre) for centre in centres)])
    print("Supply straps over the keep-out (um, centres)")
    table(["layer", "net", "runs", "width", "centres"], rows or [["none", "", "", "", ""]])

    rows = [[layers, net, count] for (net, layers), count in sorted(vias.items(), key=lambda item: item[0][::-1])]
    print("Vias over the keep-out")
    table(["layers", "net", "count"], rows or [["none", "", ""]])

    rows = [[layer, net, " ".join(um(value / scale) for value in clipped_extent(boxes, keepout))]
            for (layer, net), boxes in sorted(wires.items())]
    print("Signal wires over the keep-out (um, centre lines of the part inside)")
    table(["layer", "net", "box"], rows or [["none", "", ""]])


if __name__ == "__main__":
    main()
