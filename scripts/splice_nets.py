#!/usr/bin/env python3

import argparse
import re
import sys


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    entries = {}
    for match in re.finditer(r'\n    - (\S+) (.*?;)(?=\n)', text[start:end], re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def connections(entry):
    return sorted(re.findall(r'\( (\S+) (\S+) \)', entry.split('+', 1)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help='DEF with the changed nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF of the scratch session')
    parser.add_argument('--nets', required=True, help='names of the changed nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    # SPLICE
    # Each changed net keeps its pins and takes the scratch session's wiring.
    replacements = []
    failures = []
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            failures.append(f'{name} is missing from the {"patched" if name not in patched_entries else "routed"} DEF')
            continue
        start, end, entry = patched_entries[name]
        routed_entry = routed_entries[name][2]
        if connections(entry) != connections(routed_entry):
            failures.append(f'{name} has other pins in the routed DEF')
        if '+ ROUTED' not in routed_entry and len(connections(routed_entry)) > 1:
            failures.append(f'{name} has no wiring in the routed DEF')
        replacements.append((start, end, routed_entry))
    for line in failures:
        print(f'FAIL {line}')
    if failures:
        return 1

    spliced = patched
    for start, end, entry in sorted(replacements, reverse=True):
        spliced = spliced[:start] + entry + spliced[end:]
    with open(args.out, 'w') as out:
        out.write(spliced)
    print(f'spliced the wiring of {len(replacements)} nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
