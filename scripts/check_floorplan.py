#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

SETTINGS = ('platform_dir target_utilization notch_width_share notch_height_share die_margin macro_halo '
            'apb_pin_layer scan_chain_count core_scan_chains min_signal_layer max_signal_layer '
            'tech_lef cell_lefs macro_lefs flop_master scan_flop_pattern spare_mix spare_flop_count '
            'spare_flop_master spare_tie_master spare_reach').split()
SIGNAL_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
WEST_MACROS = {'fakeram7_256x256'}


def read_settings(path):
    flatten = '[string map {"\\n" " "} [set %s]]'
    script = f'source {path}\n' + ''.join(f'puts "{name}\\t{flatten % name}"\n' for name in SETTINGS)
    text = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split('\t', 1) for line in text.splitlines())


def read_sizes(lef_paths):
    sizes = {}
    name = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                elif words[:1] == ['SIZE'] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    points = re.search(r'DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);', text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', points)]

    components = []
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', section):
        name, master, _, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))

    pins = []
    section = text[text.index('\nPINS'):text.index('END PINS')]
    for block in section.split('\n    - ')[1:]:
        if '+ SPECIAL' in block:
            continue
        name = block.split()[0]
        layer = re.search(r'\+ LAYER (\w+)', block)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', block)
        if layer and place:
            pins.append((name, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))

    connections = {}
    start = text.find('\nNETS ')
    if start >= 0:
        section = text[start:text.index('END NETS', start)]
        for block in section.split('\n    - ')[1:]:
            net = block.split()[0]
            for inst, pin in re.findall(r'\( (\S+) (\S+) \)', block.split('+', 1)[0]):
                connections[(inst, pin)] = net

    wires = []
    for section_name in ('SPECIALNETS', 'NETS'):
        start = text.find(f'\n{section_name} ')
        if start < 0:
            continue
        section = text[start:text.index(f'END {section_name}', start)]
        for match in re.finditer(r'(?:ROUTED|NEW) (\w+) \d+ (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\)(?: \( (\S+) (\S+) (?:-?\d+ )?\))?', section):
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 in (None, '*') else x2
            y2 = y1 if y2 in (None, '*') else y2
            wires.append((section_name, layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return die, components, pins, wires, connections


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--spares', required=True, help='spare groups as placed')
    args = parser.parse_args()

    os.environ.setdefault('FLOW_HOME', '/opt/orfs/flow')
    settings = read_settings(args.settings)
    sizes = read_sizes([settings['tech_lef']] + settings['cell_lefs'].split() + settings['macro_lefs'].split())
    die, components, pins, wires, connections = read_def(args.def_path)
    failures = []
    results = []

    # OUTLINE
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    notch_x = width * (1 - float(settings['notch_width_share']))
    notch_y = height * (1 - float(settings['notch_height_share']))
    expected = {(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)}
    found = {(x, y) for x, y in die}
    if len(die) != 6 or any(min(abs(x - ex) + abs(y - ey) for ex, ey in found) > 0.06 for x, y in expected):
        failures.append(f'outline is not the L with the northeast notch: {die}')
    notch = (notch_x, notch_y, width, height)
    l_area = width * height - (width - notch_x) * (height - notch_y)
    results.append(f'outline W {width:.2f} H {height:.2f} notch {width - notch_x:.2f} x {height - notch_y:.2f} L {l_area:.0f} um2')

    # MACROS AND CELLS
    macros = []
    cell_area = 0.0
    boxes = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            failures.append(f'{name}: master {master} has no LEF')
            continue
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if overlaps(box, notch):
            failures.append(f'{name} lies in the notch')
        if master.startswith('fakeram'):
            macros.append((name, master, box, orient))
        elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            cell_area += w * h
            boxes.append((name, box))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box, _ in macros)
    utilization = (cell_area + macro_area) / l_area
    results.append(f'utilization of the L {100 * utilization:.1f}% (cells {cell_area:.0f}, macros {macro_area:.0f} um2)')
    target = float(settings['target_utilization'])
    if not target - 0.01 <= utilization <= 0.75:
        failures.append(f'utilization {100 * utilization:.1f}% is outside {100 * target - 1:.0f}% to 75%')

    # MACRO ORIENTATION AND KEEP-OUTS
    halo = float(settings['macro_halo'])
    if len(macros) != 9:
        failures.append(f'{len(macros)} macros placed, 9 expected')
    for index, (name, master, box, orient) in enumerate(macros):
        if orient not in ('N', 'FN'):
            failures.append(f'{name} is turned ({orient}); its pins must stay on a vertical edge')
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            failures.append(f'{name} leaves the die')
        for other_name, _, other_box, _ in macros[index + 1:]:
            if overlaps(box, other_box):
                failures.append(f'{name} overlaps {other_name}')
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell, cell_box in boxes if overlaps(cell_box, keep_out)]
        if intruders:
            failures.append(f'{len(intruders)} cells in the keep-out of {name}, such as {intruders[0]}')
    banks = sorted((box[0], orient) for _, master, box, orient in macros if master in WEST_MACROS)
    if [orient for _, orient in banks] != ['FN', 'FN', 'N', 'N']:
        failures.append(f'grid banks are not two facing pairs: {banks}')
    for _, master, box, orient in macros:
        if master == 'fakeram7_2048x39' and (orient != 'N' or box[2] < width - float(settings['die_margin']) - halo - 0.5):
            failures.append('soft buffer is not upright against the east edge with its pins facing west')
    deprecoder = sorted((box[0], orient) for name, master, box, orient in macros if 'deprecoder' in name)
    if [orient for _, orient in deprecoder] != ['FN', 'N']:
        failures.append(f'de-precoder SRAMs do not face each other: {deprecoder}')

    # PINS
    def side(x, y):
        if abs(x) < 0.1:
            return 'west'
        if abs(x - width) < 0.1:
            return 'east'
        if abs(y) < 0.1:
            return 'south'
        return 'north'
    rules = [
        (r're_', 'west', lambda x, y: y >= notch_y, None),
        (r'llr_', 'south', lambda x, y: x >= notch_x - 20, None),
        (r'(apb_|irq_slot_done|pclk|presetn)', 'east', lambda x, y: y <= notch_y, settings['apb_pin_layer']),
        (r'(scan_|test_mode)', 'west', lambda x, y: y < notch_y, None),
        (r'(clk|rst_n)$', 'west', lambda x, y: True, None),
    ]
    misplaced = []
    for name, layer, x, y in pins:
        if overlaps((x - 0.01, y - 0.01, x + 0.01, y + 0.01), (notch_x + 0.1, notch_y + 0.1, width, height)):
            misplaced.append(f'{name} in the notch')
        for pattern, wanted_side, in_range, wanted_layer in rules:
            if re.match(pattern, name):
                if side(x, y) != wanted_side or not in_range(x, y):
                    misplaced.append(f'{name} at ({x:.1f}, {y:.1f}) is not on the {wanted_side} edge where planned')
                if wanted_layer and layer != wanted_layer:
                    misplaced.append(f'{name} is on {layer}, not {wanted_layer}')
                if layer not in SIGNAL_LAYERS:
                    misplaced.append(f'{name} is on {layer}, above the signal layers')
                break
    failures.extend(misplaced[:10])
    results.append(f'{len(pins)} signal pins, {len(misplaced)} misplaced')

    # ROUTING LAYERS AND THE NOTCH
    if settings['min_signal_layer'] not in SIGNAL_LAYERS or settings['max_signal_layer'] != 'M7':
        failures.append(f"signal layers are {settings['min_signal_layer']} to {settings['max_signal_layer']}, not up to M7")
    for section, layer, x1, y1, x2, y2 in wires:
        if section == 'NETS' and layer in ('M8', 'M9'):
            failures.append(f'a signal wire runs on {layer}')
            break
    in_notch = [wire for wire in wires if overlaps((min(wire[2], wire[4]), min(wire[3], wire[5]), max(wire[2], wire[4]) + 0.001,
                                                    max(wire[3], wire[5]) + 0.001), (notch_x + 0.01, notch_y + 0.01, width, height))]
    if in_notch:
        failures.append(f'{len(in_notch)} wires reach into the notch, such as {in_notch[0][1]} at ({in_notch[0][2]}, {in_notch[0][3]})')

    # SCAN CHAINS
    chains = [line.split() for line in open(args.chains) if line.strip()]
    lengths = [int(chain[1]) for chain in chains]
    core_lengths = lengths[:int(settings['core_scan_chains'])]
    if len(chains) != int(settings['scan_chain_count']):
        failures.append(f'{len(chains)} scan chains, {settings["scan_chain_count"]} expected')
    elif max(core_lengths) - min(core_lengths) > 1:
        failures.append(f'core chains are not balanced: {core_lengths}')
    scan_flops = sum(1 for _, master, *_ in components if re.fullmatch(settings['scan_flop_pattern'].replace('*', '.*'), master))
    if scan_flops != sum(lengths):
        failures.append(f'{scan_flops} scan flops placed, {sum(lengths)} in the chains')
    plain_flops = [name for name, master, *_ in components if master.startswith(settings['flop_master'])]
    if any('first_stage' not in name for name in plain_flops):
        failures.append(f'flops left without scan: {[name for name in plain_flops if "first_stage" not in name][:3]}')
    results.append(f'{len(chains)} chains, core lengths {min(core_lengths)} to {max(core_lengths)}, pclk chain {lengths[-1]}')

    # SPARE CELLS
    # Every group placed after global placement is still there, where it
    # was, with the mix of cells, its inputs on its own tie-low cell and no
    # function of its own.
    mix = {}
    for entry in re.findall(r'\{(\S+) (\d+) (\d+)\}', settings['spare_mix']):
        base, rvt, lvt = entry
        for index in range(int(rvt)):
            mix[f'{base.lower()}_r{index}'] = f'{base}_ASAP7_75t_R'
        for index in range(int(lvt)):
            mix[f'{base.lower()}_l{index}'] = f'{base}_ASAP7_75t_L'
    for index in range(int(settings['spare_flop_count'])):
        mix[f'flop{index}'] = settings['spare_flop_master']
    mix['tie'] = settings['spare_tie_master']
    placed_groups = {}
    for line in open(args.spares):
        name, x, y, label = line.split()
        placed_groups[name] = (float(x), float(y), label)
    groups = {}
    for name, master, x, y, orient in components:
        found = re.fullmatch(r'(spare_\d+)_(\w+)', name)
        if found:
            groups.setdefault(found.group(1), {})[found.group(2)] = (master, x, y)
    spare_area = 0.0
    by_master = {}
    centers = []
    for group, (x0, y0, label) in sorted(placed_groups.items()):
        cells = groups.pop(group, {})
        if not cells:
            failures.append(f'spare group {group} ({label}) is missing')
            continue
        if set(cells) != set(mix):
            failures.append(f'spare group {group} holds {sorted(cells)}, not the mix {sorted(mix)}')
        if min(x for _, x, _ in cells.values()) != x0 or any(y != y0 for _, _, y in cells.values()):
            failures.append(f'spare group {group} has moved from ({x0}, {y0})')
        width = 0.0
        for suffix, (master, x, y) in cells.items():
            if suffix in mix and master != mix[suffix]:
                failures.append(f'{group}_{suffix} is {master}, not {mix[suffix]}')
            by_master[master] = by_master.get(master, 0) + 1
            if master in sizes:
                width += sizes[master][0]
                spare_area += sizes[master][0] * sizes[master][1]
        centers.append((x0 + width / 2, y0 + 0.135))
        tie_net = connections.get((f'{group}_tie', 'L'))
        if tie_net is None:
            failures.append(f'{group}_tie drives no net')
        for (inst, pin), net in connections.items():
            if not inst.startswith(group + '_') or inst == f'{group}_tie':
                continue
            suffix = inst[len(group) + 1:]
            if suffix.startswith('flop'):
                if pin == 'D' and net != tie_net:
                    failures.append(f'{inst}/D is on {net}, not on its tie-low cell')
                continue
            if pin in ('Y', 'CON', 'SN') or net == tie_net:
                continue
            failures.append(f'{inst}/{pin} is on {net}, not on its tie-low cell')
    for group in sorted(groups):
        failures.append(f'spare group {group} was not placed after global placement')
    loads = {}
    for (inst, pin), net in connections.items():
        loads.setdefault(net, []).append((inst, pin))
    master_of = {name: master for name, master, *_ in components}
    output_net = {}
    for (inst, pin), net in connections.items():
        if pin in ('Y', 'QN', 'L', 'H', 'CON', 'SN'):
            output_net[inst] = net

    # Loads reached through buffers, delay cells and inverters
    def end_loads(net, driver):
        found = []
        for load in loads[net]:
            if load == driver:
                continue
            if re.match(r'(BUF|HB|INV)', master_of.get(load[0], '')) and load[0] in output_net:
                found.extend(end_loads(output_net[load[0]], (load[0], 'Y')))
            else:
                found.append(load)
        return found

    for (inst, pin), net in connections.items():
        if not inst.startswith('spare_'):
            continue
        functional = [load for load in end_loads(net, (inst, pin)) if not load[0].startswith('spare_')]
        if pin in ('Y', 'CON', 'SN') and functional:
            failures.append(f'{inst}/{pin} drives {functional[0][0]}/{functional[0][1]}: the spare is used')
        if pin == 'QN' and any(load_pin != 'SI' for _, load_pin in functional):
            failures.append(f'{inst}/QN drives a functional load: the spare is used')
    reach = float(settings['spare_reach'])
    worst = (0.0, None)
    far = 0
    for name, box in boxes:
        if name.startswith('spare_'):
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers) if centers else float('inf')
        if distance > worst[0]:
            worst = (distance, name)
        if distance > reach:
            far += 1
    if far:
        failures.append(f'{far} cells lie farther than {reach:.1f} um from a spare group, such as {worst[1]} at {worst[0]:.1f} um')
    results.append(f'spare groups {len(centers)} of {len(placed_groups)}, {sum(by_master.values())} cells, '
                   f'{spare_area:.0f} um2 ({100 * spare_area / cell_area:.2f}% of cell area), farthest cell {worst[0]:.1f} um')
    results.append('spare cells by type: ' + ', '.join(f'{master} {count}' for master, count in sorted(by_master.items())))

    for line in results:
        print(line)
    for line in failures:
        print(f'FAIL {line}')
    print('FLOORPLAN FAIL' if failures else 'FLOORPLAN PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
