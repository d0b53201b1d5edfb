#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Placement picture of a DEF, cells coloured by unit.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section)
if not components:
    sys.exit("layout_picture: no placed component in " + args.def_file)

# UNIT COLOURS
colours = [
    (r"^g_lane\\?\[0\\?\]", (214, 96, 77)),
    (r"^g_lane\\?\[1\\?\]", (244, 165, 130)),
    (r"^g_lane\\?\[2\\?\]", (146, 197, 222)),
    (r"^g_lane\\?\[3\\?\]", (67, 147, 195)),
    (r"^g_lane\\?\[4\\?\]", (33, 102, 172)),
    (r"^u_scoreboard", (90, 174, 97)),
    (r"^u_(sequencer|settings)", (153, 112, 171)),
    (r"^u_(ring_node|ring_reset|core_reset)", (191, 129, 45)),
    (r"^(clkbuf|clkload|clknet|CTS)", (230, 171, 2)),
    (r"TAP|FILL|DECAP|ENDCAP", (225, 225, 225)),
]
other = (150, 150, 150)
macro_colour = (60, 60, 60)

scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * args.width for _ in range(height)]

def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)):
            line[column] = colour

macros = []
for name, master, x, y, orient in components:
    width, tall = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, tall = tall, width
    x0 = float(x) / units
    y0 = float(y) / units
    if width > 5 and tall > 5:
        macros.append((x0, y0, x0 + width, y0 + tall))
        continue
    colour = other
    for pattern, unit_colour in colours:
        if re.search(pattern, name) or re.search(pattern, master):
            colour = unit_colour
            break
    fill(x0, y0, x0 + width, y0 + tall, colour)

for x0, y0, x1, y1 in macros:
    fill(x0, y0, x1, y1, macro_colour)

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(args.png_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"layout_picture: {args.png_file} {args.width}x{height}, {len(components)} components, {len(macros)} macros")
