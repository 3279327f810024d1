#!/usr/bin/env python3
"""Counts the cells of a DEF or Verilog netlist by threshold flavour and fails
when SLVT cells exceed the limit (25% of the counted cells by default).

The flavour is the suffix of the kit cell's name (_R, _L, _SL, _SRAM). Macros
(masters that match --macro) are not counted, nor are the physical-only cells
(taps, fillers and decaps), which carry no logic and exist in one flavour only.
A hardened block's cells are added once for every instance of it, from its own
DEF given with --block NAME=DEF.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)$")
FLAVOURS = ("R", "L", "SL", "SRAM")
DEFAULT_MACROS = ("fakeram*", "fakeregfile*", "hte_engine")


class CheckError(Exception):
    pass


def def_masters(path):
    """Master of every component in the DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component {statement[:60]!r}")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, found {len(masters)}")
    return masters


def verilog_masters(path):
    """Master of every leaf instance under the netlist's top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    # Escaped names end at white space and may hold any other character.
    text = re.sub(r"\\\S+", "ESCAPED", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        instances = []
        statements = match.group(2).split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                continue
            instance = re.match(r"(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)(\s*\[[^\]]*\])?\s*\(.*\)$", statement, re.S)
            if instance is None:
                raise CheckError(f"{path}: cannot read {statement[:60]!r} in module {match.group(1)}")
            instances.append(instance.group(1))
        modules[match.group(1)] = instances
    if not modules:
        raise CheckError(f"{path} holds no module")
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: cannot tell the top among {sorted(modules)}")

    def leaves(module, depth=0):
        if depth > 64:
            raise CheckError(f"{path}: module {module} instantiates itself")
        for master in modules[module]:
            if master in modules:
                yield from leaves(master, depth + 1)
            else:
                yield master

    return list(leaves(tops[0]))


def read_masters(path):
    if path.endswith(".def"):
        return def_masters(path)
    if path.endswith(".v"):
        return verilog_masters(path)
    raise CheckError(f"{path}: give a .def or a .v file")


def classify(masters, macros):
    """Counts by flavour, and the excluded masters by kind."""
    flavours = Counter()
    excluded = {"physical-only": Counter(), "macro": Counter()}
    for master in masters:
        kit = KIT_CELL.match(master)
        if kit:
            if PHYSICAL_ONLY.match(kit.group(1)):
                excluded["physical-only"][master] += 1
            else:
                flavours[kit.group(2)] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            excluded["macro"][master] += 1
        else:
            raise CheckError(f"master {master} is neither a kit cell nor a macro (--macro)")
    return flavours, excluded


def report(title, flavours):
    total = sum(flavours.values())
    print(f"{title}")
    print(f"  {'flavour':8s} {'cells':>8s} {'share':>7s}")
    for flavour in FLAVOURS:
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"  {flavour:8s} {flavours[flavour]:8d} {share:6.1f}%")
    print(f"  {'all':8s} {total:8d}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="DEF or Verilog netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="netlist of a hardened block, counted once for each instance")
    parser.add_argument("--macro", action="append", default=None, metavar="PATTERN",
                        help=f"master of a macro, not counted (default: {' '.join(DEFAULT_MACROS)})")
    parser.add_argument("--max-slvt-percent", type=float, default=25.0)
    args = parser.parse_args()
    macros = args.macro if args.macro is not None else list(DEFAULT_MACROS)

    try:
        masters = read_masters(args.netlist)
        flavours, excluded = classify(masters, macros)
        total_flavours = Counter(flavours)
        for spec in args.block:
            name, _, path = spec.partition("=")
            if not path:
                raise CheckError(f"--block wants NAME=NETLIST, not {spec}")
            copies = excluded["macro"][name]
            if copies == 0:
                raise CheckError(f"{args.netlist} has no instance of {name}")
            block_flavours, _ = classify(read_masters(path), macros)
            for flavour, count in block_flavours.items():
                total_flavours[flavour] += copies * count
            print(f"{name}: {sum(block_flavours.values())} cells from {path}, {copies} instances")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    counted = report(f"cells of {args.netlist}", flavours)
    if args.block:
        counted = report("with the blocks' cells", total_flavours)
    for kind, masters_of_kind in excluded.items():
        if masters_of_kind:
            listed = ", ".join(f"{master} {count}" for master, count in sorted(masters_of_kind.items()))
            print(f"  not counted, {kind}: {listed}")

    if counted == 0:
        print("FAIL no cells counted")
        sys.exit(1)
    share = 100.0 * total_flavours["SL"] / counted
    verdict = "PASS" if share <= args.max_slvt_percent else "FAIL"
    print(f"{verdict} SLVT is {share:.1f}% of {counted} cells, limit {args.max_slvt_percent:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
