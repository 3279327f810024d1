#!/usr/bin/env python3
"""Overflowing gcells of a global route, by band, and a map of them."""
import argparse
import re
import struct
import sys
import zlib

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"\s*srcs:")
COMMENT = re.compile(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*$")
DIE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_die(path):
    units = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    for line in lines:
        match = UNITS.search(line)
        if match:
            units = int(match.group(1))
        match = DIE.search(line)
        if match:
            if units is None:
                fail(f"{path}: DIEAREA before UNITS")
            return [int(value) / units for value in match.groups()]
    fail(f"{path}: no DIEAREA")


def read_report(path):
    gcells = []
    kind = None
    comment = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            kind = match.group(1)
            comment = None
            continue
        if SOURCES.match(line):
            continue
        match = COMMENT.match(line)
        if match:
            comment = [int(value) for value in match.groups()]
            continue
        match = BOX.match(line)
        if match and kind and comment:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            gcells.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, comment[2]))
            kind = None
            continue
        fail(f"{path}:{number}: line not parsed: {line[:80]}")
    return gcells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die")
    parser.add_argument("--band", action="append", default=[], help="NAME:YLOW-YHIGH in um, south to north")
    parser.add_argument("--image", help="PNG map: red for horizontal, blue for vertical overflow")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    arguments = parser.parse_args()

    bands = []
    for text in arguments.band:
        match = re.fullmatch(r"([\w-]+):([\d.]+)-([\d.]+)", text)
        if not match:
            fail(f"band not parsed: {text}")
        bands.append((match.group(1), float(match.group(2)), float(match.group(3))))
    x0, y0, x1, y1 = read_die(arguments.def_file)
    gcells = read_report(arguments.report)

    counts = {}
    for kind, x, y, overflow in gcells:
        names = [name for name, low, high in bands if low <= y < high]
        band = names[0] if names else "outside the bands"
        cells, tracks = counts.get((band, kind), (0, 0))
        counts[(band, kind)] = (cells + 1, tracks + overflow)
    print(f"{'band':<20} {'direction':<11} {'gcells':>8} {'tracks over':>12}")
    for name in [band[0] for band in bands] + ["outside the bands"]:
        for kind in ("Horizontal", "Vertical"):
            if (name, kind) in counts:
                cells, tracks = counts[(name, kind)]
                print(f"{name:<20} {kind:<11} {cells:>8} {tracks:>12}")
    print(f"{'all':<20} {'':<11} {len(gcells):>8} {sum(g[3] for g in gcells):>12}")

    if arguments.image:
        width = int((x1 - x0) * arguments.scale) + 1
        height = int((y1 - y0) * arguments.scale) + 1
        pixels = [[24] * (3 * width) for _ in range(height)]
        for name, low, high in bands:
            row = height - 1 - int((low - y0) * arguments.scale)
            if 0 <= row < height:
                pixels[row] = [96] * (3 * width)
        for kind, x, y, overflow in gcells:
            column = int((x - x0) * arguments.scale)
            row = height - 1 - int((y - y0) * arguments.scale)
            if not (0 <= column < width and 0 <= row < height):
                continue
            channel = 0 if kind == "Horizontal" else 2
            value = min(255, pixels[row][3 * column + channel] + 60 + 20 * overflow)
            pixels[row][3 * column + channel] = value
        write_png(arguments.image, width, height, pixels)


if __name__ == "__main__":
    main()
