"""Routing demand of global-route guides over track capacity, per global-route cell, as a picture.

Run with: python3 scripts/congestion_picture.py GUIDES... PNG

Each GUIDES file comes from flow/pin_trial.tcl. Every guide counts one track in each cell that it
covers, on its own layer, so pin and via guides make the figure somewhat pessimistic. Capacity is the
tracks in a cell of the layers that carry guides, less the flow's 25% adjustment. Pictures stand side by side, west edge left,
in the order given. Colour runs from white (unused) through yellow (half) to red (full); dark red is
over capacity.
"""
import collections
import struct
import sys
import zlib

import numpy

ADJUSTMENT = 0.25
SCALE = 2
WEST_BAND_UM = 20.0


def read_guides(path):
    layers = {}
    guides = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "dbu":
                dbu = int(words[1])
            elif words[0] == "layer":
                layers[words[1]] = (words[2], int(words[3]))
            elif words[0] == "die":
                die = [int(word) for word in words[1:5]]
            elif words[0] == "guide":
                guides.append((words[1], *[int(word) for word in words[2:6]]))
            else:
                raise SystemExit(f"congestion_picture: FAIL: unread line in {path}: {line.strip()}")
    if not guides:
        raise SystemExit(f"congestion_picture: FAIL: no guides in {path}")
    return dbu, layers, die, guides


def usage(path):
    dbu, layers, die, guides = read_guides(path)
    sizes = collections.Counter(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides)
    cell = sizes.most_common(1)[0][0]
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell
    demand = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    used = {guide[0] for guide in guides}
    for name in used:
        direction, tracks = layers[name]
        span = rows if direction == "HORIZONTAL" else columns
        capacity[direction] += tracks / span * (1 - ADJUSTMENT)
    for name, x0, y0, x1, y1 in guides:
        direction = layers[name][0]
        c0 = max(0, (x0 - die[0]) // cell)
        c1 = min(columns, max(c0 + 1, (x1 - die[0] + cell - 1) // cell))
        r0 = max(0, (y0 - die[1]) // cell)
        r1 = min(rows, max(r0 + 1, (y1 - die[1] + cell - 1) // cell))
        demand[direction][r0:r1, c0:c1] += 1
    ratio = {direction: demand[direction] / capacity[direction] for direction in demand}
    band = max(1, int(WEST_BAND_UM * dbu / cell))
    return ratio, band, cell / dbu


def colour(ratio):
    image = numpy.zeros(ratio.shape + (3,), dtype=numpy.uint8)
    low = numpy.clip(ratio * 2, 0, 1)
    high = numpy.clip(ratio * 2 - 1, 0, 1)
    image[..., 0] = 255
    image[..., 1] = (255 - 55 * low - 200 * high).astype(numpy.uint8)
    image[..., 2] = (255 * (1 - low)).astype(numpy.uint8)
    image[ratio > 1] = (120, 0, 0)
    return image[::-1]


def png_bytes(image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    software = b"Software\0scripts/congestion_picture.py"
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", software)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    *paths, picture = sys.argv[1:]
    if not paths:
        raise SystemExit("congestion_picture: FAIL: usage: congestion_picture.py GUIDES... PNG")
    panels = []
    for path in paths:
        ratio, band, cell_um = usage(path)
        worst = numpy.maximum(ratio["HORIZONTAL"], ratio["VERTICAL"])
        print(f"congestion: {path}: cell {cell_um:.2f} um, worst horizontal {ratio['HORIZONTAL'].max():.2f}, "
              f"vertical {ratio['VERTICAL'].max():.2f}, west band vertical {ratio['VERTICAL'][:, :band].max():.2f}, "
              f"cells over capacity {int((worst > 1).sum())}")
        image = colour(worst).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
        panels.append(image)
        panels.append(numpy.full((image.shape[0], 8, 3), 255, dtype=numpy.uint8))
    with open(picture, "wb") as channel:
        channel.write(png_bytes(numpy.concatenate(panels[:-1], axis=1)))


if __name__ == "__main__":
    main()
