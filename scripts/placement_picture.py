"""Picture of a placed database with every cell coloured by its unit.

Run with: openroad -python -exit scripts/placement_picture.py DB PNG [WIDTH]
"""
import struct
import sys
import zlib

import numpy
import odb

# Unit colours, by instance name prefix
UNITS = [
    ("g_port[", (230, 160, 40)),
    ("g_satellite[", (60, 170, 90)),
    ("bb_link_", (60, 170, 90)),
    ("g_backbone[", (70, 110, 210)),
    ("u_root.", (200, 60, 60)),
    ("u_rsp_dist.", (170, 70, 170)),
    ("u_regs.", (120, 120, 120)),
]
OTHER = (200, 200, 200)
SRAM = (20, 40, 100)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def unit_colour(name):
    name = name.replace("\\", "")
    return next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)


def png_bytes(image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    software = b"Software\0scripts/placement_picture.py"
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", software)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = round(die.dy() * scale)
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def paint(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        image[y0:y1, x0:x1] = colour

    macros = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macros.append(instance)
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        colour = unit_colour(instance.getName())
        if colour == OTHER:
            # Flat synthesis names only the flops by hierarchy, so logic takes its nets' names
            for terminal in instance.getITerms():
                net = terminal.getNet()
                if net is not None and not net.getSigType() in ("POWER", "GROUND"):
                    colour = unit_colour(net.getName())
                    if colour != OTHER:
                        break
        paint(instance.getBBox(), colour)

    for instance in macros:
        paint(instance.getBBox(), SRAM)

    image[0, :] = OUTLINE
    image[-1, :] = OUTLINE
    image[:, 0] = OUTLINE
    image[:, -1] = OUTLINE
    with open(picture_path, "wb") as file:
        file.write(png_bytes(image))
    print(f"placement_picture: {picture_path} {width} x {height}")


main()
