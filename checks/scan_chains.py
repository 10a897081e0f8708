#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains and their clock roots in a netlist
# ============================================================================

# Exit 1 on a chain or clock fault and 2 when the netlist cannot be read

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16

# Scan flip-flops and their outputs, with the inversion of each
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}

# Cells a scan path may pass through: input pin, output pin, inversion
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", 0),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", 1),
]

# Functional clock ports, the mode port of the root muxes, and the cells a
# clock may pass between a root mux and a flip-flop: input pin, output pin
CLOCK_PORTS = ("smp_clk", "cal_clk", "reg_clk")
MODE_PORT = "scan_mode"
ROOT_MUX = re.compile(r"^sg13g2_mux2_\d+$")
CLOCK_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X"),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"^sg13g2_slgcp_\d+$"), "CLK", "GCLK"),
]

# Output pins of the kit's standard cells, by which a net's driver is found
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
CLOCK_DEPTH = 64


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


class ClockError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r"\s*(?:"
    r"(//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\].,;=:{}#])"
    r")",
    re.S,
)


def tokens(text):
    position = 0
    end = len(text)
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"line {line}: cannot read {rest[:40]!r}")
            return
        position = match.end()
        if match.group(1) is not None:
            continue
        kind = match.lastindex
        value = match.group(kind)
        yield kind, value, position
        if position >= end:
            return


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}            # instance -> cell
        self.pins = {}             # instance -> {pin: net}
        self.spans = {}            # instance -> (start, end) in the text
        self.aliases = []          # (left net, right net) of each assign
        self.module = None
        self.ports = {}            # port -> (direction, width)
        self._parse()

    def _parse(self):
        stream = tokens(self.text)
        previous_end = 0

        def take():
            try:
                return next(stream)
            except StopIteration:
                raise NetlistError("unexpected end of file")

        def expect(value):
            kind, got, _ = take()
            if got != value:
                raise NetlistError(f"expected {value!r}, found {got!r}")

        def expression(first):
            kind, value, end = first
            if value in (")", ",", ";"):
                return None, first
            if kind == 4:
                return "const:" + value, take()
            if value == "{":
                parts = []
                following = take()
                while following[1] != "}":
                    part, following = expression(following)
                    if part is None:
                        raise NetlistError("empty member of a concatenation")
                    parts.append(part)
                    if following[1] == ",":
                        following = take()
                    elif following[1] != "}":
                        raise NetlistError(f"cannot read concatenation at {following[1]!r}")
                return tuple(parts), take()
            if kind not in (2, 3):
                raise NetlistError(f"cannot read connection at {value!r}")
            name = value
            following = take()
            if following[1] == "[":
                index = take()
                closing = take()
                if index[0] != 4 or closing[1] != "]":
                    raise NetlistError(f"part select of {name} is not read")
                name = f"{name}[{index[1]}]"
                following = take()
            return name, following

        kind, value, end = take()
        if value != "module":
            raise NetlistError(f"expected module, found {value!r}")
        self.module = take()[1]
        while take()[1] != ";":
            pass

        while True:
            kind, value, end = take()
            start = previous_end
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                direction = value
                words = []
                while True:
                    kind, value, end = take()
                    if value == ";":
                        break
                    words.append(value)
                if direction != "wire":
                    width = 1
                    names = words
                    if words[:1] == ["["]:
                        width = abs(int(words[1]) - int(words[3])) + 1
                        names = words[5:]
                    for name in names:
                        if name != ",":
                            self.ports[name] = (direction, width)
                previous_end = end
                continue
            if value == "assign":
                left, following = expression(take())
                if following[1] != "=":
                    raise NetlistError(f"assign to {left} is not read")
                right, following = expression(take())
                if following[1] != ";" or left is None or right is None:
                    raise NetlistError(f"assign to {left} is not read")
                self.aliases.append((left, right))
                previous_end = following[2]
                continue
            if kind not in (2, 3):
                raise NetlistError(f"unexpected {value!r}")

            cell = value
            kind, instance, _ = take()
            if instance == "#":
                raise NetlistError(f"parameters on {cell} are not read")
            expect("(")
            connections = {}
            following = take()
            while following[1] != ")":
                if following[1] != ".":
                    raise NetlistError(f"{instance}: only named connections are read")
                pin = take()[1]
                expect("(")
                net, following = expression(take())
                if following[1] != ")":
                    raise NetlistError(f"{instance}.{pin}: cannot read the connection")
                if net is not None:
                    connections[pin] = net
                following = take()
                if following[1] == ",":
                    following = take()
            kind, value, end = take()
            if value != ";":
                raise NetlistError(f"{instance}: expected ';'")
            if instance in self.cells:
                raise NetlistError(f"instance {instance} appears twice")
            self.cells[instance] = cell
            self.pins[instance] = connections
            self.spans[instance] = (start, end)
            previous_end = end


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def pass_cell(cell):
    for pattern, input_pin, output_pin, inversion in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inversion
    return None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = sorted(i for i, c in netlist.cells.items() if SCAN_FLOP.match(c))
        self.loads = defaultdict(list)       # net -> [(kind, target, inversion)]
        for instance, connections in netlist.pins.items():
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell):
                if "SCD" in connections:
                    self.loads[connections["SCD"]].append(("flop", instance, 0))
                continue
            passing = pass_cell(cell)
            if passing is None:
                continue
            input_pin, output_pin, inversion = passing
            if input_pin in connections and output_pin in connections:
                self.loads[connections[input_pin]].append(
                    ("net", connections[output_pin], inversion))
        for left, right in netlist.aliases:
            self.loads[right].append(("net", left, 0))

    def endpoints(self, net, inversion):
        """Scan flip-flops and scan_out ports reached from net."""
        found = []
        seen = set()
        stack = [(net, inversion)]
        while stack:
            net, inversion = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inversion))
            for kind, target, step in self.loads.get(net, ()):
                if kind == "flop":
                    found.append(("flop", target, inversion))
                else:
                    stack.append((target, inversion ^ step))
        return found

    def trace(self, index):
        members = []
        inversion = 0
        here = f"scan_in[{index}]"
        found = self.endpoints(here, 0)
        while True:
            if not found:
                raise ChainError(f"chain {index}: {here} reaches no scan flip-flop or scan_out")
            if len(found) > 1:
                names = ", ".join(str(target) for _, target, _ in found[:4])
                raise ChainError(f"chain {index}: {here} forks to {names}")
            kind, target, inversion = found[0]
            if kind == "port":
                if target != index:
                    raise ChainError(f"chain {index}: ends at scan_out[{target}]")
                return members, inversion
            if target in self.owner:
                raise ChainError(
                    f"chain {index}: {target} is already on chain {self.owner[target]}")
            self.owner[target] = index
            members.append(target)
            here = target
            found = []
            for pin, step in FLOP_OUTPUTS.items():
                net = self.netlist.pins[target].get(pin)
                if net is not None:
                    found += self.endpoints(net, inversion ^ step)

    def run(self):
        for port in ("scan_in", "scan_out"):
            width = self.netlist.ports.get(port, (None, 0))[1]
            if width != CHAIN_COUNT:
                raise ChainError(f"{port} has {width} bits, not {CHAIN_COUNT}")
        self.owner = {}
        chains = []
        for index in range(CHAIN_COUNT):
            chains.append(self.trace(index))
        orphans = [flop for flop in self.flops if flop not in self.owner]
        if orphans:
            raise ChainError(
                f"{len(orphans)} scan flip-flops on no chain, first {orphans[0]}")
        return chains


# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}          # net -> (instance, output pin)
        for instance, connections in netlist.pins.items():
            for pin in OUTPUT_PINS:
                net = connections.get(pin)
                if not isinstance(net, str) or net.startswith("const:"):
                    continue
                if net in self.drivers:
                    raise NetlistError(f"net {net} has two drivers")
                self.drivers[net] = (instance, pin)
        self.aliases = {left: right for left, right in netlist.aliases}
        self.roots = {}            # net -> clock port or ClockError

    def is_port(self, net):
        return net.split("[")[0] in self.netlist.ports

    # Select of a root mux back to scan_mode, which picks the functional
    # input with scan_mode at 0
    def functional_input(self, mux):
        net = self.netlist.pins[mux].get("S")
        inversion = 0
        for _ in range(CLOCK_DEPTH):
            if net == MODE_PORT:
                return "A1" if inversion else "A0"
            if not isinstance(net, str):
                break
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                break
            instance, pin = self.drivers[net]
            passing = pass_cell(self.netlist.cells[instance])
            if passing is None or pin != passing[1]:
                break
            net = self.netlist.pins[instance].get(passing[0])
            inversion ^= passing[2]
        raise ClockError(f"the select of mux {mux} does not come from {MODE_PORT}")

    def step(self, net):
        if net in self.aliases:
            return self.aliases[net]
        if self.is_port(net):
            raise ClockError(f"reaches port {net}, which is no functional clock")
        if net not in self.drivers:
            raise ClockError(f"net {net} has no driver")
        instance, pin = self.drivers[net]
        cell = self.netlist.cells[instance]
        connections = self.netlist.pins[instance]
        if ROOT_MUX.match(cell):
            following = connections.get(self.functional_input(instance))
        else:
            for pattern, input_pin, output_pin in CLOCK_CELLS:
                if pattern.match(cell) and pin == output_pin:
                    following = connections.get(input_pin)
                    break
            else:
                raise ClockError(f"net {net} is driven by {cell} {instance}, not a clock cell")
        if not isinstance(following, str):
            raise ClockError(f"{cell} {instance} has its clock input open")
        return following

    def root(self, net):
        """Functional clock port behind net, or the ClockError that stops the walk."""
        path = []
        result = ClockError(f"no clock port within {CLOCK_DEPTH} cells of {net}")
        for _ in range(CLOCK_DEPTH):
            if net in self.roots:
                result = self.roots[net]
                break
            path.append(net)
            if net in CLOCK_PORTS:
                result = net
                break
            try:
                net = self.step(net)
            except ClockError as error:
                result = error
                break
        for visited in path:
            self.roots[visited] = result
        return result


def chain_clocks(netlist, chains):
    """Root of each chain, and the faults: chains of two roots, flops of none."""
    clocks = Clocks(netlist)
    roots = []
    faults = []
    lost = []
    for index, (members, _) in enumerate(chains):
        counts = {}
        first = {}
        for flop in members:
            clock = netlist.pins[flop].get("CLK")
            if isinstance(clock, str) and not clock.startswith("const:"):
                root = clocks.root(clock)
            else:
                root = ClockError("its CLK pin is open or tied")
            if isinstance(root, ClockError):
                lost.append((flop, root))
                continue
            counts[root] = counts.get(root, 0) + 1
            first.setdefault(root, flop)
        ranked = sorted(counts, key=lambda root: -counts[root])
        roots.append(ranked[0] if ranked else None)
        if len(ranked) > 1:
            others = ", ".join(f"{counts[root]} on {root} (first {first[root]})"
                               for root in ranked[1:])
            faults.append(f"chain {index} mixes clock roots: {counts[ranked[0]]} flip-flops"
                          f" on {ranked[0]}, {others}")
    if lost:
        faults.append(f"{len(lost)} scan flip-flops without a functional clock root")
        causes = {}
        for flop, error in lost:
            causes.setdefault(str(error), []).append(flop)
        for cause, flops in list(causes.items())[:4]:
            faults.append(f"  {len(flops)} flip-flops, first {flops[0]}: {cause}")
    return roots, faults


# ----------------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------------

def write_copy(netlist, changes, notes, path):
    """Copy of the netlist with the SCD of each flip-flop in changes moved."""
    edits = []
    for victim, source in changes.items():
        start, end = netlist.spans[victim]
        statement = netlist.text[start:end]
        old = netlist.pins[victim]["SCD"]
        pattern = re.compile(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)")
        replacement = ".SCD(" + (source + " " if source.startswith("\\") else source) + ")"
        changed, count = pattern.subn(lambda _: replacement, statement)
        if count != 1:
            raise ChainError(f"SCD of {victim} not found in its statement")
        edits.append((start, end, changed))
    edits.sort()
    with open(path, "w") as handle:
        handle.write(f"// Written by checks/scan_chains.py from {netlist.path}\n")
        for note in notes:
            handle.write(f"// {note}\n")
        position = 0
        for start, end, changed in edits:
            handle.write(netlist.text[position:start])
            handle.write(changed)
            position = end
        handle.write(netlist.text[position:])


# The middle flip-flop of the chain takes its SCD from two places back, so the
# one between them drops out and the chain shifts one bit short
def write_broken(netlist, chains, index, path):
    members, _ = chains[index]
    if len(members) < 5:
        raise ChainError(f"chain {index} is too short to break")
    middle = len(members) // 2
    victim = members[middle]
    source = netlist.pins[members[middle - 2]]["Q"]
    write_copy(netlist, {victim: source},
               [f"Chain {index} broken: SCD of {victim} (position {middle + 1})"
                f" takes {source}, the Q of position {middle - 1}"], path)
    return victim


# The middle flip-flops of two chains trade places, so both chains stay
# whole and each holds one flip-flop of the other's clock
def write_swapped(netlist, chains, roots, first, second, path):
    if roots[first] == roots[second]:
        raise ChainError(f"chains {first} and {second} are both on {roots[first]}")
    picked = []
    for index in (first, second):
        members, _ = chains[index]
        if len(members) < 3:
            raise ChainError(f"chain {index} is too short to swap")
        middle = len(members) // 2
        picked.append((members[middle], members[middle + 1]))
    (one, one_next), (two, two_next) = picked
    scd = {flop: netlist.pins[flop]["SCD"] for flop in (one, one_next, two, two_next)}
    changes = {one: scd[two], two: scd[one], one_next: scd[two_next], two_next: scd[one_next]}
    write_copy(netlist, changes,
               [f"Chains {first} and {second} swapped: {one} ({roots[first]})"
                f" and {two} ({roots[second]}) trade places"], path)
    return one, two


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table written for the testbench")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    parser.add_argument("--broken", metavar="NETLIST", help="copy with CHAIN broken")
    parser.add_argument("--swap-chains", type=int, nargs=2, metavar=("CHAIN", "CHAIN"))
    parser.add_argument("--swapped", metavar="NETLIST",
                        help="copy in which the two chains trade a flip-flop")
    options = parser.parse_args(arguments)
    if (options.break_chain is None) != (options.broken is None):
        parser.error("--break-chain and --broken go together")
    if (options.swap_chains is None) != (options.swapped is None):
        parser.error("--swap-chains and --swapped go together")

    try:
        netlist = Netlist(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL scan chains: {options.netlist}: {error}")
        return 2

    tracer = Tracer(netlist)
    try:
        chains = tracer.run()
    except ChainError as error:
        print(f"FAIL scan chains: {error}")
        return 1

    try:
        roots, faults = chain_clocks(netlist, chains)
    except NetlistError as error:
        print(f"FAIL scan chains: {options.netlist}: {error}")
        return 2
    for fault in faults:
        print(f"FAIL scan clocks: {fault}")
    if faults:
        return 1

    lengths = [len(members) for members, _ in chains]
    with open(options.table, "w") as table:
        table.write(f"# Written by checks/scan_chains.py from {options.netlist}\n")
        table.write("# chain length inverted first_flop last_flop clock\n")
        for index, (members, inversion) in enumerate(chains):
            table.write(f"{index} {len(members)} {inversion} {members[0]} {members[-1]}"
                        f" {roots[index]}\n")
    print(f"scan chains: {len(chains)} chains, {sum(lengths)} of {len(tracer.flops)}"
          f" scan flip-flops, lengths {' '.join(map(str, lengths))}")
    for root in CLOCK_PORTS:
        held = [index for index, chain_root in enumerate(roots) if chain_root == root]
        flops = sum(lengths[index] for index in held)
        print(f"scan clocks: {root} roots chains {' '.join(map(str, held)) or 'none'},"
              f" {flops} flip-flops")

    try:
        if options.broken is not None:
            victim = write_broken(netlist, chains, options.break_chain, options.broken)
            print(f"scan chains: wrote {options.broken} with chain {options.break_chain}"
                  f" broken at {victim}")
        if options.swapped is not None:
            first, second = options.swap_chains
            one, two = write_swapped(netlist, chains, roots, first, second, options.swapped)
            print(f"scan chains: wrote {options.swapped} with {one} of chain {first}"
                  f" and {two} of chain {second} swapped")
    except (ChainError, OSError, IndexError) as error:
        print(f"FAIL scan chains: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
