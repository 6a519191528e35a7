#!/usr/bin/env python3
# ==============================================================================
# flat.py  Flat timing, clock trees, Gray buses and clock slew
# ==============================================================================
"""Times the top with every partition copy as its netlist, one OpenSTA
session a corner and mode, and holds one measurement to its targets.

Usage: flat.py {timing,clocks,gray,slew} --port-odb ODB --top-odb ODB [options]
"""

import argparse
import concurrent.futures
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import (CORNERS, HERE, ROOT, CheckError, prepare_level, read_modules, require_file,  # noqa: E402
                    run_check, spef_by_corner, sta, timing_liberty, write_lines)

# ------------------------------------------------------------------------------
# Targets of the specification, in ps
# ------------------------------------------------------------------------------
CORE_INSERTION = 600.0
CORE_SKEW      = 100.0
LINK_INSERTION = 350.0
LINK_SKEW      = 80.0
GRAY_DATAPATH  = 800.0
GRAY_SPREAD    = 250.0

CHECKS = {
    'timing': {'modes': ('func', 'shift'), 'title': 'flat_timing'},
    'clocks': {'modes': ('func',), 'title': 'clock_tree'},
    'gray': {'modes': ('func',), 'title': 'gray_bus'},
    'slew': {'modes': ('func', 'shift'), 'title': 'clock_slew'},
}

# The SDC sources the signoff command's mean-arrival procedures.
SDC_SOURCES = (Path('/opt/signoff/sdc.tcl'),)


def read_result(path):
    """Tab-separated lines of a session; one without its closing line fails."""
    path = require_file(path, 'session result')
    rows = [line.split('\t') for line in path.read_text().splitlines() if line]
    if not rows or rows[-1] != ['done']:
        raise CheckError(f'session result {path} is incomplete')
    return rows


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def clock_limit(sdc):
    """The SDC's clock-path transition limit in ps, or None."""
    limits = []
    for line in Path(sdc).read_text().splitlines():
        line = line.split('#', 1)[0]
        if 'set_max_transition' not in line or '-data_path' in line:
            continue
        if '-clock_path' in line or 'get_clocks' in line or 'all_clocks' in line:
            numbers = re.findall(r'(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])', line)
            if not numbers:
                raise CheckError(f'cannot read the transition limit in "{line.strip()}" of {sdc}')
            limits.append(float(numbers[0]))
    return min(limits) if limits else None


# Every func session measures all four, so that one set of sessions serves
# every check whose inputs are unchanged.
MODE_TASKS = {
    'func': ('flat_timing', 'clock_tree', 'gray_bus', 'clock_slew'),
    'shift': ('flat_timing', 'clock_slew'),
}


def digest(settings, files):
    value = hashlib.sha256(json.dumps(settings, sort_keys=True).encode())
    for path in files:
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                value.update(block)
    return value.hexdigest()


def run_sessions(arguments, check, out):
    """Runs or reuses every corner and mode of CHECK; returns
    {(corner, mode): (session rows, the check's rows)} and the parasitics."""
    sessions = ROOT / arguments.out / 'flat_sessions'
    netlists = sessions / 'netlists'
    port_spef = spef_by_corner(arguments.port_spef, arguments.port_spef_dir, 'cdf_port')
    top_spef = spef_by_corner(arguments.top_spef, arguments.top_spef_dir, 'cdf_top')
    placement = {}
    if arguments.port_netlist:
        port_netlist = require_file(arguments.port_netlist, 'partition netlist')
    else:
        placement['cdf_port'] = None if set(arguments.corners) <= set(port_spef) else netlists / 'cdf_port_placement.spef'
        port_netlist = prepare_level('cdf_port', arguments.port_odb, netlists, placement['cdf_port'])
    if arguments.top_netlist:
        top_netlist = require_file(arguments.top_netlist, 'top netlist')
    else:
        placement['cdf_top'] = None if set(arguments.corners) <= set(top_spef) else netlists / 'cdf_top_placement.spef'
        top_netlist = prepare_level('cdf_top', arguments.top_odb, netlists, placement['cdf_top'],
                                    arguments.port_views)

    task = CHECKS[check]['title']
    jobs = []
    for corner in arguments.corners:
        for mode in CHECKS[check]['modes']:
            sdc = require_file(Path(arguments.sdc_dir) / f'{mode}.sdc', f'{mode} constraints')
            limit = clock_limit(sdc)
            tasks = [HERE / f'{name}.tcl' for name in MODE_TASKS[mode]]
            settings = {
                'CHECK_CORNER': corner,
                'CHECK_MODE': mode,
                'CHECK_LIBERTY': ' '.join(str(path) for path in timing_liberty(corner, sessions)),
                'CHECK_PORT_NETLIST': str(port_netlist),
                'CHECK_TOP_NETLIST': str(top_netlist),
                'CHECK_PORT_SPEF': str(port_spef.get(corner) or placement.get('cdf_port') or ''),
                'CHECK_TOP_SPEF': str(top_spef.get(corner) or placement.get('cdf_top') or ''),
                'CHECK_SDC': str(sdc),
                'CHECK_TASKS': ' '.join(str(path) for path in tasks),
                'CHECK_CLOCK_LIMIT': '' if limit is None else str(limit),
            }
            for key in ('CHECK_PORT_SPEF', 'CHECK_TOP_SPEF'):
                if not settings[key]:
                    raise CheckError(f'no parasitics for the {corner} corner ({key})')
            inputs = [port_netlist, top_netlist, settings['CHECK_PORT_SPEF'], settings['CHECK_TOP_SPEF'], sdc,
                      HERE / 'flat.tcl'] + tasks + [path for path in SDC_SOURCES if path.exists()]
            session = sessions / f'{corner}_{mode}'
            settings['CHECK_RESULT'] = str(session.with_suffix('.txt'))
            jobs.append(((corner, mode), session, settings, digest(settings, inputs)))

    def one(job):
        key, session, settings, stamp = job
        stamp_file = session.with_suffix('.sha256')
        result = Path(settings['CHECK_RESULT'])
        task_result = Path(f'{result}.{task}')
        if stamp_file.exists() and stamp_file.read_text() == stamp and result.exists() and task_result.exists():
            return key, (read_result(result), read_result(task_result)), True
        stamp_file.unlink(missing_ok=True)
        for name in MODE_TASKS[key[1]]:
            Path(f'{result}.{name}').unlink(missing_ok=True)
        result.unlink(missing_ok=True)
        sta(HERE / 'flat.tcl', session.with_suffix('.log'), settings)
        rows = (read_result(result), read_result(task_result))
        stamp_file.write_text(stamp)
        return key, rows, False

    sessions.mkdir(parents=True, exist_ok=True)
    results = {}
    reused = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for key, rows, old in pool.map(one, jobs):
            results[key] = rows
            reused += old
    extracted = all(corner in port_spef and corner in top_spef for corner in arguments.corners)
    source = 'extracted SPEF' if extracted else 'placement parasitics'
    if reused:
        source += f', {reused} of {len(jobs)} sessions reused'
    return results, source, top_netlist


def rows_of(rows, kind):
    return [row[1:] for row in rows if row[0] == kind]


def common_notes(results, top_netlist):
    """Drivers without parasitics, leaving out top ports that drive nothing."""
    notes = []
    idle_ports = None
    for (corner, mode), rows in sorted(results.items()):
        unannotated = int(rows_of(rows, 'unannotated')[0][0])
        names = [row[0] for row in rows_of(rows, 'unannotated_driver') if not row[0].startswith('Found')]
        if unannotated and len(names) == unannotated:
            if idle_ports is None:
                design = read_modules(top_netlist)['cdf_top']
                used = {net for _, pins in design['instances'].values() for net in pins.values()}
                used |= {net for pair in design['assigns'] for net in pair}
                idle_ports = {name for name in names if '/' not in name and name not in used}
            unannotated -= len([name for name in names if name in idle_ports])
        if unannotated:
            notes.append(f'{corner} {mode}: {unannotated} drivers without parasitics')
    return notes


# ------------------------------------------------------------------------------
# Judgements
# ------------------------------------------------------------------------------
def judge_timing(results, report):
    lines = [f'{"Corner":8} {"Mode":6} {"Check":6} {"Clock":14} {"WNS (ps)":>10} {"TNS (ps)":>12} {"Failing":>8}']
    worst = {}
    for (corner, mode), rows in sorted(results.items()):
        for kind in ('setup', 'hold'):
            for clock, slack, total, failing in rows_of(rows, kind):
                lines.append(f'{corner:8} {mode:6} {kind:6} {clock:14} {slack:>10} {total:>12} {failing:>8}')
                if slack == 'none':
                    continue
                key = (kind, corner, mode)
                if key not in worst or float(slack) < worst[key][0]:
                    worst[key] = (float(slack), clock, float(total))
    write_lines(report, lines)
    if not worst:
        raise CheckError('no timed path in any session')
    misses = [f'{kind} {corner} {mode} {clock} {slack:.1f} ps (TNS {total:.1f})'
              for (kind, corner, mode), (slack, clock, total) in sorted(worst.items(), key=lambda item: (item[0][0] != 'setup', item[0]))
              if slack < 0]
    setup = min(value[0] for key, value in worst.items() if key[0] == 'setup')
    hold = min(value[0] for key, value in worst.items() if key[0] == 'hold')
    text = f'setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps over {len(results)} corner and mode sessions'
    if misses:
        return False, f'{text}; missed: {"; ".join(misses[:6])}'
    return True, text


def judge_clocks(results, report):
    lines = [f'{"Corner":8} {"Clock":14} {"Level":8} {"Sinks":>6} {"Earliest":>9} {"Mean":>9} {"Latest":>9}']
    misses = []
    figures = {}
    for (corner, mode), rows in sorted(results.items()):
        levels = defaultdict(list)
        for clock, level, count, earliest, mean, latest, first, last in rows_of(rows, 'sinks'):
            levels[clock].append((level, int(count), float(earliest), float(mean), float(latest), first, last))
            lines.append(f'{corner:8} {clock:14} {level:8} {count:>6} {earliest:>9} {mean:>9} {latest:>9}')
        for clock, count in rows_of(rows, 'unreached_count'):
            if int(count):
                misses.append(f'{corner} {clock}: {count} sinks without a clock arrival')
        for clock, groups in sorted(levels.items()):
            if clock == 'core_clk':
                limits = (CORE_INSERTION, CORE_SKEW)
            elif re.match(r'^p\d_(rx\d|tx)_clk$', clock):
                limits = (LINK_INSERTION, LINK_SKEW)
            else:
                continue
            latest = max(group[4] for group in groups)
            earliest = min(group[2] for group in groups)
            skew = latest - earliest
            figures[(corner, clock)] = (latest, skew)
            lines.append(f'{corner:8} {clock:14} insertion {latest:.1f} ps, skew {skew:.1f} ps, '
                         f'limits {limits[0]:.0f} and {limits[1]:.0f} ps')
            if latest > limits[0] or skew > limits[1]:
                misses.append(f'{corner} {clock} insertion {latest:.1f} skew {skew:.1f}')
    write_lines(report, lines)
    if not figures:
        raise CheckError('no clock with a target reached a sink')
    core = [value for (corner, clock), value in figures.items() if clock == 'core_clk']
    if not core:
        raise CheckError('core_clk reached no sink')
    link = [value for (corner, clock), value in figures.items() if clock != 'core_clk']
    text = (f'core_clk insertion up to {max(v[0] for v in core):.1f} ps, skew up to {max(v[1] for v in core):.1f} ps; '
            f'{len({clock for corner, clock in figures}) - 1} link clocks insertion up to '
            f'{max((v[0] for v in link), default=0):.1f} ps, skew up to {max((v[1] for v in link), default=0):.1f} ps')
    if misses:
        return False, f'{text}; {len(misses)} misses, first: {"; ".join(misses[:4])}'
    return True, text


def pointer_buses(rtl):
    """{bus: width} of every pointer synchronizer in the chip, as the RTL's
    parameters and instances give them; a construct not found fails."""
    def text_of(name):
        return require_file(Path(rtl) / name, 'RTL').read_text()

    def find(pattern, text, what):
        match = re.search(pattern, text, re.M)
        if not match:
            raise CheckError(f'cannot find {what} in the RTL')
        return match

    port = text_of('cdf_port.sv')
    depth = int(find(r'parameter\s+int\s+EB_DEPTH\s*=\s*(\d+)', port, 'EB_DEPTH').group(1))
    lanes = int(find(r'for\s*\(genvar\s+lane\s*=\s*0;\s*lane\s*<\s*(\d+);\s*lane\+\+\)\s*begin\s*:\s*g_lane',
                     port, 'the lane loop').group(1))
    find(r'^\s*\)\s*u_buffer\s*\(', port, 'the elastic buffer instance')
    find(r'^\s*cdf_tx_fifo\s+u_tx_fifo\s*\(', port, 'the transmit FIFO instance')

    buffer = text_of('cdf_elastic_buffer.sv')
    find(r'localparam\s+int\s+POINTER_BITS\s*=\s*\$clog2\(2\s*\*\s*EB_DEPTH\);', buffer, 'POINTER_BITS')
    widths = {'POINTER_BITS': (2 * depth - 1).bit_length()}

    def synchronizers(text, what):
        found = re.findall(r'cdf_sync\s*#\(\s*\.WIDTH\s*\((\w+)\)\s*\)\s*(u_\w+_pointer_sync)\s*\(', text)
        if not found:
            raise CheckError(f'no pointer synchronizer found in the {what} RTL')
        result = {}
        for width, name in found:
            if not width.isdigit() and width not in widths:
                raise CheckError(f'cannot derive the width {width} of {name}')
            result[name] = int(width) if width.isdigit() else widths[width]
        return result

    top = text_of('cdf_top.sv')
    if re.search(r'^\s*cdf_port\s*#', top, re.M):
        raise CheckError('the top sets partition parameters, which the widths do not follow')
    partitions = re.findall(r'^\s*cdf_port\s+(u_port\d+)\s*\(', top, re.M)
    if not partitions:
        raise CheckError('no cdf_port instance in the top RTL')

    per_partition = {}
    for lane in range(lanes):
        for name, width in synchronizers(buffer, 'elastic buffer').items():
            per_partition[f'g_lane[{lane}].u_buffer.{name}'] = width
    for name, width in synchronizers(text_of('cdf_tx_fifo.sv'), 'transmit FIFO').items():
        per_partition[f'u_tx_fifo.{name}'] = width
    return {f'{partition}/{bus}': width for partition in partitions for bus, width in per_partition.items()}


def judge_gray(results, report, expected):
    lines = [f'{"Corner":8} {"Bus":52} {"Bits":>5} {"Datapath max":>12} {"Spread":>8}  Top bit source']
    misses = []
    worst_path = 0.0
    worst_spread = 0.0
    complete = defaultdict(int)
    measured_bits = defaultdict(int)
    for (corner, mode), rows in sorted(results.items()):
        for row in rows_of(rows, 'unparsed'):
            misses.append(f'{corner} {row[0]} unparsed')
        for bus, bit, reason in rows_of(rows, 'untraced'):
            misses.append(f'{corner} {bus}[{bit}] untraced: {reason}')
        buses = defaultdict(dict)
        for bus, bit, source, datapath, arrival in rows_of(rows, 'bit'):
            if int(bit) in buses[bus]:
                misses.append(f'{corner} {bus}[{bit}] measured twice')
            buses[bus][int(bit)] = (source, float(datapath), float(arrival))
        for bus in sorted(set(buses) - set(expected)):
            misses.append(f'{corner} {bus} is no pointer synchronizer of the RTL')
        for bus, width in sorted(expected.items()):
            bits = buses.get(bus, {})
            if not bits:
                misses.append(f'{corner} {bus} missing, {width} bits expected')
                lines.append(f'{corner:8} {bus:52} {0:>2}/{width:<2} {"-":>12} {"-":>8}  -')
                continue
            absent = sorted(set(range(width)) - set(bits))
            extra = sorted(set(bits) - set(range(width)))
            if absent:
                misses.append(f'{corner} {bus} has {len(bits)} of {width} bits, bit {", ".join(map(str, absent))} '
                              f'not measured')
            if extra:
                misses.append(f'{corner} {bus} has bit {", ".join(map(str, extra))} beyond its {width}')
            if not absent and not extra:
                complete[corner] += 1
            measured_bits[corner] += len(bits)
            datapath = max(value[1] for value in bits.values())
            spread = max(value[2] for value in bits.values()) - min(value[2] for value in bits.values())
            worst_path = max(worst_path, datapath)
            worst_spread = max(worst_spread, spread)
            top_source = bits[max(bits)][0]
            lines.append(f'{corner:8} {bus:52} {len(bits):>2}/{width:<2} {datapath:>12.1f} {spread:>8.1f}  {top_source}')
            if datapath > GRAY_DATAPATH or spread > GRAY_SPREAD:
                misses.append(f'{corner} {bus} datapath {datapath:.1f} spread {spread:.1f}')
    write_lines(report, lines)
    if not results:
        raise CheckError('no session measured the Gray buses')
    bits_expected = sum(expected.values())
    fewest = min(results, key=lambda key: (complete[key[0]], measured_bits[key[0]]))[0]
    text = (f'{complete[fewest]} of {len(expected)} buses complete, {measured_bits[fewest]} of {bits_expected} bits '
            f'measured (worst corner), datapath up to {worst_path:.1f} ps (limit {GRAY_DATAPATH:.0f}), '
            f'spread up to {worst_spread:.1f} ps (limit {GRAY_SPREAD:.0f})')
    if misses:
        return False, f'{text}; {len(misses)} misses, first: {"; ".join(misses[:4])}'
    return True, text


def judge_slew(results, report, limits):
    lines = []
    misses = []
    worst = 0.0
    for (corner, mode), rows in sorted(results.items()):
        pins = int(rows_of(rows, 'clock_pins')[0][0])
        slew, pin = rows_of(rows, 'worst')[0]
        over = int(rows_of(rows, 'over_count')[0][0])
        limit = limits[mode]
        basis = f'SDC limit {limit:.1f} ps' if limit is not None else 'Liberty limits (the SDC sets no clock-path limit)'
        lines.append(f'{corner:8} {mode:6} {pins:>7} clock pins, worst {slew} ps at {pin}, {over} over, {basis}')
        for row in rows_of(rows, 'over'):
            lines.append(f'    over: {" ".join(row)}')
        if not pins:
            misses.append(f'{corner} {mode}: no clock pin found')
        if over:
            misses.append(f'{corner} {mode}: {over} pins over')
        worst = max(worst, float(slew))
    write_lines(report, lines)
    bases = sorted({'SDC' if limit is not None else 'Liberty' for limit in limits.values()})
    text = f'worst clock-network slew {worst:.1f} ps, held to {" and ".join(bases)} limits'
    if 'Liberty' in bases:
        text += ' (no set_max_transition -clock_path in ' + \
            ', '.join(mode for mode, limit in sorted(limits.items()) if limit is None) + ')'
    if misses:
        return False, f'{text}; {"; ".join(misses[:4])}'
    return True, text


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('check', choices=sorted(CHECKS))
    parser.add_argument('--port-odb', help='partition database (placed or 6_final.odb)')
    parser.add_argument('--top-odb', help='top database')
    parser.add_argument('--port-views', default='build/flow/cdf_port/views', help='partition views, to read the top')
    parser.add_argument('--port-netlist', help='partition netlist in place of its database')
    parser.add_argument('--top-netlist', help='top netlist in place of its database')
    parser.add_argument('--port-spef', action='append', metavar='CORNER=FILE', help='extracted partition SPEF')
    parser.add_argument('--top-spef', action='append', metavar='CORNER=FILE', help='extracted top SPEF')
    parser.add_argument('--port-spef-dir', help='folder with one partition SPEF a corner')
    parser.add_argument('--top-spef-dir', help='folder with one top SPEF a corner')
    parser.add_argument('--sdc-dir', default='constraints/cdf_top', help='folder of func.sdc and shift.sdc')
    parser.add_argument('--rtl', default='rtl', help='RTL folder, from which the Gray buses are derived')
    parser.add_argument('--corners', nargs='+', default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument('--jobs', type=int, default=1, help='sessions at once')
    parser.add_argument('--out', default='build/chk')
    arguments = parser.parse_args()

    title = CHECKS[arguments.check]['title']
    out = ROOT / arguments.out / title

    def body():
        if not arguments.port_netlist and not arguments.port_odb:
            raise CheckError('no partition database or netlist given')
        if not arguments.top_netlist and not arguments.top_odb:
            raise CheckError('no top database or netlist given')
        out.mkdir(parents=True, exist_ok=True)
        sessions, source, top_netlist = run_sessions(arguments, arguments.check, out)
        results = {key: rows for key, (_, rows) in sessions.items()}
        report = out / 'report.txt'
        report.write_text(f'{title}: corners {" ".join(arguments.corners)}, {source}\n')
        notes = common_notes({key: rows for key, (rows, _) in sessions.items()}, top_netlist)
        write_lines(report, [f'note: {note}' for note in notes])
        if arguments.check == 'timing':
            passed, text = judge_timing(results, report)
        elif arguments.check == 'clocks':
            passed, text = judge_clocks(results, report)
        elif arguments.check == 'gray':
            passed, text = judge_gray(results, report, pointer_buses(ROOT / arguments.rtl))
        else:
            limits = {mode: clock_limit(Path(arguments.sdc_dir) / f'{mode}.sdc') for mode in CHECKS['slew']['modes']}
            passed, text = judge_slew(results, report, limits)
        if notes:
            passed = False
            text += f'; {notes[0]}'
        return passed, f'{text} ({source}, report {report.relative_to(ROOT) if report.is_relative_to(ROOT) else report})'

    run_check(title, body, out / 'result.txt')


if __name__ == '__main__':
    main()
