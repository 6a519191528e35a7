# ==============================================================================
# common.py  Tools, libraries and verdicts of the sign-off scripts
# ==============================================================================
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
PLATFORM = FLOW_HOME / 'platforms' / 'asap7'
LIBERTY_DIR = PLATFORM / 'lib' / 'NLDM'

CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
THRESHOLDS = ('RVT', 'LVT', 'SLVT')
RAM_LIBERTY = ('fakeram7_256x32.lib', 'fakeregfile_128x64.lib')


class CheckError(Exception):
    """A check that cannot run, which fails like a miss."""


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
def verdict(name, passed, text, report=None):
    """Prints the one pass/fail line of a check, also to REPORT, and exits."""
    line = f'{"PASS" if passed else "FAIL"} {name}: {text}'
    if report is not None:
        with open(report, 'a') as handle:
            handle.write(line + '\n')
    print(line, flush=True)
    sys.exit(0 if passed else 1)


def run_check(name, body, report):
    """Runs BODY, which returns (passed, text); a CheckError or a crash fails."""
    report = Path(report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text('')
    try:
        passed, text = body()
    except CheckError as error:
        verdict(name, False, f'cannot run: {error}', report)
    except Exception as error:  # a crash is a failure too
        verdict(name, False, f'cannot run: {type(error).__name__}: {error}', report)
    verdict(name, passed, text, report)


def write_lines(path, lines):
    with open(path, 'a') as handle:
        for line in lines:
            handle.write(line + '\n')


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
def run_tool(command, log_path, env=None, timeout=4 * 3600):
    start = time.monotonic()
    with open(log_path, 'w') as handle:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'{Path(str(command[0])).name} timed out after {timeout} s, see {log_path}')
    if result.returncode != 0:
        raise CheckError(f'{Path(str(command[0])).name} exited with {result.returncode}, see {log_path}')
    return time.monotonic() - start


def openroad(script, log_path, settings, threads=1):
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), **settings)
    return run_tool(['openroad', '-no_init', '-no_splash', '-threads', str(threads), '-exit', script],
                    log_path, env=env)


def sta(script, log_path, settings):
    env = dict(os.environ, **settings)
    return run_tool(['sta', '-no_init', '-no_splash', '-exit', script], log_path, env=env)


def require_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f'{what} {path} is missing or empty')
    return path


# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
def cell_liberty(corner):
    """The standard-cell Liberty files of every threshold at one corner."""
    tag = CORNERS[corner]
    files = []
    for group in ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE'):
        for threshold in THRESHOLDS:
            found = sorted(LIBERTY_DIR.glob(f'asap7sc7p5t_{group}_{threshold}_{tag}_nldm_2[12]*.lib*'))
            if not found:
                raise CheckError(f'no {group} {threshold} library for the {corner} corner')
            files.append(found[0])
    return files


# OpenSTA passes no rising edge through an ICG that SE holds open, because
# the condition of its falling-only arc disables the default arc. As in the
# flow, each sequential library is read from a copy without that condition.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def timing_liberty(corner, out):
    """Cell and RAM Liberty files of a corner, sequential ones patched."""
    folder = Path(out) / 'liberty'
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in cell_liberty(corner):
        if '_SEQ_' in path.name and path.suffix == '.lib':
            text, count = ICG_CONDITION.subn(r'\1', path.read_text())
            if count:
                path = folder / path.name
                if not path.exists():
                    path.write_text(text)
        files.append(path)
    for name in RAM_LIBERTY:
        files.append(require_file(LIBERTY_DIR / name, 'RAM Liberty'))
    return files


# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
def prepare_level(level, odb, out, spef, port_views=None):
    """Writes the level's netlist from its database and, when SPEF is a path,
    its placement parasitics there. Returns the netlist."""
    odb = require_file(odb, f'{level} database')
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f'{level}.v'
    libraries = cell_liberty('slow')
    if level == 'cdf_top':
        libraries += [LIBERTY_DIR / name for name in RAM_LIBERTY]
        libraries.append(require_file(Path(port_views) / 'cdf_port_slow.lib', 'partition timing view'))
    openroad(HERE / 'prepare.tcl', out / f'prepare_{level}.log', {
        'CHECK_LIBERTY': ' '.join(str(path) for path in libraries),
        'CHECK_DB': str(odb),
        'CHECK_NETLIST': str(netlist),
        'CHECK_SPEF': str(spef or ''),
    })
    require_file(netlist, f'{level} netlist')
    if spef:
        require_file(spef, f'{level} placement parasitics')
    return netlist


def spef_by_corner(values, directory, level):
    """Extracted SPEF per corner, from CORNER=FILE items or a folder holding
    one file a corner (named by role or by the kit's SS, TT and FF)."""
    found = {}
    for item in values or []:
        corner, _, path = item.partition('=')
        if corner not in CORNERS or not path:
            raise CheckError(f'{level} SPEF item "{item}" is not CORNER=FILE')
        found[corner] = require_file(path, f'{level} {corner} SPEF')
    if directory:
        folder = Path(directory)
        if not folder.is_dir():
            raise CheckError(f'{level} SPEF folder {folder} is missing')
        for corner, tag in CORNERS.items():
            matches = [path for path in folder.glob('*.spef')
                       if path.stem == corner or re.search(rf'(^|[_.]){tag}($|[_.])', path.stem)]
            if len(matches) != 1:
                raise CheckError(f'{level} SPEF folder {folder} has {len(matches)} files for the {corner} corner')
            found[corner] = matches[0]
    return found


# ------------------------------------------------------------------------------
# Verilog netlists
# ------------------------------------------------------------------------------
MODULE = re.compile(r'^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule', re.S | re.M)
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}


def net_name(text):
    return text.strip()


ITEM = re.compile(r'\\\S+\s|[^,\s{}]+')


def connections(pin, text):
    """(pin, net) pairs of one connection, a concatenation split into bits
    from the most significant down to bit 0."""
    text = text.strip()
    if not text.startswith('{'):
        return [(pin, net_name(text))]
    bits = []
    for item in ITEM.findall(text):
        item = item.strip()
        match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', item)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            bits += [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        else:
            bits.append(item)
    return [(f'{pin}[{len(bits) - 1 - index}]', net) for index, net in enumerate(bits)]


def read_modules(path):
    """{module: {'ports': [(direction, name, msb, lsb)], 'instances': {name: (master, {pin: net})},
    'assigns': [(left, right)]}}"""
    text = require_file(path, 'netlist').read_text()
    modules = {}
    for match in MODULE.finditer(text):
        name, _, body = match.groups()
        ports = [(direction, port, int(msb) if msb else None, int(lsb) if lsb else None)
                 for direction, msb, lsb, port in DECLARATION.findall(body)]
        instances = {}
        for master, instance, pins in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pairs = [pair for pin, net in CONNECTION.findall(pins) for pair in connections(pin, net)]
            instances[instance.strip()] = (master, dict(pairs))
        assigns = re.findall(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;', body, re.M)
        modules[name] = {'ports': ports, 'instances': instances,
                         'assigns': [(net_name(left), net_name(right)) for left, right in assigns]}
    if not modules:
        raise CheckError(f'no module read from {path}')
    return modules
