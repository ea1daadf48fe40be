"""Unit map of a placed database: cells coloured by unit, SRAMs, and the pins by group.

Usage: openroad -python -exit scripts/unit_picture.py ODB OUT.png [--west [UM]] [--scale PX_PER_UM] [--title TEXT]
"""
import argparse
import collections
import re
import struct
import zlib

import numpy as np
import odb

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (176, 176, 176)
DARK_GREY = (96, 96, 96)
SRAM_FILL = (236, 236, 236)

# Unit, legend text, colour. Ports take a light tint of their group and the satellite the full hue.
UNITS = [
    ("P0", "PORTS 0-3", (158, 202, 225)),
    ("P1", "PORTS 4-7", (253, 208, 162)),
    ("P2", "PORTS 8-11", (161, 217, 155)),
    ("S0", "SATELLITE S0", (33, 113, 181)),
    ("S1", "SATELLITE S1", (230, 85, 13)),
    ("S2", "SATELLITE S2", (35, 139, 69)),
    ("B0", "BACKBONE B0", (148, 103, 189)),
    ("B1", "BACKBONE B1", (227, 119, 194)),
    ("B2", "BACKBONE B2", (140, 86, 75)),
    ("ROOT", "ROOT", (214, 39, 40)),
    ("RSP", "RESPONSE DISTRIBUTOR", (188, 189, 34)),
    ("REGS", "REGISTER PORT", (23, 190, 207)),
]
COLOUR = {unit: colour for unit, _, colour in UNITS}
GROUP_COLOUR = [COLOUR["S0"], COLOUR["S1"], COLOUR["S2"]]

UNIT_PATTERNS = [
    (re.compile(r"g_port\\?\[(\d+)\\?\]\."), lambda index: f"P{int(index) // 4}"),
    (re.compile(r"g_satellite\\?\[(\d+)\\?\]\."), lambda index: f"S{index}"),
    (re.compile(r"g_backbone\\?\[(\d+)\\?\]\."), lambda index: f"B{index}"),
    (re.compile(r"u_root\."), lambda: "ROOT"),
    (re.compile(r"u_rsp_dist\."), lambda: "RSP"),
    (re.compile(r"u_regs\."), lambda: "REGS"),
]

# Synthesis names are hierarchical, Yosys internal (_123_), named after a register ($) or a tie of the
# top module. Anything else was put in by the flow: repair and hold buffers, clock tree, ECO repeaters.
SYNTHESIS_NAME = re.compile(r".*\..*|_\d+_|.*\$.*|honiton_noc(_\d+)?")

# Clock, scan and enable pins would tie cells together by placement rather than by logic
SKIPPED_PINS = {"CLK", "SE", "SI"}
LARGEST_NET = 40

LANE = 5

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# 5 x 7 glyphs, one row a number, bit 4 leftmost
FONT = {
    "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28),
    "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "J": (7, 2, 2, 2, 2, 18, 12),
    "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16),
    "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4),
    "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    " ": (0, 0, 0, 0, 0, 0, 0), "-": (0, 0, 0, 31, 0, 0, 0),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "/": (0, 1, 2, 4, 8, 16, 0), ":": (0, 12, 12, 0, 12, 12, 0),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "+": (0, 4, 4, 31, 4, 4, 0), "=": (0, 0, 31, 0, 31, 0, 0),
    "%": (24, 25, 2, 4, 8, 19, 3), "_": (0, 0, 0, 0, 0, 0, 31),
}


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return unit(*match.groups())
    return None


def pin_group(name):
    """West group of a port, or None for the east and south ports."""
    match = re.match(r"req(\d+)_", name)
    if match:
        return int(match.group(1)) // 4
    match = re.match(r"rsp(\d+)_", name)
    return int(match.group(1)) if match else None


def read_design(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(shape):
        return (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)

    cells = []
    srams = []
    index = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            srams.append({"name": inst.getName(), "box": box(inst.getBBox()), "pin_side": pin_side(inst)})
            continue
        if master.isFiller() or master.getType() in PHYSICAL_TYPES:
            continue
        name = inst.getName()
        index[inst.getId()] = len(cells)
        cells.append({"name": name, "box": box(inst.getBBox()), "unit": unit_of(name),
                      "flow": not SYNTHESIS_NAME.fullmatch(name), "inst": inst})

    label_by_connection(block, cells, index)

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "box": box(shape),
                             "layer": shape.getTechLayer().getName()})
    return {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
            "cells": cells, "srams": srams, "pins": pins}


def pin_side(inst):
    """West or east, the SRAM edge that carries its signal pins."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        if (pin.xMin() + pin.xMax()) / 2 < centre:
            west += 1
        else:
            east += 1
    return "west" if west >= east else "east"


def label_by_connection(block, cells, index):
    """Gives every cell without a unit prefix the unit most of its labelled neighbours have.

    Flattening leaves most gates with Yosys names, so they take their unit from the cells they
    share nets with, one ring of neighbours a round, until no cell changes.
    """
    for cell in cells:
        if cell["unit"] is None:
            for iterm in cell["inst"].getITerms():
                net = iterm.getNet()
                if net is not None and iterm.isOutputSignal():
                    cell["unit"] = unit_of(net.getName())
                    if cell["unit"]:
                        break

    neighbours = [set() for _ in cells]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = set()
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() in SKIPPED_PINS:
                continue
            member = index.get(iterm.getInst().getId())
            if member is not None:
                members.add(member)
        if len(members) < 2 or len(members) > LARGEST_NET:
            continue
        for member in members:
            neighbours[member] |= members - {member}

    while True:
        found = {}
        for member, cell in enumerate(cells):
            if cell["unit"] is not None:
                continue
            votes = collections.Counter(cells[other]["unit"] for other in neighbours[member]
                                        if cells[other]["unit"] is not None)
            if votes:
                found[member] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        for member, unit in found.items():
            cells[member]["unit"] = unit

    for cell in cells:
        del cell["inst"]


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        height, width, _ = self.pixels.shape
        x0, x1 = max(0, min(x0, x1)), min(width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(height, max(y0, y1))
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, thickness=1, dash=0):
        if dash:
            for x in range(x0, x1, 2 * dash):
                self.fill(x, y0, min(x + dash, x1), y0 + thickness, colour)
                self.fill(x, y1 - thickness, min(x + dash, x1), y1, colour)
            for y in range(y0, y1, 2 * dash):
                self.fill(x0, y, x0 + thickness, min(y + dash, y1), colour)
                self.fill(x1 - thickness, y, x1, min(y + dash, y1), colour)
            return
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, text, colour=BLACK, size=1, background=None):
        """Writes text with its top left corner at (x, y) and returns its width."""
        width = text_width(text, size)
        if background is not None:
            self.fill(x - size, y - size, x + width + size, y + 8 * size, background)
        for position, char in enumerate(text.upper()):
            rows = FONT.get(char, FONT[" "])
            left = x + 6 * size * position
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.fill(left + column * size, y + row * size,
                                  left + (column + 1) * size, y + (row + 1) * size, colour)
        return width


def text_width(text, size=1):
    return (6 * len(text) - 1) * size


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\0" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Software\0scripts/unit_picture.py"))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


class Frame:
    """Maps a window of the layout (x0, y0, x1, y1 in um) onto the canvas at scale px/um."""

    def __init__(self, window, scale, left, top):
        self.window = window
        self.scale = scale
        self.left = left
        self.top = top
        self.width = round((window[2] - window[0]) * scale)
        self.height = round((window[3] - window[1]) * scale)

    def x(self, x):
        return self.left + round((x - self.window[0]) * self.scale)

    def y(self, y):
        return self.top + round((self.window[3] - y) * self.scale)

    def shows(self, box):
        x0, y0, x1, y1 = self.window
        return box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1


def draw(design, window, scale, title):
    legend_width = 176
    top = 28 if title else 8
    frame = Frame(window, scale, 44, top)
    width = frame.left + frame.width + 40 + legend_width
    height = max(top + frame.height + 30, top + 360)
    canvas = Canvas(width, height)
    if title:
        canvas.text(frame.left, 6, title, size=2)
    draw_cells(canvas, frame, design["cells"])
    draw_srams(canvas, frame, design["srams"])
    draw_outline(canvas, frame, design["die"], design["core"])
    draw_west_pins(canvas, frame, design["die"], design["pins"])
    draw_other_pins(canvas, frame, design["die"], design["pins"])
    draw_unit_names(canvas, frame, design["cells"])
    draw_legend(canvas, frame.left + frame.width + 40, top)
    return canvas.pixels


def draw_cells(canvas, frame, cells):
    # The flow's cells first, so that the units stay on top where two cells share a pixel
    for cell in sorted(cells, key=lambda cell: not cell["flow"]):
        if not frame.shows(cell["box"]):
            continue
        colour = GREY if cell["flow"] or cell["unit"] is None else COLOUR[cell["unit"]]
        x0, y0, x1, y1 = cell["box"]
        left, top = frame.x(x0), frame.y(y1)
        canvas.fill(left, top, max(frame.x(x1), left + 1), max(frame.y(y0), top + 1), colour)


def draw_srams(canvas, frame, srams):
    bar = 3
    for sram in srams:
        if not frame.shows(sram["box"]):
            continue
        x0, y0, x1, y1 = sram["box"]
        left, top, right, bottom = frame.x(x0), frame.y(y1), frame.x(x1), frame.y(y0)
        canvas.fill(left, top, right, bottom, SRAM_FILL)
        canvas.frame(left, top, right, bottom, BLACK)
        if sram["pin_side"] == "west":
            canvas.fill(left, top, left + bar, bottom, BLACK)
        else:
            canvas.fill(right - bar, top, right, bottom, BLACK)
        match = re.search(r"g_backbone\\?\[(\d+)\\?\].*g_link\\?\[(\d+)\\?\].*u_sram_(\w+?)\.", sram["name"])
        if match:
            lines = [f"B{match.group(1)}", f"L{match.group(2)}", match.group(3)[:2].upper()]
            centre = (left + right) // 2
            for row, line in enumerate(lines):
                canvas.text(centre - text_width(line) // 2, (top + bottom) // 2 - 14 + 10 * row, line)


def draw_outline(canvas, frame, die, core):
    # Die edges that fall inside the window, so that a crop shows no edge of its own
    x0, _, x1, _ = frame.window
    left, right = frame.x(max(die[0], x0)), frame.x(min(die[2], x1)) + 1
    top, bottom = frame.y(die[3]), frame.y(die[1]) + 1
    canvas.fill(left, top, right, top + 1, BLACK)
    canvas.fill(left, bottom - 1, right, bottom, BLACK)
    if die[0] >= x0:
        canvas.fill(left, top, left + 1, bottom, BLACK)
    if die[2] <= x1:
        canvas.fill(right - 1, top, right, bottom, BLACK)
    canvas.frame(frame.x(max(core[0], x0)), frame.y(core[3]), frame.x(min(core[2], x1)) + 1,
                 frame.y(core[1]) + 1, DARK_GREY, dash=4)


def draw_west_pins(canvas, frame, die, pins):
    # One lane a group, outside the die, so that a third shared by two groups shows both
    rows = collections.defaultdict(list)
    for pin in pins:
        group = pin_group(pin["name"])
        x0, y0, x1, y1 = pin["box"]
        if group is None or x0 > die[0] + 1 or not frame.shows((frame.window[0], y0, frame.window[2], y1)):
            continue
        right = frame.x(die[0]) - 2 - LANE * (2 - group)
        row = frame.y((y0 + y1) / 2)
        canvas.fill(right - LANE + 1, row, right, row + 1, GROUP_COLOUR[group])
        rows[group].append(row)

    labels = []
    for group, group_rows in sorted(rows.items()):
        row = (min(group_rows) + max(group_rows)) // 2 - 3
        while any(abs(row - other) < 18 for other in labels):
            row += 18
        labels.append(row)
        canvas.text(2, row - 4, f"G{group}", GROUP_COLOUR[group], size=2)


def draw_other_pins(canvas, frame, die, pins):
    """Marks the memory controller pins east and the register, clock and test pins south."""
    east = collections.defaultdict(list)
    south = collections.defaultdict(list)
    for pin in pins:
        name = pin["name"]
        x0, y0, x1, y1 = pin["box"]
        if name.startswith("mc_"):
            east["MC REQ" if name.startswith("mc_req") else "MC RSP"].append(frame.y((y0 + y1) / 2))
        elif pin_group(name) is None and y0 < die[1] + 1 and frame.shows((x0, frame.window[1], x1, frame.window[3])):
            key = "CFG" if name.startswith("cfg_") else "CLK" if name == "clk" else "TEST"
            south[key].append(frame.x((x0 + x1) / 2))

    colours = {"MC REQ": COLOUR["ROOT"], "MC RSP": COLOUR["RSP"], "CFG": COLOUR["REGS"], "CLK": BLACK,
               "TEST": DARK_GREY}
    if die[2] <= frame.window[2]:
        left = frame.x(die[2]) + 3
        for key, rows in east.items():
            for row in rows:
                canvas.fill(left, row, left + LANE, row + 1, colours[key])
            middle = (min(rows) + max(rows)) // 2
            first, second = key.split()
            canvas.text(left + LANE + 1, middle - 10, first, colours[key])
            canvas.text(left + LANE + 1, middle + 1, second, colours[key])

    below = frame.y(die[1]) + 3
    for key, columns in south.items():
        length = LANE + 3 if key == "CLK" else LANE
        for column in columns:
            canvas.fill(column, below, column + 1, below + length, colours[key])
        middle = (min(columns) + max(columns)) // 2
        row = below + LANE + (15 if key == "CLK" else 5)
        canvas.text(middle - text_width(key) // 2, row, key, colours[key])


def draw_unit_names(canvas, frame, cells):
    # Each name goes where its unit is densest, on 6 um bins, and only when that spot is in the window
    bin_size = 6.0
    density = collections.defaultdict(collections.Counter)
    for cell in cells:
        if cell["flow"] or cell["unit"] is None or cell["unit"].startswith("P"):
            continue
        x0, y0, x1, y1 = cell["box"]
        spot = (int((x0 + x1) / 2 // bin_size), int((y0 + y1) / 2 // bin_size))
        density[cell["unit"]][spot] += (x1 - x0) * (y1 - y0)
    for unit, bins in density.items():
        (column, row), _ = bins.most_common(1)[0]
        x, y = (column + 0.5) * bin_size, (row + 0.5) * bin_size
        if not frame.window[0] + bin_size < x < frame.window[2] - bin_size:
            continue
        canvas.text(frame.x(x) - text_width(unit, 2) // 2, frame.y(y) - 7, unit, WHITE, size=2,
                    background=COLOUR[unit])


def draw_legend(canvas, x, y):
    swatch = 10
    for unit, text, colour in UNITS:
        canvas.fill(x, y, x + swatch, y + swatch, colour)
        canvas.text(x + swatch + 5, y + 2, text)
        y += 16
    canvas.fill(x, y, x + swatch, y + swatch, GREY)
    canvas.text(x + swatch + 5, y + 2, "ADDED BY THE FLOW")
    y += 16
    canvas.fill(x, y, x + swatch, y + swatch, SRAM_FILL)
    canvas.frame(x, y, x + swatch, y + swatch, BLACK)
    canvas.fill(x, y, x + 3, y + swatch, BLACK)
    canvas.text(x + swatch + 5, y + 2, "SRAM, BAR ON PIN EDGE")
    y += 24
    canvas.text(x, y, "WEST PINS, LANE BY GROUP:")
    y += 12
    for group in range(3):
        canvas.fill(x, y, x + swatch, y + swatch, GROUP_COLOUR[group])
        canvas.text(x + swatch + 5, y + 2, f"G{group} (REQ{4 * group}-{4 * group + 3}, RSP{group})")
        y += 16
    y += 8
    canvas.frame(x, y + 2, x + swatch, y + 8, DARK_GREY, dash=2)
    canvas.text(x + swatch + 5, y + 2, "CORE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--west", type=float, nargs="?", const=40.0, metavar="UM",
                        help="draw only the west UM of the die (40 by default), at a larger scale")
    parser.add_argument("--scale", type=float, help="pixels a micron")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    design = read_design(options.odb)
    die = design["die"]
    if options.west:
        window = (die[0], die[1], die[0] + options.west, die[3])
        scale = options.scale or 5.0
    else:
        window = die
        scale = options.scale or 3.6
    pixels = draw(design, window, scale, options.title)
    write_png(options.png, pixels)
    units = collections.Counter(cell["unit"] if not cell["flow"] else "flow" for cell in design["cells"])
    print(f"unit_picture: {options.png} {pixels.shape[1]} x {pixels.shape[0]}, "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=str)))


if __name__ == "__main__":
    main()
