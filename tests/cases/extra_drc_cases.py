#!/usr/bin/env python3
import os
import sys

import klayout.db as kdb

METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
METAL4 = (50, 0)


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


def write(layout, path):
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


# The self-test cuts these layouts into windows of 30 um with 5 um of overlap, so the cores are
# 0-30, 30-60 and 60-90 um and the cut lines fall at 25, 35, 55 and 65 um.
def edges(layout, top):
    metal1 = layout.layer(*METAL1)
    metal3 = layout.layer(*METAL3)

    # Wire across every window
    box(top, metal3, 0, 10, 90, 10.4)

    # Legal 0.63 um2 shape cut at 35 um, which leaves a 0.03 um2 piece in the first window
    box(top, metal1, 34.9, 20, 37, 20.3)

    # Legal shape across the core line at 60 um
    box(top, metal1, 59, 40, 61, 40.3)


def bad(layout, top):
    edges(layout, top)
    metal2 = layout.layer(*METAL2)
    metal4 = layout.layer(*METAL4)

    # 0.1 um2 of Metal4 in a cell placed in the first and last cores (M4.d twice)
    patch = layout.create_cell("metal4_patch")
    box(patch, metal4, 0, 0, 0.2, 0.5)
    for x in (10, 70):
        top.insert(kdb.DCellInstArray(patch.cell_index(), kdb.DTrans(kdb.DVector(x, 30))))

    # 0.09 um2 of Metal2 in the first core and the second overlap, to be counted once (M2.d)
    box(top, metal2, 29.8, 30, 30.1, 30.3)


def build(name, content, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    content(layout, top)
    write(layout, path)


if __name__ == "__main__":
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    build("extra_drc_edges", edges, os.path.join(folder, "extra_drc_edges.gds"))
    build("extra_drc_bad", bad, os.path.join(folder, "extra_drc_bad.gds"))
