# -----------------------------------------------------------------------------
# check_keepout.py
# Monitor keep-out clear on M1 to M5
# -----------------------------------------------------------------------------
import os
import re
import sys

import pya

KEEPOUT_UM = 20.0
LOW_LAYER = re.compile(r"^(M[1-5]|V[1-4])(\.|$)")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech_lef = os.path.join(platform, "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]

def_file = globals().get("def_file", "")
lef_file = globals().get("lef_file", "")
failures = 0


# KLayout ends a script that raises SystemExit with a message as a success,
# so a check that cannot run stops through here.
def stop(text):
    print("FAIL keep-out: " + text)
    sys.stdout.flush()
    sys.exit(2)


def result(name, ok, text):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, text))
    if not ok:
        failures += 1


def read(path, lefs):
    if not os.path.isfile(path):
        stop("no file %s" % path)
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


# The shapes of every low layer that overlap the keep-out by more than an
# edge, listed by layer, with the first of each as an example.
def intruders(layout, top, keepout):
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not LOW_LAYER.match(name):
            continue
        region = pya.Region(top.begin_shapes_rec(index)) & pya.Region(keepout)
        region.merge()
        if not region.is_empty():
            box = region.bbox()
            found[name] = (region.count(), "%.3f %.3f %.3f %.3f" % (
                box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    return found


def keepout_box(layout, outline):
    size = int(round(KEEPOUT_UM / layout.dbu))
    return pya.Box(outline.right - size, outline.top - size, outline.right, outline.top)


def report(name, found):
    if not found:
        result(name, True, "nothing on M1 to M5 inside the keep-out")
        return
    for layer, (count, box) in sorted(found.items()):
        result(name, False, "%d shapes on %s inside the keep-out, within %s" % (count, layer, box))


# =============================================================================
# Routed layout
# =============================================================================
if def_file:
    layout, top = read(def_file, [tech_lef] + cell_lefs)
    outline_layer = layout.find_layer("OUTLINE")
    if outline_layer is None:
        stop("the DEF gives no die outline")
    outline = pya.Region(top.shapes(outline_layer)).bbox()
    if outline.empty():
        stop("the DEF gives no die outline")
    keepout = keepout_box(layout, outline)

    # Cells are counted by their outlines, since a filler has little metal.
    # Vias are instances too, but have no outline.
    placed = 0
    inside = []
    for instance in top.each_inst():
        cell_outline = instance.bbox(outline_layer)
        if cell_outline.empty():
            continue
        placed += 1
        if cell_outline.overlaps(keepout):
            inside.append(instance.cell.name)
    if placed == 0:
        stop("no placed cell in %s" % def_file)
    result("keep-out cells", not inside, "%d of %d instances inside the keep-out%s" % (
        len(inside), placed, (", e.g. " + inside[0]) if inside else ""))
    report("keep-out layout", intruders(layout, top, keepout))

# =============================================================================
# Abstract
# =============================================================================
if lef_file:
    layout, top = read(lef_file, [tech_lef])
    outline_layer = layout.find_layer("OUTLINE")
    outline = top.bbox(outline_layer) if outline_layer is not None else pya.Box()
    if outline.empty():
        stop("the abstract gives no outline")
    report("keep-out abstract", intruders(layout, top, keepout_box(layout, outline)))

if not def_file and not lef_file:
    stop("give def_file, lef_file or both")
sys.exit(1 if failures else 0)
