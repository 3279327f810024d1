#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace them, or break one in a copy.

trace  follows every chain from scan_in[i] through the SI pins of the scan
       flops, and through a hardened block's own chains, to scan_out[i]. It
       prints each chain's length and writes the simulator's plusargs.
break  writes a copy of a Verilog netlist in which one flop of a chain takes
       its SI from two flops further back, so the chain is two flops short.
"""

import argparse
import re
import sys
from dataclasses import dataclass, field

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|CKBUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERT_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
MAX_BUFFER_DEPTH = 32


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)   # pin bit -> net
    span: tuple = (0, 0)                        # statement in the source text
    texts: dict = field(default_factory=dict)  # scalar pin -> connection text


@dataclass
class Netlist:
    top: str
    instances: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)   # port bit -> net
    text: str = ""
    aliases: list = field(default_factory=list)  # pairs of nets joined by assign
    scanchains: dict = None                      # DEF SCANCHAINS: chain -> flop count


@dataclass
class Chain:
    index: int
    flops: list
    blocks: list          # (instance, block chain, length)
    inverted: bool
    end: str

    @property
    def length(self):
        return len(self.flops) + sum(length for _, _, length in self.blocks)


# Verilog

TOKEN = re.compile(
    r"\s*(?:(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<punct>[()\[\]{},;.:=#]))"
)


def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"line {line}: cannot read {rest[:40]!r}")
            break
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start(kind), match.end()))
        position = match.end()
        if position >= length:
            break
    return tokens


class VerilogReader:
    """Reads a flat structural netlist of one or more modules."""

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(strip_comments(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"line {line}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def line(self):
        return self.text.count("\n", 0, self.peek()[2]) + 1

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value, _, _ = self.take()
            if value != "module":
                raise NetlistError(f"line {self.line()}: expected a module, found {value!r}")
            module = self.module()
            found[module.top] = module
        return found

    def module(self):
        netlist = Netlist(self.take()[1], text=self.text)
        widths = {}
        self.skip_group("(")
        self.take(";")
        while True:
            kind, value, start, _ = self.take()
            if value == "endmodule":
                return netlist
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value, widths, netlist)
            elif value == "assign":
                left = self.reference(widths)
                self.take("=")
                right = self.reference(widths)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {self.line()}: assign of unequal widths")
                netlist.aliases += list(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(value, start, widths, netlist)
            else:
                raise NetlistError(f"line {self.line()}: cannot read {value!r}")

    def skip_group(self, opening):
        closing = {"(": ")", "{": "}", "[": "]"}[opening]
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, kind, widths, netlist):
        bits = self.range()
        while True:
            name = self.take()[1]
            widths[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in expand(name, bits):
                    netlist.ports[bit] = bit
            if self.take()[1] == ";":
                return

    def reference(self, widths):
        """Bits of one connection, most significant first."""
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(widths)
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "number":
            return [f"const:{value}"]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            return expand(value, (high, low))
        return expand(value, widths.get(value))

    def instance(self, master, start, widths, netlist):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(")
        name = self.take()[1]
        cell = Instance(name, master)
        self.take("(")
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise NetlistError(f"line {self.line()}: {name} has a connection by position")
            pin = self.take()[1]
            self.take("(")
            first = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.reference(widths)
            last = self.peek()[2]
            self.take(")")
            if len(bits) == 1:
                cell.pins[pin] = bits[0]
                cell.texts[pin] = self.text[first:last].strip()
            else:
                for offset, net in enumerate(bits):
                    cell.pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[3]
        cell.span = (start, end)
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        netlist.instances[name] = cell


def expand(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def resolve_aliases(netlist):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        root_left, root_right = find(left), find(right)
        if root_left != root_right:
            parent[root_left] = root_right
    if parent:
        for cell in netlist.instances.values():
            cell.pins = {pin: find(net) for pin, net in cell.pins.items()}
        netlist.ports = {port: find(net) for port, net in netlist.ports.items()}


def read_verilog(path, top=None):
    with open(path) as handle:
        text = handle.read()
    modules = VerilogReader(text).modules()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        instantiated = {cell.master for module in modules.values() for cell in module.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top among {sorted(modules)}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    netlist = modules[top]
    for cell in netlist.instances.values():
        if cell.master in modules:
            raise NetlistError(f"{path} is hierarchical ({cell.name} is a {cell.master}), give a flat netlist")
    resolve_aliases(netlist)
    return netlist


# DEF

def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    """Components, nets and scan chains of a DEF, as a Netlist."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if design is None:
        raise NetlistError(f"{path} has no DESIGN line")
    netlist = Netlist(design.group(1))
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|NETS|SCANCHAINS)\s+(\d+)\s*;(.*?)^END\s+\1", text, re.M | re.S):
        sections[match.group(1)] = (int(match.group(2)), match.group(3))
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise NetlistError(f"{path} has no {needed} section")

    count, body = sections["COMPONENTS"]
    statements = [part.strip() for part in body.split(";") if part.strip()]
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: cannot read component {statement[:60]!r}")
        name = def_name(words[1])
        netlist.instances[name] = Instance(name, words[2])
    if len(statements) != count:
        raise NetlistError(f"{path}: COMPONENTS says {count}, found {len(statements)}")

    count, body = sections["NETS"]
    statements = [part.strip() for part in re.split(r";\s*$", body, flags=re.M) if part.strip()]
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if head is None:
            raise NetlistError(f"{path}: cannot read net {statement[:60]!r}")
        net = def_name(head.group(1))
        connections = statement[head.end():].split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            inst, pin = def_name(inst), def_name(pin)
            if inst == "PIN":
                netlist.ports[pin] = net
            elif inst in netlist.instances:
                netlist.instances[inst].pins[pin] = net
            else:
                raise NetlistError(f"{path}: net {net} names an unknown component {inst}")
    if len(statements) != count:
        raise NetlistError(f"{path}: NETS says {count}, found {len(statements)}")

    if "SCANCHAINS" in sections:
        count, body = sections["SCANCHAINS"]
        netlist.scanchains = {}
        for statement in re.split(r";\s*$", body, flags=re.M):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if head is None:
                if statement.strip():
                    raise NetlistError(f"{path}: cannot read scan chain {statement.strip()[:60]!r}")
                continue
            members = 0
            for option in statement[head.end():].split("+"):
                words = re.sub(r"\([^)]*\)", " ", option).split()
                if words and words[0] in ("FLOATING", "ORDERED"):
                    members += len(words) - 1
            netlist.scanchains[head.group(1)] = members
        if len(netlist.scanchains) != count:
            raise NetlistError(f"{path}: SCANCHAINS says {count}, found {len(netlist.scanchains)}")
    return netlist


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


# tracing

def trace(netlist, blocks, strict=True):
    """Chains of a netlist, in order of scan_in. blocks maps a block's
    master to its own chains."""
    loads = {}
    for cell in netlist.instances.values():
        for pin, net in cell.pins.items():
            loads.setdefault(net, []).append((cell, pin))
    port_of_net = {}
    inputs = {}
    for port, net in netlist.ports.items():
        match = PORT_BIT.match(port)
        if match:
            if match.group(1) == "scan_in":
                inputs[int(match.group(2))] = net
            else:
                port_of_net.setdefault(net, []).append(int(match.group(2)))
    if not inputs:
        raise NetlistError(f"{netlist.top} has no scan_in port")

    def next_steps(net, inverted, depth=0):
        steps = []
        for chain in port_of_net.get(net, []):
            steps.append(("out", chain, inverted))
        for cell, pin in loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(cell.master):
                steps.append(("flop", cell, inverted))
            elif pin == "A" and (PASS_CELL.match(cell.master) or INVERT_CELL.match(cell.master)):
                output = cell.pins.get("Y")
                if output is None or depth >= MAX_BUFFER_DEPTH:
                    continue
                steps += next_steps(output, inverted ^ bool(INVERT_CELL.match(cell.master)), depth + 1)
            else:
                match = PORT_BIT.match(pin)
                if match and match.group(1) == "scan_in" and not KIT_CELL.match(cell.master):
                    steps.append(("block", (cell, int(match.group(2))), inverted))
        return steps

    chains = []
    seen = set()
    problems = []
    for index in sorted(inputs):
        net = inputs[index]
        inverted = False
        flops, block_parts = [], []
        end = None
        while end is None:
            steps = next_steps(net, inverted)
            if len(steps) != 1:
                where = f"after {len(flops)} flops" if flops else "at its input"
                what = "ends nowhere" if not steps else f"forks into {len(steps)} paths"
                problems.append(f"chain {index} {what} {where} (net {net})")
                end = "broken"
                break
            kind, item, inverted = steps[0]
            if kind == "out":
                end = f"scan_out[{item}]"
                if item != index:
                    problems.append(f"chain {index} ends at scan_out[{item}]")
            elif kind == "flop":
                if item.name in seen:
                    problems.append(f"chain {index} runs into {item.name} a second time")
                    end = "loop"
                    break
                seen.add(item.name)
                flops.append(item.name)
                # the scan flops have only an inverted output
                inverted = not inverted
                net = item.pins.get("QN")
                if net is None:
                    problems.append(f"chain {index} stops at {item.name}, whose QN is open")
                    end = "broken"
            else:
                cell, block_chain = item
                own = blocks.get(cell.master)
                if own is None:
                    raise NetlistError(f"chain {index} enters {cell.name}, a {cell.master} with no netlist given")
                if block_chain not in own:
                    raise NetlistError(f"{cell.master} has no chain {block_chain}")
                part = own[block_chain]
                block_parts.append((cell.name, block_chain, part.length))
                inverted ^= part.inverted
                net = cell.pins.get(f"scan_out[{block_chain}]")
                if net is None:
                    problems.append(f"chain {index} stops in {cell.name}, whose scan_out[{block_chain}] is open")
                    end = "broken"
        chains.append(Chain(index, flops, block_parts, inverted, end))

    unchained = [cell.name for cell in netlist.instances.values()
                 if SCAN_FLOP.match(cell.master) and cell.name not in seen]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if strict and problems:
        raise NetlistError("; ".join(problems))
    return chains, problems


def block_chains(specs):
    blocks = {}
    for spec in specs:
        master, _, path = spec.partition("=")
        if not path:
            raise NetlistError(f"--block wants NAME=NETLIST, not {spec}")
        netlist = read_netlist(path)
        if netlist.top != master:
            raise NetlistError(f"{path} holds {netlist.top}, not {master}")
        chains, _ = trace(netlist, {})
        blocks[master] = {chain.index: chain for chain in chains}
    return blocks


def describe(chain):
    parts = [f"{len(chain.flops)} flops"]
    for instance, block_chain, length in chain.blocks:
        parts.append(f"{instance} chain {block_chain} of {length}")
    output = "inverted" if chain.inverted else "true"
    return f"chain {chain.index:2d}: length {chain.length:5d} ({', '.join(parts)}), output {output}"


def command_trace(args):
    blocks = block_chains(args.block)
    netlist = read_netlist(args.netlist)
    chains, _ = trace(netlist, blocks)
    for chain in chains:
        print(describe(chain))
    print(f"{len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops of {netlist.top}, "
          f"longest {max(chain.length for chain in chains)}")

    # The DEF must hold the same chains as the netlist that is simulated.
    if args.def_file:
        layout = read_def(args.def_file)
        if layout.top != netlist.top:
            raise NetlistError(f"{args.def_file} holds {layout.top}, not {netlist.top}")
        layout_chains, _ = trace(layout, blocks)
        for chain, other in zip(chains, layout_chains):
            if chain.flops != other.flops or chain.blocks != other.blocks:
                raise NetlistError(f"chain {chain.index} differs between {args.netlist} and {args.def_file}")
        if len(chains) != len(layout_chains):
            raise NetlistError(f"{args.def_file} has {len(layout_chains)} chains, the netlist {len(chains)}")
        print(f"{args.def_file}: the same chains")
        if layout.scanchains is not None:
            lengths = sorted(layout.scanchains.values())
            flops = sorted(len(chain.flops) for chain in chains)
            if lengths != flops:
                raise NetlistError(f"SCANCHAINS of {args.def_file} list {lengths} flops, traced {flops}")
            print(f"{args.def_file}: SCANCHAINS agree")

    if args.plusargs:
        words = [f"+chains={len(chains)}"]
        for chain in chains:
            words += [f"+length{chain.index}={chain.length}", f"+invert{chain.index}={int(chain.inverted)}"]
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(words) + "\n")


def command_break(args):
    if args.netlist.endswith(".def"):
        raise NetlistError("break works on a Verilog netlist")
    netlist = read_verilog(args.netlist)
    chains, _ = trace(netlist, block_chains(args.block))
    if args.chain >= len(chains):
        raise NetlistError(f"there is no chain {args.chain}")
    flops = chains[args.chain].flops
    if len(flops) < 4:
        raise NetlistError(f"chain {args.chain} has too few flops of {netlist.top} to break")
    position = len(flops) // 2
    victim = netlist.instances[flops[position]]
    source = netlist.instances[flops[position - 2]]
    start, end = victim.span
    statement = netlist.text[start:end]
    replaced, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda _: f".SI({source.texts['SI']})", statement)
    if count != 1:
        raise NetlistError(f"cannot find the SI connection of {victim.name}")
    with open(args.out, "w") as handle:
        handle.write(netlist.text[:start] + replaced + netlist.text[end:])
    print(f"chain {args.chain}: {victim.name} now takes SI from ahead of {source.name}, "
          f"so {flops[position - 2]} and {flops[position - 1]} drop out")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains")
    tracing.add_argument("--netlist", required=True, help="Verilog netlist or DEF")
    tracing.add_argument("--def", dest="def_file", help="DEF that must hold the same chains")
    tracing.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                         help="netlist of a hardened block that the chains pass through")
    tracing.add_argument("--plusargs", help="file for the simulator's plusargs")
    breaking = commands.add_parser("break", help="write a copy with one chain broken")
    breaking.add_argument("--netlist", required=True)
    breaking.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST")
    breaking.add_argument("--chain", type=int, default=1)
    breaking.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            command_trace(args)
        else:
            command_break(args)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
