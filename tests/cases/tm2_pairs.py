#!/usr/bin/env python3
# Writes two small GDS files of TopMetal2 line pairs for the spacing check, on the layer given.
#   close.gds: two 6 um lines 4 um apart over 60 um, one TM2.bR violation
#   clear.gds: pairs that the rule allows (5 um apart, 4 um apart over 40 um, 4 um lines 4 um apart)
import argparse
import os

import klayout.db as db


def pair(cell, layer, x, line_width, gap, length):
    # Two vertical lines side by side, in um.
    cell.shapes(layer).insert(db.DBox(x, 0, x + line_width, length))
    cell.shapes(layer).insert(db.DBox(x + line_width + gap, 0, x + 2 * line_width + gap, length))


def write(path, layer_number, datatype, pairs):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_pairs")
    layer = layout.layer(layer_number, datatype)
    for x, line_width, gap, length in pairs:
        pair(cell, layer, x, line_width, gap, length)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE of TopMetal2")
    parser.add_argument("--out", required=True, help="folder")
    args = parser.parse_args()
    layer_number, datatype = (int(part) for part in args.layer.split("/"))
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "close.gds"), layer_number, datatype, [(0, 6, 4, 60)])
    write(os.path.join(args.out, "clear.gds"), layer_number, datatype,
          [(0, 6, 5, 60), (100, 6, 4, 40), (200, 4, 4, 60)])


if __name__ == "__main__":
    main()
