#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re
import sys

from cells_by_unit import LIBRARY, UNIT_ORDER, unit_of, vote

# function of a register group within its unit, first match
FUNCTIONS = [
    (r'g_reader\[[\d*]+\]\.g_buffer\[[\d*]+\]\.word_q$', 'reader word buffers'),
    (r'g_reader\[[\d*]+\]\.', 'reader pointers and states'),
    (r'g_writer\[[\d*]+\]\.word_q$', 'writer pending words'),
    (r'g_writer\[[\d*]+\]\.g_lane\[[\d*]+\]\.sample_q$', 'writer packing lanes'),
    (r'g_writer\[[\d*]+\]\.', 'writer pointers'),
    (r'^u_(l1f|l1d|l1i|l23|wt)\.', 'macro ports and slot counter'),
    (r'u_weight\.active_(table|shift)$', 'active weight tables'),
    (r'u_weight\.', 'weight lookups'),
    (r'^u_regs\.g_table\[[\d*]+\]', 'shadow weight tables'),
    (r'^u_regs\.(thr_q|gain_q|shift_q|shadow_\w+)$', 'shadow gains, thresholds and sizes'),
    (r'^u_regs\.', 'AXI4-Lite registers and status'),
    (r'\.(thr|gain)_(hl|lh|hh)$', 'active gains and thresholds'),
    (r'queue|\.entry$', 'queues'),
    (r'_data\.g_stages\.stage$|g_pre_line\.pre$|g_mid_line\.mid$|\.pre_[ab]$|\.post_\w+$', 'data delay lines'),
    (r'_ctrl\.g_stages\.stage$|_valid\[[\d*]+\]$|u_vertical\.(ctrl|live)$|\.lift(_valid)?$', 'control delay lines'),
    (r'u_ratio\.', 'ratio divides'),
    (r'\.tag_(\d|out)$', 'lifting-step tags'),
    (r'\.(u_step|u_predict|u_update|u_vertical_update|u_vertical_predict|u_datapath\.u_horizontal)\.', 'lifting steps'),
    (r'u_vertical\.(prev_detail|odd_sample|diff_p|weight_above)$|u_datapath\.(even_previous|band_\w+_in|previous_weight)$',
     'store read registers'),
    (r'u_band_\w+\.', 'band units'),
    (r'_tok$', 'sample tokens'),
    (r'^u_passthru\.', 'pass-through stages'),
    (r'^u_stream_(in|out)\.buffer_q$', 'stream buffers'),
    (r'(_row|_col|\.row_q|\.col_q|_left_q|_last_q|_less2_q|\.column|\.act_width|\.act_height)$', 'row and column counters'),
    (r'^u_fwd_l\w+\.u_horizontal\.', 'horizontal step registers'),
    (r'^u_fwd_l\w+\.u_vertical\.', 'vertical step registers'),
    (r'^u_inv_l\w+\.u_datapath\.', 'inverse datapath registers'),
    (r'^u_inv_l\w+\.u_job\d?\.', 'job slots'),
    (r'^u_sequencer\.', 'sequencer state'),
    (r'^u_stream_(in|out)\.', 'stream control'),
]
OTHER = 'other registers'
SEPARATE = ['QN inverters', 'clock gates', 'buffers', 'hold buffers', 'clock tree']


def read_library(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = cells.setdefault(found.group(1), {'area': 0.0, 'outputs': set(), 'clocks': set(),
                                                              'inputs': set(), 'kind': 'logic', 'function': None})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if found and pin is None:
                    cell['area'] = float(found.group(1))
                elif re.match(r'\s*(ff|latch)\s*\(', line) and cell['kind'] == 'logic':
                    cell['kind'] = 'register'
                elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cell['kind'] = 'clock gate'
                elif re.match(r'\s*memory\s*\(', line):
                    cell['kind'] = 'macro'
                elif pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    cell['outputs'].add(pin)
                elif pin and re.match(r'\s*direction\s*:\s*"?input', line):
                    cell['inputs'].add(pin)
                elif pin and re.match(r'\s*clock\s*:\s*true', line):
                    cell['clocks'].add(pin)
                elif pin and re.match(r'\s*function\s*:', line):
                    cell['function'] = re.sub(r'[\s"();]', '', line.split(':', 1)[1])
    for cell in cells.values():
        if cell['kind'] == 'logic' and len(cell['inputs']) == 1 and len(cell['outputs']) == 1:
            cell['kind'] = {'A': 'buffer', '!A': 'inverter'}.get(cell['function'], 'logic')
    return cells


def read_netlist(path):
    """Cells as (kind, name, {pin: [nets]}), with nets joined by assign statements."""
    text = open(path).read()
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    alias = {}

    def net_of(name):
        name = re.sub(r'[\s\\]', '', name)
        while name in alias:
            name = alias[name]
        return name

    for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', text, re.M):
        alias[re.sub(r'[\s\\]', '', left)] = re.sub(r'[\s\\]', '', right)

    cells = []
    for found in re.finditer(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', text, re.M | re.S):
        kind, name, body = found.groups()
        if kind in ('module', 'wire', 'input', 'output', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(', body):
            depth, end = 1, pin.end()
            while depth:
                depth += {'(': 1, ')': -1}.get(body[end], 0)
                end += 1
            value = body[pin.end():end - 1].strip().strip('{}')
            nets = [net_of(part) for part in value.split(',') if part.strip()]
            pins[pin.group(1)] = [net for net in nets if not re.match(r"\d+'", net)]
        cells.append((kind, name.lstrip('\\'), pins))
    return cells


def group_of(name, indices=False):
    """Register group: the RTL name without its bit index, and with generate indices as [*] unless kept."""
    name = re.sub(r'\$_\w+$', '', name)
    name = re.sub(r'(\[\d+\])+$', '', name)
    return name if indices else re.sub(r'\[\d+\]', '[*]', name)


def function_of(group):
    for pattern, label in FUNCTIONS:
        if re.search(pattern, group):
            return label
    return OTHER


def attribute(cells, library, indices=False):
    """Group of every cell: registers by name, the rest by the registers they serve."""
    driver = {}
    readers = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        if kind not in library:
            sys.exit(f'area_by_function: {kind} is in no liberty file')
        for pin, nets in pins.items():
            for net in nets:
                if pin in library[kind]['outputs']:
                    driver[net] = index
                else:
                    readers[net].append((index, pin))

    def kind_of(index):
        return library[cells[index][0]]['kind']

    def fanout(index):
        kind, name, pins = cells[index]
        return [net for pin, nets in pins.items() if pin in library[kind]['outputs'] for net in nets]

    def fanin(index):
        kind, name, pins = cells[index]
        return [net for pin, nets in pins.items() if pin not in library[kind]['outputs'] for net in nets]

    group = [None] * len(cells)
    role = ['logic'] * len(cells)
    unnamed = []
    for index, (kind, name, pins) in enumerate(cells):
        if kind_of(index) == 'register':
            role[index] = 'register'
            if re.fullmatch(r'_\d+_', name):
                unnamed.append(index)
            else:
                group[index] = group_of(name, indices)
        elif kind_of(index) == 'macro':
            role[index] = 'macro'
            group[index] = re.sub(r'_ram\d*$', '', unit_of(name)) + '.(macro pins)'
        elif kind_of(index) == 'clock gate':
            role[index] = 'clock gates'
        elif kind_of(index) == 'inverter' and any(kind_of(driver[net]) == 'register'
                                                 for net in fanin(index) if net in driver):
            role[index] = 'QN inverters'
        elif kind_of(index) == 'buffer':
            role[index] = 'hold buffers' if re.match(r'hold\d', name) or kind.startswith('HB') else 'buffers'

    # clock nets, back from the clock pins through buffers, inverters and gates
    clock_nets = set()
    pending = [net for index, (kind, name, pins) in enumerate(cells)
               for pin, nets in pins.items() if pin in library[kind]['clocks'] for net in nets]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = driver.get(net)
        if source is not None and (role[source] in ('buffers', 'hold buffers', 'logic') and kind_of(source) in ('buffer', 'inverter')
                                   or role[source] == 'clock gates'):
            kind, name, pins = cells[source]
            pending.extend(net for pin, nets in pins.items() if pin in library[kind]['clocks'] or
                           (role[source] != 'clock gates' and pin not in library[kind]['outputs']) for net in nets)
    # tree buffers and inverters, and the loads that the tree builder hangs on clock nets
    for index in range(len(cells)):
        if role[index] in ('buffers', 'hold buffers', 'logic') and kind_of(index) in ('buffer', 'inverter'):
            if set(fanin(index)) <= clock_nets and all(net in clock_nets or not readers[net] for net in fanout(index)):
                role[index] = 'clock tree'

    # unnamed registers go with the units their outputs reach
    for index in unnamed:
        votes = collections.Counter()
        pending, seen = list(fanout(index)), set()
        while pending:
            net = pending.pop()
            for reader, pin in readers[net]:
                if reader in seen:
                    continue
                seen.add(reader)
                if group[reader] is not None:
                    votes[unit_of(group[reader])] += 1
                elif role[reader] not in ('register', 'macro'):
                    pending.extend(fanout(reader))
        group[index] = (vote(votes) if votes else 'top level') + '.(unnamed registers)'

    # QN inverters go with their register
    for index in range(len(cells)):
        if role[index] == 'QN inverters':
            group[index] = next(group[driver[net]] for net in fanin(index) if net in driver)

    # everything else goes with most of its readers, in reverse order of the logic
    fixed = [value is not None for value in group]
    waiting = [0] * len(cells)
    for index in range(len(cells)):
        if fixed[index]:
            continue
        for net in fanin(index):
            source = driver.get(net)
            if source is not None and not fixed[source]:
                waiting[source] += 1
    ready = [index for index in range(len(cells)) if not fixed[index] and waiting[index] == 0]

    def settle(index):
        votes = collections.Counter()
        for net in fanout(index):
            for reader, pin in readers[net]:
                if group[reader] is not None:
                    votes[group[reader]] += 1
        group[index] = vote(votes) if votes else None

    while ready:
        index = ready.pop()
        settle(index)
        for net in fanin(index):
            source = driver.get(net)
            if source is not None and not fixed[source]:
                waiting[source] -= 1
                if waiting[source] == 0:
                    ready.append(source)
    looped = [index for index in range(len(cells)) if not fixed[index] and waiting[index] > 0]
    for index in looped:
        settle(index)

    # logic into output ports alone goes with its inputs
    changed = True
    while changed:
        changed = False
        for index in range(len(cells)):
            if group[index] is None:
                votes = collections.Counter(group[driver[net]] for net in fanin(index) if net in driver)
                votes.pop(None, None)
                if votes:
                    group[index] = vote(votes)
                    changed = True
    group = [name or 'top level.(ports)' for name in group]
    return group, role, len(looped)


def fanout_cones(cells, groups, roles, library, pattern):
    """Logic between the registers whose names match and the next registers, for each distinct match."""
    readers = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin not in library[kind]['outputs']:
                for net in nets:
                    readers[net].append(index)

    def fanout(index):
        kind, name, pins = cells[index]
        return [net for pin, nets in pins.items() if pin in library[kind]['outputs'] for net in nets]

    owners = collections.defaultdict(set)
    registers = collections.Counter()
    for index, (kind, name, pins) in enumerate(cells):
        found = re.search(pattern, name)
        if roles[index] != 'register' or not found:
            continue
        key = found.group(0)
        registers[key] += 1
        pending = fanout(index)
        while pending:
            for reader in readers[pending.pop()]:
                if roles[reader] not in ('register', 'macro', 'clock gates') and key not in owners[reader]:
                    owners[reader].add(key)
                    pending.extend(fanout(reader))
    rows = {key: collections.Counter() for key in registers}
    for index, keys in owners.items():
        for key in keys:
            rows[key]['cells'] += 1
            rows[key]['area'] += library[cells[index][0]]['area']
            rows[key]['shared'] += len(keys) > 1
            rows[key][unit_of_group(groups[index])] += 1
    return registers, rows


def unit_of_group(group):
    return unit_of(group.split('.(')[0])


def label_of(group):
    """Function of a register group, or the kind given in parentheses to a group without registers."""
    return group.split('.(')[1].rstrip(')') if '.(' in group else function_of(group)


def tables(cells, groups, roles, library):
    by_group = collections.defaultdict(lambda: collections.Counter())
    for (kind, name, pins), group, role in zip(cells, groups, roles):
        area = library[kind]['area']
        column = 'logic' if role == 'register' else role
        if role == 'register':
            by_group[group]['registers'] += 1
        by_group[group][f'{column} cells'] += 1
        by_group[group][f'{column} area'] += area
    return by_group


def unit_key(unit):
    return (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), unit)


def print_table(title, header, rows, rst):
    if rst:
        print(f'.. list-table:: {title}\n   :header-rows: 1\n')
        for row in [header] + rows:
            for position, value in enumerate(row):
                text = f'{value:,.0f}' if isinstance(value, float) else f'{value:,}' if isinstance(value, int) else value
                if isinstance(value, str) and value.startswith('u_'):
                    text = f'``{value}``'
                print(f'   {"* -" if position == 0 else "  -"} {text}')
        print()
    else:
        print(title)
        widths = [max(len(str(row[position])) for row in [header] + rows) if isinstance(rows[0][position], str) else 0
                  for position in range(len(header))]
        for row in [header] + rows:
            print('  '.join(f'{value:{width}s}' if width else f'{value:>10s}' if isinstance(value, str)
                            else f'{value:>10,.1f}' if isinstance(value, float) else f'{value:>10,}'
                            for value, width in zip(row, widths)))
        print()


def main():
    parser = argparse.ArgumentParser(description='cells, area and registers of a flat netlist by unit and register group')
    parser.add_argument('netlist', help='flat netlist: 1_2_yosys.v, or one written from a later database')
    parser.add_argument('--liberty', nargs='+',
                        default=sorted(glob.glob(f'{LIBRARY}/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*'))
                        + [f'{LIBRARY}/fakeram_256x64.lib'])
    parser.add_argument('--groups', help='write every register group to this tab-separated file')
    parser.add_argument('--indices', action='store_true', help='keep generate indices in the groups')
    parser.add_argument('--fanout', help='print the logic fed by the registers whose names match this pattern, by match')
    parser.add_argument('--rst', action='store_true', help='print list-tables')
    args = parser.parse_args()

    library = read_library(args.liberty)
    cells = read_netlist(args.netlist)
    groups, roles, looped = attribute(cells, library, args.indices)
    by_group = tables(cells, groups, roles, library)
    columns = ['logic'] + SEPARATE

    standard = [index for index, role in enumerate(roles) if role != 'macro']
    macros = [index for index, role in enumerate(roles) if role == 'macro']
    area = sum(library[cells[index][0]]['area'] for index in standard)
    registers = roles.count('register')
    print(f'standard cells {len(standard):,}, registers {registers:,}, area {area:,.1f} um2; '
          f'macros {len(macros)}, {sum(library[cells[index][0]]["area"] for index in macros):,.1f} um2\n')

    # units
    by_unit = collections.defaultdict(collections.Counter)
    for group, counts in by_group.items():
        if not group.endswith('.(macro pins)') or counts['logic cells']:
            by_unit[unit_of_group(group)].update(counts)
    rows = []
    for unit in sorted(by_unit, key=unit_key):
        counts = by_unit[unit]
        rows.append([unit, counts['registers'], sum(counts[f'{column} cells'] for column in columns),
                     sum(counts[f'{column} area'] for column in columns)]
                    + [counts[f'{column} {what}'] for column in columns for what in ('cells', 'area')])
    rows.append(['total'] + [sum(row[position] for row in rows) for position in range(1, len(rows[0]))])
    kept = list(range(4)) + [position for position in range(4, len(rows[0])) if rows[-1][position]]
    header = ['unit', 'registers', 'cells', 'area'] + [f'{column} {what}' for column in columns for what in ('cells', 'area')]
    print_table('by unit', [header[position] for position in kept], [[row[position] for position in kept] for row in rows],
                args.rst)

    # functions within units: registers and the logic they are fed by, then the separate kinds
    by_function = collections.defaultdict(collections.Counter)
    for group, counts in by_group.items():
        by_function[(unit_of_group(group), label_of(group))].update(
            {'registers': counts['registers'], 'cells': counts['logic cells'], 'area': counts['logic area']})
    for unit, counts in by_unit.items():
        for column in SEPARATE:
            by_function[(unit, column)].update({'cells': counts[f'{column} cells'], 'area': counts[f'{column} area']})
    rows = [[unit, function, counts['registers'], counts['cells'], counts['area']]
            for (unit, function), counts in sorted(by_function.items(), key=lambda item: (
                unit_key(item[0][0]), item[0][1] in SEPARATE, -item[1]['area'])) if counts['cells']]
    rows.append(['total', ''] + [sum(row[position] for row in rows) for position in range(2, 5)])
    print_table('by function', ['unit', 'function', 'registers', 'cells', 'area'], rows, args.rst)

    if args.groups:
        with open(args.groups, 'w') as handle:
            handle.write('\t'.join(['group', 'unit', 'function', 'registers', 'cells', 'area']
                                   + [f'{column} {what}' for column in columns for what in ('cells', 'area')]) + '\n')
            for group, counts in sorted(by_group.items(), key=lambda item: -item[1]['logic area']):
                handle.write('\t'.join([group, unit_of_group(group), label_of(group), str(counts['registers']),
                                        str(sum(counts[f'{column} cells'] for column in columns)),
                                        f'{sum(counts[f"{column} area"] for column in columns):.3f}']
                                       + [f'{counts[f"{column} {what}"]:.3f}' if what == 'area' else str(counts[f'{column} {what}'])
                                          for column in columns for what in ('cells', 'area')]) + '\n')
    if args.fanout:
        registers, rows = fanout_cones(cells, groups, roles, library, args.fanout)
        print(f'logic fed by {args.fanout}: registers, cells, area, cells shared with another match, cells by unit')
        for key in sorted(rows):
            row = rows[key]
            units = ', '.join(f'{unit} {row[unit]}' for unit in sorted(row, key=unit_key) if unit not in ('cells', 'area', 'shared'))
            print(f'{key:40s} {registers[key]:6d} {row["cells"]:6d} {row["area"]:8.1f} {row["shared"]:6d}  {units}')
    print(f'area_by_function: {looped} cells in logic loops', file=sys.stderr)


if __name__ == '__main__':
    main()
