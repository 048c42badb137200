# Writes the layouts of the well check's cases into the folder given as
# -rd out=DIR: one well with a tap, one tapped through a block's hierarchy,
# one with a well that touches no tap, and one without any tap cell.
try:
    import klayout.db as db
except ImportError:
    import pya as db

out = globals()["out"]


def layout_with(cells):
    layout = db.Layout()
    layout.dbu = 0.001
    nwell = layout.layer(1, 0)
    made = {}
    for name, boxes in cells.items():
        cell = layout.create_cell(name)
        for box in boxes:
            cell.shapes(nwell).insert(db.Box(*box))
        made[name] = cell
    return layout, made


# A cell with half a row of n-well, and a tap with the same
stdcell = [(0, 135, 1000, 270)]

# good: two cells in one row, abutting, one of them a tap
layout, cells = layout_with({"TOP": [], "INVx1": stdcell, "TAPCELL_X": stdcell})
cells["TOP"].insert(db.CellInstArray(cells["INVx1"].cell_index(), db.Trans(0, 0)))
cells["TOP"].insert(db.CellInstArray(cells["TAPCELL_X"].cell_index(), db.Trans(1000, 0)))
layout.write(f"{out}/good.gds")

# good_block: the tap sits inside a block placed at the top
layout, cells = layout_with({"TOP": [], "BLOCK": [], "INVx1": stdcell, "TAPCELL_X": stdcell})
cells["BLOCK"].insert(db.CellInstArray(cells["INVx1"].cell_index(), db.Trans(0, 0)))
cells["BLOCK"].insert(db.CellInstArray(cells["TAPCELL_X"].cell_index(), db.Trans(1000, 0)))
cells["TOP"].insert(db.CellInstArray(cells["BLOCK"].cell_index(), db.Trans(5000, 5000)))
layout.write(f"{out}/good_block.gds")

# bad_gap: a second row whose well is cut off from the tap by a gap
layout, cells = layout_with({"TOP": [], "INVx1": stdcell, "TAPCELL_X": stdcell})
cells["TOP"].insert(db.CellInstArray(cells["INVx1"].cell_index(), db.Trans(0, 0)))
cells["TOP"].insert(db.CellInstArray(cells["TAPCELL_X"].cell_index(), db.Trans(1000, 0)))
cells["TOP"].insert(db.CellInstArray(cells["INVx1"].cell_index(), db.Trans(2500, 0)))
layout.write(f"{out}/bad_gap.gds")

# bad_no_tap: wells and no tap cell at all
layout, cells = layout_with({"TOP": [], "INVx1": stdcell})
cells["TOP"].insert(db.CellInstArray(cells["INVx1"].cell_index(), db.Trans(0, 0)))
layout.write(f"{out}/bad_no_tap.gds")

# bad_no_well: a tap cell and no n-well shape
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
tap = layout.create_cell("TAPCELL_X")
tap.shapes(layout.layer(2, 0)).insert(db.Box(0, 0, 1000, 270))
top.insert(db.CellInstArray(tap.cell_index(), db.Trans(0, 0)))
layout.write(f"{out}/bad_no_well.gds")
