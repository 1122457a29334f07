#!/usr/bin/env python3

import argparse
import os
import re
import sys
import traceback

import gate_level
from gate_level import CheckError

BUILD_DIR = os.path.join(gate_level.PROJECT_DIR, 'build')
BENCH = os.path.join(gate_level.PROJECT_DIR, 'tests', 'scan', 'scan_shift_tb.sv')
WINDOW = 128          # tail of each chain's output that locates it in the input pattern
TIMEOUT = 240
SCAN_FLOP = re.compile(r'^\s*SDFH\w*_ASAP7_75t_(R|L|SL)\s', re.MULTILINE)


def read_chains(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise CheckError(f'{path}: cannot read line {line.strip()}')
            lengths[int(words[0])] = int(words[1])
    if sorted(lengths) != list(range(16)):
        raise CheckError(f'{path}: expected chains 0 to 15, found {sorted(lengths)}')
    return lengths


def read_shift(output, cycles):
    inputs = []
    outputs = []
    done = False
    for line in output.splitlines():
        if not line.startswith('SHIFT'):
            continue
        words = line.split()
        if words[1:] == ['done']:
            done = True
            continue
        if len(words) != 4 or len(words[2]) != 16 or len(words[3]) != 16:
            raise CheckError(f'cannot read simulation line {line}')
        inputs.append(words[2])
        outputs.append(words[3])
    if not done or len(inputs) != cycles:
        raise CheckError(f'simulation ended after {len(inputs)} of {cycles} cycles')
    return inputs, outputs


def judge_chain(chain, inputs, outputs, expected):
    """Return the measured length and a list of faults of one chain."""
    column = 15 - chain
    sent = ''.join(line[column] for line in inputs)
    received = ''.join(line[column] for line in outputs)
    cycles = len(sent)
    tail = received[cycles - WINDOW:]
    if re.search(r'[^01]', tail):
        return None, [f'unknown value at scan_out[{chain}] in the last {WINDOW} cycles']

    # Every stage inverts, so the pattern may come out either way up
    matches = []
    for inverted in (False, True):
        target = tail.translate(str.maketrans('01', '10')) if inverted else tail
        position = sent.find(target)
        while position >= 0:
            matches.append((cycles - WINDOW - position + 1, inverted))
            position = sent.find(target, position + 1)
    if len(matches) != 1:
        return None, [f'pattern of scan_in[{chain}] not found at scan_out[{chain}] ({len(matches)} matches)']
    length, inverted = matches[0]

    faults = []
    if length != expected:
        faults.append(f'length {length}, stitching report {expected}')
    if inverted != bool(length % 2):
        faults.append(f'polarity wrong for {length} inverting stages')
    flipped = '10' if inverted else '01'
    errors = 0
    for cycle in range(length - 1, cycles):
        if received[cycle] != flipped[int(sent[cycle - length + 1])]:
            errors += 1
    if errors:
        faults.append(f'{errors} bits differ after the chain is filled')
    return length, faults


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation through every chain of the stitched netlist')
    parser.add_argument('--netlist', default=gate_level.stitched_netlist())
    parser.add_argument('--chains', default=os.path.join(BUILD_DIR, 'flow', 'global_place', 'scan_chains.txt'))
    parser.add_argument('--rewire', help='case file of reconnections applied to a copy of the netlist')
    parser.add_argument('--work', default=os.path.join(BUILD_DIR, 'checks', 'scan'))
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    try:
        lengths = read_chains(arguments.chains)
        arguments.work = os.path.abspath(arguments.work)
        os.makedirs(arguments.work, exist_ok=True)
        with open(arguments.netlist) as netlist:
            text = netlist.read()
        if arguments.rewire:
            text = gate_level.rewire(text, arguments.rewire)
        netlist_path = os.path.join(arguments.work, 'netlist.v')
        with open(netlist_path, 'w') as netlist:
            netlist.write(text)
        cells_path = os.path.join(arguments.work, 'cells.v')
        macros = gate_level.write_cell_models(text, cells_path)
        macros.discard('bluebottle_pucch')
        files = [cells_path, netlist_path] + gate_level.macro_models(macros) + [BENCH]

        scan_flops = len(SCAN_FLOP.findall(text))
        cycles = max(lengths.values()) + 2 * WINDOW
        code, output = gate_level.simulate(arguments.work, 'scan_shift_tb', files,
                                           [f'+cycles={cycles}', f'+seed={arguments.seed}'], TIMEOUT)
        if code != 0:
            raise CheckError(f'simulation exited with {code}, see {arguments.work}/simulation.log')
        inputs, outputs = read_shift(output, cycles)
    except (CheckError, OSError) as error:
        print(f'scan shift check cannot run: {error}')
        return 2

    failed = 0
    print(f'{"chain":>5} {"report":>7} {"shifted":>8}  result')
    for chain in range(16):
        length, faults = judge_chain(chain, inputs, outputs, lengths[chain])
        shifted = '-' if length is None else str(length)
        print(f'{chain:>5} {lengths[chain]:>7} {shifted:>8}  {"; ".join(faults) or "pass"}')
        failed += bool(faults)
    print(f'{16 - failed} of 16 chains pass, {cycles} shift cycles')

    # A flop left out of every chain would pass the lengths above
    chained = sum(lengths.values())
    print(f'{scan_flops} scan flops in the netlist, {chained} in the chains')
    if scan_flops != chained:
        print('FAIL scan flops outside the chains')
        failed += 1
    print(f'scan shift check: {"fail" if failed else "pass"}')
    return 1 if failed else 0


if __name__ == '__main__':
    # A check that crashes cannot run, and must not pass for a plain failure
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
