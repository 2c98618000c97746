# ==========================================================================
# layout_picture.py : PNG of a layout from its instance boxes
# ==========================================================================

import re
import struct
import sys
import zlib

import numpy as np

WIDTH = 800

# Owner colours
COLOURS = {
    "lane":      [(46, 117, 182), (84, 160, 214), (40, 160, 90), (110, 190, 110),
                  (214, 150, 40), (230, 190, 90), (170, 70, 170), (205, 130, 205)],
    "sum":       (200, 40, 40),
    "synthesis": (150, 20, 20),
    "control":   (90, 90, 90),
    "monitor":   (0, 190, 200),
    "macro":     (140, 150, 165),
    "keepout":   (245, 190, 190),
}


def owner(name):
    match = re.match(r"g_lane\\?\[(\d)\\?\]", name)
    if match:
        return COLOURS["lane"][int(match.group(1))]
    if name.startswith("u_sum"):
        return COLOURS["sum"]
    if name.startswith("u_synthesis"):
        return COLOURS["synthesis"]
    if name.startswith("u_powermon"):
        return COLOURS["monitor"]
    return COLOURS["control"]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes_path, png_path, keepout):
    lines = open(boxes_path).read().split("\n")
    _, die_x, die_y = lines[0].split()
    scale = WIDTH / float(die_x)
    height = int(float(die_y) * scale) + 1
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
        bottom, top = int(y0 * scale), max(int(y1 * scale), int(y0 * scale) + 1)
        image[height - top:height - bottom, left:right] = colour

    if keepout:
        fill(*keepout, COLOURS["keepout"])
    for line in lines[1:]:
        if not line:
            continue
        kind, x0, y0, x1, y1, name = line.split(" ", 5)
        colour = COLOURS["macro"] if kind == "macro" else owner(name)
        fill(float(x0), float(y0), float(x1), float(y1), colour)
    write_png(png_path, image)


if __name__ == "__main__":
    keepout_box = [float(value) for value in sys.argv[3:7]] if len(sys.argv) >= 7 else None
    main(sys.argv[1], sys.argv[2], keepout_box)
