#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py  SLVT share of the standard cells by level
# ==============================================================================
"""Counts the standard cells of each level by threshold from the cell names
in its database, and of the whole chip with every partition copy.

Usage: slvt_share.py --port-odb ODB --top-odb ODB [--out DIR]
"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import HERE, ROOT, CheckError, openroad, read_modules, require_file, run_check, write_lines  # noqa: E402

SLVT_LIMIT = 32.0
FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}


def count_database(level, odb, out):
    result = out / f'{level}.txt'
    result.unlink(missing_ok=True)
    openroad(HERE / 'cell_count.tcl', out / f'{level}.log',
             {'CHECK_DB': str(require_file(odb, f'{level} database')), 'CHECK_RESULT': str(result)})
    rows = [line.split('\t') for line in require_file(result, f'{level} cell count').read_text().splitlines()]
    if not rows or rows[-1] != ['done']:
        raise CheckError(f'cell count {result} is incomplete')
    cells = {key: int(value) for kind, key, value in rows[:-1] if kind == 'cells'}
    blocks = {key: int(value) for kind, key, value in rows[:-1] if kind == 'blocks'}
    return cells, blocks


# A netlist written from a database already leaves out taps, fill and decaps.
def count_netlist(level, netlist):
    modules = read_modules(require_file(netlist, f'{level} netlist'))
    if level not in modules:
        raise CheckError(f'{netlist} holds no module {level}')
    cells = {}
    blocks = {}
    for master, _ in modules[level]['instances'].values():
        match = re.search(r'_ASAP7_75t_(R|L|SL|SRAM)$', master)
        if match:
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
        elif master in modules or master == 'cdf_port' or master.startswith('fake'):
            blocks[master] = blocks.get(master, 0) + 1
        else:
            cells[f'other:{master}'] = cells.get(f'other:{master}', 0) + 1
    return cells, blocks


def count(level, odb, netlist, out):
    cells, blocks = count_netlist(level, netlist) if netlist else count_database(level, odb, out)
    cells = {FLAVOURS.get(key, key): value for key, value in cells.items()}
    unknown = [key for key in cells if key not in FLAVOURS.values()]
    if unknown:
        raise CheckError(f'{level} has cells of no known threshold: {", ".join(unknown[:5])}')
    if not sum(cells.values()):
        raise CheckError(f'{level} database holds no standard cell')
    return cells, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--port-odb')
    parser.add_argument('--top-odb')
    parser.add_argument('--port-netlist', help='partition netlist in place of its database')
    parser.add_argument('--top-netlist', help='top netlist in place of its database')
    parser.add_argument('--out', default='build/chk')
    arguments = parser.parse_args()
    out = ROOT / arguments.out / 'slvt_share'

    def body():
        out.mkdir(parents=True, exist_ok=True)
        (out / 'report.txt').write_text('')
        if not (arguments.port_odb or arguments.port_netlist) or not (arguments.top_odb or arguments.top_netlist):
            raise CheckError('both levels need a database or a netlist')
        port, _ = count('cdf_port', arguments.port_odb, arguments.port_netlist, out)
        top, blocks = count('cdf_top', arguments.top_odb, arguments.top_netlist, out)
        copies = blocks.get('cdf_port', 0)
        if copies != 8:
            raise CheckError(f'the top places {copies} partitions, 8 expected')
        chip = {flavour: top.get(flavour, 0) + copies * port.get(flavour, 0) for flavour in FLAVOURS.values()}

        lines = [f'{"Level":22} {"Cells":>8} {"RVT":>8} {"LVT":>8} {"SLVT":>8} {"SLVT share":>11}']
        misses = []
        shares = {}
        for name, cells in (('cdf_port', port), ('cdf_top own cells', top), (f'chip, {copies} partitions', chip)):
            total = sum(cells.values())
            share = 100.0 * cells.get('SLVT', 0) / total
            shares[name] = share
            lines.append(f'{name:22} {total:>8} {cells.get("RVT", 0):>8} {cells.get("LVT", 0):>8} '
                         f'{cells.get("SLVT", 0):>8} {share:>10.1f}%')
            if share > SLVT_LIMIT:
                misses.append(f'{name} {share:.1f}%')
        write_lines(out / 'report.txt', lines)
        text = (f'SLVT {shares["cdf_port"]:.1f}% of cdf_port, {shares["cdf_top own cells"]:.1f}% of the top\'s own '
                f'cells, {shares[f"chip, {copies} partitions"]:.1f}% of the chip (limit {SLVT_LIMIT:.0f}%)')
        if misses:
            return False, f'{text}; over: {", ".join(misses)}'
        return True, text

    run_check('slvt_share', body, out / 'result.txt')


if __name__ == '__main__':
    main()
