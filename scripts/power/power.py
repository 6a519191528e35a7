#!/usr/bin/env python3
# ==============================================================================
# power.py  Idle and full-load power from the bench's runs
# ==============================================================================
"""Idle and full-load standard-cell power of a placed or routed level.

Exit status: 0 when idle is within the limit, 1 when it is over, 2 when the
estimate could not be made.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import defaultdict, deque
from pathlib import Path

# The source tree gets no bytecode cache
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
PLATFORM = FLOW_HOME / 'platforms' / 'asap7'
LIBERTY_DIR = PLATFORM / 'lib' / 'NLDM'

RUNS = ('idle', 'workload')

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The partition is measured as u_port0 with every partition as its netlist and
# the top as RTL. The top is measured with its own netlist and the partitions
# as RTL, and only its own standard cells count.
LEVELS = {
    'cdf_port': {
        'rtl_replaced': 'rtl/cdf_port.sv',
        'dump': 'cdf_top_tb.dut.u_port0',
        'scope': 'cdf_top_tb/dut/u_port0',
        'sdc': 'constraints/cdf_port/func.sdc',
        'design': 'designs/cdf_port.json',
    },
    'cdf_top': {
        'rtl_replaced': 'rtl/cdf_top.sv',
        'dump': 'cdf_top_tb.dut',
        'scope': 'cdf_top_tb/dut',
        'sdc': 'constraints/cdf_top/func.sdc',
        'design': 'designs/cdf_top.json',
    },
}

# Clock ports by domain, for the split of the report
DOMAINS = (
    (re.compile(r'^(p\d_)?rx\d_clk$'), 'receive'),
    (re.compile(r'^(p\d_)?tx_clk$'), 'transmit'),
    (re.compile(r'^core_clk$'), 'core'),
    (re.compile(r'^reg_clk$'), 'register port'),
    (re.compile(r'^scan_clk$'), 'scan'),
)

# Data ports by domain, for logic that no register claims
PORT_DOMAINS = (
    (re.compile(r'^(p\d_)?rx\d_'), 'receive'),
    (re.compile(r'^(p\d_)?tx'), 'transmit'),
    (re.compile(r'^reg_'), 'register port'),
    (re.compile(r'^scan_'), 'scan'),
    (re.compile(r'^(bcast|mon|egr|ing|cfg|core)_'), 'core'),
)

RAM_MODEL = PLATFORM / 'verilog' / 'fakeram7_256x32.v'
RAM_WRITE_OR = 'mem[addr_in] <= (wd_in) | (mem[addr_in]);'
RAM_WRITE = 'mem[addr_in] <= wd_in;'


class PowerError(Exception):
    """The estimate cannot be made."""


def log(message):
    print(f'power: {message}', flush=True)


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
def run_tool(command, log_path, env=None, timeout=7200):
    start = time.monotonic()
    with open(log_path, 'w') as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f'{command[0]} timed out after {timeout} s, see {log_path}')
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise PowerError(f'{Path(command[0]).name} exited with {result.returncode}, see {log_path}')
    return seconds


def openroad(script, log_path, settings):
    env = dict(os.environ, **settings)
    return run_tool(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', str(script)],
                    log_path, env=env)


def typical_liberty():
    files = []
    for group in ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE'):
        for threshold in ('RVT', 'LVT', 'SLVT'):
            found = sorted(LIBERTY_DIR.glob(f'asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*'))
            if len(found) != 1:
                raise PowerError(f'expected one typical {group} {threshold} library, found {len(found)}')
            files += found
    return files


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)')
BIT = re.compile(r'\\\S+\s|[^,\s{}]+')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;', re.M)


def plain(name):
    """Instance or net name without Verilog escapes or backslashes."""
    return name.strip().lstrip('\\').replace('\\', '')


def read_netlist(path, cells):
    """Instances as {name: (master, {pin: net})} and the aliases of assigns."""
    text = Path(path).read_text()
    body = text[text.index(');') + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith('{'):
                # A macro's bus pin, most significant bit first
                bits = BIT.findall(net[1:-1])
                for index, bit in enumerate(bits):
                    connections[f'{pin}[{len(bits) - 1 - index}]'] = plain(bit)
            elif net.strip():
                connections[pin] = plain(net)
        instances[plain(name)] = (master, connections)
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
    if not instances:
        raise PowerError(f'no instance read from {path}')
    return instances, aliases


def classify(instances, aliases, cells, clock_ports):
    """Unit, clock domain and kind (clock, sequential, combinational, macro) of each instance."""
    def net_of(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Drivers: cell outputs first, then macro pins on nets that no cell drives
    driver = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell['pins'].get(pin, {}).get('direction') == 'output':
                driver[net_of(net)] = name
    for name, (master, pins) in instances.items():
        if master not in cells:
            for net in pins.values():
                driver.setdefault(net_of(net), name)

    def inputs(name):
        master, pins = instances[name]
        cell = cells.get(master)
        if cell is None:
            return [net_of(net) for net in pins.values()]
        return [net_of(net) for pin, net in pins.items() if cell['pins'].get(pin, {}).get('direction') == 'input']

    def clock_pin(name):
        master, pins = instances[name]
        cell = cells[master]
        if cell['icg']:
            role = {pin['role']: pin_name for pin_name, pin in cell['pins'].items() if pin['role']}
            return pins.get(role['clock'])
        group = cell['ff'] or cell['latch']
        text = group.get('clocked_on') or group.get('enable')
        pin = re.sub(r'[!() ]', '', text)
        return pins.get(pin)

    # Clock network: from every register and gate clock pin back to a clock
    # port, through gates, buffers and the scan clock muxes
    kind = {}
    domain = {}
    traced = {}

    def trace_clock(net, depth=0):
        """Domain of a clock net and the cells between it and its port."""
        net = net_of(net)
        if net in traced:
            return traced[net]
        result = (None, [])
        if net in clock_ports:
            result = (clock_ports[net], [])
        elif depth < 64 and net in driver:
            source = driver[net]
            master, pins = instances[source]
            cell = cells.get(master)
            if cell is not None:
                if cell['icg']:
                    clock = next(pin for pin, data in cell['pins'].items() if data['role'] == 'clock')
                    candidates = [pins[clock]]
                else:
                    candidates = [pins[pin] for pin, data in cell['pins'].items()
                                  if data['direction'] == 'input' and pin in pins]
                for candidate in candidates:
                    found, path = trace_clock(candidate, depth + 1)
                    if found and found != 'scan':
                        result = (found, [source] + path)
                        break
        traced[net] = result
        return result

    sinks = []
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            kind[name] = 'macro'
            sinks += [(None, net) for pin, net in pins.items() if re.search(r'(^|_)clk$', pin)]
        elif cell['icg']:
            kind[name] = 'clock'
            sinks.append((name, clock_pin(name)))
        elif cell['ff'] or cell['latch']:
            kind[name] = 'sequential'
            sinks.append((name, clock_pin(name)))
    for name, net in sinks:
        found, path = trace_clock(net) if net else (None, [])
        if name is not None:
            domain[name] = found
        for cell_name in path:
            if kind.get(cell_name) is None:
                kind[cell_name] = 'clock'
            domain.setdefault(cell_name, found)

    # Units: named instances carry their RTL path, the rest join the nearest
    # register or macro that they feed
    unit = {}
    for name in instances:
        if '.' in name or name.startswith(('u_', 'g_')) or kind.get(name) == 'macro':
            unit[name] = unit_of(name)
    queue = deque((name, net) for name in list(unit) for net in inputs(name))
    while queue:
        owner, net = queue.popleft()
        source = driver.get(net)
        if source is None or source in unit:
            continue
        unit[source] = unit[owner] + (' inputs' if kind.get(owner) == 'macro' else '')
        domain.setdefault(source, domain.get(owner))
        queue.extend((source, input_net) for input_net in inputs(source))
    changed = True
    while changed:
        changed = False
        for name in instances:
            if name in unit:
                continue
            for net in inputs(name):
                source = driver.get(net)
                if source in unit:
                    unit[name] = unit[source]
                    domain.setdefault(name, domain.get(source))
                    changed = True
                    break
    # Logic that only feeds macros or ports takes the domain of the logic or
    # the top port behind it
    changed = True
    while changed:
        changed = False
        for name in instances:
            if domain.get(name) or kind.get(name) == 'macro':
                continue
            for net in inputs(name):
                source = driver.get(net)
                found = domain.get(source) if source else port_domain(net)
                if found:
                    domain[name] = found
                    changed = True
                    break
    for name in instances:
        unit.setdefault(name, 'ports')
        kind.setdefault(name, 'combinational')
        domain[name] = domain.get(name) or 'none'
    return unit, domain, kind


def port_domain(net):
    for pattern, name in PORT_DOMAINS:
        if pattern.match(net):
            return name
    return None


def unit_of(name):
    """RTL unit of a flattened instance name, without port or lane numbers."""
    parts = name.split('.')
    kept = []
    for part in parts[:-1] or parts:
        part = re.sub(r'\[\d+\]', '', part)
        part = re.sub(r'^u_port\d$', 'u_portN', part)
        part = re.sub(r'^u_p\d_', 'u_pN_', part)
        kept.append(part)
        if part.startswith('u_'):
            break
    return '.'.join(kept)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def bench_settings(revision):
    design = json.loads(read_source('designs/cdf_top.json', revision))
    plusargs = {}
    for entry in design['bench']['plusargs']:
        match = re.search(r'\+test=(\w+)', entry)
        if match:
            plusargs[match.group(1)] = entry.split()
    period = design['clocks'][0]['period_ns']
    for run in RUNS:
        plusargs.setdefault(run, [f'+test={run}'])
    return design, plusargs, period


def read_source(name, revision):
    """A file of the project, from the working tree or from a commit."""
    if revision is None:
        return (ROOT / name).read_text()
    try:
        return subprocess.run(['git', 'show', f'{revision}:{name}'], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
    except subprocess.CalledProcessError as error:
        raise PowerError(f'cannot read {name} at {revision}: {error.stderr.strip()}')


def source_files(names, revision, out):
    """Paths of the files, copied out of the commit when one is given."""
    if revision is None:
        return list(names)
    files = []
    for name in names:
        copy = out / 'sources' / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(read_source(name, revision))
        files.append(str(copy))
    return files


def tracing_config(design, bench):
    """Verilator configuration that keeps the bench out of the SAIF.

    The lines of the design's instance stay traced, because an inlined
    instance takes its tracing from the line that declares it.
    """
    lines = ['`verilator_config']
    found = False
    for path in bench:
        text = Path(path).read_text().splitlines()
        pattern = re.compile(rf'^\s*{design["top"]}\s+(#\(.*\)\s*)?dut\b')
        start = next((index for index, line in enumerate(text, 1) if pattern.match(line)), None)
        if start is None:
            lines.append(f'tracing_off -file "{path}"')
            continue
        found = True
        end = next(index for index, line in enumerate(text[start - 1:], start) if ');' in line)
        if start > 1:
            lines.append(f'tracing_off -file "{path}" -lines 1-{start - 1}')
        lines.append(f'tracing_off -file "{path}" -lines {end + 1}-{len(text) + 1}')
    if not found:
        raise PowerError(f'no instance of {design["top"]} named dut in the bench')
    return '\n'.join(lines) + '\n'


def build_model(level, netlist, models, revision, out):
    design, _, _ = bench_settings(revision)
    replaced = LEVELS[level]['rtl_replaced']
    names = [name for name in design['files'] if name != replaced]
    if len(names) == len(design['files']):
        raise PowerError(f'{replaced} is not among the design files')
    rtl = source_files(names, revision, out)
    bench = source_files(design['bench']['files'], revision, out)
    models = models + source_files(['tb/models/fakeregfile_128x64.sv'], revision, out)
    vlt = out / 'tracing.vlt'
    vlt.write_text(tracing_config(design, bench))
    sources = [str(vlt)] + [str(path) for path in models] + [str(netlist)] + rtl + bench
    main = HERE / 'power_main.cpp'
    # With the top's netlist traced, gate optimization leads Verilator 5.046
    # to an internal error in V3Localize at a task that the bench forks with
    # join_none, so it is turned off.
    flags = ['--cc', '--exe', '--build', '--timing', '--trace-saif', '--trace-underscore', '-fno-gate',
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '--timescale', '1ns/1ps',
             '--top-module', design['bench']['top'], '-j', '4']

    digest = hashlib.sha256(' '.join(flags).encode())
    for source in sources + [str(main)]:
        digest.update((ROOT / source).read_bytes())
    stamp = out / 'model.sha256'
    binary = out / 'obj' / 'sim'
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log(f'{level}: simulation model is up to date')
        return binary, 0.0
    shutil.rmtree(out / 'obj', ignore_errors=True)
    log(f'{level}: building the simulation model')
    seconds = run_tool(['verilator'] + flags + ['--Mdir', str(out / 'obj'), '-o', 'sim'] + sources + [str(main)],
                       out / 'build.log')
    stamp.write_text(digest.hexdigest())
    return binary, seconds


def read_bench_log(path, run):
    text = Path(path).read_text()
    figures = dict(re.findall(r'^FIGURE (\w+) (\S+)', text, re.M))
    verdict = 'PASS' if re.search(r'^BENCH PASS$', text, re.M) and not re.search(r'^BENCH FAIL', text, re.M) else 'FAIL'
    errors = len(re.findall(r'\bERROR\b', text))
    start = figures.get(f'{run}_start_ns')
    end = figures.get(f'{run}_end_ns')
    window = (float(start), float(end)) if start and end else None
    opened = re.search(r'^POWER window_open (\d+)', text, re.M)
    closed = re.search(r'^POWER window_close (\d+)', text, re.M)
    return {'verdict': verdict, 'errors': errors, 'window': window, 'figures': figures,
            'opened': int(opened.group(1)) if opened else None,
            'closed': int(closed.group(1)) if closed else None}


def simulate(level, binary, run, plusargs, period, out):
    """Untraced run for the window, then the traced run over it."""
    arguments = [str(binary)] + plusargs[run] + [f'+period_ns={period}']
    first_log = out / f'{run}_bench.log'
    seconds = run_tool(arguments, first_log)
    first = read_bench_log(first_log, run)
    if first['window'] is None:
        raise PowerError(f'{level} {run}: the run printed no {run}_start_ns and {run}_end_ns, see {first_log}')
    start, end = first['window']
    if end <= start:
        raise PowerError(f'{level} {run}: empty window {start} to {end} ns')

    raw = out / f'{run}_raw.saif'
    traced_log = out / f'{run}_traced.log'
    seconds += run_tool(arguments + [f'+power_saif={raw}', f"+power_scope={LEVELS[level]['dump']}",
                                     f'+power_from_ns={start}', f'+power_to_ns={end}'], traced_log)
    traced = read_bench_log(traced_log, run)
    if traced['window'] != first['window']:
        raise PowerError(f'{level} {run}: the traced run moved the window from {first["window"]} '
                         f'to {traced["window"]}')
    if traced['opened'] is None or traced['closed'] is None:
        raise PowerError(f'{level} {run}: the SAIF window did not open and close, see {traced_log}')
    return raw, traced, seconds


# ------------------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------------------
ACTIVITY = re.compile(r'\(T0 (\d+)\) \(T1 (\d+)\)(.*?)\(TC (\d+)\)')


def window_saif(raw, saif, opened, closed, scope):
    """Rewrites Verilator's SAIF to cover only its window.

    Verilator counts DURATION from time 0 and counts the first dump of a bit
    that is 1 as a rise. The duration becomes the window's, and a bit that was
    1 over the whole window loses that toggle. Empty scopes are dropped,
    because OpenSTA stops at them. Returns the toggles seen under the scope.
    """
    duration = closed - opened
    scope_path = scope.split('/')
    stack = []
    toggles = 0
    found = False
    unit_ns = None

    def repair(match):
        high = int(match.group(2))
        count = int(match.group(4))
        if count == 1 and high == duration:
            count = 0
        return f'(T0 {duration - high}) (T1 {high}){match.group(3)}(TC {count})'

    with open(raw) as source, open(saif, 'w') as out:
        for line in source:
            text = line.strip()
            if text.startswith('(DURATION'):
                out.write(f'(DURATION {duration})\n')
            elif text.startswith('(TIMESCALE'):
                unit_ns = saif_unit_ns(text)
                out.write(line)
            elif text.startswith('(INSTANCE'):
                stack.append(['instance', line, False, text.split(None, 1)[1]])
            elif text == '(NET':
                for entry in stack:
                    if not entry[2]:
                        out.write(entry[1])
                        entry[2] = True
                out.write(line)
                stack.append(['net', line, True, None])
            elif text == ')' and stack:
                entry = stack.pop()
                if entry[2]:
                    out.write(line)
            elif '(T0' in text:
                line = ACTIVITY.sub(repair, line)
                names = [entry[3] for entry in stack if entry[0] == 'instance']
                if names[:len(scope_path)] == scope_path:
                    found = True
                    toggles += sum(int(count) for count in re.findall(r'\(TC (\d+)\)', line))
                out.write(line)
            else:
                out.write(line)
    if not found:
        raise PowerError(f'{raw} has no net under {scope}')
    if unit_ns is None:
        raise PowerError(f'{raw} has no TIMESCALE')
    return toggles, (opened * unit_ns, closed * unit_ns)


def count_toggles(text, scope):
    path = scope.split('/')
    stack = []
    nets = 0
    toggles = 0
    for line in text.splitlines():
        item = line.strip()
        if item.startswith('(INSTANCE'):
            stack.append(item.split(None, 1)[1])
        elif item == '(NET':
            stack.append(None)
        elif item == ')' and stack:
            stack.pop()
        elif '(TC' in item and [name for name in stack if name][:len(path)] == path:
            nets += 1
            toggles += sum(int(count) for count in re.findall(r'\(TC (\d+)\)', item))
    return nets, toggles


def saif_unit_ns(text):
    match = re.search(r'\(TIMESCALE\s*(\d+)\s*(fs|ps|ns|us)\)', text)
    if not match:
        raise PowerError('SAIF without a TIMESCALE')
    return int(match.group(1)) * {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}[match.group(2)]


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
def read_power(reports):
    text = (reports / 'annotation.txt').read_text()
    counts = {key: int(value) for key, value in re.findall(r'^(\w+)\s+(\d+)$', text, re.M)}
    if 'unannotated' not in counts:
        raise PowerError(f'cannot read {reports / "annotation.txt"}')
    clocks = dict(re.findall(r'^(\w+) (\d+)$', (reports / 'clock_annotation.txt').read_text(), re.M))
    if 'saif' not in clocks:
        raise PowerError(f'cannot read {reports / "clock_annotation.txt"}')
    design = json.loads((reports / 'power.json').read_text())
    raw = (reports / 'instances.json').read_text().replace('\\', '\\\\')
    instances = {plain(entry['name']): entry for entry in json.loads(raw)}
    return counts, {key: int(value) for key, value in clocks.items()}, design, instances, clock_nets(reports)


def clock_nets(reports):
    """Switching power in watts of the nets that clock ports drive directly.

    The load is the mean of the net's smallest and largest capacitance, in fF
    as the libraries give it, at the supply of the typical libraries.
    """
    text = (reports / 'clock_nets.txt').read_text()
    supply = float(re.search(r'nom_voltage\s*:\s*([\d.]+)', open_text(typical_liberty()[0])).group(1))
    density = {name: float(value) for name, value in re.findall(r'^activity (\S+) (\S+)$', text, re.M)}
    power = 0.0
    for name, load in re.findall(r'^Net (\S+)\n(?:.*\n)*? Total capacitance: (\S+)', text, re.M):
        low, _, high = load.partition('-')
        capacitance = (float(low) + float(high or low)) / 2.0 * 1e-15
        power += 0.5 * capacitance * supply * supply * density[name]
    if len(density) == 0 or power <= 0.0:
        raise PowerError(f'cannot read the clock port nets in {reports / "clock_nets.txt"}')
    return power


def open_text(path):
    with liberty_models.open_text(str(path)) as handle:
        return handle.read(20000)


def estimate(level, run, saif, odb, sdc, port_views, spef, clock_tree, out):
    settings = {
        'POWER_SPEF': str(ROOT / spef) if spef else '',
        'POWER_CLOCK_TREE': '1' if clock_tree else '0',
        'POWER_LIBERTY': ' '.join(str(path) for path in liberty_files(level, port_views)),
        'POWER_ODB': str(odb),
        'POWER_SDC': str(sdc),
        'POWER_RC': str(PLATFORM / 'setRC.tcl'),
        'POWER_SAIF': str(saif),
        'POWER_SCOPE': LEVELS[level]['scope'],
        'POWER_REPORTS': str(out / run),
    }
    seconds = openroad(HERE / 'power.tcl', out / f'{run}_power.log', settings)
    return read_power(out / run), seconds


def liberty_files(level, port_views):
    files = typical_liberty()
    if level == 'cdf_top':
        files += [LIBERTY_DIR / 'fakeram7_256x32.lib', LIBERTY_DIR / 'fakeregfile_128x64.lib',
                  Path(port_views) / 'cdf_port_typical.lib']
    for path in files:
        if not Path(path).exists():
            raise PowerError(f'missing {path}')
    return files


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def milliwatts(value):
    return value * 1e3


def summarize(instances, unit, domain, kind):
    """Standard-cell power by kind, domain and unit, in watts."""
    totals = defaultdict(float)
    by_kind = defaultdict(float)
    by_domain = defaultdict(float)
    by_unit = defaultdict(float)
    missing = 0
    for name, entry in instances.items():
        if name not in kind:
            # Taps and other cells without signal pins are not in the netlist
            if entry['total'] > 0.0:
                missing += 1
            continue
        if kind[name] == 'macro':
            totals['macro'] += entry['total']
            continue
        for part in ('internal', 'switching', 'leakage', 'total'):
            totals[part] += entry[part]
        by_kind[kind[name]] += entry['total']
        by_domain[domain[name]] += entry['total']
        by_unit[(unit[name], kind[name])] += entry['total']
    return totals, by_kind, by_domain, by_unit, missing


def cell_split(instances, netlist, kind):
    by_cell = defaultdict(lambda: [0, 0.0])
    for name, entry in instances.items():
        if kind.get(name) in (None, 'macro'):
            continue
        master = netlist[name][0]
        by_cell[master][0] += 1
        by_cell[master][1] += entry['total']
    return by_cell


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, '']
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[i]) if i == 0 else str(value).rjust(widths[i]) for i, value in enumerate(row)]
        lines.append('  '.join(cells).rstrip())
        if index == 0:
            lines.append('  '.join('-' * width for width in widths))
    return '\n'.join(lines) + '\n\n'


def write_report(level, results, context, out, limit):
    idle = results['idle']
    load = results['workload']
    ratio = idle['totals']['total'] / load['totals']['total']
    lines = []
    lines.append(f'{level}: idle and full-load power, typical corner\n\n')
    rows = [[key, value] for key, value in context]
    lines.append(table('Inputs', ['item', 'value'], rows))

    rows = []
    for run in RUNS:
        result = results[run]
        counts = result['counts']
        annotated = counts.get('saif', 0)
        total_pins = sum(counts.values())
        clock = result['clocks']
        rows.append([run, f"{result['window'][0]:.1f} to {result['window'][1]:.1f}",
                     f"{result['bench']['verdict']} ({result['bench']['errors']} errors)"
                     if result['bench']['verdict'] == 'FAIL' else result['bench']['verdict'], result['toggles'],
                     f'{annotated}/{total_pins} ({100.0 * annotated / total_pins:.1f}%)',
                     f"{clock['saif']}/{sum(clock.values())}", f"{clock['clock']}/{sum(clock.values())}"])
    lines.append(table('Runs and annotation',
                       ['run', 'window (ns)', 'bench', 'toggles', 'pins annotated', 'clock pins from SAIF',
                        'from SDC clock'], rows))

    rows = []
    for part in ('internal', 'switching', 'leakage', 'total'):
        rows.append([part, f"{milliwatts(idle['totals'][part]):.3f}", f"{milliwatts(load['totals'][part]):.3f}",
                     f"{100.0 * idle['totals'][part] / load['totals'][part]:.1f}" if load['totals'][part] else '-'])
    lines.append(table('Standard-cell power (mW)', ['component', 'idle', 'full load', 'idle %'], rows))

    groups = ('Sequential', 'Combinational', 'Clock', 'Macro')
    rows = [[group, f"{milliwatts(idle['design'][group]['total']):.3f}",
             f"{milliwatts(load['design'][group]['total']):.3f}"] for group in groups]
    lines.append(table('OpenSTA groups of the whole database (mW)', ['group', 'idle', 'full load'], rows))

    for title, key in (('By kind, with clock muxes and buffers as clock (mW)', 'by_kind'),
                       ('By clock domain (mW)', 'by_domain')):
        names = sorted(set(idle[key]) | set(load[key]), key=lambda name: -load[key].get(name, 0.0))
        rows = [[name, f"{milliwatts(idle[key].get(name, 0.0)):.3f}", f"{milliwatts(load[key].get(name, 0.0)):.3f}",
                 f"{100.0 * idle[key].get(name, 0.0) / idle['totals']['total']:.1f}"] for name in names]
        lines.append(table(title, ['group', 'idle', 'full load', 'share of idle %'], rows))

    names = sorted(set(idle['by_unit']) | set(load['by_unit']), key=lambda name: -idle['by_unit'].get(name, 0.0))
    rows = [[f'{name[0]} ({name[1]})', f"{milliwatts(idle['by_unit'].get(name, 0.0)):.3f}",
             f"{milliwatts(load['by_unit'].get(name, 0.0)):.3f}",
             f"{100.0 * idle['by_unit'].get(name, 0.0) / idle['totals']['total']:.1f}"] for name in names]
    lines.append(table('By unit and kind (mW), largest idle first', ['unit (kind)', 'idle', 'full load', 'share of idle %'], rows))

    cells = sorted(idle['by_cell'].items(), key=lambda item: -item[1][1])[:12]
    rows = [[master, count, f'{milliwatts(power):.3f}', f"{100.0 * power / idle['totals']['total']:.1f}"]
            for master, (count, power) in cells]
    lines.append(table('Cells that dominate idle power', ['cell', 'count', 'idle mW', 'share %'], rows))

    verdict = 'met' if ratio <= limit / 100.0 else 'NOT met'
    lines.append(f"Idle {milliwatts(idle['totals']['total']):.3f} mW, full load "
                 f"{milliwatts(load['totals']['total']):.3f} mW, ratio {100.0 * ratio:.1f}% "
                 f'against {limit:.0f}%: {verdict}\n')
    with_nets = ((idle['totals']['total'] + idle['clock_nets']) / (load['totals']['total'] + load['clock_nets']))
    lines.append(f"Clock nets driven straight from clock ports are in no cell's power: idle "
                 f"{milliwatts(idle['clock_nets']):.3f} mW, full load {milliwatts(load['clock_nets']):.3f} mW. "
                 f'With them the ratio is {100.0 * with_nets:.1f}%.\n')
    if idle['totals'].get('macro') or load['totals'].get('macro'):
        lines.append(f"Macros and blocks, not counted: idle {milliwatts(idle['totals']['macro']):.3f} mW, "
                     f"full load {milliwatts(load['totals']['macro']):.3f} mW from their Liberty views\n")
    report = ''.join(lines)
    (out / 'report.txt').write_text(report)
    print(report)
    return ratio


def revision_name(revision):
    if revision is None:
        return 'RTL and bench of the working tree'
    commit = subprocess.run(['git', 'rev-parse', '--short', revision], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    return f'RTL and bench of commit {commit}'


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--odb', help='placed or routed database of the level')
    parser.add_argument('--sdc', help='functional constraints; default: the one written beside the database, '
                                      'else the level\'s own')
    parser.add_argument('--port-views', default='build/flow/cdf_port/views',
                        help='partition views that the top was placed with')
    parser.add_argument('--spef', help='extracted parasitics; placement estimates without it')
    parser.add_argument('--clock-tree', action='store_true', help='the database has its clock tree')
    parser.add_argument('--saif', action='append', default=[], metavar='RUN=FILE',
                        help='use this windowed SAIF for a run instead of simulating')
    parser.add_argument('--revision', help='take the RTL, the bench and its models from this commit '
                                           'instead of the working tree')
    parser.add_argument('--out', default='build/power')
    parser.add_argument('--limit', type=float, default=15.0, help='idle limit in percent of full load')
    parser.add_argument('--min-coverage', type=float, default=95.0, help='annotated pins in percent')
    arguments = parser.parse_args()

    level = arguments.level
    odb = Path(arguments.odb or f'build/flow/{level}/3_place.odb')
    odb = odb if odb.is_absolute() else ROOT / odb
    out = ROOT / arguments.out / level
    out.mkdir(parents=True, exist_ok=True)
    if not odb.exists():
        raise PowerError(f'missing database {odb}')
    sdc = Path(arguments.sdc) if arguments.sdc else odb.with_suffix('.sdc')
    sdc = sdc if sdc.is_absolute() else ROOT / sdc
    if not sdc.exists() and not arguments.sdc:
        sdc = ROOT / LEVELS[level]['sdc']
    if not sdc.exists():
        raise PowerError(f'missing constraints {sdc}')
    port_views = ROOT / arguments.port_views
    given = dict(item.split('=', 1) for item in arguments.saif)
    if set(given) - set(RUNS):
        raise PowerError(f'--saif takes runs {", ".join(RUNS)}')
    times = {}

    # Netlist and models
    models = out.parent / 'models'
    models.mkdir(parents=True, exist_ok=True)
    liberty = typical_liberty()
    cells = {}
    for path in liberty:
        cells.update(liberty_models.read_cells(str(path)))
    cell_models = models / 'cells.v'
    liberty_models.write_models(cell_models, cells, len(liberty))
    ram_text = RAM_MODEL.read_text()
    if ram_text.count(RAM_WRITE_OR) != 1:
        raise PowerError(f'{RAM_MODEL} no longer has the ORed write that this copy corrects')
    ram_model = models / 'fakeram7_256x32.v'
    ram_model.write_text(ram_text.replace(RAM_WRITE_OR, RAM_WRITE))

    netlist_path = out / f'{level}.v'
    times['netlist'] = openroad(HERE / 'netlist.tcl', out / 'netlist.log',
                                {'POWER_ODB': str(odb), 'POWER_NETLIST': str(netlist_path)})
    netlist, aliases = read_netlist(netlist_path, cells)
    design = json.loads(read_source(LEVELS[level]['design'], arguments.revision))
    clock_ports = {}
    for clock in design['clocks']:
        for pattern, name in DOMAINS:
            if pattern.match(clock['port']):
                clock_ports[clock['port']] = name
    unit, domain, kind = classify(netlist, aliases, cells, clock_ports)

    # Activity
    saifs = {}
    benches = {}
    windows = {}
    toggles = {}
    if len(given) == len(RUNS):
        for run in RUNS:
            saifs[run] = Path(given[run]).resolve()
            benches[run] = {'verdict': 'not run', 'errors': 0}
            text = saifs[run].read_text()
            duration = re.search(r'\(DURATION (\d+)\)', text)
            if not duration:
                raise PowerError(f'{saifs[run]} has no DURATION')
            windows[run] = (0.0, int(duration.group(1)) * saif_unit_ns(text))
            scope_nets, toggles[run] = count_toggles(text, LEVELS[level]['scope'])
            if scope_nets == 0:
                raise PowerError(f'{saifs[run]} has no net under {LEVELS[level]["scope"]}')
    elif given:
        raise PowerError('--saif needs a file for every run')
    else:
        _, plusargs, period = bench_settings(arguments.revision)
        binary, times['build'] = build_model(level, netlist_path, [cell_models, ram_model],
                                             arguments.revision, out)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {run: pool.submit(simulate, level, binary, run, plusargs, period, out) for run in RUNS}
            for run, job in jobs.items():
                raw, bench, seconds = job.result()
                times[f'{run} runs'] = seconds
                benches[run] = bench
                saifs[run] = out / f'{run}.saif'
                toggles[run], windows[run] = window_saif(raw, saifs[run], bench['opened'], bench['closed'],
                                                         LEVELS[level]['scope'])
                raw.unlink()

    for run in RUNS:
        if toggles[run] == 0:
            raise PowerError(f'{level} {run}: no toggle under {LEVELS[level]["scope"]} in the window')

    # Power
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {run: pool.submit(estimate, level, run, saifs[run], odb, sdc, port_views, arguments.spef,
                                 arguments.clock_tree, out) for run in RUNS}
        for run, job in jobs.items():
            (counts, clocks, design_power, instances, clock_net_power), seconds = job.result()
            times[f'{run} power'] = seconds
            annotated = counts.get('saif', 0)
            total_pins = sum(counts.values())
            if annotated == 0:
                raise PowerError(f'{level} {run}: the SAIF matches no pin under {LEVELS[level]["scope"]}')
            coverage = 100.0 * annotated / total_pins
            if coverage < arguments.min_coverage:
                raise PowerError(f'{level} {run}: {coverage:.1f}% of pins annotated, below {arguments.min_coverage}%')
            unknown = sum(clocks.values()) - clocks['saif'] - clocks.get('clock', 0)
            if unknown:
                raise PowerError(f'{level} {run}: {unknown} register or gate clock pins have neither SAIF '
                                 'nor SDC clock activity')
            totals, by_kind, by_domain, by_unit, missing = summarize(instances, unit, domain, kind)
            if missing:
                raise PowerError(f'{level} {run}: {missing} instances with power are not in the netlist')
            if totals['total'] <= 0.0:
                raise PowerError(f'{level} {run}: no standard-cell power')
            results[run] = {'counts': counts, 'clocks': clocks, 'design': design_power, 'totals': totals,
                            'by_kind': by_kind, 'by_domain': by_domain, 'by_unit': by_unit,
                            'by_cell': cell_split(instances, netlist, kind), 'bench': benches[run],
                            'window': windows[run], 'toggles': toggles[run], 'clock_nets': clock_net_power}

    context = [('database', str(odb.relative_to(ROOT)) if odb.is_relative_to(ROOT) else str(odb)),
               ('constraints', str(sdc.relative_to(ROOT)) if sdc.is_relative_to(ROOT) else str(sdc)),
               ('parasitics', arguments.spef or 'estimated from placement'),
               ('corner', 'typical (TT libraries, RAM views as shipped)'),
               ('activity', ', '.join(f'{run} {saifs[run].name}' for run in RUNS)),
               ('sources', revision_name(arguments.revision)),
               ('scope', LEVELS[level]['scope'])]
    context += [(f'time {key}', f'{value:.0f} s') for key, value in times.items()]
    ratio = write_report(level, results, context, out, arguments.limit)
    summary = {run: {'total_mw': milliwatts(results[run]['totals']['total']),
                     'bench': results[run]['bench']['verdict']} for run in RUNS}
    summary['ratio_pct'] = 100.0 * ratio
    (out / 'summary.json').write_text(json.dumps(summary, indent=2) + '\n')

    failed = [run for run in RUNS if results[run]['bench']['verdict'] == 'FAIL']
    if failed:
        log(f'{level}: the bench failed in {", ".join(failed)}; the figures rest on failing runs')
        return 2
    if ratio > arguments.limit / 100.0:
        log(f'{level}: idle is {100.0 * ratio:.1f}% of full load, over {arguments.limit:.0f}%')
        return 1
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except PowerError as error:
        print(f'power: FAILED: {error}', file=sys.stderr)
        sys.exit(2)
    except Exception:
        # A crash is a failed estimate, never a pass or a target miss
        traceback.print_exc()
        print('power: FAILED: the script stopped on an error', file=sys.stderr)
        sys.exit(2)
