#!/usr/bin/env python3
# ============================================================================
# latency.py  Register stages from converter port to output port
# ============================================================================
"""Count the register stages between each lane's adc_data and cor_data bits.

Usage: latency.py NETLIST LIBERTY [--order N] [--limit STAGES]

Exit 0 pass, 1 fail, 2 when the check could not run.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

ADC_BITS = 12
COR_BITS = 16
MACRO_PREFIX = "RM_IHPSG13_"


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------

def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    if not starts:
        raise Unreadable(f"no cells in {path}")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        heads = list(re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body))
        for number, head in enumerate(heads):
            stop = heads[number + 1].start() if number + 1 < len(heads) else len(body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", body[head.end():stop])
            if not direction:
                raise Unreadable(f"pin {head.group(1)} of {match.group(1)} has no direction")
            pins[head.group(1)] = direction.group(1)
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "gate"
        elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
            kind = "register"
        else:
            kind = "logic"
        cells[match.group(1)] = (kind, pins)
    return cells


# ----------------------------------------------------------------------------
# Flat Verilog netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return tuple(net_name(part) for part in re.findall(r"\\\S+|[^,\s]+", text[1:-1]))
    if re.fullmatch(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", text) or text == "":
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text):
        return text
    raise Unreadable(f"connection '{text}' is not a single net")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    instances = []
    aliases = []
    ports = {}
    modules = 0
    ended = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            ended = True
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            if modules > 1:
                raise Unreadable("the netlist holds more than one module; give a flat one")
            continue
        if word in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if not match:
                raise Unreadable(f"port line '{statement[:80]}'")
            for name in match.group(4).split(","):
                ports[name.strip().lstrip("\\").strip()] = (match.group(1), match.group(2), match.group(3))
            continue
        if word == "wire":
            continue
        if word == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s?|[^=]+)", statement + " ", re.S)
            if not match:
                raise Unreadable(f"assignment '{statement[:80]}'")
            target = net_name(match.group(1))
            source = net_name(match.group(2))
            if target is not None and source is not None:
                aliases.append((source, target))
            continue
        match = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Unreadable(f"statement '{statement[:80]}'")
        pins = {}
        rest = match.group(3).strip()
        for connection in re.finditer(r"\.([\w$\[\]]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", rest):
            pins[connection.group(1)] = net_name(connection.group(2))
        leftover = re.sub(r"\.([\w$\[\]]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", "", rest).replace(",", "").strip()
        if leftover:
            raise Unreadable(f"connections of {match.group(2)}: '{leftover[:80]}'")
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    if modules != 1 or not ended:
        raise Unreadable("the netlist holds no whole module")
    return instances, aliases, ports


# ----------------------------------------------------------------------------
# Register graph
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, instances, aliases, library):
        self.root = {}
        for source, target in aliases:
            self.join(source, target)

        # Only D feeds a register, because scan_en is 0 in functional mode.
        # Memories end a path: the captured samples return to cor_data only as
        # coefficients, through the store, which is no part of the latency.
        self.loads = defaultdict(list)
        self.kinds = {}
        self.outputs = {}
        for master, name, pins in instances:
            if master.startswith(MACRO_PREFIX):
                kind, directions = "memory", {}
            elif master in library:
                kind, directions = library[master]
            else:
                raise Unreadable(f"{name} is a {master}, in neither the Liberty nor the memories")
            self.kinds[name] = kind
            outputs = []
            for pin, net in pins.items():
                if net is None or kind == "memory":
                    continue
                if isinstance(net, tuple):
                    raise Unreadable(f"{name} ({master}) has a bus on its pin {pin}")
                net = self.find(net)
                direction = directions.get(pin)
                if direction is None:
                    raise Unreadable(f"{master} has no pin {pin}")
                if direction == "output":
                    outputs.append(net)
                elif kind == "logic" or (kind == "register" and pin == "D"):
                    self.loads[net].append(name)
            if kind == "register" and "D" not in directions:
                raise Unreadable(f"register {name} ({master}) has no D pin")
            self.outputs[name] = outputs

    def find(self, net):
        while self.root.get(net, net) != net:
            net = self.root[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.root[b] = a

    # Registers and nets reached from the given nets through logic alone
    def cone(self, nets):
        seen = set()
        registers = set()
        front = deque(nets)
        while front:
            net = front.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name in self.loads.get(net, ()):
                if self.kinds[name] == "register":
                    registers.add(name)
                elif self.kinds[name] == "logic":
                    front.extend(self.outputs[name])
        return registers, seen


def lane_stages(design, starts, ends):
    """Fewest and most registers on paths from the start nets to each end net."""
    first, nets = design.cone(starts)
    after = {}
    combinational = [end for end in ends if end in nets]
    front = deque(first)
    while front:
        register = front.popleft()
        if register in after:
            continue
        reached, reached_nets = design.cone(design.outputs[register])

        # An enable mux feeding a register back onto itself adds no stage
        reached.discard(register)
        after[register] = (reached, reached_nets)
        front.extend(reached - after.keys())

    # Keep the registers that lead to an end
    leads = {register for register, (_, reached_nets) in after.items() if reached_nets & ends}
    changed = True
    while changed:
        changed = False
        for register, (reached, _) in after.items():
            if register not in leads and reached & leads:
                leads.add(register)
                changed = True

    # Longest and shortest counts, registers in topological order
    graph = {register: after[register][0] & leads for register in leads}
    incoming = defaultdict(int)
    for register in graph:
        for successor in graph[register]:
            incoming[successor] += 1
    order = [register for register in graph if incoming[register] == 0]
    for register in order:
        for successor in graph[register]:
            incoming[successor] -= 1
            if incoming[successor] == 0:
                order.append(successor)
    if len(order) != len(graph):
        looped = sorted(register for register in graph if incoming[register] > 0)
        return None, looped

    fewest = {}
    most = {}
    for register in first & leads:
        fewest[register] = 1
        most[register] = 1
    for register in order:
        if register not in most:
            continue
        for successor in graph[register]:
            fewest[successor] = min(fewest.get(successor, fewest[register] + 1), fewest[register] + 1)
            most[successor] = max(most.get(successor, 0), most[register] + 1)

    result = {}
    for end in ends:
        counts = [(fewest[register], most[register]) for register in leads
                  if register in most and end in after[register][1]]
        if end in combinational:
            counts.append((0, 0))
        if counts:
            result[end] = (min(low for low, _ in counts), max(high for _, high in counts))
    return result, []


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def design_order(path="rtl/taimen_hdc.sv"):
    match = re.search(r"parameter\s+int\s+ORDER\s*=\s*(\d+)", open(path).read())
    if not match:
        raise Unreadable(f"no ORDER default in {path}")
    return int(match.group(1))


def run(arguments):
    order = arguments.order if arguments.order is not None else design_order()
    limit = arguments.limit if arguments.limit is not None else 2 * order + 2

    library = read_liberty(arguments.liberty)
    instances, aliases, ports = read_netlist(arguments.netlist)
    design = Design(instances, aliases, library)

    widths = {}
    for name in ("adc_data", "cor_data"):
        if name not in ports or ports[name][1] is None:
            raise Unreadable(f"the netlist has no bus port {name}")
        high, low = int(ports[name][1]), int(ports[name][2])
        if low != 0:
            raise Unreadable(f"{name} does not start at bit 0")
        widths[name] = high + 1
    lanes = widths["adc_data"] // ADC_BITS
    if lanes == 0 or widths["adc_data"] != lanes * ADC_BITS or widths["cor_data"] != lanes * COR_BITS:
        raise Unreadable(f"adc_data[{widths['adc_data']}] and cor_data[{widths['cor_data']}] hold no whole lanes")

    failures = []
    rows = []
    for lane in range(lanes):
        starts = {design.find(f"adc_data[{ADC_BITS * lane + bit}]") for bit in range(ADC_BITS)}
        ends = {bit: design.find(f"cor_data[{COR_BITS * lane + bit}]") for bit in range(COR_BITS)}
        result, looped = lane_stages(design, starts, set(ends.values()))
        if result is None:
            failures.append(f"loop: lane {lane} has a register loop on its path, through {looped[0]}")
            rows.append((lane, None, None, 0))
            continue
        if not result:
            failures.append(f"unreached: cor_data of lane {lane} is reached from no adc_data bit of its lane")
            rows.append((lane, None, None, 0))
            continue
        missing = [bit for bit, net in ends.items() if net not in result]
        if missing:
            failures.append(f"unreached: cor_data bits {sorted(missing)} of lane {lane} are reached from no adc_data bit of its lane")
        fewest = min(low for low, _ in result.values())
        most = max(high for _, high in result.values())
        rows.append((lane, fewest, most, COR_BITS - len(missing)))
        if most > limit:
            failures.append(f"latency: lane {lane} takes up to {most} register stages, limit {limit} (2 ORDER + 2, ORDER {order})")

    spans = {(fewest, most) for _, fewest, most, _ in rows if most is not None}
    if len(spans) > 1:
        failures.append("lanes: the lanes differ, " + ", ".join(
            f"lane {lane} {fewest} to {most}" for lane, fewest, most, _ in rows if most is not None))

    print(f"Register stages from adc_data to cor_data, {arguments.netlist}, ORDER {order}, limit {limit}")
    print(f"{'lane':>4} {'fewest':>7} {'most':>5} {'bits reached':>13}")
    for lane, fewest, most, reached in rows:
        print(f"{lane:>4} {fewest if fewest is not None else '-':>7} {most if most is not None else '-':>5} "
              f"{reached:>10}/{COR_BITS}")
    for failure in failures:
        print(f"FAIL {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--order", type=int)
    parser.add_argument("--limit", type=int)
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR latency check could not run: {error}")
        return 2
    if failures:
        print(f"latency check: {len(failures)} failures")
        return 1
    print("latency check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
