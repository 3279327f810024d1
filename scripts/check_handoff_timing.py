#!/usr/bin/env python3
"""Judges the read-back timing sessions of scripts/handoff_timing.tcl, their logs, and the level's own Liberty views."""

import argparse
import re
import sys
from pathlib import Path

# Warnings of the timer that mean a constraint names something that is not there
NOT_FOUND = re.compile(r"not found|no .* matche?s?|matches nothing|does nothing|unknown (port|pin|clock|cell|net)",
                       re.IGNORECASE)
WARNING = re.compile(r"^\s*(\[?)(warning|error)\b", re.IGNORECASE)
SLACK = re.compile(r"^slack (setup|hold) wns (\S+) tns (\S+) failing (\d+)$")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def verdict(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def judge_session(report, dump_path, log_path, label):
    log = Path(log_path).read_text(errors="replace").splitlines() if Path(log_path).is_file() else None
    if log is None:
        report.verdict(False, f"{label}: no log {log_path}")
        return
    inside = False
    in_constraints = []
    missing = []
    errors = []
    for line in log:
        if line.startswith("handoff timing: constraints begin"):
            inside = True
        elif line.startswith("handoff timing: constraints end"):
            inside = False
        elif WARNING.match(line) or line.startswith("Error"):
            if inside:
                in_constraints.append(line.strip())
            if NOT_FOUND.search(line):
                missing.append(line.strip())
            if line.lower().lstrip("[").startswith("error"):
                errors.append(line.strip())
    report.verdict(not errors, f"{label} session: " + (f"{len(errors)} errors, first {errors[0]}" if errors else "no error"))
    report.verdict(not in_constraints, f"{label} constraints read without warnings"
                   + (f": {len(in_constraints)}, first {in_constraints[0]}" if in_constraints else ""))
    report.verdict(not missing, f"{label} no object not found"
                   + (f": {len(missing)}, first {missing[0]}" if missing else ""))

    dump = Path(dump_path)
    if not dump.is_file():
        report.verdict(False, f"{label}: no dump {dump_path}, the session stopped early")
        return
    lines = dump.read_text().splitlines()
    if not lines or lines[-1] != "end":
        report.verdict(False, f"{label}: the dump has no end line")
        return
    slacks = {}
    models = []
    for line in lines:
        words = line.split()
        if words[0] == "parasitics":
            count = int(words[2])
            report.verdict(count == 0, f"{label} parasitics: {count} drivers with loads have none")
        elif words[0] == "queries":
            total, empty = int(words[1]), int(words[3])
            report.verdict(total > 0 and empty == 0, f"{label} object queries of the constraints: {total}, {empty} empty")
        elif words[0] == "empty":
            report.lines.append(f"  empty: {line[6:]}")
        elif words[0] == "model":
            models.append(words)
        elif words[0] == "slack":
            match = SLACK.match(line)
            if not match:
                report.verdict(False, f"{label}: can't read {line!r}")
                continue
            check, wns, tns, failing = match.groups()
            slacks[check] = float(wns)
            report.verdict(float(wns) >= 0, f"{label} {check}: WNS {float(wns):.1f} ps, TNS {float(tns):.1f} ps, "
                           f"{failing} failing endpoints")
        elif words[0] == "path" and float(words[2]) < 0:
            report.lines.append(f"  {words[1]} {float(words[2]):.1f} ps at {words[3]}")
    for check in ("setup", "hold"):
        if check not in slacks:
            report.verdict(False, f"{label}: no {check} slack in the dump")
    for words in models:
        _, path, library, cells = words
        report.verdict(cells == "1", f"{label} timing view {Path(path).name}: library {library}, "
                       f"{'one cell' if cells == '1' else 'no cell'} of the level")


# The level's own Liberty against the final DEF's pins
def liberty_pins(path):
    text = Path(path).read_text(errors="replace")
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^}]*)\}', text):
        numbers = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", body))
        if "bit_from" in numbers and "bit_to" in numbers:
            low, high = sorted((int(numbers["bit_from"]), int(numbers["bit_to"])))
            widths[name] = (low, high)
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    for bus, bus_type in re.findall(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        if bus_type not in widths:
            raise ValueError(f"{path}: bus {bus} has the unknown type {bus_type}")
        low, high = widths[bus_type]
        pins.update(f"{bus}[{bit}]" for bit in range(low, high + 1))
    pins = {pin for pin in pins if pin not in widths or f"{pin}[0]" not in pins}
    return text, pins


def def_signal_pins(path):
    pins = set()
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if "POWER" not in words and "GROUND" not in words:
                    pins.add(words[1])
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def judge_liberty(report, path, def_pins, estimate):
    label = Path(path).name
    try:
        text, pins = liberty_pins(path)
    except (OSError, ValueError) as error:
        report.verdict(False, f"{label} can't be read: {error}")
        return
    missing = def_pins - pins
    extra = pins - def_pins
    report.verdict(not missing and not extra, f"{label} pins: {len(pins & def_pins)} of the final DEF's {len(def_pins)}"
                   + (f", missing {sorted(missing)[:5]}" if missing else "") + (f", extra {sorted(extra)[:5]}" if extra else ""))
    if estimate:
        header = text[:text.find("library")]
        report.verdict("estimate" in header.lower(), f"{label} header says that its figures are estimates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=3, action="append", default=[], metavar=("LABEL", "DUMP", "LOG"))
    parser.add_argument("--liberty", nargs="*", default=[], help="the level's own Liberty views")
    parser.add_argument("--def", dest="def_file", help="the level's final DEF, for the Liberty views' pins")
    parser.add_argument("--estimates", action="store_true", help="the Liberty views rest on typical-only macros")
    parser.add_argument("--report", help="file for the report, beside the standard output")
    args = parser.parse_args()

    report = Report()
    if not args.session:
        report.verdict(False, "no session to judge")
    for label, dump, log in args.session:
        judge_session(report, dump, log, label)
    if args.liberty:
        try:
            pins = def_signal_pins(args.def_file)
        except (OSError, ValueError, TypeError) as error:
            report.verdict(False, f"final DEF can't be read: {error}")
        else:
            for path in args.liberty:
                judge_liberty(report, path, pins, args.estimates)

    checks = sum(line.startswith(("PASS", "FAIL")) for line in report.lines)
    report.lines.append(f"hand-off timing: {checks} checks, {report.failures} failed")
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
