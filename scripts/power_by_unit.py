#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import re

from area_by_function import LIBRARY, SEPARATE, attribute, label_of, read_library, read_netlist, unit_of_group, unit_key

KINDS = ['clock network', 'registers', 'combinational', 'macros', 'leakage']


def main():
    parser = argparse.ArgumentParser(description='power of the sign-off run by unit and by kind')
    parser.add_argument('netlist', help='netlist of the database that the power check read')
    parser.add_argument('--power', default='build/release/power', help="the power check's folder")
    parser.add_argument('--clock-pins', help='register_clock.tsv of scripts/register_clock_power.tcl')
    parser.add_argument('--liberty', nargs='+',
                        default=sorted(glob.glob(f'{LIBRARY}/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*'))
                        + [f'{LIBRARY}/fakeram_256x64.lib'])
    parser.add_argument('--functions', action='store_true', help='by function within each unit')
    parser.add_argument('--groups', help='write the power of every register group to this tab-separated file')
    parser.add_argument('--rst', action='store_true', help='print a list-table')
    args = parser.parse_args()

    library = read_library(args.liberty)
    cells = read_netlist(args.netlist)
    groups, roles = attribute(cells, library)[:2]
    unit = {}
    for (kind, name, pins), group, role in zip(cells, groups, roles):
        unit[name] = unit_of_group(group)
        if args.functions:
            function = role if role in SEPARATE else label_of(group)
            unit[name] = (unit[name], function)

    # the check's own groups: clock cells, registers, macros
    log = open(f'{args.power}/clocks.log').read()
    group_of = {name: group for group, name in re.findall(r'^GROUP (\w+) (\S+)$', log, re.M)}
    clock_pin = collections.Counter()
    if args.clock_pins:
        for row in csv.DictReader(open(args.clock_pins), delimiter='\t'):
            clock_pin[row['instance']] = float(row['clock_pin_internal_w'])

    group_by_name = {name: group for (kind, name, pins), group in zip(cells, groups)}
    by_group = collections.defaultdict(collections.Counter)
    signoff = collections.Counter()
    table = collections.defaultdict(collections.Counter)
    for row in csv.DictReader(open(f'{args.power}/instances.tsv'), delimiter='\t'):
        name = row['instance']
        internal, switching, leakage = (float(row[column]) for column in ('internal_w', 'switching_w', 'leakage_w'))
        role = 'macro' if library.get(row['cell'], {}).get('kind') == 'macro' else group_of.get(name)
        signoff[role or 'combinational'] += internal + switching + leakage
        where = unit.get(name, ('physical cells', '') if args.functions else 'physical cells')
        if role == 'macro':
            table[where]['macros'] += internal + switching
        elif role == 'clock':
            table[where]['clock network'] += internal + switching
        elif role == 'sequential':
            table[where]['clock network'] += clock_pin[name]
            table[where]['registers'] += internal - clock_pin[name] + switching
        else:
            table[where]['combinational'] += internal + switching
        table[where]['leakage'] += leakage
        if name in group_by_name:
            power = by_group[group_by_name[name]]
            power['internal'] += internal
            power['clock pin'] += clock_pin[name]
            power['switching'] += switching
            power['leakage'] += leakage

    if args.groups:
        with open(args.groups, 'w') as handle:
            handle.write('group\tinternal_mw\tclock_pin_internal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n')
            totals = {name: power['internal'] + power['switching'] + power['leakage'] for name, power in by_group.items()}
            for name, power in sorted(by_group.items(), key=lambda item: -totals[item[0]]):
                total = totals[name]
                handle.write('\t'.join([name] + [f'{power[part] * 1e3:.4f}' for part in ('internal', 'clock pin', 'switching', 'leakage')]
                                        + [f'{total * 1e3:.4f}']) + '\n')

    order = (lambda key: (unit_key(key[0]), -sum(table[key].values()))) if args.functions else unit_key
    rows = [[' '.join(name) if args.functions else name] + [table[name][kind] * 1e3 for kind in KINDS]
            + [sum(table[name].values()) * 1e3] for name in sorted(table, key=order)]
    rows.append(['total'] + [sum(row[position] for row in rows) for position in range(1, len(KINDS) + 2)])
    header = ['unit'] + [f'{kind} (mW)' for kind in KINDS] + ['total (mW)']
    if args.rst:
        print('.. list-table::\n   :header-rows: 1\n')
        for row in [header] + rows:
            for position, value in enumerate(row):
                text = f'{value:.2f}' if isinstance(value, float) else f'``{value}``' if value.startswith('u_') else value
                print(f'   {"* -" if position == 0 else "  -"} {text}')
    else:
        print(''.join(f'{value:>16s}' if position else f'{value:50s}' for position, value in enumerate(header)))
        for row in rows:
            print(''.join(f'{value:16.3f}' if position else f'{value:50s}' for position, value in enumerate(row)))
    print('\nthe check\'s groups: ' + ', '.join(f'{group} {watts * 1e3:.3f} mW' for group, watts in sorted(signoff.items()))
          + f', total {sum(signoff.values()) * 1e3:.3f} mW')


if __name__ == '__main__':
    main()
