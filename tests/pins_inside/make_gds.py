#!/usr/bin/env python3
"""Writes the GDS fixtures of the pin-outline check into a folder: good.gds,
the 10 x 5 um macro 'block' of good.lef with its two pin shapes, and
bad.gds, the same with pin a ending one database unit past the north edge."""

import sys

import klayout.db as kdb


def write(path, north):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('block')
    boundary = layout.layer(235, 5)
    metal3 = layout.layer(30, 0)
    metal4 = layout.layer(40, 0)
    top.shapes(boundary).insert(kdb.Box(0, 0, 10000, 5000))
    top.shapes(metal3).insert(kdb.Box(1000, 4500, 1024, north))
    top.shapes(metal4).insert(kdb.Box(0, 2000, 300, 2024))
    layout.write(path)


folder = sys.argv[1]
write(folder + '/good.gds', 5000)
write(folder + '/bad.gds', 5001)
