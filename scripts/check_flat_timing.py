#!/usr/bin/env python3
"""Judges the dumps of scripts/flat_timing.tcl against the clock and slack targets."""

import argparse
import fnmatch
import sys
from pathlib import Path

SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = {"clk_core": 600.0, "clk_mem": 700.0, "clk_cfg": 700.0}
CROSSING_LIMIT_PS = 80.0

# Clocks whose skew and insertion delay are judged, and the clock pairs
# whose crossings are, by level and mode
DOMAINS = {
    ("hte_top", "func"): ("clk_core", "clk_mem", "clk_cfg"),
    ("hte_top", "shift"): ("clk_scan",),
    ("hte_engine", "func"): ("clk_core",),
    ("hte_engine", "shift"): ("clk_scan",),
}
# The scan side of the clock switch runs on clk_scan straight from its pin,
# ahead of the switch, and passes data only among its own registers and to
# the core side's synchronizer. Its registers are listed apart from the skew
# of clk_scan.
SKEW_SET_ASIDE = {"clk_scan": "u_clocks.u_switch.*"}

CROSSINGS = {
    ("hte_top", "func"): (("clk_core", "clk_mem"), ("clk_core", "clk_cfg")),
}

OFFENDERS = 5


class DumpError(Exception):
    pass


class Dump:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.unannotated = None
        self.partial = None
        self.unannotated_names = []
        self.clocks = {}
        self.slack = {}
        self.paths = {"setup": [], "hold": []}
        self.registers = {}
        self.crossings = []


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise DumpError(f"{where}: {text!r} is not a number") from None
    if value != value or abs(value) > 1e20:
        raise DumpError(f"{where}: {text} is no finite time")
    return value


def read_dump(path):
    dump = Dump(path)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DumpError(f"can't be read ({error.strerror})") from None
    if not lines or not lines[0].startswith("design "):
        raise DumpError("no design line at the top")
    if lines[-1] != "end":
        raise DumpError("no end line, so the session stopped early")

    for index, line in enumerate(lines[:-1], 1):
        where = f"line {index}"
        words = line.split()
        kind = words[0] if words else ""
        if kind == "design":
            if index != 1 or len(words) != 6 or words[2] != "mode" or words[4] != "corner":
                raise DumpError(f"{where}: bad design line")
            dump.design = (words[1], words[3], words[5])
        elif kind == "parasitics" and len(words) == 5 and words[1] == "unannotated" and words[3] == "partial":
            dump.unannotated = int(number(words[2], where))
            dump.partial = int(number(words[4], where))
        elif kind == "unannotated" and len(words) == 2:
            dump.unannotated_names.append(words[1])
        elif kind == "clock" and len(words) == 6 and words[2] == "period" and words[4] == "generated":
            dump.clocks[words[1]] = number(words[3], where)
        elif kind == "slack" and len(words) == 8 and words[1] in ("setup", "hold") \
                and words[2::2] == ["wns", "tns", "failing"]:
            dump.slack[words[1]] = (number(words[3], where), number(words[5], where), int(number(words[7], where)))
        elif kind == "path" and len(words) == 5 and words[1] in ("setup", "hold"):
            dump.paths[words[1]].append((number(words[2], where), words[3], words[4]))
        elif kind == "register" and len(words) == 6 and words[5] in ("flop", "memory"):
            early, late = number(words[3], where), number(words[4], where)
            dump.registers.setdefault(words[1], {})[words[2]] = (early, late)
        elif kind == "crossing" and len(words) == 5:
            dump.crossings.append(tuple(words[1:]))
        else:
            raise DumpError(f"{where}: can't be parsed: {line[:120]}")

    if dump.unannotated is None:
        raise DumpError("no parasitics line")
    for check in ("setup", "hold"):
        if check not in dump.slack:
            raise DumpError(f"no {check} slack line")
    for launch_clock, launch, capture_clock, capture in dump.crossings:
        for clock, pin in ((launch_clock, launch), (capture_clock, capture)):
            if pin not in dump.registers.get(clock, {}):
                raise DumpError(f"crossing register {pin} has no arrival for {clock}")
    return dump


def middle(arrival):
    return (arrival[0] + arrival[1]) / 2


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.checks = 0

    def verdict(self, passed, text, details=()):
        self.checks += 1
        if not passed:
            self.failures += 1
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        self.lines.extend(f"    {detail}" for detail in details)


def judge_slack(report, label, dump):
    for check in ("setup", "hold"):
        wns, tns, failing = dump.slack[check]
        worst = sorted(dump.paths[check])[:OFFENDERS]
        details = [f"{slack:.1f} ps  {start} -> {end}" for slack, start, end in worst if slack < 0]
        report.verdict(wns >= 0, f"{label} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                       f"{failing} failing endpoints", details)


def judge_clocks(report, label, dump, domains):
    for clock in domains:
        registers = dump.registers.get(clock, {})
        if not registers:
            report.verdict(False, f"{label} skew {clock}: no register of this clock in the dump")
            continue
        pattern = SKEW_SET_ASIDE.get(clock)
        aside = sorted(middle(arrival) for pin, arrival in registers.items()
                       if pattern and fnmatch.fnmatchcase(pin, pattern))
        ranked = sorted(((pin, arrival) for pin, arrival in registers.items()
                         if not (pattern and fnmatch.fnmatchcase(pin, pattern))), key=lambda item: middle(item[1]))
        if not ranked:
            report.verdict(False, f"{label} skew {clock}: no register of this clock outside {pattern}")
            continue
        skew = middle(ranked[-1][1]) - middle(ranked[0][1])
        details = []
        if skew > SKEW_LIMIT_PS:
            count = min(OFFENDERS, max(1, len(ranked) // 2))
            details += [f"latest {middle(arrival):.1f} ps  {pin}" for pin, arrival in ranked[::-1][:count]]
            details += [f"earliest {middle(arrival):.1f} ps  {pin}" for pin, arrival in ranked[:count]]
        else:
            details.append(f"bounded by latest {middle(ranked[-1][1]):.1f} ps  {ranked[-1][0]}")
            details.append(f"bounded by earliest {middle(ranked[0][1]):.1f} ps  {ranked[0][0]}")
        if aside:
            details.append(f"set aside: {len(aside)} registers {pattern} at {aside[0]:.1f} to {aside[-1]:.1f} ps")
        report.verdict(skew <= SKEW_LIMIT_PS, f"{label} skew {clock}: {skew:.1f} ps over {len(ranked)} "
                       f"registers (limit {SKEW_LIMIT_PS:.0f} ps)", details)

        if clock not in INSERTION_LIMIT_PS:
            continue
        limit = INSERTION_LIMIT_PS[clock]
        late = sorted(registers.items(), key=lambda item: item[1][1], reverse=True)
        insertion = late[0][1][1]
        details = [f"{arrival[1]:.1f} ps  {pin}" for pin, arrival in late[:OFFENDERS] if arrival[1] > limit]
        report.verdict(insertion <= limit, f"{label} insertion {clock}: {insertion:.1f} ps at the latest register "
                       f"(limit {limit:.0f} ps)", details)


def judge_crossings(report, label, dump, pairs):
    for first, second in pairs:
        found = []
        for launch_clock, launch, capture_clock, capture in dump.crossings:
            if {launch_clock, capture_clock} != {first, second}:
                continue
            difference = middle(dump.registers[launch_clock][launch]) - middle(dump.registers[capture_clock][capture])
            found.append((abs(difference), difference, launch, capture))
        if not found:
            report.verdict(False, f"{label} crossing {first}/{second}: no register pair found")
            continue
        found.sort(reverse=True)
        worst = found[0][0]
        details = [f"{difference:+.1f} ps  {launch} -> {capture}"
                   for size, difference, launch, capture in found[:OFFENDERS] if size > CROSSING_LIMIT_PS]
        if not details:
            size, difference, launch, capture = found[0]
            details.append(f"bounded by {difference:+.1f} ps  {launch} -> {capture}")
        report.verdict(worst <= CROSSING_LIMIT_PS, f"{label} crossing {first}/{second}: {worst:.1f} ps over "
                       f"{len(found)} register pairs (limit {CROSSING_LIMIT_PS:.0f} ps)", details)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="one dump for each mode and corner")
    parser.add_argument("--report", help="file for the report, beside the standard output")
    args = parser.parse_args()

    report = Report()
    for path in args.dumps:
        try:
            dump = read_dump(path)
        except DumpError as error:
            report.verdict(False, f"{path}: {error}")
            continue
        level, mode, corner = dump.design
        label = f"{level} {mode} {corner}"
        if (level, mode) not in DOMAINS:
            report.verdict(False, f"{label}: no targets for this level and mode")
            continue
        report.verdict(dump.unannotated == 0 and dump.partial == 0, f"{label} parasitics: {dump.unannotated} "
                       f"loaded drivers without parasitics, {dump.partial} with some loads left out",
                       dump.unannotated_names[:OFFENDERS])
        judge_slack(report, label, dump)
        judge_clocks(report, label, dump, DOMAINS[(level, mode)])
        judge_crossings(report, label, dump, CROSSINGS.get((level, mode), ()))

    report.lines.append(f"flat timing: {report.checks} checks, {report.failures} failed")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
