# Every n-well of a layout reaches a well tap.
#
# Run in KLayout's batch mode:
#   klayout -b -r scripts/check_wells.py -rd gds=LAYOUT.gds [-rd taps=TAPCELL]
#
# The n-well shapes (layer 1/0 in the ASAP7 stream) of the whole layout are
# flattened and merged, and each merged well must touch the outline of a tap
# cell instance at any depth of the hierarchy, hardened blocks included. The
# check stands in at the top for sign-off's own well check, which counts the
# wells inside the slice but not the slice's taps.
#
# It fails on a layout that cannot be read, a layout with no n-well or no
# tap, and any well that touches no tap. The last line is WELLS PASS or
# WELLS FAIL.
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def fail(message):
    print(message)
    print("WELLS FAIL")
    sys.exit(1)


def main():
    names = globals()
    path = names.get("gds")
    if not path:
        fail("no layout given (-rd gds=FILE)")
    tap_pattern = names.get("taps", "TAPCELL")

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        fail(f"{path} holds no cell")
    top = layout.top_cell()

    nwell = layout.find_layer(1, 0)
    if nwell is None:
        fail(f"{path} has no n-well layer (1/0)")
    wells = db.Region(top.begin_shapes_rec(nwell))
    wells.merge()
    if wells.count() == 0:
        fail(f"{path} has no n-well shape")

    taps = db.Region()
    tap_count = 0
    walk = top.begin_instances_rec()
    while not walk.at_end():
        cell = walk.inst_cell()
        if tap_pattern in cell.name:
            taps.insert(cell.bbox().transformed(walk.trans() * walk.inst_trans()))
            tap_count += 1
        walk.next()
    if tap_count == 0:
        fail(f"{path} has no instance of a cell named *{tap_pattern}*")

    untapped = wells.not_interacting(taps)
    print(f"layout {path}, top cell {top.name}")
    print(f"merged n-wells: {wells.count()}")
    print(f"tap instances (*{tap_pattern}*): {tap_count}")
    print(f"n-wells that touch no tap: {untapped.count()}")
    for index, polygon in enumerate(untapped.each()):
        if index == 20:
            print(f"  and {untapped.count() - 20} more")
            break
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    if untapped.count() > 0:
        print("WELLS FAIL")
        sys.exit(1)
    print("WELLS PASS")


main()
