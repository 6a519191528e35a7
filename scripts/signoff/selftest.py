#!/usr/bin/env python3
# ==============================================================================
# selftest.py  Each sign-off script against a bad input
# ==============================================================================
"""Feeds every sign-off script a small input that breaks its target and
expects a FAIL line that names the cause.

Usage: selftest.py --port-odb ODB [--out DIR]
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import ROOT, openroad, read_modules  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
SCRIPTS = ROOT / 'scripts' / 'signoff'
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK'}


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
def spef_name(name):
    return re.sub(r'([^\w])', r'\\\1', name.strip().lstrip('\\'))


def write_spef(netlist, module, path, left_out=()):
    """Lumped 1 fF on every net of MODULE but those LEFT_OUT, so that every
    other driver is annotated."""
    design = read_modules(netlist)[module]
    nets = {}
    for direction, name, msb, lsb in design['ports']:
        bits = [name] if msb is None else [f'{name}[{index}]' for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            nets.setdefault(bit, []).append(f'*P {spef_name(bit)} {"I" if direction == "input" else "O"}')
    for instance, (master, pins) in design['instances'].items():
        for pin, net in pins.items():
            if re.fullmatch(r"\d+'b[01]", net):
                continue
            kind = 'O' if pin in OUTPUT_PINS else 'I'
            nets.setdefault(net, []).append(f'*I {spef_name(instance)}:{pin} {kind}')
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE "0"', '*VENDOR "selftest"',
             '*PROGRAM "selftest.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', '*DIVIDER /',
             '*DELIMITER :', '*BUS_DELIMITER [ ]', '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 KOHM',
             '*L_UNIT 1 HENRY', '']
    for net, connections in sorted(nets.items()):
        if net in left_out:
            continue
        node = connections[0].split()[1]
        lines += [f'*D_NET {spef_name(net)} 1.0', '*CONN'] + connections + ['*CAP', f'1 {node} 1.0', '*END', '']
    Path(path).write_text('\n'.join(lines))


def write_high_wire(odb, path, out):
    """The partition's database with one signal wire on M7, above its top layer."""
    script = out / 'high_wire.tcl'
    script.write_text('\n'.join([
        f'read_db {odb}',
        'set block [ord::get_db_block]',
        'foreach net [$block getNets] { if {![$net isSpecial]} break }',
        'set encoder [odb::dbWireEncoder]',
        '$encoder begin [odb::dbWire_create $net]',
        '$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED',
        '$encoder addPoint 1000 1000',
        '$encoder addPoint 5000 1000',
        '$encoder end',
        f'write_db {path}',
    ]) + '\n')
    openroad(script, out / 'high_wire.log', {})


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
def expect_failure(name, command, text, out):
    log = out / f'{name}.log'
    with open(log, 'w') as handle:
        status = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text().splitlines() if re.match(r'^(PASS|FAIL) ', line)]
    last = lines[-1] if lines else ''
    if status == 1 and last.startswith('FAIL') and re.search(text, last):
        print(f'PASS {name}, failed as expected: {last[len("FAIL "):]}')
        return True
    print(f'FAIL {name}: status {status}, expected a FAIL line matching "{text}", see {log}')
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--port-odb', required=True, help='a placed partition database, for the floorplan case')
    parser.add_argument('--out', default='build/chk/selftest')
    arguments = parser.parse_args()
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)

    port_spef = out / 'signoff_flat_port.spef'
    top_spef = out / 'signoff_flat_top.spef'
    write_spef(CASES / 'signoff_flat_port.v', 'cdf_port', port_spef)
    write_spef(CASES / 'signoff_flat_top.v', 'cdf_top', top_spef)
    flat = ['--port-netlist', CASES / 'signoff_flat_port.v', '--top-netlist', CASES / 'signoff_flat_top.v',
            '--port-spef', f'slow={port_spef}', '--top-spef', f'slow={top_spef}',
            '--sdc-dir', CASES / 'signoff_flat', '--corners', 'slow', '--out', out / 'flat']

    # The top's SPEF without the net from the output buffer to its port,
    # which has a load
    bare_spef = out / 'signoff_flat_top_bare.spef'
    write_spef(CASES / 'signoff_flat_top.v', 'cdf_top', bare_spef, left_out=('data_out',))
    bare = [str(bare_spef) if str(item) == str(top_spef) else item for item in flat]
    bare = [f'slow={bare_spef}' if str(item) == f'slow={top_spef}' else item for item in bare]
    bare[bare.index('--out') + 1] = out / 'flat_bare'

    results = [
        expect_failure('flat_timing', [SCRIPTS / 'flat.py', 'timing'] + flat, r'setup slow func core_clk -', out),
        expect_failure('flat_parasitics', [SCRIPTS / 'flat.py', 'timing'] + bare,
                       r'slow func: 1 drivers without parasitics', out),
        expect_failure('clock_tree', [SCRIPTS / 'flat.py', 'clocks'] + flat, r'slow core_clk insertion', out),
        expect_failure('gray_bus', [SCRIPTS / 'flat.py', 'gray'] + flat, r'u_buffer\.write_gray_q datapath', out),
        expect_failure('clock_slew', [SCRIPTS / 'flat.py', 'slew'] + flat, r'slow func: \d+ pins over', out),
        expect_failure('slvt_share', [SCRIPTS / 'slvt_share.py', '--port-netlist', CASES / 'signoff_slvt_port.v',
                                      '--top-netlist', CASES / 'signoff_slvt_top.v', '--out', out / 'slvt'],
                       r'over: cdf_port', out),
        expect_failure('scan_shift', [SCRIPTS / 'scan_shift.py', '--port-netlist', CASES / 'signoff_scan_port.v',
                                      '--threads', '1', '--out', out / 'scan'],
                       r'cdf_port chain 1: traced 2 true, shifted nothing back', out),
        expect_failure('scan_shift_inputs', [SCRIPTS / 'scan_shift.py', '--port-netlist',
                                             CASES / 'signoff_scan_func_port.v',
                                             '--threads', '1', '--out', out / 'scan_inputs'],
                       r'cdf_port chain 1: traced 2 true, shifted nothing back', out),
    ]

    high_wire = out / 'high_wire.odb'
    write_high_wire(Path(arguments.port_odb).resolve(), high_wire, out)
    results.append(expect_failure('floorplan', [SCRIPTS / 'floorplan.py', '--port-odb', high_wire,
                                                '--out', out / 'floorplan'], r'nets above M6', out))

    failed = results.count(False)
    print(f'{len(results) - failed} of {len(results)} scripts failed on their bad input as expected')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
