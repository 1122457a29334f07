#!/usr/bin/env python3

import glob
import os
import subprocess
import sys

# The paths through the used spares must keep the flow's setup and hold
# margins in every mode and corner.
script = 'source flow/settings.tcl\nputs "$setup_margin $hold_margin"'
setup_margin, hold_margin = map(float, subprocess.run(['tclsh'], input=script, capture_output=True, text=True,
                                                      check=True).stdout.split())
folder = sys.argv[1]
failures = []
rows = 0
for path in sorted(glob.glob(os.path.join(folder, '*.new_paths.tsv'))):
    scene = os.path.basename(path).split('.')[0]
    lines = open(path).read().splitlines()
    if lines[:1] != ['spare\tsetup_ps\thold_ps'] or len(lines) < 2:
        failures.append(f'{path}: no paths or an unexpected header')
        continue
    for line in lines[1:]:
        spare, setup, hold = line.split('\t')
        rows += 1
        if setup == 'none':
            failures.append(f'{scene} {spare}: no timed path')
            continue
        print(f'{scene:20s} {spare:28s} setup {float(setup):8.1f} ps  hold {float(hold):8.1f} ps')
        if float(setup) < setup_margin:
            failures.append(f'{scene} {spare}: setup {float(setup):.1f} ps under the {setup_margin:.0f} ps margin')
        if float(hold) < hold_margin:
            failures.append(f'{scene} {spare}: hold {float(hold):.1f} ps under the {hold_margin:.0f} ps margin')
if rows == 0 and not failures:
    failures.append(f'no new paths in {folder}')
for line in failures:
    print(f'FAIL {line}')
print('NEW PATHS FAIL' if failures else f'NEW PATHS PASS ({rows} paths)')
sys.exit(1 if failures else 0)
