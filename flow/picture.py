import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

database, picture = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

die = block.getDieArea()
height = 640
step = die.dy() / scale / height
width = int(round(die.dx() / scale / step))

# standard-cell area in bins of 4 x 4 pixels, macros and signal pins drawn over it
bin_size = 4
density = np.zeros((height // bin_size + 1, width // bin_size + 1))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller() or not inst.isPlaced():
        continue
    column = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / scale / step) // bin_size
    row = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / scale / step) // bin_size
    density[row, column] += box.getDX() * box.getDY() / scale ** 2
density = np.clip(density / (step * bin_size) ** 2, 0.0, 1.0)
density = np.kron(density, np.ones((bin_size, bin_size)))[:height, :width]

image = np.full((height, width, 3), 255.0)
for channel, full in enumerate((40, 90, 170)):
    image[:, :, channel] = 255.0 - density * (255.0 - full)


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) / scale / step)
    x1 = int((box.xMax() - die.xMin()) / scale / step)
    y0 = int((box.yMin() - die.yMin()) / scale / step)
    y1 = int((box.yMax() - die.yMin()) / scale / step)
    image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, width)] = color


for box in macros:
    fill(box, (200, 70, 60))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            grown = odb.Rect(shape.xMin() - 6 * scale, shape.yMin() - 6 * scale,
                             shape.xMax() + 6 * scale, shape.yMax() + 6 * scale)
            fill(grown, (30, 150, 60))

# core outline
core = block.getCoreArea()
x0 = int((core.xMin() - die.xMin()) / scale / step)
x1 = int((core.xMax() - die.xMin()) / scale / step) - 1
y0 = int((core.yMin() - die.yMin()) / scale / step)
y1 = int((core.yMax() - die.yMin()) / scale / step) - 1
image[y0:y1 + 1, [x0, x1]] = 0
image[[y0, y1], x0:x1 + 1] = 0

# north up, as a plain RGB PNG
rows = np.flipud(image).astype(np.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in rows)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"picture: {picture} {width}x{height}, {len(macros)} macros")
