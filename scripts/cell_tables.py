#!/usr/bin/env python3
"""The specification's per-unit cell tables (section Size), from synthesis.

One netlist has every module built within its own borders and keeps the
module paths in its cell names, so that each cell belongs to one unit. The
other is the flow's flat netlist, which gives the table's last row. Cells are
sorted by kind: registers, their polarity inverters (on a register's output,
or just before its data input), their enable multiplexers (the gate before
the data input that reads the register's own value back) and other logic,
which holds the clock gates. Macros are left out.

The table is printed in the specification's layout. With --spec the script
compares it with the block between the markers of its name and fails on a
difference; --write puts it there instead.
"""

import argparse
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict

from count_cells import Unreadable, read_lef, read_netlist

UNITS = {
    "hte_engine": [
        ("u_owner.u_table", "in-flight table"), ("u_owner.u_age", "in-flight table"),
        ("u_owner", "owner update unit"), ("u_query_input", "query input"), ("u_hash", "hash"),
        ("u_dispatch", "dispatch"), ("u_update_queue", "update queue"), ("u_read_port", "read port"),
        ("u_compare", "slot compare"), ("u_response_buffer", "response buffer"),
        ("u_bucket_modify", "bucket modify"), ("u_result_output", "result output"),
        ("u_remote_queue", "remote-update queue"),
    ],
    "hte_top": [(f"u_channel{i}.u_write", "channels, AXI write") for i in range(4)]
    + [(f"u_channel{i}.u_read", "channels, AXI read") for i in range(4)]
    + [(f"u_channel{i}", "channels, FIFO logic") for i in range(4)]
    + [("u_crossbar", "crossbar"), ("u_regs", "register port"), ("u_clocks", "clocks and resets")],
}
# Rows in the specification's order; the level's own cells come last
ROWS = {
    "hte_engine": ["query input", "hash", "dispatch", "update queue", "owner update unit",
                   "in-flight table", "read port", "slot compare", "response buffer",
                   "bucket modify", "result output", "remote-update queue", "engine level"],
    "hte_top": ["channels, AXI read", "channels, AXI write", "channels, FIFO logic", "crossbar",
                "register port", "clocks and resets", "top level"],
}
LEVEL_ROW = {"hte_engine": "engine level", "hte_top": "top level"}
KINDS = ["registers", "inverters", "enable multiplexers", "other logic"]
WIDTHS = [20, 9, 10, 12, 6, 6, 10]
HEADER = [["Unit", "Registers", "Inverters", "Enable", "Other", "Cells", "Area (um2)"],
          ["", "", "", "multiplexers", "logic", "", ""]]


def read_areas(path):
    """Area of one cell of each master, from a synthesis cell report."""
    areas = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path} can't be read: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and re.fullmatch(r"[\d.]+", words[1]):
            if words[2] != "cells":
                areas[words[2]] = float(words[1]) / int(words[0])
    if not areas:
        raise Unreadable(f"{path}: no cell lines")
    return areas


def without_comments(path):
    """A copy of a netlist without its whole-line block comments (synthesis
    writes one ahead of the module), for the netlist reader."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path} can't be read: {error.strerror}")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("/*"):
            if not stripped.endswith("*/") or "*/" in stripped[2:-2]:
                raise Unreadable(f"{path}:{number}: block comment not on one line")
            continue
        lines.append(line)
    handle, copy = tempfile.mkstemp(suffix=".v")
    with os.fdopen(handle, "w") as out:
        out.write("\n".join(lines) + "\n")
    return copy


def is_macro(master):
    return not master.endswith(("_R", "_L"))


def count(level, netlist, areas, directions):
    """Counts and area by unit and kind; the level's own row takes cells of no unit."""
    copy = without_comments(netlist)
    try:
        instances, _ = read_netlist(copy, directions)
    except Unreadable as error:
        raise Unreadable(str(error).replace(copy, netlist))
    finally:
        os.unlink(copy)
    names = list(instances)
    driver = {}
    readers = defaultdict(list)
    for name in names:
        for pin, net, direction in instances[name][1]:
            if net.startswith("1'b") or not net:
                continue
            if direction == "output":
                driver[net] = name
            else:
                readers[net].append(name)

    def pin_net(name, pin):
        for bit, net, _ in instances[name][1]:
            if bit == pin:
                return net
        raise Unreadable(f"{netlist}: {name} has no pin {pin}")

    kind = {}
    for name in names:
        master = instances[name][0]
        if is_macro(master):
            kind[name] = "macro"
        elif master.startswith("DFF"):
            kind[name] = "registers"
        elif master.startswith("ICG"):
            kind[name] = "other logic"

    def is_inverter(name):
        return instances[name][0].startswith("INV")

    for flop in names:
        if kind.get(flop) != "registers":
            continue
        output = pin_net(flop, "QN")
        own = {output}
        for reader in readers.get(output, ()):
            if is_inverter(reader) and reader not in kind:
                kind[reader] = "inverters"
                own.add(pin_net(reader, "Y"))
        gate = driver.get(pin_net(flop, "D"))
        if gate is not None and is_inverter(gate) and kind.get(gate) in (None, "inverters"):
            kind[gate] = "inverters"
            gate = driver.get(pin_net(gate, "A"))
        if gate is not None and gate not in kind:
            inputs = {net for _, net, direction in instances[gate][1] if direction != "output"}
            if own & inputs:
                kind[gate] = "enable multiplexers"

    table = defaultdict(Counter)
    area = defaultdict(float)
    for name in names:
        master = instances[name][0]
        if kind.get(name) == "macro":
            continue
        if master not in areas:
            raise Unreadable(f"{netlist}: {master} has no area in the cell report")
        unit = LEVEL_ROW[level]
        for prefix, label in UNITS[level]:
            if name == prefix or name.startswith(prefix + "."):
                unit = label
                break
        table[unit][kind.get(name, "other logic")] += 1
        table[unit]["cells"] += 1
        area[unit] += areas[master]
    return table, area


def line(words):
    return "  ".join(word.ljust(width) for word, width in zip(words, WIDTHS)).rstrip()


def figures(counts, area):
    return [f"{counts[kind]:,}" for kind in KINDS] + [f"{counts['cells']:,}", f"{round(area):,}"]


def render(level, units, flat):
    rule = line(["=" * width for width in WIDTHS])
    out = [rule] + [line(words) for words in HEADER] + [rule]
    table, area = units
    total = Counter()
    total_area = 0.0
    for row in ROWS[level]:
        out.append(line([row] + figures(table[row], area[row])))
        total.update(table[row])
        total_area += area[row]
    extra = set(table) - set(ROWS[level])
    if extra:
        raise Unreadable(f"rows of no table: {sorted(extra)}")
    out.append(line(["all, units apart"] + figures(total, total_area)))
    flat_table, flat_area = flat
    flat_total = Counter()
    for counts in flat_table.values():
        flat_total.update(counts)
    out.append(line(["all, flow (flat)"] + figures(flat_total, sum(flat_area.values()))))
    out.append(rule)
    return "\n".join(out) + "\n"


def markers(level):
    return (f".. cell-table {level} begin (generated by make cell-tables, do not edit)\n",
            f".. cell-table {level} end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--units", required=True, help="netlist with modules built apart, module paths kept")
    parser.add_argument("--units-cells", required=True, help="its synthesis cell report")
    parser.add_argument("--flat", required=True, help="the flow's flat netlist")
    parser.add_argument("--flat-cells", required=True, help="its synthesis cell report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--spec", help="document that holds the table between its markers")
    parser.add_argument("--write", action="store_true", help="write the table into --spec")
    args = parser.parse_args()
    try:
        directions, _ = read_lef(args.lef)
        units = count(args.level, args.units, read_areas(args.units_cells), directions)
        flat = count(args.level, args.flat, read_areas(args.flat_cells), directions)
        text = render(args.level, units, flat)
        sys.stdout.write(text)
        if not args.spec:
            return
        try:
            spec = open(args.spec).read()
        except OSError as error:
            raise Unreadable(f"{args.spec} can't be read: {error.strerror}")
        begin, end = markers(args.level)
        if spec.count(begin) != 1 or spec.count(end) != 1 or spec.index(begin) > spec.index(end):
            raise Unreadable(f"{args.spec}: no single pair of markers for {args.level}")
        head, rest = spec.split(begin)
        old, tail = rest.split(end)
        new = "\n" + text + "\n"
        if args.write:
            with open(args.spec, "w") as out:
                out.write(head + begin + new + end + tail)
            print(f"cell_tables: {args.level} written into {args.spec}")
        elif old != new:
            print(f"FAIL cell_tables: the {args.level} table in {args.spec} differs from the netlists'",
                  file=sys.stderr)
            sys.exit(1)
        else:
            print(f"cell_tables: the {args.level} table in {args.spec} equals the netlists'")
    except Unreadable as error:
        print(f"FAIL cell_tables: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
