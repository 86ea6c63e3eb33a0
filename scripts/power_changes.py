#!/usr/bin/env python3
# ============================================================================
# power_changes.py   Register power of each change between two sign-off runs
# ============================================================================

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import power_breakdown


def register_power(folder):
    groups = power_breakdown.read_groups(folder + '/power/clocks.log')
    power = collections.Counter()
    bits = collections.Counter()
    for name, cell, total in power_breakdown.read_instances(folder + '/power/instances.tsv'):
        if power_breakdown.kind_of(name, cell, groups) == 'sequential':
            group = power_breakdown.register_group(name)
            power[group] += total * 1e3
            bits[group] += 1
    return power, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='sign-off folder of the earlier run')
    parser.add_argument('--after', required=True, help='sign-off folder of the later run')
    parser.add_argument('--changes', required=True, help='change name and group pattern, tab apart')
    args = parser.parse_args()

    changes = []
    with open(args.changes) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                sys.exit('power_changes: %s line %d is not two fields' % (args.changes, number))
            changes.append((fields[0], re.compile(fields[1])))

    before, before_bits = register_power(args.before)
    after, after_bits = register_power(args.after)
    print('%-6s %6s %6s %10s %10s %10s' % ('change', 'bits', 'after', 'before mW', 'after mW', 'gain mW'))
    total = 0.0
    for name, pattern in changes:
        matched = [group for group in before if pattern.search(group)]
        if not matched:
            sys.exit('power_changes: %s matches no register group of %s' % (name, args.before))
        old = sum(before[group] for group in matched)
        new = sum(after[group] for group in after if pattern.search(group))
        count = sum(before_bits[group] for group in matched)
        count_after = sum(after_bits[group] for group in after if pattern.search(group))
        print('%-6s %6d %6d %10.3f %10.3f %10.3f' % (name, count, count_after, old, new, old - new))
        total += old - new
    print('%-6s %6s %6s %10s %10s %10.3f' % ('total', '', '', '', '', total))
    print('%-6s %6s %6s %10.3f %10.3f %10.3f' % ('all', '', '', sum(before.values()), sum(after.values()),
                                                 sum(before.values()) - sum(after.values())))


if __name__ == '__main__':
    main()
