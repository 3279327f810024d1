#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Reads the DEF at placement entry and after placement, the LEF views and the
level's settings file, and checks utilization, keep-outs and halos, pin
sides, macro orientation, scan chains, routing layers and, at the top, the
spacing of the engines. Prints one PASS or FAIL line for each check and exits
with 1 if any fails or anything can't be read.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

# The specification's targets for each level
TARGETS = {
    "hte_engine": {"utilization": 0.52, "max_layer": "M6", "chains": 4, "reserved_share": 1 / 3},
    "hte_top": {"utilization": 0.52, "max_layer": "M7", "chains": 16, "engine_spacing": 12.0},
}

EDGES = ("north", "south", "west", "east")


class Unreadable(Exception):
    pass


# Settings

def read_settings(path):
    """Source the settings file in tclsh and return its variables as lists."""
    script = f"""
        source {{{path}}}
        package require json::write
        set fields {{}}
        foreach name [lsort [info vars]] {{
            if {{[array exists $name] || $name in {{argv argv0 argc tcl_interactive auto_path env errorInfo errorCode
                tcl_library tcl_patchLevel tcl_version tcl_platform tcl_pkgPath}}}} continue
            set words {{}}
            foreach word [set $name] {{ lappend words [json::write string $word] }}
            lappend fields $name [json::write array {{*}}$words]
        }}
        puts [json::write object {{*}}$fields]
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def setting(settings, name, default=None):
    if name not in settings:
        if default is None:
            raise Unreadable(f"settings: no {name}")
        return default
    return settings[name]


def scalar(settings, name, default=None):
    value = setting(settings, name, None if default is None else [default])
    if len(value) != 1:
        raise Unreadable(f"settings: {name} is not one value")
    return value[0]


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = {}
        self.supplies = set()


def read_lefs(paths):
    layers = []
    sites = {}
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        macro = None
        pin = None
        layer = None
        site = None
        in_obs = False
        for raw in text.splitlines():
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()
            key = words[0]
            if macro is None and site is None and layer is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if layer is not None and macro is None:
                if key == "TYPE" and words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                if key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                if key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
                continue
            if macro is None:
                continue
            if key == "CLASS" and pin is None:
                macro.kind = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE" and pin is None:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "OBS":
                in_obs = True
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = ""
                macro.pin_boxes[pin] = []
            elif key == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1]
            elif key == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                macro.supplies.add(pin)
            elif key == "RECT" and pin is not None and not in_obs:
                numbers = [float(w) for w in words[1:5]]
                macro.pin_boxes[pin].append(numbers)
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
                    in_obs = False
            elif key == "END" and in_obs:
                in_obs = False
    if not layers:
        raise Unreadable("no routing layers in the LEF files")
    return layers, sites, macros


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_layers = {}
        self.special_wires = []


def plain(name):
    return name.replace("\\", "")


def statements(body):
    for part in body.split(";"):
        part = part.strip()
        if part:
            yield part


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = pathlib.Path(path).read_text(errors="replace")
    design = Design()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    design.units = float(match.group(1))
    scale = 1.0 / design.units
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(v) * scale for v in match.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((site, int(x) * scale, int(y) * scale, int(count_x), int(step_x) * scale))

    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: component line: {statement[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if placed:
            status, x, y, orient = placed.groups()
            design.components[plain(name)] = Component(plain(name), master, status, int(x) * scale, int(y) * scale, orient)
        else:
            design.components[plain(name)] = Component(plain(name), master, "UNPLACED", None, None, None)

    for statement in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: pin line: {statement[:80]}")
        name = plain(match.group(1))
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement)
        design.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) * scale if placed else None,
            "y": int(placed.group(3)) * scale if placed else None,
            "direction": direction.group(1) if direction else "",
            "supply": bool(special),
        }

    for statement in statements(section(text, "BLOCKAGES")):
        layer = re.search(r"LAYER\s+(\S+)", statement)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(v) * scale for v in rect.groups())
            design.blockages.append((layer.group(1) if layer else "PLACEMENT", box))

    for statement in statements(section(text, "SPECIALNETS")):
        match = re.match(r"-\s+(\S+)", statement)
        net = match.group(1)
        layers = design.special_layers.setdefault(net, set())
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)(?:\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\))?", statement):
            layer, width, x1, y1, x2, y2 = wire.groups()
            layers.add(layer)
            if x2 is None:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design.special_wires.append((net, layer, int(width) * scale, int(x1) * scale, int(y1) * scale, int(x2) * scale, int(y2) * scale))

    for statement in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        design.nets[plain(name)] = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    if not design.components:
        raise Unreadable(f"{path}: no components")
    return design


# Geometry

def box_of(component, macro):
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_box(design):
    if not design.rows:
        raise Unreadable("no rows")
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[4] for row in design.rows)
    return x0, y0, x1, design.row_top


def side_of(design, x, y):
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def pin_edge(component, macro):
    """Die side of a macro on which its signal pins lie, as placed."""
    sides = set()
    for pin, boxes in macro.pin_boxes.items():
        if pin in macro.supplies or macro.pins.get(pin) not in ("INPUT", "OUTPUT", "INOUT"):
            continue
        for box in boxes:
            x = (box[0] + box[2]) / 2
            left = x < macro.width / 2
            if component.orient in ("FN", "MY", "S", "R180"):
                left = not left
            sides.add("west" if left else "east")
    return sides


# Checks

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def result(self, ok, name, detail):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {self.level} {name}: {detail}")


def area_of(design, macros, names):
    total = 0.0
    for name in names:
        component = design.components[name]
        macro = macros.get(component.master)
        if macro is None:
            raise Unreadable(f"no LEF for {component.master}")
        total += macro.width * macro.height
    return total


def used_share(design, macros, blocks):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    excluded = 0.0
    counted = []
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None:
            raise Unreadable(f"no LEF for {component.master}")
        if component.master in blocks:
            excluded += macro.width * macro.height
        else:
            counted.append(name)
    used = area_of(design, macros, counted)
    return used / (core_area - excluded), core_area - excluded


def check_pins(report, design, settings, layers):
    groups = {edge: setting(settings, f"pins_{edge}", []) for edge in EDGES}
    vertical = setting(settings, "pin_layers_vertical")
    horizontal = setting(settings, "pin_layers_horizontal")
    wrong = []
    unassigned = []
    used_layers = {edge: set() for edge in EDGES}
    count = 0
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        count += 1
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        wanted = [edge for edge in EDGES if any(fnmatch(name, pattern) for pattern in groups[edge])]
        side = side_of(design, pin["x"], pin["y"])
        used_layers[side].add(pin["layer"])
        if not wanted:
            unassigned.append(name)
        elif side != wanted[0]:
            wrong.append(f"{name} on {side}, wanted {wanted[0]}")
        allowed = vertical if side in ("north", "south") else horizontal
        if pin["layer"] not in allowed:
            wrong.append(f"{name} on {pin['layer']}, wanted {' or '.join(allowed)}")
    report.result(not wrong and not unassigned, "pin sides",
                  f"{count} pins by name pattern" + "".join(f"; {item}" for item in (wrong + [f'{n} matches no edge' for n in unassigned])[:10]))
    for edge in ("north", "south"):
        if groups[edge]:
            report.result(len(used_layers[edge]) >= 2, f"pin layers {edge}",
                          f"{' '.join(sorted(l for l in used_layers[edge] if l))} (two vertical layers wanted)")


def fnmatch(name, pattern):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def check_layers(report, design, settings, layers, target):
    max_layer = scalar(settings, "max_layer")
    report.result(max_layer == target, "routing layers", f"signals up to {max_layer} (target {target})")
    top = layers.index(target)
    high = sorted({pin["layer"] for pin in design.pins.values() if pin["layer"] and pin["layer"] in layers
                   and layers.index(pin["layer"]) > top})
    report.result(not high, "pin layers", "all at or below " + target + ("" if not high else f"; above: {' '.join(high)}"))
    supply_top = scalar(settings, "max_supply_layer", max_layer)
    high = sorted({layer for wires in design.special_layers.values() for layer in wires
                   if layer in layers and layers.index(layer) > layers.index(supply_top)})
    report.result(not high, "supply layers", f"grid at or below {supply_top}" + ("" if not high else f"; above: {' '.join(high)}"))


def check_reservation(report, design, settings, share_target):
    layer = scalar(settings, "reserved_layer")
    bands = sorted(box for kind, box in design.blockages if kind == layer)
    core = core_box(design)
    height = core[3] - core[1]
    reserved = sum(min(box[3], core[3]) - max(box[1], core[1]) for box in bands)
    full_width = all(box[0] <= design.die[0] + 1e-6 and box[2] >= design.die[2] - 1e-6 for box in bands)
    report.result(reserved >= share_target * height - 1e-6 and full_width and bands, f"keep-out {layer} bands",
                  f"{len(bands)} bands, {reserved:.2f} of {height:.2f} um ({reserved / height * 100:.1f}%, "
                  f"target at least {share_target * 100:.1f}%), {'across' if full_width else 'not across'} the outline")
    crossing = []
    for net, wire_layer, width, x1, y1, x2, y2 in design.special_wires:
        if wire_layer != layer:
            continue
        low, high = min(y1, y2) - width / 2, max(y1, y2) + width / 2
        for box in bands:
            if low < box[3] - 1e-6 and high > box[1] + 1e-6:
                crossing.append(f"{net} at y {y1:.3f}")
                break
    report.result(not crossing, f"keep-out {layer} supply", "no supply wire in the bands" if not crossing
                  else f"{len(crossing)} supply wires in the bands, first {crossing[0]}")


def check_halos(report, design, macros, settings, blocks):
    halos = {}
    for master in setting(settings, "sram_masters", []):
        halos[master] = float(scalar(settings, "sram_halo"))
    for master in blocks:
        halos[master] = float(scalar(settings, "engine_halo"))
    fixed = [c for c in design.components.values() if c.master in halos]
    cells = [c for c in design.components.values() if c.master not in halos and c.x is not None
             and "CORE" in macros[c.master].kind and "WELLTAP" not in macros[c.master].kind]
    faults = []
    for component in fixed:
        keepout = grow(box_of(component, macros[component.master]), halos[component.master] - 1e-6)
        for cell in cells:
            if overlap(keepout, box_of(cell, macros[cell.master])):
                faults.append(f"{cell.name} in the halo of {component.name}")
                break
    report.result(not faults, "keep-out halos",
                  f"{len(fixed)} macros clear of cells within their halos" if not faults else "; ".join(faults[:5]))


def check_macros(report, design, macros, settings, blocks):
    engines = sorted((c for c in design.components.values() if c.master in blocks), key=lambda c: c.x)
    orient = scalar(settings, "engine_orientation")
    bad = [f"{c.name} {c.orient}" for c in engines if c.orient not in (orient, {"R0": "N"}.get(orient))]
    report.result(not bad and engines, "macro orientation engines",
                  f"{len(engines)} engines {orient}" + ("" if not bad else f"; wrong: {' '.join(bad)}"))
    channel = float(scalar(settings, "sram_channel"))
    srams = [c for c in design.components.values() if c.master in setting(settings, "sram_masters")]
    faults = []
    for sram in srams:
        macro = macros[sram.master]
        edges = pin_edge(sram, macro)
        if len(edges) != 1:
            faults.append(f"{sram.name} pins on {' and '.join(sorted(edges)) or 'no edge'}")
            continue
        edge = edges.pop()
        box = box_of(sram, macro)
        facing = None
        for other in srams:
            if other is sram:
                continue
            other_box = box_of(other, macros[other.master])
            other_edges = pin_edge(other, macros[other.master])
            if min(box[3], other_box[3]) <= max(box[1], other_box[1]):
                continue
            if edge == "west" and other_edges == {"east"} and 0 < box[0] - other_box[2] <= channel + 1e-6:
                facing = other
            if edge == "east" and other_edges == {"west"} and 0 < other_box[0] - box[2] <= channel + 1e-6:
                facing = other
        if facing is None:
            faults.append(f"{sram.name} ({sram.orient}) has no mirrored SRAM facing its pins across a channel of at most {channel} um")
    report.result(not faults and srams, "macro orientation SRAMs",
                  f"{len(srams)} SRAMs, pins facing a shared channel" if not faults else "; ".join(faults[:4]))
    gaps = []
    for left, right in zip(engines, engines[1:]):
        gaps.append(right.x - box_of(left, macros[left.master])[2])
    rows = {round(c.y, 3) for c in engines}
    return gaps, rows


def check_spacing(report, gaps, rows, limit):
    ok = gaps and max(gaps) <= limit + 1e-6 and min(gaps) >= 0 and len(rows) == 1
    report.result(ok, "engine spacing", f"gaps {' '.join(f'{g:.2f}' for g in gaps)} um in {len(rows)} row(s) (at most {limit} um)")


# Scan chains

class Tracer:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.loads = {}
        self.drives = {}
        for net, terminals in design.nets.items():
            for component, pin in terminals:
                if component == "PIN":
                    continue
                master = macros.get(design.components[component].master) if component in design.components else None
                direction = master.pins.get(pin, "") if master else ""
                if direction == "OUTPUT":
                    self.drives[(component, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def is_scan_flop(self, component):
        master = self.macros.get(self.design.components[component].master)
        return master is not None and "SI" in master.pins and "SE" in master.pins

    def is_buffer(self, component):
        master = self.macros.get(self.design.components[component].master)
        return master is not None and set(p for p, d in master.pins.items() if d in ("INPUT", "OUTPUT")) == {"A", "Y"}

    def follow(self, net, block_pins, scan_out):
        """From a net, the next chain element: a scan flop, a block's scan
        input or an output port, through any tree of buffers and inverters."""
        hits = []
        queue = [net]
        seen = set()
        while queue and len(seen) < 256:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for component, pin in self.loads.get(net, []):
                if pin == "SI" and self.is_scan_flop(component):
                    hits.append(("flop", component))
                elif (component, pin) in block_pins:
                    hits.append(("block", (component, pin)))
                elif self.is_buffer(component):
                    queue.append(self.drives.get((component, "Y")))
            hits += [("port", pin) for component, pin in self.design.nets.get(net, []) if component == "PIN"
                     and re.match(rf"{re.escape(scan_out)}\[\d+\]$", pin)]
        if len(hits) > 1:
            raise Unreadable(f"net {net} feeds {len(hits)} chain elements")
        return hits[0] if hits else None


def trace_chains(design, macros, count, scan_in, scan_out, blocks, block_chains):
    tracer = Tracer(design, macros)
    block_pins = {}
    for name, component in design.components.items():
        if component.master in blocks:
            for pin in macros[component.master].pins:
                match = re.match(rf"{re.escape(scan_in)}\[(\d+)\]$", pin)
                if match:
                    block_pins[(name, pin)] = int(match.group(1))
    chains = []
    for index in range(count):
        port = f"{scan_in}[{index}]"
        nets = [net for net, terms in design.nets.items() if ("PIN", port) in terms]
        if len(nets) != 1:
            raise Unreadable(f"scan input {port} is on {len(nets)} nets")
        net = nets[0]
        flops = []
        blocks_passed = []
        length = 0
        last = None
        while True:
            hit = tracer.follow(net, block_pins, scan_out)
            if hit is None:
                raise Unreadable(f"chain {index} breaks after {length} flops")
            kind, what = hit
            if kind == "port":
                ending = what
                break
            last = what if kind == "flop" else None
            if kind == "flop":
                flops.append(what)
                length += 1
                net = tracer.drives.get((what, "QN")) or tracer.drives.get((what, "Q"))
            else:
                instance, pin = what
                chain = block_pins[what]
                blocks_passed.append((instance, chain))
                length += block_chains[chain]
                net = tracer.drives.get((instance, f"{scan_out}[{chain}]"))
            if net is None:
                raise Unreadable(f"chain {index} ends open after {length} flops")
        chains.append({"flops": flops, "length": length, "end": ending, "blocks": blocks_passed, "last": last})
    return chains, tracer


def check_chains(report, design, macros, settings, target, blocks, block_chains):
    count = int(scalar(settings, "scan_chains"))
    report.result(count == target, "scan chain count", f"{count} chains set (target {target})")
    chains, tracer = trace_chains(design, macros, count, scalar(settings, "scan_in"), scalar(settings, "scan_out"),
                                  blocks, block_chains)
    lengths = [chain["length"] for chain in chains]
    wrong_end = [f"chain {i} ends at {chain['end']}" for i, chain in enumerate(chains)
                 if chain["end"] != f"{scalar(settings, 'scan_out')}[{i}]"]
    report.result(not wrong_end, "scan chain ends", f"{count} chains from scan_in[i] to scan_out[i]" if not wrong_end else "; ".join(wrong_end[:4]))
    spread = max(lengths) - min(lengths)
    allowed = max(2, round(0.02 * sum(lengths) / len(lengths)))
    report.result(spread <= allowed, "scan chain lengths",
                  f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all (spread at most {allowed})")
    on_chain = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = [name for name in design.components if tracer.is_scan_flop(name)]
    missing = sorted(set(scan_flops) - set(on_chain))
    twice = len(on_chain) - len(set(on_chain))
    report.result(not missing and not twice, "scan flops stitched",
                  f"{len(set(on_chain))} of {len(scan_flops)} scan flops on the chains"
                  + (f"; missing {missing[0]}" if missing else "") + (f"; {twice} twice" if twice else ""))
    exclude = setting(settings, "scan_exclude", [])
    excluded_on = [flop for flop in on_chain if any(fnmatch(flop, p) for p in exclude)]
    report.result(not excluded_on, "scan exclusions",
                  f"no flop of {' '.join(exclude) or 'the exclusion list'} on a chain" if not excluded_on else f"on a chain: {excluded_on[0]}")
    guard = setting(settings, "scan_no_chain_end", [])
    bad_end = [chain["last"] for chain in chains if chain["last"] and any(fnmatch(chain["last"], p) for p in guard)]
    report.result(not bad_end, "scan chain last flops", "no chain ends on a synchronizer's first stage"
                  if not bad_end else f"ends on {bad_end[0]}")
    if blocks:
        per_engine = int(scalar(settings, "engine_chains"))
        instance = scalar(settings, "engine_instance")
        wrong = []
        for index, chain in enumerate(chains):
            wanted = (instance % (index // per_engine), index % per_engine)
            if chain["blocks"] != [wanted]:
                wrong.append(f"chain {index} passes {chain['blocks'] or 'no engine'}")
        report.result(not wrong, "scan chains through engines",
                      f"chain i passes engine i/{per_engine}, its chain i%{per_engine}" if not wrong else "; ".join(wrong[:3]))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--entry-def", help="DEF at placement entry (the floorplan); default beside the placed one")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block-def", action="append", default=[], help="NAME=DEF of a hardened block, for its chains")
    args = parser.parse_args()
    target = TARGETS[args.level]
    report = Report(args.level)
    try:
        settings = read_settings(args.settings)
        layers, sites, macros = read_lefs(args.lef)
        placed = read_def(args.def_file)
        entry_path = args.entry_def or str(pathlib.Path(args.def_file).with_name("floorplan.def"))
        entry = read_def(entry_path)
        for design in (placed, entry):
            if not design.rows:
                raise Unreadable("a DEF without rows")
            heights = {sites[row[0]][1] for row in design.rows if row[0] in sites}
            if len(heights) != 1:
                raise Unreadable("rows of unknown or mixed sites")
            design.row_top = max(row[2] for row in design.rows) + heights.pop()
        blocks = {}
        block_chains = {}
        for item in args.block_def:
            name, path = item.split("=", 1)
            block_design = read_def(path)
            block_settings = read_settings(str(pathlib.Path(args.settings).parent.parent / name / "setup.tcl"))
            chains, _ = trace_chains(block_design, macros, int(scalar(block_settings, "scan_chains")),
                                     scalar(block_settings, "scan_in"), scalar(block_settings, "scan_out"), {}, {})
            blocks[name] = block_design
            block_chains = {index: chain["length"] for index, chain in enumerate(chains)}
        utilization = float(scalar(settings, "utilization"))
        report.result(utilization <= target["utilization"], "utilization setting",
                      f"{utilization} (target at most {target['utilization']})")
        share, area = used_share(entry, macros, blocks)
        report.result(share <= target["utilization"] + 1e-9, "utilization at placement entry",
                      f"{share * 100:.2f}% of {area:.0f} um2 (target at most {target['utilization'] * 100:.0f}%)")
        share, area = used_share(placed, macros, blocks)
        print(f"INFO {args.level} utilization after placement: {share * 100:.2f}% of {area:.0f} um2")
        check_pins(report, placed, settings, layers)
        check_layers(report, placed, settings, layers, target["max_layer"])
        if "reserved_share" in target:
            check_reservation(report, placed, settings, target["reserved_share"])
        if blocks or setting(settings, "sram_masters", []):
            check_halos(report, placed, macros, settings, blocks)
            gaps, rows = check_macros(report, placed, macros, settings, blocks)
            check_spacing(report, gaps, rows, target["engine_spacing"])
        check_chains(report, placed, macros, settings, target["chains"], blocks, block_chains)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        report.result(False, "input", f"can't be read: {error}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
