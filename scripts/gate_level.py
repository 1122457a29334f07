import os
import re
import subprocess

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(PROJECT_DIR, 'tools', 'simulate.sh')
MACRO_MODELS = os.path.join(PROJECT_DIR, 'rtl', 'macros')
FLOW_BUILD = os.path.join(PROJECT_DIR, 'build', 'flow')
STITCHED_STAGES = ['final', 'detail_place', 'global_place']
KIT_FILES = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
             'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
             'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v']
CELL_NAME = re.compile(r'^(\w+_ASAP7_75t)_(R|L|SL)$')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.MULTILINE)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


class CheckError(Exception):
    pass


def stitched_netlist():
    """Return the netlist of the latest stage that has the scan chains."""
    for stage in STITCHED_STAGES:
        path = os.path.join(FLOW_BUILD, stage, 'bluebottle_pucch.v')
        if os.path.exists(path):
            return path
    return os.path.join(FLOW_BUILD, 'global_place', 'bluebottle_pucch.v')


def kit_model_dir():
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    return os.path.join(flow_home, 'platforms', 'asap7', 'verilog', 'stdcell')


def netlist_masters(text):
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS


def kit_models(model_dir):
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        with open(os.path.join(model_dir, name)) as source:
            text = source.read()
        for match in re.finditer(r'^primitive\s+(\w+)\b.*?^endprimitive', text, re.MULTILINE | re.DOTALL):
            primitives[match.group(1)] = match.group(0)
        for match in re.finditer(r'^module\s+(\w+)\b.*?^endmodule', text, re.MULTILINE | re.DOTALL):
            modules[match.group(1)] = match.group(0)
    return primitives, modules


def write_cell_models(netlist_text, output_path):
    """Write models of the ASAP7 cells that a netlist uses and return its other masters."""
    primitives, modules = kit_models(kit_model_dir())
    texts = []
    others = set()
    for master in sorted(netlist_masters(netlist_text)):
        match = CELL_NAME.match(master)
        if not match:
            others.add(master)
            continue
        rvt = match.group(1) + '_R'
        if rvt not in modules:
            raise CheckError(f'no simulation model for cell {master}')
        text = re.sub(r'^module\s+\w+', f'module {master}', modules[rvt], count=1)

        # Flop outputs switch 10 ps after the clock. The models have no delays,
        # and a clock that reaches one flop through more gates than its
        # neighbour would otherwise see the neighbour's new value.
        text = text.replace('buf (QN, int_fwire_IQN);', 'buf #(0.01) (QN, int_fwire_IQN);')
        texts.append(text)

    with open(output_path, 'w') as output:
        output.write('`timescale 1ns/1ps\n\n')
        output.write('\n\n'.join(list(primitives.values()) + texts) + '\n')
    return others


def macro_models(masters):
    paths = []
    for master in sorted(masters):
        path = os.path.join(MACRO_MODELS, master + '.sv')
        if not os.path.exists(path):
            raise CheckError(f'no model for macro {master}')
        paths.append(path)
    return paths


def plain_name(name):
    return name.lstrip('\\').replace('\\', '')


def instance_block(text, name):
    """Return the start and end of an instance's connection list in a netlist."""
    # Synthesis appends the kind of flop ($_DFFE_PP_), which a case may leave out
    pattern = re.compile(r'^\s*[A-Za-z_]\w*\s+\\?' + re.escape(plain_name(name)) + r'(\$_\w+_)?\s+\(',
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise CheckError(f'instance {plain_name(name)} is not in the netlist')
    end = text.index(');', match.end())
    return match.end(), end


def pin_net(text, name, pin):
    start, end = instance_block(text, name)
    match = re.search(r'\.' + pin + r'\s*\(\s*([^)]*?)\s*\)', text[start:end])
    if not match:
        raise CheckError(f'instance {plain_name(name)} has no pin {pin}')
    return match.group(1)


def rewire(text, case_path):
    """Apply the reconnections of a case file (instance, pin, new net) to a netlist text."""
    with open(case_path) as case:
        lines = [line.split() for line in case if line.strip() and not line.startswith('#')]
    for words in lines:
        if len(words) != 3:
            raise CheckError(f'{case_path}: expected instance, pin and net in {" ".join(words)}')
        name, pin, net = words
        if '/' in net:
            net = pin_net(text, *net.rsplit('/', 1))
        start, end = instance_block(text, name)
        block, count = re.subn(r'\.' + pin + r'\s*\([^)]*\)', f'.{pin}({net})', text[start:end])
        if count != 1:
            raise CheckError(f'instance {plain_name(name)} has no pin {pin}')
        text = text[:start] + block + text[end:]
    return text


def simulate(work_dir, top, files, plusargs, timeout):
    """Run the simulator in work_dir and return its exit code and output."""
    command = [SIMULATE, top] + files + plusargs
    try:
        result = subprocess.run(command, cwd=work_dir, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f'the simulator ran past {timeout} s')
    with open(os.path.join(work_dir, 'simulation.log'), 'w') as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, result.stdout
