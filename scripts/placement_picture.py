# macros and placed cells of a database as a small PNG: python3 scripts/placement_picture.py DATABASE PNG [WIDTH]
# Cells are drawn as their density per pixel in grey, macros in green, so the picture stays small where a drawing
# of every cell outline would not.
import os
import struct
import subprocess
import sys
import tempfile
import zlib

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 560

dump = r"""
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  puts "[expr {[$inst isBlock] ? "macro" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
"""
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write(dump)
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                        env=dict(os.environ, PICTURE_DB=database), capture_output=True, text=True, timeout=600)
os.unlink(script.name)
lines = [line.split() for line in result.stdout.splitlines()]
dies = [line for line in lines if line[:1] == ["die"]]
if result.returncode != 0 or len(dies) != 1:
    sys.exit(f"placement_picture: cannot read {database}\n{result.stderr[-2000:]}")
die_x, die_y = int(dies[0][1]), int(dies[0][2])
scale = width / die_x
height = int(die_y * scale)

# cell area in each pixel
area = [[0.0] * width for _ in range(height)]
macros = []
cells = 0
for line in lines:
    if line[:1] == ["macro"]:
        macros.append([int(value) for value in line[1:5]])
    elif line[:1] == ["cell"]:
        x0, y0, x1, y1 = (int(value) for value in line[1:5])
        column = min(width - 1, int((x0 + x1) / 2 * scale))
        row = min(height - 1, int((y0 + y1) / 2 * scale))
        area[row][column] += (x1 - x0) * (y1 - y0)
        cells += 1
if cells == 0:
    sys.exit(f"placement_picture: no placed cell in {database}")
pixel_area = (1 / scale) ** 2

# colours: white ground, grey cells by density, green macros with a dark edge, black outline
image = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        density = min(1.0, area[row][column] / pixel_area)
        if density > 0:
            level = int(230 - 190 * density)
            image[row][column] = (level, level, level)
for x0, y0, x1, y1 in macros:
    c0, c1 = int(x0 * scale), min(width - 1, int(x1 * scale))
    r0, r1 = int(y0 * scale), min(height - 1, int(y1 * scale))
    for row in range(r0, r1 + 1):
        for column in range(c0, c1 + 1):
            edge = row in (r0, r1) or column in (c0, c1)
            image[row][column] = (40, 90, 40) if edge else (150, 205, 120)
for column in range(width):
    image[0][column] = image[height - 1][column] = (0, 0, 0)
for row in range(height):
    image[row][0] = image[row][width - 1] = (0, 0, 0)

# PNG, north up
raw = b"".join(b"\x00" + bytes(value for pixel in image[row] for value in pixel) for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"placement_picture: {len(macros)} macros and {cells} cells of {database} in {picture}, {width} x {height}")
