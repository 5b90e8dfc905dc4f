# Layout picture of a database
# Run: openroad -python -exit scripts/layout_picture.py DATABASE OUT.png [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
out_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


# Read the database
print(f"layout_picture: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# Accumulate standard-cell area per pixel
density = numpy.zeros((height, width))
macros = []
placed = 0
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        macros.append(box)
        continue
    placed += 1
    rows, columns = pixels(box)
    density[rows, columns] += 1.0

# Draw the core, the cells by density, the macros and the pins
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
core = block.getCoreArea()
rows, columns = pixels(core)
image[rows, columns] = (236, 240, 244)
if density.max() > 0:
    shade = numpy.clip(density / numpy.percentile(density[density > 0], 95), 0, 1)
    cells = shade > 0
    image[cells] = numpy.stack([
        (236 - 150 * shade[cells]).astype(numpy.uint8),
        (240 - 110 * shade[cells]).astype(numpy.uint8),
        (244 - 40 * shade[cells]).astype(numpy.uint8)], axis=1)
for box in macros:
    rows, columns = pixels(box)
    image[rows, columns] = (150, 120, 60)
    image[rows.start:rows.start + 1, columns] = (60, 40, 20)
    image[rows.stop - 1:rows.stop, columns] = (60, 40, 20)
    image[rows, columns.start:columns.start + 1] = (60, 40, 20)
    image[rows, columns.stop - 1:columns.stop] = (60, 40, 20)
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        rows, columns = pixels(box)
        image[rows, columns] = (200, 30, 30)
        pins += 1

write_png(out_path, image)
print(f"layout_picture: {placed} placed cells, {len(macros)} macros, {pins} pins, {width} x {height} pixels to {out_path}")
