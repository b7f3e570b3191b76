#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re
import sys

LIBRARY = 'build/platform/asap7/lib/NLDM'
UNIT_ORDER = ['u_fwd_l1', 'u_fwd_l23', 'u_inv_l1', 'u_inv_l23', 'u_l1f', 'u_l1d', 'u_l1i', 'u_l23', 'u_wt',
              'u_regs', 'u_sequencer', 'u_stream_in', 'u_stream_out', 'u_passthru', 'reset synchronizers',
              'macros', 'top level']


def read_liberty(paths):
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if found and cell and pin is None:
                    areas[cell] = float(found.group(1))
                elif cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    text = open(path).read()
    cells = []
    for found in re.finditer(r'^  (\w+) +(\\\S+|\w+) +\((.*?)\n  \);', text, re.M | re.S):
        kind, name, body = found.groups()
        pins = dict(re.findall(r'\.(\w+)\(\s*(.*?)\s*\)(?:,|\s*$)', body, re.M))
        cells.append((kind, name.lstrip('\\'), pins))
    ports = set()
    for names in re.findall(r'^\s*output\s+(?:\[[^\]]+\]\s+)?([^;]+);', text, re.M):
        ports.update(name.strip() for name in names.split(','))
    return cells, ports


def unit_of(name):
    top = name.split('.')[0]
    if top.endswith(('reset_sync', 'reset_axil_sync')):
        return 'reset synchronizers'
    if top not in UNIT_ORDER:
        return 'top level'
    return top


def walk_back(net, owner, cells, unit, driver, outputs, reached):
    stack = [net]
    while stack:
        index = driver.get(stack.pop())
        if index is None or unit[index] is not None or owner in reached[index]:
            continue
        reached[index].add(owner)
        kind, name, pins = cells[index]
        stack.extend(net for pin, net in pins.items() if pin not in outputs[kind])


def vote(votes):
    return min(votes, key=lambda name: (-votes[name], name))


def main():
    parser = argparse.ArgumentParser(description='cells, area and registers of the flat netlist by top-level unit')
    parser.add_argument('netlist', help='1_2_yosys.v of a flat synthesis')
    parser.add_argument('--liberty', nargs='+',
                        default=sorted(glob.glob(f'{LIBRARY}/asap7sc7p5t_*_LVT_SS_*.lib*'))
                        + [f'{LIBRARY}/fakeram_256x64.lib'])
    parser.add_argument('--rst', action='store_true', help='print a list-table')
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    cells, ports = read_netlist(args.netlist)

    # drivers and readers of every net
    driver = {}
    readers = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        if kind not in areas:
            sys.exit(f'cells_by_unit: {kind} is in no liberty file')
        for pin, net in pins.items():
            if pin in outputs[kind]:
                driver[net] = index
            else:
                readers[net].append(index)

    # registers, clock gates and macros keep their unit's name
    unit = [None if re.fullmatch(r'_\d+_', name) else unit_of(name) for kind, name, pins in cells]
    owner = list(unit)
    for index, (kind, name, pins) in enumerate(cells):
        if kind.startswith('fakeram'):
            owner[index] = re.sub(r'_ram\d*$', '', unit[index])
            unit[index] = 'macros'
        elif kind.startswith('TIE'):
            unit[index] = 'top level'

    # logic goes with the units that its fanout reaches
    reached = [set() for _ in cells]
    for index, (kind, name, pins) in enumerate(cells):
        if owner[index] is not None:
            for pin, net in pins.items():
                if pin not in outputs[kind]:
                    walk_back(net, owner[index], cells, unit, driver, outputs, reached)

    # logic reaching several units goes with most of its readers
    shared = 0
    for index, (kind, name, pins) in enumerate(cells):
        if owner[index] is not None or not reached[index]:
            continue
        if len(reached[index]) == 1:
            unit[index] = next(iter(reached[index]))
            continue
        shared += 1
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin in outputs[kind]:
                for reader in readers[net]:
                    votes.update([owner[reader]] if owner[reader] else reached[reader])
        unit[index] = vote(votes or collections.Counter(reached[index]))

    # logic driving output ports alone goes with its inputs
    changed = True
    while changed:
        changed = False
        for index, (kind, name, pins) in enumerate(cells):
            if unit[index] is not None:
                continue
            votes = collections.Counter(owner[driver[net]] or unit[driver[net]] for pin, net in pins.items()
                                        if pin not in outputs[kind] and net in driver)
            votes.pop(None, None)
            if votes:
                unit[index] = vote(votes)
                changed = True
    unit = [name or 'top level' for name in unit]

    count = collections.Counter(unit)
    area = collections.Counter()
    registers = collections.Counter()
    for index, (kind, name, pins) in enumerate(cells):
        area[unit[index]] += areas[kind]
        if kind.startswith(('DFF', 'SDF')):
            registers[unit[index]] += 1

    order = [name for name in UNIT_ORDER if name in count] + sorted(set(count) - set(UNIT_ORDER))
    rows = [(name, count[name], area[name], registers[name]) for name in order]
    rows.append(('total', len(cells), sum(area.values()), sum(registers.values())))
    if args.rst:
        print('.. list-table::\n   :header-rows: 1\n')
        print('   * - unit\n     - cells\n     - share of cells\n     - area (um\\ :sup:`2`)\n     - registers')
        for name, cells_in_unit, unit_area, unit_registers in rows:
            print(f'   * - ``{name}``' if name.startswith('u_') else f'   * - {name}')
            print(f'     - {cells_in_unit:,}\n     - {100.0 * cells_in_unit / len(cells):.1f}%')
            print(f'     - {unit_area:,.0f}\n     - {unit_registers:,}')
    else:
        print(f'{"unit":22s} {"cells":>8s} {"share":>7s} {"area":>10s} {"registers":>9s}')
        for name, cells_in_unit, unit_area, unit_registers in rows:
            print(f'{name:22s} {cells_in_unit:8d} {100.0 * cells_in_unit / len(cells):6.1f}% '
                  f'{unit_area:10.1f} {unit_registers:9d}')
    print(f'cells_by_unit: {shared} cells reach several units and go with most of their readers', file=sys.stderr)


if __name__ == '__main__':
    main()
