#!/usr/bin/env python3
"""Writes a small GDS with planted spaces for the line-end check.

Each planted fault has an 'expect:' line below, which the check's output
must hold. The layout also holds pairs that meet their rules, and a pair
inside a cell's own M1, none of which the check may count.

expect: M3.S.2: 1 under 25 nm, smallest 20.0 nm
expect: M3.S.4-5: 1 under 31 nm, smallest 26.9 nm
expect: M2.S.4-5: 1 under 31 nm, smallest 26.9 nm
expect: M2.S.3: 1 under 27 nm, smallest 26.0 nm
expect: M1.S.2: 1 under 25 nm, smallest 21.0 nm
expect: check-line-ends: FAIL, 5 spaces under their rule
"""

import sys

import klayout.db as db

M1, M2, M3 = (19, 0), (20, 0), (30, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("bad")
    nm = lambda value: round(value / 1000 / layout.dbu)  # noqa: E731

    def box(cell, layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.Box(nm(x1), nm(y1), nm(x2), nm(y2)))

    # M3: a wire ending 20 nm below a supply pad of 142 x 34 nm (S.2)
    box(top, M3, 0, 0, 18, 400)
    box(top, M3, -62, 420, 80, 454)
    # M3: line ends on neighbouring tracks, 18 nm across and 20 nm along
    # (26.9 nm corner to corner, S.4-5)
    box(top, M3, 1000, 0, 1018, 400)
    box(top, M3, 1036, 420, 1054, 800)
    # M3: the same with 26 nm along (31.6 nm), which meets S.4-5
    box(top, M3, 2000, 0, 2018, 400)
    box(top, M3, 2036, 426, 2054, 800)
    # M3: long wires on neighbouring tracks, 18 nm apart (S.1, met)
    box(top, M3, 3000, 0, 3018, 800)
    box(top, M3, 3036, 0, 3054, 800)
    # M2: line ends on neighbouring tracks, 20 nm along and 18 nm across (S.4-5)
    box(top, M2, 0, 2000, 400, 2018)
    box(top, M2, 420, 2036, 800, 2054)
    # M2: two pads of 30 nm facing across 26 nm (S.3)
    box(top, M2, 1000, 2000, 1030, 2030)
    box(top, M2, 1056, 2000, 1086, 2030)
    # M2: a wire end facing a long edge at 25 nm (S.2, met)
    box(top, M2, 2000, 2000, 2400, 2018)
    box(top, M2, 2425, 1950, 2443, 2100)
    # M1: a cell whose own M1 has a line end 20 nm from a long edge, which
    # the check leaves to the cells, and the top level's M1 21 nm from a
    # long edge of the cell's M1 (S.2)
    cell = layout.create_cell("CELLx1_TEST")
    box(cell, M1, 0, 0, 18, 300)
    box(cell, M1, -40, 320, 60, 338)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(nm(5000), nm(0))))
    box(top, M1, 5200, 100, 5218, 400)
    box(top, M1, 5150, 421, 5300, 439)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
