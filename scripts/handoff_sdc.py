#!/usr/bin/env python3
"""Writes a level's constraints of one mode and corner as a hand-off SDC that stands alone."""

import argparse
import re
import sys
from pathlib import Path

ARRIVAL_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
COLLECTION_SET = re.compile(r"^set\s+(\w+)\s+(\[(?:get|all)_\w+(?:\s.*)?\])\s*$")
FLAG_IF = re.compile(r"^if\s+\{!\[info exists ::(\w+)\]\}\s+\{\s*$")
SOURCE = re.compile(r"^source\s+(\S+)\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
DELAY_VALUE = re.compile(r"(-max|-min)\s+(-?[0-9]+(?:\.[0-9]*)?)")
UNSUPPORTED = re.compile(r"^(proc|foreach|for|while|switch|if|else|eval|uplevel|namespace)\b|\[expr\b|\binfo\s+script\b")


class SdcError(Exception):
    pass


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def read_arrivals(path, level, corner):
    arrivals = {}
    header = None
    ended = False
    for number_of_line, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design" and len(words) == 6:
            header = words
        elif words[0] == "arrival" and len(words) == 5:
            try:
                arrivals[(words[1], words[2])] = (float(words[3]), float(words[4]))
            except ValueError:
                raise SdcError(f"{path}:{number_of_line}: {words[3:]} are not numbers") from None
        elif words[0] == "end":
            ended = True
        else:
            raise SdcError(f"{path}:{number_of_line}: can't read {line!r}")
    if header is None or header[1] != level or header[3] != corner:
        raise SdcError(f"{path}: no arrivals of {level} at the {corner} corner")
    if not ended:
        raise SdcError(f"{path}: no end line, the session stopped early")
    return arrivals, header[5]


def convert(lines, source_name, mode, corner, level, arrivals, database, helper):
    clocks = {}
    collections = {}
    out = []
    skipping_flag_block = False
    in_flag_block = False
    for index, raw in enumerate(lines, 1):
        where = f"{source_name}:{index}"
        line = raw.rstrip()
        stripped = line.strip()
        if in_flag_block:
            if stripped == "}":
                in_flag_block = False
                continue
            line = line[4:] if line.startswith("    ") else line.lstrip()
            stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            out.append(line)
            continue

        match = FLAG_IF.match(stripped)
        if match:
            # No flag is set for the hand-off, so the block applies. The
            # comment lines above it, after their label, explain the flag and
            # go with it.
            in_flag_block = True
            start = len(out)
            while start > 0 and out[start - 1].lstrip().startswith("#"):
                start -= 1
            del out[start + 1:]
            continue

        match = SOURCE.match(stripped)
        if match:
            if Path(match.group(1)).resolve() != Path(helper).resolve():
                raise SdcError(f"{where}: sources {match.group(1)}, which the hand-off can't carry")
            out.append(f"# Mean clock arrivals at the registers, from the final database of {level}")
            out.append(f"# ({database}) at the {corner} corner. Each port delay that counts from a")
            out.append("# clock's mean arrival holds it: budget plus arrival at inputs, budget less")
            out.append("# arrival at outputs. The timer adds a generated clock's own arrival at its")
            out.append("# source pin to its port delays, so that part is taken off.")
            continue

        match = ARRIVAL_SET.match(stripped)
        if match:
            variable, clock = match.groups()
            if (mode, clock) not in arrivals:
                raise SdcError(f"{where}: no mean arrival of {clock} in mode {mode} at {corner}")
            clocks[variable] = clock
            mean, source = arrivals[(mode, clock)]
            out.append(f"#   {clock}: {number(mean)} ps" + (f", {number(source)} ps of it at its source pin" if source else ""))
            continue

        match = COLLECTION_SET.match(stripped)
        if match:
            collections[match.group(1)] = match.group(2)
            continue

        if UNSUPPORTED.search(stripped):
            raise SdcError(f"{where}: can't resolve {stripped!r}")

        match = PORT_DELAY.match(stripped)
        if match:
            command, variable, rest = match.groups()
            if variable not in clocks:
                raise SdcError(f"{where}: ${variable} is no clock arrival")
            clock = clocks[variable]
            mean, source = arrivals[(mode, clock)]
            arrival = mean - source
            sign = 1.0 if command == "set_input_delay" else -1.0
            rest, count = DELAY_VALUE.subn(
                lambda found: f"{found.group(1)} {number(float(found.group(2)) + sign * arrival)}", rest)
            if count != 1:
                raise SdcError(f"{where}: expected one -max or -min value in {stripped!r}")
            stripped = f"{command} -clock {clock} {rest}"

        for name, text in collections.items():
            stripped = re.sub(r"\$" + name + r"\b", lambda _: text, stripped)
        if "$" in stripped:
            raise SdcError(f"{where}: unresolved variable in {stripped!r}")
        indent = line[: len(line) - len(line.lstrip())]
        out.append(indent + stripped)

    if in_flag_block:
        raise SdcError(f"{source_name}: a flag block is not closed")
    if not clocks and any("at_mean_arrival" in line for line in lines):
        raise SdcError(f"{source_name}: at_mean_arrival used in a form that this script can't read")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--helper", required=True, help="the arrival helper that the constraints source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        arrivals, database = read_arrivals(args.arrivals, args.level, args.corner)
        lines = Path(args.constraints).read_text().splitlines()
        body = convert(lines, args.constraints, args.mode, args.corner, args.level, arrivals, database, args.helper)
    except (OSError, SdcError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    title = body[0] if body and body[0].startswith("#") else f"# {args.level}, {args.mode} mode"
    header = [
        f"{title}, {args.corner} corner",
        f"# Written by scripts/handoff_sdc.py from {args.constraints} and the mean clock",
        f"# arrivals of the final database at this corner. Timed with the netlist and",
        f"# parasitics of the hand-off at the same corner.",
    ]
    rest = body[1:] if body and body[0] == title else body
    footer = ["", "# Clock tree", "# The tree is built, so every clock is propagated.", "set_propagated_clock [all_clocks]"]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".next").write_text("\n".join(header + rest + footer) + "\n")
    out.with_suffix(".next").replace(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
