"""Draws a placed DEF as a PNG, cells coloured by unit, for the README and run records."""

import re
import struct
import sys
import zlib

import numpy

UNITS = [
    ("u_rx_port", (230, 60, 60)),
    ("u_config", (200, 120, 40)),
    ("u_farrow", (240, 170, 30)),
    ("u_power_chain", (200, 200, 40)),
    ("g_lane[0]", (60, 170, 80)),
    ("g_lane[1]", (40, 130, 160)),
    ("g_lane[2]", (110, 80, 190)),
    ("g_lane[3]", (160, 60, 150)),
    ("g_lane[4]", (90, 150, 150)),
    ("u_reduce", (220, 80, 140)),
    ("u_carrier_filter", (120, 60, 40)),
    ("u_timing_filter", (150, 100, 60)),
    ("u_delay_line", (60, 90, 200)),
    ("u_tx_port", (30, 170, 200)),
]
OTHER = (150, 150, 150)
SRAM = (70, 70, 70)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for name, master, x, y, orient in pattern.findall(section):
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        name = name.replace("\\", "")
        colour = SRAM if master.startswith("RM_") else next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        x0 = int((int(x) / units - die[0]) * scale)
        y0 = int((int(y) / units - die[1]) * scale)
        x1 = max(x0 + 1, int((int(x) / units + w - die[0]) * scale))
        y1 = max(y0 + 1, int((int(y) / units + h - die[1]) * scale))
        image[height - y1:height - y0, x0:x1] = colour

    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    write_png(png_path, image)


if __name__ == "__main__":
    main()
