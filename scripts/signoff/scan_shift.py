#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ==============================================================================
"""Traces every chain of the scan-inserted netlists written from the
databases, then shifts a random pattern through all chains at once in a
Verilator simulation with scan_mode and scan_en held high and the resets
released. Every other input, the functional clocks among them, takes a new
random value before and just after each shift edge. Each chain must return
its pattern after exactly its traced length, inverted where the chain
inverts. Since no flop may capture its D pin in shift, this is the bench
assertion behind the shift constraints' hold false paths.

Usage: scan_shift.py --port-odb ODB [--top-odb ODB] [options]
"""

import argparse
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'power'))
import liberty_models  # noqa: E402
from common import (PLATFORM, ROOT, CheckError, cell_liberty, prepare_level, read_modules,  # noqa: E402
                    require_file, run_check, run_tool, write_lines)

PATTERN_BITS = 96
SEED         = 1
RAM_MODELS = (PLATFORM / 'verilog' / 'fakeram7_256x32.v', ROOT / 'tb' / 'models' / 'fakeregfile_128x64.sv')

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Cells that a chain may pass: (input pin, output pin, inverts, adds a stage)
def chain_arc(master):
    if re.match(r'^SDF[HL]x\d+_ASAP7', master):
        return ('SI', 'QN', True, True)
    if re.match(r'^(BUF|HB|CKBUF)\w*_ASAP7', master):
        return ('A', 'Y', False, False)
    if re.match(r'^(INV|CKINV)\w*_ASAP7', master):
        return ('A', 'Y', True, False)
    if re.match(r'^DLL\w*_ASAP7', master):
        return ('D', 'Q', False, False)
    return None


def trace_chains(modules, level, port_chains=None):
    """{chain: (length, inverts)} of every scan_in[i] of LEVEL, through
    partition copies by their own traced chains."""
    design = modules[level]
    loads = defaultdict(list)
    for instance, (master, pins) in design['instances'].items():
        for pin, net in pins.items():
            loads[net].append((instance, master, pin))
    aliases = defaultdict(list)
    for left, right in design['assigns']:
        aliases[right].append(left)

    chains = {}
    width = [port for port in design['ports'] if port[1] == 'scan_in']
    if not width:
        raise CheckError(f'{level} has no scan_in port')
    _, _, msb, lsb = width[0]
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        net = f'scan_in[{chain}]'
        length = 0
        inverts = False
        visited = set()
        while True:
            # Next chain element: the one SI, partition scan input or scan
            # output that the net reaches through buffers and inverters
            found = []
            queue = deque([(net, False)])
            seen = set()
            while queue:
                current, flipped = queue.popleft()
                if current in seen:
                    continue
                seen.add(current)
                if current.startswith('scan_out['):
                    found.append(('port', current, None, flipped))
                for alias in aliases.get(current, []):
                    queue.append((alias, flipped))
                for instance, master, pin in loads.get(current, []):
                    arc = chain_arc(master)
                    if master == 'cdf_port' and pin.startswith('scan_in'):
                        found.append(('partition', instance, pin, flipped))
                    elif arc and pin == arc[0] and arc[3]:
                        found.append(('flop', instance, master, flipped))
                    elif arc and pin == arc[0] and not arc[3]:
                        output = design['instances'][instance][1].get(arc[1])
                        if output:
                            queue.append((output, flipped ^ arc[2]))
            if len(found) != 1:
                raise CheckError(f'{level} chain {chain} branches or ends after {length} stages '
                                 f'at {net} ({len(found)} continuations)')
            kind, name, detail, flipped = found[0]
            inverts ^= flipped
            if kind == 'port':
                if name != f'scan_out[{chain}]':
                    raise CheckError(f'{level} chain {chain} leaves at {name}')
                break
            if name in visited:
                raise CheckError(f'{level} chain {chain} loops at {name}')
            visited.add(name)
            if kind == 'flop':
                length += 1
                inverts ^= True
                net = design['instances'][name][1].get('QN')
            else:
                match = re.fullmatch(r'scan_in\[(\d+)\]', detail)
                if not match or port_chains is None:
                    raise CheckError(f'{level} chain {chain} enters {name} at {detail}')
                index = int(match.group(1))
                inner_length, inner_inverts = port_chains[index]
                length += inner_length
                inverts ^= inner_inverts
                net = design['instances'][name][1].get(f'scan_out[{index}]')
            if not net:
                raise CheckError(f'{level} chain {chain} stops at an unconnected output of {name}')
        chains[chain] = (length, inverts)
    return chains


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
# The partition's four clock pins all get the shift clock, as the top's muxes
# give them in shift mode. At the top only scan_clk toggles, so the muxes are
# tested too. Resets are held released and every other input low.
def write_bench(path, level, ports, chains, cycles, pattern_file, output_file):
    clocks = {'core_clk', 'rx0_clk', 'rx1_clk', 'tx_clk'} if level == 'cdf_port' else {'scan_clk'}
    lines = ['`timescale 1ns/1ps', 'module scan_bench;', '  reg clock = 0;']
    connections = []
    randomized = []
    width = max(chains) + 1
    for direction, name, msb, lsb in ports:
        size = '' if msb is None else f'[{msb}:{lsb}] '
        if direction == 'input':
            if name in clocks:
                connections.append(f'.{name}(clock)')
                continue
            if name == 'scan_in':
                lines.append(f'  reg {size}scan_in;')
                connections.append('.scan_in(scan_in)')
                continue
            if name in ('scan_mode', 'scan_en') or name.endswith('_rst_n'):
                lines.append(f'  wire {size}in_{name} = 1\'b1;')
            else:
                # Every other input, functional clocks among them, takes a
                # new random value each cycle: no flop may capture D in
                # shift, which the shift constraints' hold false paths from
                # the functional ports and into the synchronizer first
                # stages rest on.
                bits = 1 if msb is None else abs(msb - lsb) + 1
                lines.append(f'  reg {size}in_{name};')
                randomized.append((name, bits))
            connections.append(f'.{name}(in_{name})')
        else:
            lines.append(f'  wire {size}out_{name};')
            connections.append(f'.{name}(out_{name})')
    lines.append(f'  reg [{width - 1}:0] pattern [0:{cycles - 1}];')
    lines.append('  integer cycle, handle;')
    lines.append(f'  {level} dut ({", ".join(connections)});')
    lines += [
        '  initial begin',
        f'    $readmemb("{pattern_file}", pattern);',
        f'    handle = $fopen("{output_file}", "w");',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        '      scan_in = pattern[cycle];',
    ]
    for name, bits in randomized:
        words = ', '.join(['$urandom'] * ((bits + 31) // 32))
        lines.append(f'      in_{name} = {{{words}}};')
    lines += [
        '      #4;',
        '      $fdisplay(handle, "%b", out_scan_out);',
        '      #1 clock = 1;',
    ]
    # The functional inputs change again just after the edge, where a hold
    # miss would let a D pin see them.
    lines.append('      #1;')
    for name, bits in randomized:
        words = ', '.join(['$urandom'] * ((bits + 31) // 32))
        lines.append(f'      in_{name} = {{{words}}};')
    lines += [
        '      #4 clock = 0;',
        '    end',
        '    $fclose(handle);',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    Path(path).write_text('\n'.join(lines) + '\n')


def simulate(level, netlists, modules, chains, out, threads):
    longest = max(length for length, _ in chains.values())
    cycles = longest + PATTERN_BITS + 8
    width = max(chains) + 1
    generator = random.Random(SEED)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    pattern_file = out / f'{level}_pattern.txt'
    output_file = out / f'{level}_shifted.txt'
    with open(pattern_file, 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + '\n')

    models = out / 'cells.v'
    if not models.exists():
        cells = {}
        for library in cell_liberty('slow'):
            cells.update(liberty_models.read_cells(str(library)))
        liberty_models.write_models(models, cells, len(cell_liberty('slow')))
    bench = out / f'{level}_bench.v'
    write_bench(bench, level, modules[level]['ports'], chains, cycles, pattern_file, output_file)
    sources = [models] + [require_file(path, 'RAM model') for path in RAM_MODELS] + netlists + [bench]
    build = out / f'{level}_obj'
    flags = ['--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-O1', '--x-initial', 'unique',
             '--top-module', 'scan_bench', '-j', str(threads), '--Mdir', build, '-o', 'scan_bench']
    run_tool(['verilator'] + flags + sources, out / f'{level}_build.log')
    output_file.unlink(missing_ok=True)
    run_tool([build / 'scan_bench', f'+verilator+seed+{SEED}', '+verilator+rand+reset+2'], out / f'{level}_run.log')

    rows = require_file(output_file, 'shift output').read_text().split()
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise CheckError(f'{output_file} holds {len(rows)} rows, {cycles} expected')
    results = {}
    for chain, (length, inverts) in chains.items():
        seen = [rows[cycle][width - 1 - chain] for cycle in range(cycles)]
        sent = patterns[chain]
        found = None
        for delay in range(0, cycles - PATTERN_BITS + 1):
            window = seen[delay:delay + PATTERN_BITS]
            if any(bit not in '01' for bit in window):
                continue
            for flipped in (False, True):
                if all(int(window[index]) ^ flipped == sent[index] for index in range(PATTERN_BITS)):
                    found = (delay, flipped)
                    break
            if found:
                break
        results[chain] = found
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--port-odb', help='partition database')
    parser.add_argument('--top-odb', help='top database; without it only the partition is shifted')
    parser.add_argument('--port-netlist', help='partition scan netlist in place of its database')
    parser.add_argument('--top-netlist', help='top scan netlist in place of its database')
    parser.add_argument('--port-views', default='build/flow/cdf_port/views', help='partition views, to read the top')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--out', default='build/chk')
    arguments = parser.parse_args()
    out = ROOT / arguments.out / 'scan_shift'

    def body():
        out.mkdir(parents=True, exist_ok=True)
        report = out / 'report.txt'
        report.write_text('')
        if arguments.port_netlist:
            port_netlist = require_file(arguments.port_netlist, 'partition netlist')
        elif arguments.port_odb:
            port_netlist = prepare_level('cdf_port', arguments.port_odb, out, None)
        else:
            raise CheckError('no partition database or netlist given')
        levels = [('cdf_port', [port_netlist])]
        if arguments.top_netlist or arguments.top_odb:
            top_netlist = (require_file(arguments.top_netlist, 'top netlist') if arguments.top_netlist
                           else prepare_level('cdf_top', arguments.top_odb, out, None, arguments.port_views))
            levels.append(('cdf_top', [port_netlist, top_netlist]))

        modules = {}
        for path in dict.fromkeys(path for _, paths in levels for path in paths):
            modules.update(read_modules(path))
        port_chains = trace_chains(modules, 'cdf_port')
        misses = []
        summary = []
        for level, netlists in levels:
            chains = port_chains if level == 'cdf_port' else trace_chains(modules, level, port_chains)
            results = simulate(level, netlists, modules, chains, out, arguments.threads)
            lines = [f'{level}: {len(chains)} chains, {PATTERN_BITS}-bit random pattern',
                     f'    {"Chain":>5} {"Traced length":>13} {"Inverts":>7} {"Shifted out after":>17} {"Inverted":>8}']
            for chain, (length, inverts) in sorted(chains.items()):
                found = results[chain]
                lines.append(f'    {chain:>5} {length:>13} {"yes" if inverts else "no":>7} '
                             f'{found[0] if found else "never":>17} '
                             f'{("yes" if found[1] else "no") if found else "-":>8}')
                if found != (length, inverts):
                    shifted = f'{found[0]} {"inverted" if found[1] else "true"}' if found else 'nothing back'
                    misses.append(f'{level} chain {chain}: traced {length} {"inverted" if inverts else "true"}, '
                                  f'shifted {shifted}')
            write_lines(report, lines)
            summary.append(f'{level} {len(chains)} chains of up to {max(length for length, _ in chains.values())} flops')
        text = ', '.join(summary)
        if misses:
            return False, f'{text}; {len(misses)} chains wrong, first: {"; ".join(misses[:3])}'
        return True, f'{text}, every pattern out after its length with its inversion'

    run_check('scan_shift', body, out / 'result.txt')


if __name__ == '__main__':
    main()
