#!/usr/bin/env python3
"""Pictures of the routed layout from its GDS: a large one for review and a small one for the README.

Usage: layout_picture.py GDS LARGE.png SMALL.png [SMALL_WIDTH]

Only the routing layers M2 to M7 and the cell outlines are drawn, so that the wiring and the empty
SRAM black boxes show instead of the cells' own shapes.
"""
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

LARGE_WIDTH = 1600

# GDS layer, colour, as the platform's layer map numbers them
LAYERS = [
    ("M2", 20, 0x3b6fd8),
    ("M3", 30, 0x3fb950),
    ("M4", 40, 0xd8c33b),
    ("M5", 50, 0xe0523f),
    ("M6", 60, 0xc05fd8),
    ("M7", 70, 0x3fd8d0),
]
OUTLINE = ("DIEAREA", 235, 0x909090)


def with_generator(png):
    """Adds a tEXt chunk after the header that names this script."""
    text = b"Software\0scripts/layout_picture.py"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    header_end = 8 + 25
    return png[:header_end] + chunk + png[header_end:]


def layer(name, number, colour, filled):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.transparent = False
    return node


def picture(gds, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, False)
    view.clear_layers()
    for name, number, colour in LAYERS:
        view.insert_layer(view.end_layers(), layer(name, number, colour, True))
    view.insert_layer(view.end_layers(), layer(*OUTLINE, False))
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = round(width * box.height() / box.width())
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, box)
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
