#!/usr/bin/env python3
"""Cells of a routed level by kind, with repeaters by bus and hold buffers by endpoint."""

import argparse
import re
import sys
from collections import Counter, defaultdict


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL count_cells: {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path} can't be read: {error.strerror}")


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# LEF: pin directions of every cell and macro

def read_lef(paths):
    directions = {}
    sequential = set()
    for path in paths:
        macro = pin = None
        with open_input(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    for macro, pins in directions.items():
        if "CLK" in pins and ("QN" in pins or "Q" in pins):
            sequential.add(macro)
    return directions, sequential


# DEF: the placed components

def read_def(path):
    components = {}
    section = None
    statement = ""
    start = 0
    sections = {"VIAS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
                "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
    headers = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
               "GCELLGRID", "TECHNOLOGY", "HISTORY"}
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                if not statement:
                    start = number
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", statement)
                if not match:
                    raise Unreadable(f"{path}:{start}: component not parsed: {statement.strip()[:80]}")
                components[plain_name(match.group(1))] = match.group(2)
                statement = ""
            elif section:
                if words[:2] == ["END", section]:
                    section = None
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] in sections:
                section = words[0]
            elif words[0] in headers or words == ["END", "DESIGN"]:
                continue
            else:
                raise Unreadable(f"{path}:{number}: line not parsed: {line.strip()[:80]}")
    if section:
        raise Unreadable(f"{path}: section {section} has no end")
    if not components:
        raise Unreadable(f"{path}: no components")
    return components


# Verilog netlist: instances and their nets, ports

def read_netlist(path, directions):
    instances = {}
    ports = {}
    statement = ""
    start = 0
    module = None
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text == "endmodule":
                if statement:
                    raise Unreadable(f"{path}:{start}: statement without an end: {statement[:80]}")
                module = module or ""
                continue
            if not statement:
                start = number
            statement += " " + text
            if not text.endswith(";"):
                continue
            body = statement.strip()
            statement = ""
            match = re.match(r"module\s+(\w+)\s*\(", body)
            if match:
                if module is not None:
                    raise Unreadable(f"{path}:{start}: a second module")
                module = match.group(1)
                continue
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;$", body)
            if match:
                name = plain_name(match.group(5))
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
                continue
            if re.match(r"wire\s+(\[\d+:\d+\]\s*)?\S+\s*;$", body):
                continue
            if re.match(r"assign\s+\S+(\s*\[\d+\])?\s*=\s*\S+(\s*\[\d+\])?\s*;$", body):
                continue
            match = re.match(r"(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*)\)\s*;$", body)
            if not match:
                raise Unreadable(f"{path}:{start}: statement not parsed: {body[:80]}")
            master, name, pins = match.group(1), plain_name(match.group(2)), match.group(3)
            if master not in directions:
                raise Unreadable(f"{path}:{start}: cell {master} is in no LEF")
            connections = []
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                nets = nets.strip()
                if nets.startswith("{"):
                    bits = [plain_name(net) for net in nets[1:-1].split(",")]
                else:
                    bits = [plain_name(nets)] if nets else []
                direction = directions[master].get(pin)
                if direction is None:
                    raise Unreadable(f"{path}:{start}: pin {pin} of {master} is in no LEF")
                for index, net in enumerate(bits):
                    bit = f"{pin}[{len(bits) - 1 - index}]" if nets.startswith("{") else pin
                    connections.append((bit, net, direction))
            instances[name] = (master, connections)
    if module is None or statement:
        raise Unreadable(f"{path}: no complete module")
    return instances, ports


# Kinds by the name that the flow gives an inserted cell

INSERTED = [
    (r"port_buffer_\d+$", "port buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"rebuffer\d+$", "repeaters (rebuffer)"),
    (r"max_length\d+$", "repeaters (max_length)"),
    (r"load_slew\d+$", "repeaters (load_slew)"),
    (r"wire\d+$", "repeaters (wire)"),
    (r"(clkbuf|clkload)_\S+$", "clock tree"),
    (r"scan_clock_buffer$", "clock tree"),
    (r"\S+_clock_buffer$", "clock tree"),
    (r"\S+_clock_tap$", "clock tree"),
    (r"(engine_)?reset_(head|local|repeater_\d+)$", "repeaters (reset chain)"),
    (r"(scan_enable|bypass)_\S+$", "repeaters (test enables)"),
    (r"FILLER_\S+$", "fill and decap"),
    (r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\S+$", "taps and end caps"),
    (r"remap\d+$", "design logic"),
]
BUFFERING = ("port buffers", "hold buffers", "repeaters (rebuffer)", "repeaters (max_length)",
             "repeaters (load_slew)", "repeaters (wire)", "repeaters (reset chain)", "repeaters (test enables)")


def kind_of(name, master, design_names, sequential, macros):
    for pattern, kind in INSERTED:
        if re.match(pattern, name):
            return kind
    # tie cells that layout split off for each load take the load's name
    copied = re.match(r"(.+)_\d+$", name)
    if name in design_names or (copied and copied.group(1) in design_names):
        if master in macros:
            return "macros"
        if master in sequential:
            return "design registers"
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith("TIE"):
            return "tie cells"
        return "design logic"
    return None


# Groups of the named objects at the ends of a buffered net

def endpoint_group(name, pin, master, sequential, macros):
    if name is None:
        return f"port {pin}"
    if master in macros:
        return f"{master} pin {pin}"
    if master not in sequential:
        return f"logic pin {pin}"
    parts = name.split(".")
    unit = parts[0] if len(parts) > 1 else "(top)"
    if re.match(r"u_channel\d$", unit) and len(parts) > 2 and parts[1] in ("u_read", "u_write"):
        unit += "." + parts[1]
    return f"{unit} register pin {pin}"


BUSES = [
    ("scan enable", r"port scan_en\b|pin SE\b"),
    ("reset", r"u_clocks register pin (QN|RESETN)|pin rst_(async_)?n\b|port rst_"),
    ("configuration", r"u_regs register|pin cfg_|port cfg_"),
    ("broadcast", r"pin bc_(in|out)_"),
    ("crossbar links", r"pin (xreq|xres|ack)_(in|out)_|u_crossbar register"),
    ("query and result streams", r"port (qry|res)\d|pin (qry|res)_"),
    ("AXI", r"port axi|u_channel\d\.u_(read|write) register"),
    ("engine to channel", r"pin (rd|resp|wr|wack)_|pin mem_phase"),
    ("FIFO SRAM inputs", r"fakeram|u_channel\d register"),
    ("clocks", r"u_clocks|\(top\) register"),
    ("scan chains", r"pin SI\b|port scan_(in|out)"),
]


def bus_of(ends):
    """The bus of a tree of repeaters, from the named ends of its net."""
    text = " | ".join(ends)
    for bus, pattern in BUSES:
        if re.search(pattern, text):
            return bus
    return None


def hold_group(ends, axi_inputs):
    text = " | ".join(end[2] for end in ends)
    if "fakeram" in text:
        return "SRAM inputs"
    if any(end[:2] in axi_inputs for end in ends):
        return "AXI input registers"
    if "hte_engine pin" in text:
        return "engine inputs"
    if re.search(r"u_crossbar register pin D\b", text):
        return "crossbar registers"
    if re.search(r"u_regs register pin D\b", text):
        return "register port registers"
    if re.search(r"pin SI\b", text):
        return "scan inputs"
    if re.search(r"register pin D\b", text):
        return "other registers"
    if re.search(r"(^| )port ", text):
        return "output ports"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist, which names the design cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    try:
        directions, sequential = read_lef(args.lef)
        macros = {master for master in directions if not re.search(r"_ASAP7_75t_[RLS]L?$", master)}
        components = read_def(args.def_path)
        instances, ports = read_netlist(args.netlist, directions)
        design_names = set()
        with open_input(args.synth) as synth:
            for line in synth:
                match = re.match(r"\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\(", line)
                if match and match.group(1) != "module":
                    design_names.add(plain_name(match.group(2)))
        if not design_names:
            raise Unreadable(f"{args.synth}: no instances")
    except Unreadable as error:
        fail(str(error))

    # every component of the DEF has a kind; all but fill and taps are in the netlist
    kinds = {}
    for name, master in components.items():
        kind = kind_of(name, master, design_names, sequential, macros)
        if kind is None:
            fail(f"component {name} ({master}) is of no known kind")
        kinds[name] = kind
        if kind not in ("fill and decap", "taps and end caps") and name not in instances:
            fail(f"component {name} is not in the netlist")
    for name in instances:
        if name not in components:
            fail(f"instance {name} is not in the DEF")

    # nets: driver and loads
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net, direction in connections:
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[port].append((None, port))

    def end_text(name, pin):
        master = instances[name][0] if name else None
        return endpoint_group(name, pin, master, sequential, macros)

    def output_net(name):
        return next(net for pin, net, direction in instances[name][1] if direction == "output")

    def input_net(name):
        return next(net for pin, net, direction in instances[name][1] if direction == "input")

    # the tree of buffers that each inserted buffer belongs to
    def root_of(name):
        seen = set()
        while kinds.get(name) in BUFFERING and name not in seen:
            seen.add(name)
            net = input_net(name)
            if net not in drivers:
                fail(f"net {net} before {name} has no driver")
            driver, pin = drivers[net]
            if driver is None:
                return net, None, pin
            name = driver
            if kinds.get(name) not in BUFFERING:
                return net, name, pin
        fail(f"buffer loop at {name}")

    def sinks_of(net):
        found = []
        stack = [net]
        while stack:
            for name, pin in loads.get(stack.pop(), ()):
                if name is not None and kinds.get(name) in BUFFERING:
                    stack.append(output_net(name))
                else:
                    found.append((name, pin))
        return found

    # inputs of AXI registers that an AXI port reaches through the buffers alone
    # or through one gate
    axi_inputs = set()
    for port, direction in ports.items():
        if direction != "input" or not port.startswith("axi"):
            continue
        for name, pin in sinks_of(port):
            if name is None:
                continue
            if instances[name][0] in sequential:
                axi_inputs.add((name, pin))
            else:
                for second, second_pin in sinks_of(output_net(name)):
                    if second is not None and instances[second][0] in sequential:
                        axi_inputs.add((second, second_pin))

    # ends of a net, and where these are all logic, the ends of the logic next
    # to it, a level at a time
    def ends_beyond(ends, depth, forward):
        for _ in range(depth):
            named = [end for end in ends if not end[2].startswith("logic")]
            if named and len(named) == len(ends):
                break
            step = []
            for name, pin, text in ends:
                if not text.startswith("logic"):
                    step.append((name, pin, text))
                    continue
                if forward:
                    for sink, sink_pin in sinks_of(output_net(name)):
                        step.append((sink, sink_pin, end_text(sink, sink_pin)))
                    continue
                for _, net, direction in instances[name][1]:
                    if direction == "input" and net in drivers:
                        driver, driver_pin = drivers[net]
                        if driver is not None and kinds.get(driver) in BUFFERING:
                            _, driver, driver_pin = root_of(driver)
                        step.append((driver, driver_pin, end_text(driver, driver_pin)))
            ends = list({end[:2]: end for end in step}.values())
        return ends

    roots = {}
    tree_ends = {}
    for name, kind in kinds.items():
        if kind not in BUFFERING:
            continue
        root_net, root, root_pin = root_of(name)
        if root_net not in tree_ends:
            sinks = [(sink, pin, end_text(sink, pin)) for sink, pin in sinks_of(root_net)]
            source = [(root, root_pin, end_text(root, root_pin))]
            ends = [end[2] for end in source + sinks]
            if bus_of(ends) is None:
                ends = [end[2] for end in ends_beyond(sinks, 3, True) + ends_beyond(source, 3, False)]
            tree_ends[root_net] = ends
        roots[name] = root_net

    # hold buffers by the endpoints of their own chain
    hold = Counter()
    hold_ends = defaultdict(set)
    for name, kind in kinds.items():
        if kind != "hold buffers":
            continue
        sinks = [(sink, pin, end_text(sink, pin)) for sink, pin in sinks_of(output_net(name))]
        group = hold_group(sinks, axi_inputs)
        if group is None:
            sinks = ends_beyond(sinks, 4, True)
            group = hold_group(sinks, axi_inputs) or "others"
        hold[group] += 1
        hold_ends[group].update(end[:2] for end in sinks)

    repeaters = defaultdict(Counter)
    for name, kind in kinds.items():
        if kind.startswith("repeaters") or kind == "port buffers":
            repeaters[kind][bus_of(tree_ends[roots[name]]) or "other"] += 1

    # table
    totals = Counter(kinds.values())
    placed = sum(count for kind, count in totals.items() if kind not in ("fill and decap", "taps and end caps"))
    rows = []
    order = ["design registers", "design logic", "clock gates", "tie cells", "macros", "port buffers",
             "repeaters (rebuffer)", "repeaters (max_length)", "repeaters (load_slew)", "repeaters (wire)", "repeaters (reset chain)",
             "repeaters (test enables)", "hold buffers",
             "clock tree", "taps and end caps", "fill and decap"]
    for kind in order:
        if kind not in totals:
            continue
        groups = repeaters.get(kind) or (hold if kind == "hold buffers" else None)
        rows.append((kind, "all" if groups else "", totals[kind], ""))
        for group, count in (groups or Counter()).most_common():
            ends = f"{len(hold_ends[group]):,d}" if kind == "hold buffers" else ""
            rows.append((kind, group, count, ends))
    rows.append(("cells placed, taps and fill aside", "", placed, ""))
    rows.append(("components", "", len(components), ""))
    widths = [max(len(row[0]) for row in rows), max(max(len(row[1]) for row in rows), 5), 8, 9]
    rule = "  ".join("=" * width for width in widths)
    print(f"Cells of {args.run} by kind" if args.run else "Cells by kind")
    print()
    print(rule)
    print(f"{'Kind':{widths[0]}}  {'Group':{widths[1]}}  {'Cells':>{widths[2]}}  {'Endpoints':>{widths[3]}}")
    print(rule)
    for kind, group, count, ends in rows:
        print(f"{kind:{widths[0]}}  {group:{widths[1]}}  {count:{widths[2]},d}  {ends:>{widths[3]}}".rstrip())
    print(rule)


if __name__ == "__main__":
    main()
