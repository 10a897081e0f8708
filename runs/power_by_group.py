#!/usr/bin/env python3
# ============================================================================
# power_by_group.py  Sign-off power by unit, domain and register group
# ============================================================================

import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
DOMAINS = ["smp", "cal", "reg"]
ROOT_MUXES = {f"u_clk_rst.u_{domain}_clock_mux.u_cell": domain for domain in DOMAINS}

UNIT_DOMAINS = {
    "u_evaluator": "smp", "u_capture_wr": "smp", "u_capture_rd": "cal",
    "u_goertzel_bank": "cal", "u_cordic": "cal", "u_normal_eq": "cal", "u_solver": "cal",
    "u_cal_ctrl": "cal", "u_coef_store": "reg", "u_regs": "reg", "unit clock gates": "cal",
}

# Top-level cells that the flow added, by instance name
FLOW_CELLS = [
    (r"clkbuf_\w+|reg_root_delay\d+", "clock-tree buffers"),
    (r"hold\d+", "hold buffers"),
    (r"input\d+|output\d+|scan_(in|out)_port_buffer_\d+|scan_mode_port_buffer\d+", "port buffers"),
    (r"rebuffer\d+|fanout\d+|load_slew\d+|max_cap\d+|wire\d+", "repair buffers"),
    (r"remap\d+", "remapped logic"),
    (r"scan_feed_\w+", "scan_clk feed"),
    (r"_\d+_", "top-level glue and ties"),
    (r"FILLER_\w+|ANTENNA_\d+|eco_antenna_\d+", "fillers and diodes"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w+$")
GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
COLUMNS = ["flip-flops", "clock gates", "clock tree", "other logic", "macros"]


def fail(message):
    sys.exit(f"power_by_group: {message}")


def text_of(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    return path.read_text()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_figures(folder):
    try:
        figures = json.loads(text_of(folder / "report.json"))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{folder / 'report.json'}: no figures ({error})")
    wanted = FIGURES + [f"period_{domain}_clk_ns" for domain in DOMAINS]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        fail(f"{folder / 'report.json'}: figure {', '.join(missing)} missing")
    return figures


def read_instances(path):
    lines = text_of(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: header is not that of the sign-off power table")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            instances[fields[0]] = (fields[1], *map(float, fields[2:6]))
            if len(fields) != 6:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number}: expected 6 fields, got {line!r}")
    return instances


def read_activity(path):
    activity = {}
    lines = text_of(path).splitlines()
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(lines, 1):
        if match := setting.match(line):
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
                continue
            except ValueError:
                pass
        # The file ends in the loop that applies the settings, a Tcl block that must close.
        if line.startswith("foreach ") and activity:
            tail = "\n".join(lines[number - 1:])
            if tail.count("{") == tail.count("}") and tail.rstrip().endswith("}"):
                return activity
        fail(f"{path} line {number}: cannot parse {line[:120]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    cells, pins = {}, {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
    for statement in text_of(path).split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("module", "wire", "input", "output", "assign") or not words[2].startswith("("):
            continue
        name = words[1].lstrip("\\")
        cells[name] = words[0]
        pins[name] = {pin: [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
                      for pin, nets in pin_pattern.findall(words[2])}
    if not cells:
        fail(f"{path}: no cell instances")
    return cells, pins


# ----------------------------------------------------------------------------
# Clock trees from the root muxes
# ----------------------------------------------------------------------------

def trace_clocks(cells, pins):
    drivers, loads = {}, defaultdict(list)
    for name, connections in pins.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    domain_of, parent, sinks = {}, {}, defaultdict(list)
    stack = [(root, domain) for root, domain in ROOT_MUXES.items()]
    for root, _ in stack:
        if root not in cells:
            fail(f"root mux {root} is not in the netlist")
    while stack:
        cell, domain = stack.pop()
        domain_of[cell] = domain
        for pin in ("X", "Y", "GCLK"):
            for net in pins[cell].get(pin, []):
                for load, load_pin in loads[net]:
                    kind = cells[load]
                    if (FLOP_CELL.match(kind) and load_pin == "CLK") or (MACRO_CELL.match(kind) and load_pin in ("A_CLK", "B_CLK")):
                        sinks[cell].append((load, load_pin, domain))
                    elif (GATE_CELL.match(kind) and load_pin == "CLK") or (TREE_CELL.match(kind) and load_pin == "A"):
                        parent[load] = cell
                        stack.append((load, domain))
    return drivers, loads, domain_of, parent, sinks


# ----------------------------------------------------------------------------
# Units and domains
# ----------------------------------------------------------------------------

def unit_of(name):
    if match := re.match(r"(u_\w+?)(_\d+)?\.", name):
        if match[1].endswith("_gate"):
            return "unit clock gates"
        return match[1] + ("_N" if match[2] else "")
    for pattern, unit in FLOW_CELLS:
        if re.fullmatch(pattern, name):
            return unit
    return None


def assign_domains(instances, cells, pins, drivers, loads, clock_domain, sinks):
    domain = {}
    for flops in sinks.values():
        for sink, _, sink_domain in flops:
            domain[sink] = sink_domain if domain.get(sink, sink_domain) == sink_domain else "smp and cal"
    for name in cells:
        if name in clock_domain:
            domain[name] = clock_domain[name]
        elif name not in domain and unit_of(name) in UNIT_DOMAINS:
            domain[name] = UNIT_DOMAINS[unit_of(name)]
        elif unit_of(name) == "scan_clk feed":
            domain[name] = "scan_clk"

    # Repair cells and mixed units take the domain of their drivers, else of their loads.
    for neighbours in (
        lambda name: [drivers.get(net) for pin, nets in pins[name].items() if pin not in OUTPUT_PINS for net in nets],
        lambda name: [load for pin, nets in pins[name].items() if pin in OUTPUT_PINS for net in nets for load, _ in loads[net]],
    ):
        changed = True
        while changed:
            changed = False
            for name in cells:
                if name in domain:
                    continue
                seen = Counter(domain[other] for other in neighbours(name) if other in domain and domain[other] in DOMAINS)
                if seen:
                    domain[name] = max(DOMAINS, key=lambda key: (seen[key], -DOMAINS.index(key)))
                    changed = True
    return {name: domain.get(name, "no clock") for name in instances}


def column_of(name, cell, clock_domain):
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if MACRO_CELL.match(cell):
        return "macros"
    if GATE_CELL.match(cell) and name in clock_domain:
        return "clock gates"
    if name in clock_domain:
        return "clock tree"
    return "other logic"


def tree_shares(instances, parent, sinks, clock_domain):
    below = Counter()
    for cell, flops in sinks.items():
        node = cell
        while node is not None:
            below[node] += len(flops)
            node = parent.get(node)
    share_above = {}

    def share(node):
        if node not in share_above:
            upper = share(parent[node]) if node in parent else 0.0
            share_above[node] = upper + instances[node][4] / below[node]
        return share_above[node]

    shares = Counter()
    for cell, flops in sinks.items():
        for sink, _, _ in flops:
            shares[sink] += share(cell)
    unloaded = sum(instances[node][4] for node in clock_domain if not below[node])
    return shares, unloaded


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{value * 100:.3g}"


def main():
    if len(sys.argv) != 3:
        fail("usage: power_by_group.py SIGNOFF_FOLDER NETLIST")
    folder, netlist = Path(sys.argv[1]), Path(sys.argv[2])
    figures = read_figures(folder)
    instances = read_instances(folder / "power" / "instances.tsv")
    if unplaced := sorted(name for name in instances if unit_of(name) is None):
        fail(f"cannot place {unplaced[0]} in a unit" + (f", nor {len(unplaced) - 1} more" if len(unplaced) > 1 else ""))
    activity = read_activity(folder / "activity" / "activity.tcl")
    cells, pins = read_netlist(netlist)

    # Same layout in both files
    if missing := sorted(set(cells) - set(instances)):
        fail(f"instances of the netlist missing from the power table: {len(missing)}, first {missing[0]}")
    if other := sorted(name for name in instances if name not in cells and unit_of(name) != "fillers and diodes"):
        fail(f"instances of the power table missing from the netlist: {len(other)}, first {other[0]}")
    total = sum(row[4] for row in instances.values()) * 1e3
    if abs(total - figures["power_mw"]) > 1e-4 * figures["power_mw"]:
        fail(f"the power table sums to {total:.4f} mW, the report gives {figures['power_mw']:.4f} mW")

    drivers, loads, clock_domain, parent, sinks = trace_clocks(cells, pins)
    if lost := sorted(name for name in cells if unit_of(name) == "clock-tree buffers" and name not in clock_domain):
        fail(f"clock-tree cells not reached from the root muxes: {len(lost)}, first {lost[0]}")
    domain = assign_domains(instances, cells, pins, drivers, loads, clock_domain, sinks)
    shares, unloaded = tree_shares(instances, parent, sinks, clock_domain)

    by_unit = defaultdict(Counter)
    by_domain = defaultdict(Counter)
    for name, (cell, *_, watts) in instances.items():
        column = column_of(name, cell, clock_domain)
        by_unit[unit_of(name)][column] += watts
        by_domain[domain[name]][column] += watts
    sums = Counter()
    for row in by_unit.values():
        sums.update(row)

    # Command figures
    print("The sign-off command's figures are given below in mW, beside the same groups summed over its power table.\n")
    rows = [[f"``{name}``", f"{figures[name]:.3f}"] for name in FIGURES]
    mine = {"power_mw": sum(sums.values()), "clock_power_mw": sums["clock gates"] + sums["clock tree"],
            "sequential_power_mw": sums["flip-flops"], "combinational_power_mw": sums["other logic"],
            "macro_power_mw": sums["macros"]}
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), 1):
        mine[name] = sum(row[index] for row in instances.values())
    print(table(["Figure", "Report", "Power table"],
                [row + [milliwatts(mine[name])] for row, name in zip(rows, FIGURES)]) + "\n")

    # Units and domains
    headers = [column.capitalize() for column in COLUMNS] + ["Total"]
    for title, groups, order in (("unit", by_unit, None), ("clock domain", by_domain, DOMAINS + ["smp and cal", "scan_clk", "no clock"])):
        what = "each unit, and of each class of cells that the flow inserted," if order is None else "each clock domain"
        names = order if order else sorted(groups, key=lambda key: -sum(groups[key].values()))
        rows = [[f"``{name}``" if name.startswith("u_") else name]
                + [milliwatts(groups[name][column]) for column in COLUMNS] + [milliwatts(sum(groups[name].values()))]
                for name in names if name in groups]
        rows.append(["Total"] + [milliwatts(sums[column]) for column in COLUMNS] + [milliwatts(sum(sums.values()))])
        print(f"The power of {what} is given below in mW.\n")
        print(table([title.capitalize()] + headers, rows) + "\n")

    # Register groups
    groups = defaultdict(list)
    for name, (cell, *_) in instances.items():
        if FLOP_CELL.match(cell):
            key = re.sub(r"\[\d+\]", "[]", re.sub(r"(\[\d+\])+$", "", name.split("$")[0]))
            groups[key].append(name)
    hertz = {key: 1e9 / figures[f"period_{key}_clk_ns"] for key in DOMAINS}
    rows = []
    for key, flops in groups.items():
        try:
            clocks = [activity[f"{flop}.CLK"][0] / 2 for flop in flops]
            toggles = [activity[f"{flop}.Q"][0] for flop in flops]
        except KeyError as error:
            fail(f"no activity for {error.args[0]}")
        domains = {domain[flop] for flop in flops}
        if len(domains) != 1 or not domains <= set(DOMAINS):
            fail(f"register group {key} is clocked from {', '.join(sorted(domains))}")
        rate = hertz[domains.pop()]
        rows.append((sum(instances[flop][4] for flop in flops), key, domain[flops[0]], len(flops),
                     sum(shares[flop] for flop in flops), sum(clocks) / len(clocks) / 1e6,
                     max(toggles) / rate, sum(toggles) / len(toggles) / rate))
    rows.sort(reverse=True)
    print(f"The {min(40, len(rows))} register groups of the highest flip-flop power, of {len(rows)}, are given below. "
          "Tree is the power of the clock tree and gates above the group, split equally over the sinks below each cell. "
          "Clock is the rate at the CLK pins. New value is a lower bound on the share of the domain's cycles in which "
          "the group takes a new value: the Q toggle rate of its fastest bit over the domain's clock rate. "
          "Mean bit is the same rate averaged over the group's bits.\n")
    print(table(["Register group", "Domain", "Bits", "Flops mW", "Tree mW", "Clock MHz", "New value % (lower bound)", "Mean bit %"],
                [[f"``{key}``", dom, bits, milliwatts(power), milliwatts(tree), f"{clock:.2f}", percent(high), percent(mean)]
                 for power, key, dom, bits, tree, clock, high, mean in rows[:40]]))
    shown = rows[:40]
    print(f"\nThe groups shown take {milliwatts(sum(row[0] for row in shown))} mW in their flip-flops and "
          f"{milliwatts(sum(row[4] for row in shown))} mW of the tree. The tree split covers "
          f"{milliwatts(sum(shares.values()))} mW, and tree cells with no sink below take {milliwatts(unloaded)} mW.")


if __name__ == "__main__":
    main()
