# -----------------------------------------------------------------------------
# gds_edit.py
# Front-end edits of a GDS for the layer comparison's failing cases
# -----------------------------------------------------------------------------
# klayout -zz -r tests/cases/gds_edit.py -rd in_file=A.gds -rd out_file=B.gds -rd edit=active|move
import klayout.db as db

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()

if edit == "active":
    # One Active box beside the die's corner
    top.shapes(layout.layer(11, 0)).insert(db.Box(1000, 1000, 1200, 1108))
elif edit == "move":
    # The first standard cell instance one site to the right
    for inst in top.each_inst():
        if inst.cell.name.startswith("INV"):
            inst.transform(db.Trans(54, 0))
            break
    else:
        raise RuntimeError("no INV instance to move")
else:
    raise RuntimeError("unknown edit " + edit)

layout.write(out_file)
