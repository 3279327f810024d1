#!/usr/bin/env python3
"""Reads a level's hand-off LEF (through KLayout) and GDS (through its own stream reader) back against the final DEF."""

import argparse
import fnmatch
import re
import struct
import sys
from collections import Counter
from pathlib import Path

# DEF orientations as (xx, xy, yx, yy) of the rotation that they apply
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class LayoutError(Exception):
    pass


class Report:
    def __init__(self, label):
        self.label = label
        self.lines = []
        self.failures = 0

    def verdict(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {self.label} {text}")
        if not passed:
            self.failures += 1


def names(items, count=5):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# Final DEF
def read_def(path):
    die = None
    scale = None
    masters = set()
    pins = {}
    section = None
    current = None
    shapes = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"{path}: can't read the die area {line.strip()!r}")
                    die = tuple(numbers)
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "PINS":
                    section = "pins"
                continue
            if words[0] == "END" and len(words) > 1 and words[1].upper() == section.upper():
                if section == "pins":
                    break
                section = None
                continue
            if section == "components" and words[0] == "-":
                masters.add(words[2])
            elif section == "pins":
                if words[0] == "-":
                    current = words[1]
                    pins[current] = []
                    shapes = []
                elif "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    shapes.append((words[at + 1], numbers[:4]))
                elif "PLACED" in words or "FIXED" in words or "COVER" in words:
                    at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
                    x, y = int(words[at + 2]), int(words[at + 3])
                    xx, xy, yx, yy = ORIENTATIONS[words[at + 5]]
                    for layer, (x0, y0, x1, y1) in shapes:
                        corners = [(x + xx * px + xy * py, y + yx * px + yy * py) for px, py in ((x0, y0), (x1, y1))]
                        pins[current].append((layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                                      max(c[0] for c in corners), max(c[1] for c in corners))))
                    shapes = []
    if die is None or scale is None or not pins:
        raise LayoutError(f"{path}: no die area, units or pins")
    return die, scale, masters, pins


# LEF through KLayout
def read_lef(path, level):
    import klayout.db as db

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_pins = True
    config.produce_labels = True
    config.produce_obstructions = True
    layout = db.Layout()
    layout.read(str(path), options)
    cell = layout.cell(level)
    if cell is None:
        raise LayoutError(f"{path}: no macro {level}, only {names(c.name for c in layout.each_cell())}")
    scale = round(1 / layout.dbu)
    outline = None
    pins = {}
    labels = Counter()
    obstructions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        shapes = cell.shapes(index)
        if name == "OUTLINE":
            outline = cell.bbox_per_layer(index)
        elif name.endswith(".PIN"):
            pins[name[:-4]] = Counter((box.left, box.bottom, box.right, box.top)
                                      for box in (shape.bbox() for shape in shapes.each()))
        elif name.endswith(".LABEL"):
            for shape in shapes.each():
                if shape.is_text():
                    labels[shape.text_string] += 1
        elif name.endswith(".OBS"):
            region = db.Region(shapes)
            obstructions[name[:-4]] = region.merged().area()
    if outline is None:
        raise LayoutError(f"{path}: macro {level} has no size")
    return scale, (outline.left, outline.bottom, outline.right, outline.top), pins, labels, obstructions


def check_lef(report, path, level, die, def_scale, def_pins, supply_layer, open_layers):
    lef_scale, size, pins, labels, obstructions = read_lef(path, level)
    factor = lef_scale / def_scale
    die_lef = tuple(round(value * factor) for value in die)
    report.verdict(size == die_lef, f"LEF size: {size[2] / lef_scale:g} x {size[3] / lef_scale:g} um, "
                   f"final DEF die {die[2] / def_scale:g} x {die[3] / def_scale:g} um")

    missing = set(def_pins) - set(labels)
    extra = set(labels) - set(def_pins)
    report.verdict(not missing and not extra, f"LEF pins: {len(labels)} named, {len(def_pins)} in the final DEF"
                   + (f", missing {names(missing)}" if missing else "") + (f", extra {names(extra)}" if extra else ""))

    wanted = {}
    for shapes in def_pins.values():
        for layer, box in shapes:
            wanted.setdefault(layer, Counter())[tuple(round(value * factor) for value in box)] += 1
    for layer in sorted(set(wanted) | set(pins)):
        have = pins.get(layer, Counter())
        want = wanted.get(layer, Counter())
        lost = sum((want - have).values())
        added = sum((have - want).values())
        report.verdict(lost == 0 and added == 0, f"LEF pin shapes on {layer}: {sum(have.values())}, "
                       f"{sum(want.values())} in the final DEF" + (f", {lost} missing" if lost else "")
                       + (f", {added} not in the DEF" if added else ""))

    supplies = {name: shapes for name, shapes in def_pins.items() if name in ("VDD", "VSS")}
    layers = {layer for shapes in supplies.values() for layer, _ in shapes}
    report.verdict(set(supplies) == {"VDD", "VSS"} and layers == {supply_layer},
                   f"supply pins: {names(supplies) or 'none'} on {names(layers) or 'no layer'}, wanted VDD and VSS on {supply_layer}")

    die_area = (die_lef[2] - die_lef[0]) * (die_lef[3] - die_lef[1])
    for layer, share in open_layers.items():
        blocked = obstructions.get(layer, 0) / die_area
        low, high = share
        report.verdict(low <= 1 - blocked <= high, f"LEF obstruction on {layer}: {100 * (1 - blocked):.1f}% of the "
                       f"outline open, wanted {100 * low:.0f}% to {100 * high:.0f}%")


# GDS through its own stream reader
HEADER = struct.Struct(">HBB")


def read_gds(path):
    data = Path(path).read_bytes()
    structures = {}
    referenced = set()
    current = None
    element = None
    scale = None
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise LayoutError(f"{path}: stream ends inside a record header at byte {position}")
        length, kind, _ = HEADER.unpack_from(data, position)
        if length < 4 or position + length > size:
            raise LayoutError(f"{path}: record of {length} bytes at byte {position} runs past the end ({size} bytes)")
        body = data[position + 4:position + length]
        position += length
        if kind == 0x06:
            current = body.rstrip(b"\0").decode()
            structures[current] = {"elements": 0, "box": None, "labels": set()}
        elif kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D):
            element = kind
            structures[current]["elements"] += 1
        elif kind == 0x12:
            referenced.add(body.rstrip(b"\0").decode())
        elif kind == 0x10 and element in (0x08, 0x2D):
            values = struct.unpack(f">{len(body) // 4}i", body)
            xs, ys = values[0::2], values[1::2]
            box = structures[current]["box"]
            corners = (min(xs), min(ys), max(xs), max(ys))
            structures[current]["box"] = corners if box is None else (
                min(box[0], corners[0]), min(box[1], corners[1]), max(box[2], corners[2]), max(box[3], corners[3]))
        elif kind == 0x19 and element == 0x0C:
            structures[current]["labels"].add(body.rstrip(b"\0").decode())
        elif kind == 0x03:
            scale = round(1e-6 / _real8(body[8:16]))
        elif kind == 0x11:
            element = None
        elif kind == 0x04:
            if scale is None:
                raise LayoutError(f"{path}: no units record")
            return structures, referenced, scale
    raise LayoutError(f"{path}: no end of library record, the stream is cut short")


def _real8(raw):
    # GDSII eight-byte real: sign, seven-bit excess-64 exponent of 16, 56-bit mantissa
    value = int.from_bytes(raw, "big")
    sign = -1 if value >> 63 else 1
    exponent = ((value >> 56) & 0x7F) - 64
    mantissa = (value & ((1 << 56) - 1)) / (1 << 56)
    return sign * mantissa * 16 ** exponent


def check_gds(report, path, level, die, def_scale, masters, def_pins, allow_empty):
    structures, referenced, scale = read_gds(path)
    tops = sorted(set(structures) - referenced)
    report.verdict(tops == [level], f"GDS top cell: {names(tops) or 'none'}, wanted {level}")
    if level not in structures:
        return
    top = structures[level]
    factor = scale / def_scale
    die_gds = tuple(round(value * factor) for value in die)
    box = top["box"]
    report.verdict(box == die_gds, f"GDS outline of {level}: "
                   + (f"{(box[2] - box[0]) / scale:g} x {(box[3] - box[1]) / scale:g} um" if box else "none")
                   + f", final DEF die {die[2] / def_scale:g} x {die[3] / def_scale:g} um")

    missing = set(def_pins) - top["labels"]
    report.verdict(not missing, f"GDS pin labels: {len(set(def_pins) & top['labels'])} of the final DEF's {len(def_pins)} pins"
                   + (f", missing {names(missing)}" if missing else ""))

    # A master that the kit ships without layout is only referenced, or an
    # empty cell, and must be allowed by name.
    def allowed(name):
        return any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty)

    empty = {name for name in masters & set(structures) if structures[name]["elements"] == 0}
    absent = masters - set(structures)
    bare = {name for name in (absent & referenced) | empty if allowed(name)}
    faults = (absent | empty) - bare
    report.verdict(not faults, f"GDS cells: {len(masters)} masters of the final DEF, {len(masters) - len(bare) - len(faults)} "
                   f"with layout" + (f", {len(bare)} without layout in the kit: {names(bare)}" if bare else "")
                   + (f", missing or empty: {names(faults)}" if faults else ""))

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--open", nargs="*", default=[], metavar="LAYER=LOW:HIGH",
                        help="share of the outline that a layer's obstructions must leave open")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="PATTERN",
                        help="masters that the kit ships without layout")
    parser.add_argument("--report", help="file for the report, beside the standard output")
    args = parser.parse_args()

    report = Report(args.level)
    open_layers = {}
    for item in args.open:
        layer, share = item.split("=")
        low, high = share.split(":")
        open_layers[layer] = (float(low), float(high))
    try:
        die, def_scale, masters, def_pins = read_def(args.def_file)
    except (OSError, LayoutError) as error:
        report.verdict(False, f"final DEF can't be read: {error}")
    else:
        for name, check, arguments in (
                ("LEF", check_lef, (args.lef, args.level, die, def_scale, def_pins, args.supply_layer, open_layers)),
                ("GDS", check_gds, (args.gds, args.level, die, def_scale, masters, def_pins, args.allow_empty))):
            try:
                check(report, *arguments)
            except Exception as error:  # a reader's crash fails the check with its message
                report.verdict(False, f"{name} can't be read: {type(error).__name__}: {error}")

    checks = len(report.lines)
    report.lines.append(f"hand-off layout {args.level}: {checks} checks, {report.failures} failed")
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
