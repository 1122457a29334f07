#!/usr/bin/env python3

import argparse
import glob
import os
import sys
import traceback

import gate_level
from gate_level import CheckError

BUILD_DIR = os.path.join(gate_level.PROJECT_DIR, 'build')
BENCH = os.path.join(gate_level.PROJECT_DIR, 'tests', 'reset_x', 'reset_x_tb.sv')
TIMEOUT = 240

# Control outputs must be known from this rising edge of their clock after the
# reset pin falls. The synchronized reset rises after the second edge, and the
# output registers take it on the third.
FIRST_KNOWN_EDGE = 3

CORE_PORTS = [('re_tready', 1), ('llr_tvalid', 1), ('llr_tlast', 1), ('llr_tuser', 12), ('scan_out[14:0]', 15)]
APB_PORTS = [('apb_pready', 1), ('apb_pslverr', 1), ('irq_slot_done', 1), ('scan_out[15]', 1)]
DESIGNS = ['rtl', 'synth', 'placed']


def rtl_files():
    package = os.path.join(gate_level.PROJECT_DIR, 'rtl', 'bluebottle_pkg.sv')
    others = sorted(set(glob.glob(os.path.join(gate_level.PROJECT_DIR, 'rtl', '*.sv'))) - {package})
    return [package] + others


def design_files(design, netlist, rewire, work):
    """Return the simulation files of the RTL or of a copy of the netlist."""
    if design == 'rtl':
        if rewire:
            raise CheckError('a case file of reconnections applies to netlists only')
        sources = rtl_files()
        text = ''.join(open(path).read() for path in sources)
    else:
        with open(netlist) as source:
            text = source.read()
        if rewire:
            text = gate_level.rewire(text, rewire)
        sources = [os.path.join(work, 'netlist.v')]
        with open(sources[0], 'w') as copy:
            copy.write(text)
    cells_path = os.path.join(work, 'cells.v')
    masters = gate_level.write_cell_models(text, cells_path)
    macros = {master for master in masters if master.startswith('fakeram')}
    return [cells_path] + sources + gate_level.macro_models(macros) + [BENCH]


def read_trace(output):
    samples = {'CORE': [], 'APB': []}
    release = None
    access = None
    done = False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in samples:
            ports = CORE_PORTS if words[0] == 'CORE' else APB_PORTS
            values = words[2:]
            if len(values) != len(ports) or any(len(value) != width for value, (_, width) in zip(values, ports)):
                raise CheckError(f'cannot read simulation line {line}')
            samples[words[0]].append((int(words[1]), values))
        elif words[0] == 'RELEASE':
            release = (int(words[1]), int(words[2]))
        elif words[0] == 'ACCESS':
            access = words[1:]
        elif words == ['RESETX', 'done']:
            done = True
    if not done or release is None or access is None:
        raise CheckError('simulation ended before the end of the bench')
    return samples, release, access


def judge(samples, release, access):
    """Return result rows (port, first edge known for good, unknown samples) and faults."""
    rows = []
    faults = []
    for domain, ports, released in (('CORE', CORE_PORTS, release[0]), ('APB', APB_PORTS, release[1])):
        for index, (port, _) in enumerate(ports):
            unknown = [edge for edge, values in samples[domain]
                       if edge >= FIRST_KNOWN_EDGE and set(values[index]) - set('01')]
            last_unknown = max((edge for edge, values in samples[domain] if set(values[index]) - set('01')),
                               default=0)
            rows.append((port, domain.lower(), last_unknown + 1, len(unknown)))
            if unknown:
                after = sum(edge > released for edge in unknown)
                faults.append(f'{port} unknown at {len(unknown)} samples from edge {unknown[0]} '
                              f'to {unknown[-1]}, {after} of them after release')
    if access[0] != 'done':
        faults.append(f'the first APB read after release got no apb_pready by pclk edge {access[1]}')
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description='Four-state reset simulation of the control outputs')
    parser.add_argument('--design', choices=DESIGNS, action='append',
                        help='rtl, synth or placed, repeated as needed; all three by default')
    parser.add_argument('--synth', default=os.path.join(BUILD_DIR, 'flow', 'synth', 'bluebottle_pucch.v'))
    parser.add_argument('--placed', default=gate_level.stitched_netlist())
    parser.add_argument('--rewire', help='case file of reconnections applied to a copy of each netlist')
    parser.add_argument('--work', default=os.path.join(BUILD_DIR, 'checks', 'reset_x'))
    arguments = parser.parse_args()
    designs = arguments.design or (DESIGNS[1:] if arguments.rewire else DESIGNS)
    netlists = {'synth': arguments.synth, 'placed': arguments.placed}

    failed = False
    known_from = {}
    for design in designs:
        work = os.path.join(os.path.abspath(arguments.work), design)
        try:
            os.makedirs(work, exist_ok=True)
            files = design_files(design, netlists.get(design), arguments.rewire, work)
            code, output = gate_level.simulate(work, 'reset_x_tb', files, [], TIMEOUT)
            if code != 0:
                raise CheckError(f'simulation exited with {code}, see {work}/simulation.log')
            samples, release, access = read_trace(output)
        except (CheckError, OSError) as error:
            print(f'reset check cannot run on the {design} design: {error}')
            return 2

        rows, faults = judge(samples, release, access)
        print(f'{design}: both resets low from the start, released after core edge {release[0]} '
              f'and pclk edge {release[1]}')
        print(f'  {"output":<16} {"clock":<6} {"known from edge":>15} {"unknown samples":>16}')
        for port, clock, first_known, unknown in rows:
            print(f'  {port:<16} {clock:<6} {first_known:>15} {unknown:>16}')
            known_from.setdefault(port, {})[design] = first_known
        for fault in faults:
            print(f'  FAIL {fault}')
        print(f'  reset check, {design}: {"fail" if faults else "pass"}')
        failed |= bool(faults)

    # Later than the RTL is allowed, but worth a look. Before the second edge
    # the RTL is known only because an unknown if condition takes its else branch.
    for port, edges in known_from.items():
        for design in ('synth', 'placed'):
            if 'rtl' in edges and design in edges and edges[design] > max(edges['rtl'], 2):
                print(f'note: {port} is known from edge {edges["rtl"]} in the RTL and {edges[design]} in the {design} netlist')
    return 1 if failed else 0


if __name__ == '__main__':
    # A check that crashes cannot run, and must not pass for a plain failure
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
