#!/usr/bin/env python3
import os
import sys

import klayout.db as kdb

NWELL = (31, 0)
METAL2 = (10, 0)
MACRO_WIDTH = 4.0
MACRO_HEIGHT = 3.0


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


# MACRO
# Like the kit's SRAM, the macro's NWell reaches the edge opposite its pins and its Metal2 stops 0.03 um short of it.
# A Metal2 line of 0.1 um breaks M2.a in the macro alone, which the check must not count.
def macro(layout):
    cell = layout.create_cell("RM_IHPSG13_CASE_MACRO")
    box(cell, layout.layer(*NWELL), 0.5, 0.5, 3.5, MACRO_HEIGHT)
    box(cell, layout.layer(*METAL2), 1.0, 2.5, 3.0, MACRO_HEIGHT - 0.03)
    box(cell, layout.layer(*METAL2), 1.0, 1.0, 3.0, 1.1)
    return cell


# Two partitions, each with two macros back to back, the second mirrored and the given gap above the first.
def pairs(layout, top, gap):
    part = layout.create_cell("partition")
    cell = macro(layout)
    part.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(0, 0))))
    part.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(0, True, kdb.DVector(0, 2 * MACRO_HEIGHT + gap))))
    for x in (0, 40):
        top.insert(kdb.DCellInstArray(part.cell_index(), kdb.DTrans(kdb.DVector(x, 0))))


def write(layout, path):
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def build(name, gap, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    pairs(layout, top, gap)
    write(layout, path)


# The abutted pairs stand 0.1 um apart, so their Metal2 is 0.16 um apart (M2.b) and their NWells 0.1 um (NW.b1, since
# the case's wells have no net). The spaced pairs keep 2 um, over both rules.
if __name__ == "__main__":
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    build("macro_drc_abutted", 0.1, os.path.join(folder, "macro_drc_abutted.gds"))
    build("macro_drc_spaced", 2.0, os.path.join(folder, "macro_drc_spaced.gds"))
