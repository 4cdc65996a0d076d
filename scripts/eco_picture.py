#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py : placement picture with the ECO's cells marked
# ==============================================================================
"""Draw the placement of a DEF with the cells that the ECO added marked.

Standard cells are grey, macros dark grey, cells whose names start with the
ECO prefixes red, and the band that the floorplan check measures around the
control column is outlined in blue. The picture is written as a binary PPM,
which the make target converts to PNG.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (PHYSICAL, Floorplan, Layout, bounding_box,  # noqa: E402
                             read_lef_sizes, read_settings)

GREY = (200, 200, 200)
MACRO = (110, 110, 110)
MARK = (220, 30, 30)
BAND = (40, 80, 220)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output", help="PPM file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--prefix", nargs="+", default=["eco_"])
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.config)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs.append(os.path.join(lef_dir, settings["MACRO_NAME"] + ".lef"))
    sizes = read_lef_sizes(lefs)
    layout = Layout(args.def_file)
    plan = Floorplan(layout, settings, sizes[settings["MACRO_NAME"]])

    die = layout.die
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(box, colour):
        x0 = int((box[0] - die[0]) * args.scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * args.scale))
        y0 = int((box[1] - die[1]) * args.scale)
        y1 = max(y0 + 1, int((box[3] - die[1]) * args.scale))
        image[height - y1:height - y0, x0:x1] = colour

    marked = 0
    for layer in ("macro", "cell", "mark"):
        for name, (master, location, orient, _) in layout.components.items():
            if master not in sizes or location is None or PHYSICAL.match(master):
                continue
            box = bounding_box(location, orient, sizes[master])
            if master == settings["MACRO_NAME"]:
                if layer == "macro":
                    fill(box, MACRO)
            elif name.startswith(tuple(args.prefix)):
                if layer == "mark":
                    fill(box, MARK)
                    marked += 1
            elif layer == "cell":
                fill(box, GREY)

    band_height = plan.macro_height
    low, high = die[1] + band_height, die[3] - band_height
    for x in (plan.column_lx - 10.0, plan.column_ux + 10.0):
        fill((x - 0.25, plan.core[1], x + 0.25, plan.core[3]), BAND)
    for y in (low, high):
        fill((plan.column_lx - 10.0, y - 0.25, plan.column_ux + 10.0, y + 0.25), BAND)

    with open(args.output, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"eco_picture: {marked} cells marked, {width} x {height} pixels")


if __name__ == "__main__":
    main()
