#!/usr/bin/env python3
"""Fail a layout run on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply.

Reads the logs of gatesyn and laypnr and the reports that the layout stages
write. A missing log or report fails too.
"""
import argparse
import pathlib
import re
import sys

# Messages of the tools for a constraint that names nothing or does nothing
UNMATCHED = [
    re.compile(r"\[SDC-002\].*(nothing is named|names nothing|matches nothing)"),
    re.compile(r"\[WARNING STA-\d+\] .* not found"),
    re.compile(r"\[WARNING STA-0471\]"),
    re.compile(r"\[WARNING STA-\d+\].* does nothing"),
]
UNCONSTRAINED = re.compile(r"There (are|is) (\d+) unconstrained endpoint")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--stage", default="placed")
    args = parser.parse_args()

    faults = []
    for name in args.logs:
        log = args.results / name
        if not log.is_file():
            faults.append(f"{log}: missing")
            continue
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if any(pattern.search(line) for pattern in UNMATCHED):
                faults.append(f"{log}:{number}: constraint matches nothing: {line.strip()}")

    setup = args.results / f"{args.stage}_setup_check.rpt"
    if not setup.is_file():
        faults.append(f"{setup}: missing")
    else:
        for line in setup.read_text().splitlines():
            match = UNCONSTRAINED.search(line)
            if match and int(match.group(2)) > 0:
                faults.append(f"{setup}: {line.strip()}")

    checks = args.results / f"{args.stage}_checks.txt"
    if not checks.is_file():
        faults.append(f"{checks}: missing")
    else:
        values = {}
        for line in checks.read_text().splitlines():
            words = line.split()
            if len(words) != 2:
                faults.append(f"{checks}: unreadable line: {line}")
                continue
            values[words[0]] = words[1]
        for key in ("macros", "illegal_macros", "unconnected_supply_pins"):
            if key not in values:
                faults.append(f"{checks}: no {key}")
        if values.get("illegal_macros", "0") != "0":
            faults.append(f"{checks}: {values['illegal_macros']} illegal macros")
        if values.get("unconnected_supply_pins", "0") != "0":
            faults.append(f"{checks}: {values['unconnected_supply_pins']} unconnected supply pins")
        grids = [key for key in values if key.startswith("grid_")]
        if not grids:
            faults.append(f"{checks}: no supply grid checked")
        for key in grids:
            if values[key] != "pass":
                faults.append(f"{checks}: supply grid {key[5:]} not connected")

    for fault in faults:
        print(f"FAIL {args.level}: {fault}")
    if faults:
        return 1
    print(f"PASS {args.level}: every endpoint constrained, every constraint matched, macros legal, supplies connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
