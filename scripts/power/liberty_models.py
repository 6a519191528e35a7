#!/usr/bin/env python3
# ==============================================================================
# liberty_models.py  Zero-delay Verilog cell models from Liberty
# ==============================================================================
"""Writes one Verilog module for every cell of the given Liberty files.

Usage: liberty_models.py OUTPUT.v LIBERTY [LIBERTY ...]
"""

import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*(ff|latch|statetable)\s*\(([^)]*)\)\s*\{?')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------
def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(path):
    """Returns {cell: description} with the attributes that define function."""
    cells = {}
    depth = 0
    cell = None
    pin = None
    group = None
    with open_text(path) as handle:
        for line in handle:
            opened = line.count('{')
            closed = line.count('}')
            if depth == 1:
                match = CELL.match(line)
                if match:
                    cell = {'name': match.group(1), 'pins': {}, 'ff': None, 'latch': None,
                            'statetable': False, 'icg': None}
                    cells[cell['name']] = cell
            elif cell is not None and depth == 2:
                match = PIN.match(line)
                group_match = GROUP.match(line)
                attribute = ATTRIBUTE.match(line)
                if match:
                    pin = {'direction': None, 'function': None, 'role': None}
                    cell['pins'][match.group(1)] = pin
                elif group_match:
                    kind = group_match.group(1)
                    if kind == 'statetable':
                        cell['statetable'] = True
                    else:
                        names = [name.strip().strip('"') for name in group_match.group(2).split(',')]
                        group = {'names': names}
                        cell[kind] = group
                elif attribute and attribute.group(1) == 'clock_gating_integrated_cell':
                    cell['icg'] = attribute.group(2).strip()
            elif cell is not None and depth == 3:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if pin is not None:
                        if key == 'direction':
                            pin['direction'] = value
                        elif key in ('function', 'state_function'):
                            pin['function'] = value
                        elif key.startswith('clock_gate_') and key.endswith('_pin') and value == 'true':
                            pin['role'] = key[len('clock_gate_'):-len('_pin')]
                    elif group is not None:
                        group[key] = value
            depth += opened - closed
            if depth <= 2:
                pin = None
                group = None
            if depth <= 1:
                cell = None
    return cells


# ------------------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_][\w$]*|[01]|[!'*&+|^()])")


def expression(text):
    """Liberty Boolean function to a Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
    out = []
    previous = None
    for token in tokens:
        operand_start = token == '(' or token == '!' or re.match(r'[\w$]', token)
        if operand_start and previous is not None and (previous == ')' or previous == "'" or re.match(r'[\w$]', previous)):
            out.append('&')
        if token == "'":
            out[-1] = f'(~{out[-1]})'
        else:
            out.append({'!': '~', '*': '&', '+': '|', '1': "1'b1", '0': "1'b0"}.get(token, token))
        previous = token
    return ' '.join(out)


def edge(text):
    """Event control of a clock, clear or preset expression of one signal."""
    text = text.strip()
    match = re.fullmatch(r'!\s*\(?\s*([\w$]+)\s*\)?', text)
    if match:
        return f'negedge {match.group(1)}', f'~{match.group(1)}'
    match = re.fullmatch(r'\(?\s*([\w$]+)\s*\)?', text)
    if match:
        return f'posedge {match.group(1)}', match.group(1)
    raise ValueError(f'cannot take an edge of "{text}"')


# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------
def module(cell):
    pins = cell['pins']
    inputs = [name for name, pin in pins.items() if pin['direction'] == 'input']
    outputs = [name for name, pin in pins.items() if pin['direction'] == 'output']
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f'  input {name};' for name in inputs]
    lines += [f'  output {name};' for name in outputs]

    if cell['icg']:
        # The enable is latched while the clock is low, and the test pin joins
        # it before the latch (precontrol) or after it (postcontrol).
        role = {pin['role']: name for name, pin in pins.items() if pin['role']}
        clock, enable, gated = role['clock'], role['enable'], role['out']
        test = role.get('test')
        latched = f'{enable} | {test}' if test and 'precontrol' in cell['icg'] else enable
        open_term = f'state | {test}' if test and 'postcontrol' in cell['icg'] else 'state'
        lines += ['  reg state;',
                  f'  always_latch if (!{clock}) state = {latched};',
                  f'  assign {gated} = {clock} & ({open_term});']
    elif cell['statetable']:
        raise ValueError(f"{cell['name']}: statetable without a clock gate role")

    if cell['ff']:
        group = cell['ff']
        state, inverse = group['names']
        events = [edge(group['clocked_on'])[0]]
        body = []
        clear = group.get('clear')
        preset = group.get('preset')
        both = {'L': "1'b0", 'H': "1'b1"}
        if clear and preset:
            clear_event, clear_level = edge(clear)
            preset_event, preset_level = edge(preset)
            events += [clear_event, preset_event]
            body.append(f"    if (({clear_level}) && ({preset_level})) begin {state} <= {both[group.get('clear_preset_var1', 'L')]}; "
                        f"{inverse} <= {both[group.get('clear_preset_var2', 'L')]}; end")
            body.append(f"    else if ({clear_level}) begin {state} <= 1'b0; {inverse} <= 1'b1; end")
            body.append(f"    else if ({preset_level}) begin {state} <= 1'b1; {inverse} <= 1'b0; end")
        elif clear or preset:
            event, level = edge(clear or preset)
            events.append(event)
            value = "1'b0" if clear else "1'b1"
            body.append(f'    if ({level}) begin {state} <= {value}; {inverse} <= ~{value}; end')
        next_state = expression(group['next_state'])
        prefix = '    else ' if body else '    '
        body.append(f'{prefix}begin {state} <= {next_state}; {inverse} <= ~({next_state}); end')
        lines += [f'  reg {state}, {inverse};', f"  always @({' or '.join(events)})"] + body

    if cell['latch']:
        group = cell['latch']
        state, inverse = group['names']
        lines += [f'  reg {state};',
                  f'  wire {inverse} = ~{state};',
                  f"  always_latch if ({expression(group['enable'])}) {state} = {expression(group['data_in'])};"]

    for name in outputs:
        function = pins[name]['function']
        if cell['icg'] and pins[name]['role'] == 'out':
            continue
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f'  assign {name} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def write_models(path, cells, libraries):
    with open(path, 'w') as out:
        out.write(f'// Generated by scripts/power/liberty_models.py from {libraries} Liberty files; do not edit\n')
        out.write('`timescale 1ns/1ps\n')
        for name in sorted(cells):
            out.write(module(cells[name]) + '\n\n')


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    cells = {}
    for path in sys.argv[2:]:
        cells.update(read_cells(path))
    if not cells:
        sys.exit('liberty_models: no cell read')
    write_models(sys.argv[1], cells, len(sys.argv) - 2)
    print(f'liberty_models: {len(cells)} cells')


if __name__ == '__main__':
    main()
