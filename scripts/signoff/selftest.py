#!/usr/bin/env python3
# ==============================================================================
# selftest.py  Each sign-off script against a bad input
# ==============================================================================
"""Feeds every sign-off script a small input that breaks its target and
expects a FAIL line that names the cause. The Gray bus check also gets the
whole input that its bad cases are cut from, and must pass on it.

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


def write_gray_port(path, drop=(), tie=(), slow=None):
    """The Gray partition case with first stages left out (DROP), tied to 0
    (TIE) or fed through 16 buffers (SLOW)."""
    lines = []
    for line in (CASES / 'signoff_gray_port.v').read_text().splitlines():
        if any(f'\\{name}$' in line for name in drop):
            continue
        if any(f'\\{name}$' in line for name in tie):
            line = re.sub(r'\.D\([^()]*\)', ".D(1'b0)", line)
        if slow and f'\\{slow}$' in line:
            source = re.search(r'\.D\(([^()]*)\)', line).group(1)
            line = line.replace(f'.D({source})', '.D(slow15)')
            chain = [f'  wire slow{stage};' for stage in range(16)]
            chain += [f'  HB4xp67_ASAP7_75t_R slow_delay{stage} (.A({source if stage == 0 else f"slow{stage - 1}"}), '
                      f'.Y(slow{stage}));' for stage in range(16)]
        if line == 'endmodule' and slow:
            lines += chain
        lines.append(line)
    Path(path).write_text('\n'.join(lines) + '\n')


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
def expect(name, command, text, out, verdict='FAIL'):
    """Runs COMMAND and wants its last verdict line to be VERDICT and to match TEXT."""
    log = out / f'{name}.log'
    with open(log, 'w') as handle:
        status = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text().splitlines() if re.match(r'^(PASS|FAIL) ', line)]
    last = lines[-1] if lines else ''
    wanted = 0 if verdict == 'PASS' else 1
    if status == wanted and last.startswith(verdict) and re.search(text, last):
        outcome = 'passed' if verdict == 'PASS' else 'failed'
        print(f'PASS {name}, {outcome} as expected: {last[len(verdict) + 1:]}')
        return True
    print(f'FAIL {name}: status {status}, expected a {verdict} line matching "{text}", see {log}')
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
        expect('flat_timing', [SCRIPTS / 'flat.py', 'timing'] + flat, r'setup slow func core_clk -', out),
        expect('flat_parasitics', [SCRIPTS / 'flat.py', 'timing'] + bare,
               r'slow func: 1 drivers without parasitics', out),
        expect('clock_tree', [SCRIPTS / 'flat.py', 'clocks'] + flat, r'slow core_clk insertion', out),
        expect('clock_slew', [SCRIPTS / 'flat.py', 'slew'] + flat, r'slow func: \d+ pins over', out),
        expect('slvt_share', [SCRIPTS / 'slvt_share.py', '--port-netlist', CASES / 'signoff_slvt_port.v',
                              '--top-netlist', CASES / 'signoff_slvt_top.v', '--out', out / 'slvt'],
               r'over: cdf_port', out),
        expect('scan_shift', [SCRIPTS / 'scan_shift.py', '--port-netlist', CASES / 'signoff_scan_port.v',
                              '--threads', '1', '--out', out / 'scan'],
               r'cdf_port chain 1: traced 2 true, shifted nothing back', out),
        expect('scan_shift_inputs', [SCRIPTS / 'scan_shift.py', '--port-netlist',
                                     CASES / 'signoff_scan_func_port.v',
                                     '--threads', '1', '--out', out / 'scan_inputs'],
               r'cdf_port chain 1: traced 2 true, shifted nothing back', out),
    ]

    # Gray buses: the whole set, then one slow bit, a top bit without its
    # first stage, a first stage tied to 0 and a bus without its synchronizer
    gray_top_spef = out / 'signoff_gray_top.spef'
    write_spef(CASES / 'signoff_gray_top.v', 'cdf_top', gray_top_spef)
    gray_cases = [
        ('gray_bus_whole', {}, r'48 of 48 buses complete, 256 of 256 bits'),
        ('gray_bus', {'slow': 'g_lane[0].u_buffer.u_write_pointer_sync.meta_q[1]'},
         r'u_port0/g_lane\[0\]\.u_buffer\.u_write_pointer_sync datapath'),
        ('gray_bus_bit', {'drop': ('g_lane[1].u_buffer.u_read_pointer_sync.meta_q[5]',)},
         r'u_port0/g_lane\[1\]\.u_buffer\.u_read_pointer_sync has 5 of 6 bits, bit 5 not measured'),
        ('gray_bus_untraced', {'tie': ('u_tx_fifo.u_read_pointer_sync.meta_q[3]',)},
         r'u_port0/u_tx_fifo\.u_read_pointer_sync\[3\] untraced: 0 register sources'),
        ('gray_bus_missing', {'drop': [f'u_tx_fifo.u_write_pointer_sync.meta_q[{bit}]' for bit in range(4)]},
         r'u_port0/u_tx_fifo\.u_write_pointer_sync missing, 4 bits expected'),
    ]
    for name, edits, text in gray_cases:
        port_netlist = out / f'{name}_port.v'
        write_gray_port(port_netlist, **edits)
        port_spef = out / f'{name}_port.spef'
        write_spef(port_netlist, 'cdf_port', port_spef)
        command = [SCRIPTS / 'flat.py', 'gray', '--port-netlist', port_netlist,
                   '--top-netlist', CASES / 'signoff_gray_top.v', '--port-spef', f'slow={port_spef}',
                   '--top-spef', f'slow={gray_top_spef}', '--sdc-dir', CASES / 'signoff_gray',
                   '--corners', 'slow', '--out', out / name]
        results.append(expect(name, command, text, out, 'FAIL' if edits else 'PASS'))

    high_wire = out / 'high_wire.odb'
    write_high_wire(Path(arguments.port_odb).resolve(), high_wire, out)
    results.append(expect('floorplan', [SCRIPTS / 'floorplan.py', '--port-odb', high_wire,
                                        '--out', out / 'floorplan'], r'nets above M6', out))

    failed = results.count(False)
    print(f'{len(results) - failed} of {len(results)} cases gave the verdict expected')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
