#!/usr/bin/env python3
# ============================================================================
# spare_map.py : placement picture of a level with its spares
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "row": (236, 236, 236),
    "cell": (170, 170, 170),
    "macro": (90, 90, 110),
    "grid": (30, 90, 230),
    "block": (220, 40, 40),
    "revision": (20, 160, 60),
    "used": (245, 130, 0),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    rows = []
    components = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]), float(words[11]) / units))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((match.group(1), match.group(2), int(match.group(4)) / units,
                                   int(match.group(5)) / units, match.group(6)))
    if die is None:
        sys.exit(f"spare map: no DIEAREA in {path}")
    return die, rows, components


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--used", help="list of the spares that a fix takes, drawn apart")
    parser.add_argument("--used-label", default="spares taken", help="what the cells of --used are, in the summary")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    die, rows, components = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * width * height * 3)

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)) + grow)
        top = max(0, height - int((y1 - die[1]) * scale) - grow)
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) * scale)) + grow)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    for x, y, count, step in rows:
        fill(x, y, x + count * step, y + 0.27, COLOURS["row"])
    marked = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare map: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name in used:
            marked.append((x, y, w, h, "used"))
        elif name.startswith("spare_"):
            group = name.split("_")[2]
            marked.append((x, y, w, h, "block" if group in args.blocks else "grid"))
        elif name.startswith(("revision_", "u_regs.u_revision")):
            marked.append((x, y, w, h, "revision"))
        elif w > 5 and h > 5:
            fill(x, y, x + w, y + h, COLOURS["macro"])
        else:
            fill(x, y, x + w, y + h, COLOURS["cell"])
    for x, y, w, h, kind in sorted(marked, key=lambda entry: entry[4] == "used"):
        fill(x, y, x + w, y + h, COLOURS[kind], grow=3 if kind == "used" else 1)
    write_png(args.out, width, height, pixels)
    counts = {kind: sum(1 for entry in marked if entry[4] == kind) for kind in COLOURS}
    missing = len(used) - counts["used"]
    print(f"spare map: {args.out}, {width} by {height} pixels, "
          f"{counts['grid']} grid spares, {counts['block']} block spares, {counts['revision']} revision cells, "
          f"{counts['used']} {args.used_label}")
    if missing:
        sys.exit(f"spare map: {missing} cells of {args.used} are not in the DEF")


if __name__ == "__main__":
    main()
