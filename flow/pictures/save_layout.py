# Placement picture of a database: openroad -python save_layout.py DB PNG
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

# Scale so the long side is 1,200 pixels
scale = 1200.0 / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height - y1:height - y0, x0:x1] = colour


# Cells by kind, macros and hardened blocks in grey, clock tree in magenta;
# fill is left out
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    if master.isFiller():
        continue
    if master.isBlock():
        fill(instance.getBBox(), (150, 150, 150))
    elif instance.getName().startswith(("clk", "clkbuf", "delaybuf")):
        fill(instance.getBBox(), (200, 0, 200))
    elif name.startswith("TAPCELL"):
        fill(instance.getBBox(), (200, 200, 200))
    elif master.isSequential():
        fill(instance.getBBox(), (200, 60, 40))
    elif name.startswith("ICG"):
        fill(instance.getBBox(), (240, 180, 0))
    elif name.startswith("BUF") or name.startswith("INV"):
        fill(instance.getBBox(), (90, 170, 90))
    else:
        fill(instance.getBBox(), (60, 90, 190))

# Signal pins in black
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            fill(box, (0, 0, 0))

# Die outline
image[0, :] = 0
image[-1, :] = 0
image[:, 0] = 0
image[:, -1] = 0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
