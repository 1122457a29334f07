#!/usr/bin/env python3

import re
import sys

# A spare is unused while every pin but its clock, scan and output pins is
# on its group's tie-low net. A tie-low cell goes with the last spare on it.
FREE_PINS = {'CLK', 'SE', 'SI', 'QN', 'Y', 'L'}

statements = re.split(r'(?<=;)\n', sys.stdin.read())
pattern = re.compile(r'^\s*(\w+) (spare_(\d+)_\w+) \((.*)\);$', re.S)
dropped = set()
ties = {}
used_nets = set()
for index, statement in enumerate(statements):
    found = pattern.match(statement)
    if not found:
        continue
    master, name, group, body = found.groups()
    pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
    if master.startswith('TIELO'):
        ties[index] = pins.get('L', '')
    elif all(pin in FREE_PINS or net == f'spare_{group}_low' for pin, net in pins.items()):
        dropped.add(index)
    else:
        used_nets.update(pins.values())
dropped.update(index for index, net in ties.items() if net not in used_nets)

# What a dropped flop fed, a scan input or a buffer on the way to one, is
# tied low, as scan_en is.
orphans = set()
for index in dropped:
    orphans.update(re.findall(r'\.QN\(([^()]*)\)', statements[index]))
orphan_pattern = re.compile(r'\((' + '|'.join(re.escape(net) for net in orphans) + r')\)') if orphans else None
kept = []
for index, statement in enumerate(statements):
    if index in dropped:
        continue
    if orphan_pattern and 'scan_link_spare_' in statement:
        statement = orphan_pattern.sub("(1'b0)", statement)
    kept.append(statement)
sys.stdout.write('\n'.join(kept))
print(f'{len(dropped)} unused spare cells dropped', file=sys.stderr)
