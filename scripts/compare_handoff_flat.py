#!/usr/bin/env python3
"""Compares the top's timing view at its clk_core ports with flat timing of the same netlists (scripts/handoff_flat_ports.tcl)."""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

CLOCK = "clk_core"
LOAD_FF = 4.0


class CompareError(Exception):
    pass


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise CompareError("a group is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(body, name, templates):
    match = re.search(name + r"\s*\(\s*(\w+)\s*\)\s*\{", body)
    if not match:
        return None
    inner = body[match.end():block_end(body, match.end() - 1)]
    indices = dict(templates.get(match.group(1), {}))
    for key in ("index_1", "index_2"):
        found = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', inner)
        if found:
            indices[key] = numbers(found.group(1))
    found = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
    if not found:
        raise CompareError(f"{name} has no values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', found.group(1))]
    return indices, rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect_left(points, at), 1), len(points) - 1)
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def read_view(path):
    """Port figures of the view, in ps: setup and hold at zero slews, clock to output at zero clock slew and 4 fF."""
    text = Path(path).read_text(errors="replace")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end() - 1)]
        templates[match.group(1)] = {key: numbers(value) for key, value in
                                     re.findall(r'(index_[12])\s*\(\s*"([^"]*)"\s*\)', body)}
    figures = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[match.end():block_end(text, match.end() - 1)]
        name = match.group(1)
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end() - 1)]
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or related.group(1) != CLOCK or not kind:
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [found[1][0][0] for found in (table(group, key, templates)
                                                        for key in ("rise_constraint", "fall_constraint")) if found]
                figures.setdefault((name, kind), []).append(max(values))
            elif kind == "rising_edge":
                early = "sdf_cond" in group
                values = []
                for key in ("cell_rise", "cell_fall"):
                    found = table(group, key, templates)
                    if found:
                        indices, rows = found
                        values.append(interpolate(indices["index_2"], rows[0], LOAD_FF))
                if values:
                    figures.setdefault((name, "output_min" if early else "output_max"), []).append(
                        min(values) if early else max(values))
    if not figures:
        raise CompareError(f"{path}: no arc of {CLOCK}")
    return figures


def read_dump(path):
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path}: no dump, or no end line")
    header = lines[0].split()
    period = float(header[header.index("period") + 1])
    paths = {}
    for line in lines[1:-1]:
        direction, bus, side, slack, start, end = line.split()
        paths[(direction, bus, side)] = (float(slack), start, end)
    return period, paths


def bits_of(figures, bus, kind):
    pattern = re.compile(re.escape(bus) + r"(\[\d+\])?$")
    return [value for (name, found), values in figures.items() if found == kind and pattern.match(name)
            for value in values]


def compare(corner, view, dump, derate):
    figures = read_view(view)
    period, paths = read_dump(dump)
    rows = []
    # Flat figures in the view's terms: setup = period - slack, hold = -slack,
    # latest clock to output = period - slack, earliest = slack.
    for (direction, bus, side), (slack, start, end) in sorted(paths.items()):
        if direction == "input":
            kind, flat = ("setup_rising", period - slack) if side == "max" else ("hold_rising", -slack)
            values = bits_of(figures, bus, kind)
            view_figure = max(values) if values else None
        else:
            kind, flat = ("output_max", period - slack) if side == "max" else ("output_min", slack)
            values = bits_of(figures, bus, kind)
            view_figure = (max(values) if side == "max" else min(values)) if values else None
        # The chip derates the view's delay arcs as it does any cell's; its
        # setup and hold arcs hold the derate already.
        chip = view_figure
        if view_figure is not None and direction == "output":
            chip = view_figure * (derate[1] if side == "max" else derate[0])
        rows.append((corner, bus, kind, view_figure, chip, flat, end if direction == "input" else start))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "DUMP"))
    parser.add_argument("--sdc", required=True, help="hand-off constraints whose derates a chip applies to the view's delay arcs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    derates = {}
    try:
        for side, value in re.findall(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", Path(args.sdc).read_text(), re.M):
            derates[side] = float(value)
    except OSError as error:
        print(f"compare_handoff_flat: {error}", file=sys.stderr)
        return 1
    if set(derates) != {"early", "late"}:
        print(f"compare_handoff_flat: {args.sdc} has no overall early and late derate", file=sys.stderr)
        return 1
    args.derate = (derates["early"], derates["late"])

    names = {"setup_rising": "setup", "hold_rising": "hold", "output_max": "clock to output, latest",
             "output_min": "clock to output, earliest"}
    lines = []
    summary = []
    try:
        for corner, view, dump in args.corner:
            rows = compare(corner, view, dump, args.derate)
            missing = [row for row in rows if row[3] is None]
            if missing:
                raise CompareError(f"{view}: no {missing[0][2]} arc for {missing[0][1]}")
            lines.append(f"{corner} corner: {Path(view).name} against flat timing ({Path(dump).name})")
            lines.append(f"  {'port':<12} {'figure':<26} {'view_ps':>8} {'derated':>8} {'flat_ps':>8} {'diff_ps':>8}  flat path at")
            for _, bus, kind, view_figure, chip, flat, pin in rows:
                lines.append(f"  {bus:<12} {names[kind]:<26} {view_figure:8.1f} {chip:8.1f} {flat:8.1f} "
                             f"{chip - flat:8.1f}  {pin}")
            for kind in names:
                diffs = [row[4] - row[5] for row in rows if row[2] == kind]
                raw = [row[3] - row[5] for row in rows if row[2] == kind]
                if diffs:
                    text = (f"{corner} {names[kind]}: {len(diffs)} ports, view less flat "
                            f"{min(diffs):.1f} to {max(diffs):.1f} ps")
                    if raw != diffs:
                        text += f" with the derate, {min(raw):.1f} to {max(raw):.1f} ps without"
                    summary.append(text)
            lines.append("")
    except (OSError, ValueError, CompareError) as error:
        print(f"compare_handoff_flat: {error}", file=sys.stderr)
        return 1

    text = "\n".join(["Top timing view against flat timing at the clk_core ports", "",
                      "A positive difference is a view more pessimistic than flat timing: a larger",
                      "setup or hold requirement, or a later clock to output (an earlier one for the",
                      "earliest). Setup and hold requirements are read at zero data and clock slews,",
                      "clock to output at zero clock slew and 4 fF; flat timing has no input drivers,",
                      "no uncertainty and an ideal clk_core edge at the pin. The view's clock to output",
                      f"arcs are shown as written and with the derate that a chip applies to them",
                      f"({args.derate[0]:g} early, {args.derate[1]:g} late); its setup and hold arcs hold it already.", ""] + summary + [""] + lines)
    Path(args.report).write_text(text)
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
