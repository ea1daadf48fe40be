#!/usr/bin/env python3
"""Pictures of the routed layout from its GDS: a large one for review and a small one for the README.

Usage: layout_picture.py GDS LARGE.png SMALL.png [SMALL_WIDTH]
"""
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

LAYER_PROPERTIES = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp"
LARGE_WIDTH = 1600


def with_generator(png):
    """Adds a tEXt chunk after the header that names this script."""
    text = b"Software\0scripts/layout_picture.py"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    header_end = 8 + 25
    return png[:header_end] + chunk + png[header_end:]


def picture(gds, path, width):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(LAYER_PROPERTIES)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = round(width * box.height() / box.width())
    pixels = view.get_pixels_with_options(width, height, 0, 0, 0, db.DBox())
    with open(path, "wb") as file:
        file.write(with_generator(pixels.to_png_data()))
    return width, height


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    gds, large, small = sys.argv[1:4]
    small_width = int(sys.argv[4]) if len(sys.argv) == 5 else 600
    for path, width in ((large, LARGE_WIDTH), (small, small_width)):
        width, height = picture(gds, path, width)
        print(f"layout_picture: {path} {width} x {height}")


if __name__ == "__main__":
    main()
