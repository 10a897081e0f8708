#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py  Netlist copy for the equivalence check
# ============================================================================

import argparse
import re
import sys

STATEMENT_END = re.compile(r';\s*$')
PIN = r'\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)'


def fail(message):
    print(f'prepare_netlist: {message}', file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Statements of the netlist
# ----------------------------------------------------------------------------

def read_statements(path):
    statements = []
    pending = []
    with open(path) as netlist:
        for line in netlist:
            pending.append(line)
            stripped = line.strip()
            if not stripped or stripped.startswith('//') or stripped.startswith('/*'):
                if len(pending) == 1:
                    statements.append(''.join(pending))
                    pending = []
                continue
            if STATEMENT_END.search(line) or stripped == 'endmodule':
                statements.append(''.join(pending))
                pending = []
    if pending:
        fail(f'{path}: unfinished statement at the end: {pending[0].strip()}')
    if not any(statement.strip() == 'endmodule' for statement in statements):
        fail(f'{path}: no endmodule')
    return statements


# ----------------------------------------------------------------------------
# Output port made an inner wire
# ----------------------------------------------------------------------------

def drop_output(statements, name):
    header_count = 0
    declaration_count = 0
    for index, statement in enumerate(statements):
        text = statement.strip()
        if text.startswith('module ') and header_count == 0:
            match = re.match(r'module\s+(\S+)\s*\((.*)\)\s*;\s*$', text, re.S)
            if not match:
                fail(f'module header not understood: {text[:80]}')
            ports = [port.strip() for port in match.group(2).split(',')]
            if ports.count(name) != 1:
                fail(f'port {name} not in the module header')
            ports.remove(name)
            joined = ',\n    '.join(ports)
            statements[index] = f'module {match.group(1)} ({joined});\n'
            header_count += 1
            continue
        match = re.match(r'output\s+(\[[^\]]+\]\s*)?' + re.escape(name) + r'\s*;$', text)
        if match:
            width = match.group(1) or ''
            statements[index] = f' wire {width}{name};\n'
            declaration_count += 1
    if header_count != 1 or declaration_count != 1:
        fail(f'output {name}: {header_count} headers and {declaration_count} declarations found, 1 each expected')


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The first two-input XOR or XNOR whose B pin reads a net under the prefix
# gets its B pin moved to the net on its A pin.
def plant_fault(statements, prefix):
    gate = re.compile(r'\s*(sg13g2_x(?:n)?or2_\d+)\s+(\S+)\s*\(')
    pin_a = re.compile(PIN.format(pin='A'))
    pin_b = re.compile(PIN.format(pin='B'))
    for index, statement in enumerate(statements):
        match = gate.match(statement)
        if not match:
            continue
        net_a = pin_a.search(statement)
        net_b = pin_b.search(statement)
        if not net_a or not net_b:
            fail(f'pins of {match.group(2)} not understood')
        if not net_b.group(1).lstrip('\\').startswith(prefix):
            continue
        if net_a.group(1).strip() == net_b.group(1).strip():
            continue
        moved = statement[:net_b.start(1)] + net_a.group(1).strip() + ' ' + statement[net_b.end(1):]
        statements[index] = moved
        return f'{match.group(1)} {match.group(2)}: B moved from {net_b.group(1).strip()} to {net_a.group(1).strip()}'
    fail(f'no XOR or XNOR reads a net under {prefix}')


# ----------------------------------------------------------------------------
# Register reset tied off
# ----------------------------------------------------------------------------

# The one flip-flop whose instance name starts with the prefix gets its
# RESET_B pin tied high, as a register without reset.
def tie_reset(statements, prefix):
    cell = re.compile(r'\s*(sg13g2_\S+)\s+\\?(\S+)\s*\(')
    pin = re.compile(PIN.format(pin='RESET_B'))
    found = []
    for index, statement in enumerate(statements):
        match = cell.match(statement)
        if not match or not match.group(2).startswith(prefix):
            continue
        net = pin.search(statement)
        if not net:
            fail(f'{match.group(2)} has no RESET_B pin')
        statements[index] = statement[:net.start(1)] + "1'b1" + statement[net.end(1):]
        found.append(f'{match.group(1)} {match.group(2)}: RESET_B moved from {net.group(1).strip()} to 1\'b1')
    if len(found) != 1:
        fail(f'{len(found)} flip-flops start with {prefix}, 1 expected')
    return found[0]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--drop-output', action='append', default=[])
    parser.add_argument('--plant-fault', metavar='NET_PREFIX')
    parser.add_argument('--tie-reset', metavar='INSTANCE_PREFIX')
    arguments = parser.parse_args()

    statements = read_statements(arguments.netlist)
    if sum(1 for statement in statements if statement.strip().startswith('module ')) != 1:
        fail(f'{arguments.netlist}: exactly one module expected')

    for name in arguments.drop_output:
        drop_output(statements, name)

    notes = [f'copy of {arguments.netlist}']
    if arguments.drop_output:
        notes.append('outputs made wires: ' + ' '.join(arguments.drop_output))
    if arguments.plant_fault:
        fault = plant_fault(statements, arguments.plant_fault)
        notes.append('planted fault: ' + fault)
        print(fault)
    if arguments.tie_reset:
        tied = tie_reset(statements, arguments.tie_reset)
        notes.append('reset tied off: ' + tied)
        print(tied)

    with open(arguments.output, 'w') as output:
        output.write('// generated-by: checks/prepare_netlist.py\n')
        for note in notes:
            output.write(f'// {note}\n')
        output.writelines(statements)


if __name__ == '__main__':
    main()
