#!/usr/bin/env python3
"""Copy a flat netlist for eqcheck with some output ports taken off.

The port leaves the module's port list and its declaration becomes a wire,
so the cells that drove it stay connected and nothing else changes.
"""
import argparse
import pathlib
import re
import sys


def remove_port(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"port {port} not in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    text = args.netlist.read_text()
    for port in args.remove_port:
        text = remove_port(text, port)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
