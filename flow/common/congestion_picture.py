# Congestion picture

import csv
import os
import struct
import sys
import zlib

import numpy

table, picture = sys.argv[1], sys.argv[2]
scale = int(os.environ.get("SCALE", "4"))

# Read the usage of each routing cell
rows = []
with open(table) as source:
    for row in csv.DictReader(source):
        rows.append([float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])])
if not rows:
    sys.exit("congestion: no routing cells in " + table)
cells = numpy.array(rows)
step_x = numpy.min(cells[:, 2] - cells[:, 0])
step_y = numpy.min(cells[:, 3] - cells[:, 1])
columns = int(round(numpy.max(cells[:, 2]) / step_x))
lines = int(round(numpy.max(cells[:, 3]) / step_y))
usage = numpy.zeros((lines, columns))
for x0, y0, x1, y1, value in rows:
    usage[int(round(y0 / step_y)):int(round(y1 / step_y)), int(round(x0 / step_x)):int(round(x1 / step_x))] = value

# Colour from blue (empty) through green and yellow to red (full and over)
stops = numpy.array([[0, 40, 40, 160], [50, 40, 170, 60], [80, 240, 220, 40], [100, 230, 30, 30]], dtype=float)
level = numpy.clip(usage, 0, 100)
image = numpy.stack([numpy.interp(level, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)
image = numpy.flipud(image).repeat(scale, axis=0).repeat(scale, axis=1).astype(numpy.uint8)

# Write the PNG
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as target:
    target.write(b"\x89PNG\r\n\x1a\n")
    target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    target.write(chunk(b"IEND", b""))
print("congestion: %s written, %d x %d routing cells, %.1f%% mean and %.1f%% peak usage"
      % (picture, columns, lines, usage.mean(), usage.max()))
