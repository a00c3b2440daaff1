# -----------------------------------------------------------------------------
# gds_layers.py
# Layers whose shapes differ between two GDS files
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/gds_layers.py -rd before=A.gds -rd after=B.gds
#   -rd layer_props=asap7.lyp [-rd report=FILE]
#
# Both files must hold the same cells. Every cell is compared on its own:
# its shapes layer by layer and its instances. A layer differs when any cell
# has other shapes on it, or when a cell's instances differ and the cells
# below them carry that layer. The first metal and every metal and via above
# it may differ; any other layer that differs fails the check.
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    names = {}
    for props in ElementTree.parse(path).getroot().iter("properties"):
        source = props.findtext("source") or ""
        name = props.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def is_metal(name):
    return re.match(r"(M|V)([1-9])\b", name) is not None


def cell_shapes(layout, cell, layer_index):
    items = []
    for shape in cell.shapes(layer_index).each():
        if shape.is_text():
            items.append("T" + str(shape.text))
        else:
            items.append(str(shape.polygon) if not shape.is_box() else "B" + str(shape.box))
    items.sort()
    return items


def cell_instances(cell):
    items = []
    for inst in cell.each_inst():
        items.append("%s %s %d %d %s %s" % (inst.cell.name, inst.cplx_trans, inst.na, inst.nb, inst.a, inst.b))
    items.sort()
    return items


before_file = globals()["before"]
after_file = globals()["after"]
before = db.Layout()
before.read(before_file)
after = db.Layout()
after.read(after_file)
names = layer_names(globals()["layer_props"])

layers = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), None)

lines = []
failures = []

cells_before = {cell.name for cell in before.each_cell()}
cells_after = {cell.name for cell in after.each_cell()}
if cells_before != cells_after:
    failures.append("cells only in one file: %s" % sorted(cells_before ^ cells_after)[:10])

# Layers that each cell carries, itself or below it
def carried(layout):
    own = {}
    for cell in layout.each_cell():
        own[cell.name] = {(layout.get_info(i).layer, layout.get_info(i).datatype)
                          for i in layout.layer_indexes() if not cell.shapes(i).is_empty()}
    result = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        found = set(own[cell.name])
        for child in cell.each_child_cell():
            found |= result[layout.cell(child).name]
        result[cell.name] = found
    return result

carried_cells = carried(before)
carried_cells.update({name: layers_below for name, layers_below in carried(after).items()
                      if name not in carried_cells})
differing = {}
instance_changes = 0
for name in sorted(cells_before & cells_after):
    cell_a = before.cell(name)
    cell_b = after.cell(name)
    instances_a = collections.Counter(cell_instances(cell_a))
    instances_b = collections.Counter(cell_instances(cell_b))
    changed_instances = (instances_a - instances_b) + (instances_b - instances_a)
    if changed_instances:
        instance_changes += 1
        for instance in changed_instances:
            child = instance.split()[0]
            for key in carried_cells[child]:
                differing.setdefault(key, set()).add("%s (instances of %s)" % (name, child))
    for key in layers:
        index_a = before.find_layer(*key)
        index_b = after.find_layer(*key)
        shapes_a = cell_shapes(before, cell_a, index_a) if index_a is not None else []
        shapes_b = cell_shapes(after, cell_b, index_b) if index_b is not None else []
        if shapes_a != shapes_b:
            differing.setdefault(key, set()).add(name)

def count(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return 0
    return sum(cell.shapes(index).size() for cell in layout.each_cell())

lines.append("%-8s %-20s %12s %12s  %s" % ("layer", "name", "shapes A", "shapes B", "differs"))
for key in sorted(layers):
    name = names.get(key, "")
    differs = key in differing
    lines.append("%-8s %-20s %12d %12d  %s" % ("%d/%d" % key, name or "-", count(before, key), count(after, key),
                                               "yes" if differs else "no"))
    if differs and not is_metal(name):
        failures.append("layer %d/%d (%s) differs in %s" % (key + (name or "unnamed",
                                                                     ", ".join(sorted(differing[key])[:5]))))

changed = [names.get(key, "%d/%d" % key) for key in sorted(differing)]
lines.append("cells compared: %d, cells with other instances: %d" % (len(cells_before & cells_after), instance_changes))
lines.append("layers that differ: %s" % (", ".join(changed) if changed else "none"))
for failure in failures:
    lines.append("FAIL gds-layers: " + failure)
if not failures:
    lines.append("PASS gds-layers: %d layers differ, all of them the first metal or above" % len(changed))

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if globals().get("report"):
    with open(globals()["report"], "w") as handle:
        handle.write(text)
sys.exit(1 if failures else 0)
