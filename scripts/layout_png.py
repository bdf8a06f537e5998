import struct
import sys
import zlib

# Usage: layout_png.py BOXES PNG [CONGESTION_REPORT]
# Standard cells are drawn as a density map, macros and blockages as outlines. With a global router's congestion
# report, the overflowing cells are drawn over it instead (horizontal red, vertical green, darker for more overflow),
# and the macros are outlines only, so that the overflow over them shows.
import re

boxes_path = sys.argv[1]
png_path = sys.argv[2]
congestion_path = sys.argv[3] if len(sys.argv) > 3 else None
scale = 4

boxes = []
for line in open(boxes_path):
    kind, *fields = line.split()
    if kind in ("die", "cell", "macro", "blockage"):
        boxes.append((kind, *map(float, fields[:4])))
die = next(box for box in boxes if box[0] == "die")
width = int((die[3] - die[1]) * scale) + 1
height = int((die[4] - die[2]) * scale) + 1

# CELL DENSITY
area = [[0.0] * width for _ in range(height)]
for kind, x0, y0, x1, y1 in boxes:
    if kind != "cell":
        continue
    for y in range(int((y0 - die[2]) * scale), int((y1 - die[2]) * scale) + 1):
        for x in range(int((x0 - die[1]) * scale), int((x1 - die[1]) * scale) + 1):
            if 0 <= x < width and 0 <= y < height:
                area[y][x] += 1.0

pixels = [[(255, 255, 255)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        if area[y][x]:
            pixels[y][x] = (200, 210, 225) if congestion_path else (120, 160, 220)

markers = 0
if congestion_path:
    text = open(congestion_path).read()
    pattern = r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, text, re.S):
        kind, overflow = match.group(1), int(match.group(2))
        x0, y0, x1, y1 = map(float, match.group(3, 4, 5, 6))
        shade = max(0, 200 - 20 * overflow)
        colour = (255, shade, shade) if kind == "Horizontal" else (shade, 200, shade)
        for y in range(int((y0 - die[2]) * scale), int((y1 - die[2]) * scale) + 1):
            for x in range(int((x0 - die[1]) * scale), int((x1 - die[1]) * scale) + 1):
                if 0 <= x < width and 0 <= y < height:
                    pixels[y][x] = colour
        markers += 1
    if markers == 0:
        sys.exit(f"layout_png: no congestion marker read from {congestion_path}")


def outline(x0, y0, x1, y1, colour, fill=None):
    left = max(0, int((x0 - die[1]) * scale))
    right = min(width - 1, int((x1 - die[1]) * scale))
    bottom = max(0, int((y0 - die[2]) * scale))
    top = min(height - 1, int((y1 - die[2]) * scale))
    for y in range(bottom, top + 1):
        for x in range(left, right + 1):
            edge = x in (left, right) or y in (bottom, top)
            if edge:
                pixels[y][x] = colour
            elif fill:
                pixels[y][x] = fill


for kind, x0, y0, x1, y1 in boxes:
    if kind == "blockage":
        outline(x0, y0, x1, y1, (224, 138, 0))
for kind, x0, y0, x1, y1 in boxes:
    if kind == "macro":
        outline(x0, y0, x1, y1, (140, 28, 19), None if congestion_path else (232, 201, 197))
outline(*die[1:], (0, 0, 0))

# PNG, north up
rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y] for v in pixel) for y in reversed(range(height)))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"layout_png: wrote {png_path} ({width} x {height}, {markers} congestion markers)")
