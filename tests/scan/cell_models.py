#!/usr/bin/env python3
"""Writes the kit's cell models for every threshold flavour into one file."""

import argparse
import os
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--models", default=None,
                        help="folder of the kit's behavioural cell models "
                             "(default: $FLOW_HOME/platforms/asap7/verilog/stdcell)")
    args = parser.parse_args()

    folder = args.models
    if folder is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            sys.exit("FAIL FLOW_HOME is not set and no --models folder was given")
        folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(pathlib.Path(folder).glob("asap7sc7p5t_*_RVT_*.v"))
    groups = {re.sub(r"_RVT_.*", "", path.name) for path in sources}
    if len(sources) != 5 or len(groups) != 5:
        sys.exit(f"FAIL expected the kit's five RVT model files in {folder}, found {len(sources)}")

    # The kit ships models of the R flavour only. The other flavours have the
    # same function, so their modules are copies under the other suffix.
    text = [path.read_text() for path in sources]
    cells = set()
    with open(args.out, "w") as out:
        for flavour in FLAVOURS:
            for source in text:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source)
                cells.update(re.findall(r"^module\s+(\w+)", renamed, re.M))
                out.write(renamed)
                out.write("\n")
    print(f"cell models: {len(cells)} modules from {len(sources)} files in {args.out}")


if __name__ == "__main__":
    main()
