#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   Sign-off power by unit, register group and clock part
# ============================================================================

import argparse
import collections
import re
import sys


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace('\\', '')] = float(match.group(2))
    return activity


def read_groups(path):
    groups = {'sequential': set(), 'clock': set()}
    clock_rate = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == 'GROUP' and fields[1] in groups:
                groups[fields[1]].add(fields[2])
    if not groups['sequential'] or not groups['clock']:
        sys.exit('power_breakdown: no register or clock groups in ' + path)
    return groups


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('power_breakdown: unexpected header in ' + path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('power_breakdown: %s line %d has %d fields' % (path, number, len(fields)))
            rows.append((fields[0], fields[1], float(fields[5])))
    if not rows:
        sys.exit('power_breakdown: no instances in ' + path)
    return rows


# Kind of an instance, as sign-off's power figures count it
def kind_of(name, cell, groups):
    if cell.startswith('sg13g2_IOPad'):
        return 'pad'
    if cell.startswith('RM_'):
        return 'macro'
    if name in groups['clock']:
        return 'clock'
    if name in groups['sequential']:
        return 'sequential'
    return 'combinational'


def unit_of(name):
    parts = name.split('/')
    if parts[0] == 'u_core' and len(parts) > 2:
        return 'u_core/' + parts[1].split('.')[0]
    return parts[0] if len(parts) > 1 else 'top'


# Part of the clock network, from the names that the clock tree script and
# the tree builder give their cells
CLOCK_PARTS = [
    ('clock gate', lambda name, cell: cell.startswith('sg13g2_slgcp')),
    ('trunk repeater', lambda name, cell: 'clk_trunk_repeater' in name),
    ('trunk', lambda name, cell: 'clk_trunk' in name),
    ('branch buffer', lambda name, cell: 'clk_branch' in name),
    ('balance delay', lambda name, cell: 'clk_delay' in name),
    ('sharpen buffer', lambda name, cell: 'clk_sharpen' in name),
    ('SRAM head', lambda name, cell: 'clk_sram' in name),
    ('leaf buffer', lambda name, cell: name.split('/')[-1].startswith('clkbuf_leaf')),
    ('tree buffer', lambda name, cell: name.split('/')[-1].startswith('clkbuf')),
    ('tap head', lambda name, cell: 'clk_tap' in name),
]


def clock_part(name, cell):
    for part, test in CLOCK_PARTS:
        if test(name, cell):
            return part
    return 'other'


def register_group(name):
    name = re.sub(r'\$_.*', '', name)
    return re.sub(r'\[\d+\]', '[]', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--power', required=True, help='sign-off power folder')
    parser.add_argument('--activity', required=True, help="sign-off activity.tcl")
    parser.add_argument('--clock-hz', type=float, default=106.0e6)
    parser.add_argument('--top', type=int, default=40, help='register groups listed')
    args = parser.parse_args()

    groups = read_groups(args.power + '/clocks.log')
    rows = read_instances(args.power + '/instances.tsv')
    activity = read_activity(args.activity)
    edges = 2.0 * args.clock_hz

    kinds = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    parts = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = 0
    for name, cell, total in rows:
        milliwatt = total * 1e3
        kind = kind_of(name, cell, groups)
        kinds[kind] += milliwatt
        units[unit_of(name)][kind] += milliwatt
        if kind == 'clock':
            entry = parts[clock_part(name, cell)]
            entry[0] += 1
            entry[1] += milliwatt
        if kind == 'sequential':
            key = name.replace('/', '.')
            if key + '.CLK' not in activity:
                missing += 1
                continue
            entry = registers[register_group(name)]
            entry[0] += 1
            entry[1] += milliwatt
            entry[2] += activity[key + '.CLK'] / edges
            entry[3] += activity.get(key + '.Q', 0.0) / args.clock_hz
    if missing:
        sys.exit('power_breakdown: %d registers have no clock activity' % missing)

    print('Power by kind (mW)')
    for kind in ('pad', 'macro', 'sequential', 'clock', 'combinational'):
        print('  %-14s %8.3f' % (kind, kinds[kind]))
    total = sum(kinds.values())
    print('  %-14s %8.3f' % ('total', total))
    print('  %-14s %8.3f' % ('core', total - kinds['pad']))

    print('\nCore power by unit (mW)')
    print('  %-16s %8s %8s %8s %8s' % ('unit', 'seq', 'clock', 'comb', 'macro'))
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values()) + item[1]['pad']):
        print('  %-16s %8.3f %8.3f %8.3f %8.3f' % (unit, counter['sequential'], counter['clock'],
                                                     counter['combinational'], counter['macro']))

    print('\nClock network by part (mW)')
    for part, (count, milliwatt) in sorted(parts.items(), key=lambda item: -item[1][1]):
        print('  %-16s %5d %8.3f' % (part, count, milliwatt))

    print('\nRegister groups: clock edges per core cycle, output toggles per core cycle')
    print('  %8s %5s %6s %7s  %s' % ('mW', 'bits', 'clock', 'toggles', 'group'))
    listed = sorted(registers.items(), key=lambda item: -item[1][1])[:args.top]
    for group, (count, milliwatt, clock, toggles) in listed:
        print('  %8.3f %5d %6.2f %7.3f  %s' % (milliwatt, count, clock / count, toggles / count, group))

    free = [entry for entry in registers.values() if entry[2] / entry[0] > 0.9]
    gated = [entry for entry in registers.values() if entry[2] / entry[0] <= 0.9]
    print('\nRegisters on the free-running clock: %d bits, %.3f mW' %
          (sum(entry[0] for entry in free), sum(entry[1] for entry in free)))
    print('Registers behind a clock gate or on a slower clock: %d bits, %.3f mW' %
          (sum(entry[0] for entry in gated), sum(entry[1] for entry in gated)))


if __name__ == '__main__':
    main()
