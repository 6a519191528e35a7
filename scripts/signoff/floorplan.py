#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Floorplan figures and routing layers of the final layouts
# ==============================================================================
"""Holds each level's final database to the floorplan targets of the
placement check and to its routing layers.

Usage: floorplan.py --port-odb ODB --top-odb ODB [--out DIR]
"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import HERE, ROOT, CheckError, openroad, require_file, run_check, write_lines  # noqa: E402

PLACEMENT_CHECK = ROOT / 'scripts' / 'flow' / 'check_floorplan.tcl'


def routing_layer(level):
    text = require_file(ROOT / 'flow' / level / 'config.mk', f'{level} flow settings').read_text()
    match = re.search(r'^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)', text, re.M)
    if not match:
        raise CheckError(f'flow/{level}/config.mk sets no MAX_ROUTING_LAYER')
    return match.group(1)


def check_level(level, odb, out):
    result = out / f'{level}.txt'
    result.unlink(missing_ok=True)
    openroad(HERE / 'floorplan.tcl', out / f'{level}.log', {
        'CHECK_DB': str(require_file(odb, f'{level} database')),
        'CHECK_REPORT': str(out / f'{level}_placement_check.txt'),
        'CHECK_RESULT': str(result),
        'CHECK_FLOORPLAN_SCRIPT': str(PLACEMENT_CHECK),
        'DESIGN_NAME': level,
        'PLACE_STOP': 'detail',
        'MAX_ROUTING_LAYER': routing_layer(level),
    })
    rows = [line.split('\t') for line in require_file(result, f'{level} floorplan result').read_text().splitlines()]
    if not rows or rows[-1] != ['done']:
        raise CheckError(f'floorplan result {result} is incomplete')

    lines = [f'{level} ({odb})']
    misses = []
    for row in rows[:-1]:
        kind = row[0]
        if kind == 'target':
            lines.append(f'    {row[1]}')
            if row[1].startswith('MISS'):
                misses.append(f'{level} {row[1].split()[1]}')
        elif kind == 'placement_check' and row[1] != 'PASS' and not any(m.startswith(level) for m in misses):
            misses.append(f'{level} placement check: {row[2]}')
        elif kind == 'layer':
            lines.append(f'    routed on {row[1]:4} {float(row[2]):>12.1f} um')
        elif kind == 'routed_nets':
            routed, unrouted = int(row[1]), int(row[2])
            lines.append(f'    {routed} signal nets routed, {unrouted} without wires')
            if not routed:
                misses.append(f'{level} has no routed signal net')
            elif unrouted:
                misses.append(f'{level} has {unrouted} unrouted signal nets')
        elif kind == 'high_nets':
            lines.append(f'    {row[1]} nets above the top routing layer {layer_of(rows)}')
            if int(row[1]):
                misses.append(f'{level} has {row[1]} nets above {layer_of(rows)}: {row[2]}')
    layers = [row[1] for row in rows if row[0] == 'layer']
    return lines, misses, layers


def layer_of(rows):
    for row in rows:
        if row[0] == 'top_layer':
            return row[1]
    return ''


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--port-odb')
    parser.add_argument('--top-odb')
    parser.add_argument('--out', default='build/chk')
    arguments = parser.parse_args()
    out = ROOT / arguments.out / 'floorplan'

    def body():
        out.mkdir(parents=True, exist_ok=True)
        report = out / 'report.txt'
        report.write_text('')
        misses = []
        used = {}
        levels = [(level, odb) for level, odb in (('cdf_port', arguments.port_odb), ('cdf_top', arguments.top_odb)) if odb]
        if not levels:
            raise CheckError('no database given')
        for level, odb in levels:
            lines, level_misses, layers = check_level(level, odb, out)
            write_lines(report, lines)
            misses += level_misses
            used[level] = layers
        text = '; '.join(f'{level} routed on {" ".join(layers) if layers else "no layer"}' for level, layers in used.items())
        if misses:
            return False, f'{len(misses)} misses, first: {"; ".join(misses[:4])} ({text})'
        return True, f'every floorplan target met; {text}'

    run_check('floorplan', body, out / 'result.txt')


if __name__ == '__main__':
    main()
