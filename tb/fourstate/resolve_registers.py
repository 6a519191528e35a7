#!/usr/bin/env python3
# ==============================================================================
# resolve_registers.py  Unknown registers re-judged over their input cones
# ==============================================================================
"""A register left unknown is judged again from its D cone at its last clock
edge before the check. Every assignment of the unknown sources that reach D
is evaluated in two-valued logic through the same cell models, and the
register is known only if all of them give one value."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import judge_registers  # noqa: E402

# Bounds beyond which a register stays unknown
MAX_UNKNOWN = 16
MAX_CONE_CELLS = 5000
MAX_REGISTERS = 256

PRIMITIVES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
class Cell:
    """Ports of a model and, for a combinational one, its primitive gates."""

    def __init__(self, name, inputs, outputs, gates):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.gates = gates


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def port_names(body, direction):
    """Port names of one direction, in either header style."""
    names = []
    for match in re.finditer(rf"\b{direction}\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)", body, flags=re.S):
        declaration = re.sub(r"\b(?:reg|wire|logic)\b|\[[^\]]*\]", " ", match.group(1))
        names += [name.strip() for name in declaration.split(",") if re.fullmatch(r"\w+", name.strip())]
    return names


def read_models(paths):
    """Cells by name. Only a module of primitive gates alone is combinational."""
    cells = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise InputError(f"{path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            inputs = port_names(body, "input")
            outputs = port_names(body, "output")
            gates = []
            combinational = True
            statements = [s.strip() for s in body.split(";")]
            for statement in statements[1:]:
                word = re.match(r"(\w+)", statement)
                if not word or word.group(1) in ("input", "output", "wire"):
                    continue
                gate = re.fullmatch(r"(\w+)\s*(?:\w+\s*)?\(([^()]*)\)", statement)
                if word.group(1) in PRIMITIVES and gate:
                    pins = [pin.strip() for pin in gate.group(2).split(",")]
                    gates.append((gate.group(1), pins[0], pins[1:]))
                else:
                    combinational = False
            cells[name] = Cell(name, inputs, outputs, gates if combinational and gates else None)
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# A net is kept as it is written: an escaped name with its backslash, a plain
# name or a bit of a vector.
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, module):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error}")
        match = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, flags=re.S | re.M)
        if not match:
            raise InputError(f"{path}: module {module} not found")
        body = match.group(1)
        self.path = path
        self.module = module
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.M):
            for name in (n.strip() for n in names.split(",")):
                if high:
                    self.widths[name] = (int(high), int(low))
                if kind != "wire":
                    (self.inputs if kind == "input" else self.outputs).update(self.bits(name))
        self.instances = {}
        for match in re.finditer(rf"^  (\w+)\s+({NET})\s*\((.*?)\);", body, flags=re.S | re.M):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                expression = expression.strip()
                parts = re.split(r"\s*,\s*", expression[1:-1].strip()) if expression.startswith("{") else [expression]
                pins[pin] = [bit for part in parts if part for bit in self.bits(part, f"{name}.{pin}")]
            self.instances[instance_name(name)] = Instance(cell, instance_name(name), pins)
        if not self.instances:
            raise InputError(f"{path}: no cells in {module}")
        if re.search(r"^\s*assign\b", body, flags=re.M):
            raise InputError(f"{path}: assign statements are not read")

    def bits(self, expression, where=None):
        """Single-bit nets of a reference, most significant first."""
        expression = expression.strip()
        if expression.startswith("\\"):
            return [expression]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            raise InputError(f"{self.path}: {where} connects {expression}, not a net")
        name, high, low = match.groups()
        if high is None:
            if name not in self.widths:
                return [name]
            high, low = self.widths[name]
        elif low is None:
            return [expression]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def drivers(self, cells):
        """Driving instance and pin of every net."""
        driver = {}
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise InputError(f"{self.path}: no model of {instance.cell}")
            for pin in cell.outputs:
                for net in instance.pins.get(pin, []):
                    if net in driver:
                        raise InputError(f"{self.path}: {net} has two drivers")
                    driver[net] = (instance, pin)
        return driver


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


def verilog_net(net):
    return net + " " if net.startswith("\\") else net


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
class ConeError(Exception):
    pass


def cone(cells, driver, net):
    """Combinational instances in evaluation order and the source nets of net."""
    order = []
    placed = set()
    sources = set()
    state = {}

    # Depth-first walk on an explicit stack, since a cone can be deeper than
    # the interpreter's recursion limit
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            state[current] = "done"
            instance = driver[current][0]
            if instance.name not in placed:
                placed.add(instance.name)
                order.append(instance)
            continue
        if state.get(current) == "done":
            continue
        if state.get(current) == "open":
            raise ConeError(f"combinational loop through {current}")
        source = driver.get(current)
        if source is None or cells[source[0].cell].gates is None:
            state[current] = "done"
            sources.add(current)
            continue
        state[current] = "open"
        stack.append((current, True))
        for pin in cells[source[0].cell].inputs:
            stack += [(input_net, False) for input_net in source[0].pins.get(pin, [])]
        if len(order) > MAX_CONE_CELLS:
            raise ConeError(f"more than {MAX_CONE_CELLS} cells")
    return order, sorted(sources)


# ------------------------------------------------------------------------------
# Design and registers to probe
# ------------------------------------------------------------------------------
BENCH_TOP = "cdf_fourstate_tb.dut"


class Design:
    def __init__(self, top_path, port_path, model_paths):
        self.cells = read_models(list(model_paths) + [port_path])
        self.netlists = {"cdf_top": Netlist(top_path, "cdf_top"), "cdf_port": Netlist(port_path, "cdf_port")}
        self.drivers = {level: netlist.drivers(self.cells) for level, netlist in self.netlists.items()}
        self.port_instances = {name for name, instance in self.netlists["cdf_top"].instances.items()
                               if instance.cell == "cdf_port"}
        if not self.port_instances:
            raise InputError(f"{top_path}: no cdf_port instance")

    def locate(self, path):
        """Level, bench scope and instance name of a register path of the log."""
        match = re.fullmatch(rf"{re.escape(BENCH_TOP)}\.(.+)\.(QN?)", path)
        if not match:
            raise InputError(f"register path {path} not understood")
        name, pin = match.groups()
        scope = BENCH_TOP
        level = "cdf_top"
        head = name.split(".", 1)
        if len(head) == 2 and head[0] in self.port_instances:
            scope, level, name = f"{BENCH_TOP}.{head[0]}", "cdf_port", head[1]
        instance = self.netlists[level].instances.get(name)
        if instance is None:
            raise InputError(f"{path}: no {name} in the {level} netlist")
        return level, scope, instance, pin


def source_driver(design, level, net):
    driver = design.drivers[level].get(net)
    if driver:
        return f"{driver[0].name}.{driver[1]}"
    return "input" if net in design.netlists[level].inputs else "undriven"


def edge_of(cell):
    """Active clock edge of a flip-flop with only D and CLK inputs."""
    match = re.match(r"DFF([HL])Q", cell.name)
    if not match or sorted(cell.inputs) != ["CLK", "D"] or len(cell.outputs) != 1:
        return None
    return "rise" if match.group(1) == "H" else "fall"


def unlisted_paths(list_path, log_path):
    entries = judge_registers.read_list(list_path)
    rounds = judge_registers.read_log(log_path)
    paths = []
    for _, round_paths in rounds:
        for path in round_paths:
            level, name = judge_registers.split_level(path)
            if not any(e.level == level and e.regex.match(name) for e in entries) and path not in paths:
                paths.append(path)
    return paths


def probe(args):
    design = Design(args.top, args.port, args.models)
    paths = unlisted_paths(args.list, args.log)
    signals = {}
    registers = []
    refused = [(path, f"more than {MAX_REGISTERS} registers to probe") for path in paths[MAX_REGISTERS:]]
    for path in paths[:MAX_REGISTERS]:
        level, scope, instance, pin = design.locate(path)
        cell = design.cells[instance.cell]
        edge = edge_of(cell)
        if edge is None:
            refused.append((path, f"{instance.cell} is not a D flip-flop without set or reset"))
            continue
        d_net = instance.pins["D"][0]
        try:
            order, sources = cone(design.cells, design.drivers[level], d_net)
        except ConeError as error:
            refused.append((path, f"cone of D not traced: {error}"))
            continue

        def signal(net):
            reference = f"{scope}.{verilog_net(net)}"
            return signals.setdefault(reference, f"probe_{len(signals)}")

        registers.append({
            "path": path,
            "instance": instance.name,
            "edge": edge,
            "clock": signal(instance.pins["CLK"][0]),
            "output": signal(instance.pins[pin][0]),
            "d": d_net,
            "d_signal": signal(d_net),
            "sources": {net: signal(net) for net in sources},
            "source_drivers": {net: source_driver(design, level, net) for net in sources},
            "cells": [[i.cell, i.name, i.pins] for i in order],
        })

    with open(os.path.join(args.out, "probe.v"), "w") as out:
        out.write("// Generated by tb/fourstate/resolve_registers.py: cone sources of unknown registers\n")
        out.write("`timescale 1ns/1ps\n\nmodule fourstate_probe;\n")
        for reference, name in signals.items():
            out.write(f"  wire {name} = {reference};\n")
        out.write('\n  reg [1023:0] vcd_file;\n\n  initial begin\n'
                  '    if (!$value$plusargs("probe_vcd=%s", vcd_file))\n'
                  '      $fatal(1, "no +probe_vcd file");\n'
                  '    $dumpfile(vcd_file);\n')
        for name in signals.values():
            out.write(f"    $dumpvars(0, {name});\n")
        out.write("  end\n\nendmodule\n")
    with open(os.path.join(args.out, "cones.json"), "w") as out:
        json.dump({"registers": registers, "refused": refused}, out, indent=1)
    for path, reason in refused:
        print(f"NOT PROBED {path}: {reason}")
    print(f"{len(registers)} registers probed, {len(signals)} nets recorded, {len(refused)} refused")
    return 0


# ------------------------------------------------------------------------------
# VCD
# ------------------------------------------------------------------------------
def read_vcd(path, names):
    """Changes of each probe signal as (time in ps, value), one per time."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    codes = {}
    traces = defaultdict(list)
    scale = None
    time = None
    header = True
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if header:
            if line.startswith("$timescale"):
                scale = line.split()[1] if len(line.split()) > 2 else lines[number].strip()
            match = re.match(r"\$var\s+\w+\s+1\s+(\S+)\s+(probe_\d+)\s+\$end", line)
            if match:
                codes[match.group(1)] = match.group(2)
            if line.startswith("$enddefinitions"):
                header = False
            continue
        if line.startswith("#"):
            time = int(line[1:])
        elif line[0] in "01xzXZ" and time is not None:
            name = codes.get(line[1:])
            if name is None:
                raise InputError(f"{path}:{number}: unknown signal code {line[1:]}")
            trace = traces[name]
            if trace and trace[-1][0] == time:
                trace[-1] = (time, line[0].lower(), True)
            else:
                trace.append((time, line[0].lower(), False))
        elif line.startswith("$"):
            continue
        else:
            raise InputError(f"{path}:{number}: line not read: {line[:40]}")
    if scale != "1ps":
        raise InputError(f"{path}: timescale {scale}, 1ps expected")
    missing = sorted(set(names) - set(traces))
    if missing:
        raise InputError(f"{path}: no values of {', '.join(missing[:5])}")
    return traces


def value_before(trace, time):
    value = None
    for change_time, change, _ in trace:
        if change_time >= time:
            break
        value = change
    if value is None:
        raise InputError(f"no value before {time} ps")
    return value


# ------------------------------------------------------------------------------
# Evaluation
# ------------------------------------------------------------------------------
def gate_four(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
        return value if value == "x" else ("1" if (value == "1") == (kind == "buf") else "0")
    if kind in ("and", "nand"):
        value = "0" if "0" in values else "1" if all(v == "1" for v in values) else "x"
    elif kind in ("or", "nor"):
        value = "1" if "1" in values else "0" if all(v == "0" for v in values) else "x"
    else:
        value = "x" if "x" in values else str(values.count("1") % 2)
    if kind in ("nand", "nor", "xnor") and value != "x":
        value = "1" if value == "0" else "0"
    return value


def gate_two(kind, values, full):
    if kind in ("buf", "not"):
        result = values[0]
    elif kind in ("and", "nand"):
        result = full
        for value in values:
            result &= value
    elif kind in ("or", "nor"):
        result = 0
        for value in values:
            result |= value
    else:
        result = 0
        for value in values:
            result ^= value
    return result ^ full if kind in ("not", "nand", "nor", "xnor") else result


def run_cell(cell, inputs, gate, low, high):
    """Outputs of one cell from its input values, with one gate function."""
    local = dict(inputs)
    for kind, output, operands in cell.gates:
        local[output] = gate(kind, [high if name == "1'b1" else low if name == "1'b0" else local[name]
                                    for name in operands])
    return {pin: local[pin] for pin in cell.outputs}


def evaluate_cone(cells, register, source_values, gate, low, high):
    values = dict(source_values)
    for cell_name, _, pins in register["cells"]:
        cell = cells[cell_name]
        outputs = run_cell(cell, {pin: values[pins[pin][0]] for pin in cell.inputs}, gate, low, high)
        for pin, value in outputs.items():
            for net in pins.get(pin, []):
                values[net] = value
    return values


def four_state(cells, register, source_values):
    return evaluate_cone(cells, register, source_values, gate_four, "0", "1")


def two_valued(cells, register, source_values, patterns):
    """Patterns of every net over all assignments of the enumerated sources.
    An unknown source that is not enumerated is held at 0, because it
    cannot change D."""
    full = (1 << (1 << len(patterns))) - 1
    values = {net: patterns.get(net, full if value == "1" else 0) for net, value in source_values.items()}
    return evaluate_cone(cells, register, values, lambda kind, operands: gate_two(kind, operands, full), 0, full), full


def assignment_pattern(index, count):
    """Bit a set for every assignment a in which source index is 1."""
    pattern = 0
    for assignment in range(1 << count):
        if assignment >> index & 1:
            pattern |= 1 << assignment
    return pattern


def sensitive_pins(cell, pins, four):
    """Unknown input pins that can change an output for some value of the
    cell's other unknown inputs, its known inputs held."""
    unknown = [pin for pin in cell.inputs if four[pins[pin][0]] == "x"]
    full = (1 << (1 << len(unknown))) - 1
    inputs = {pin: full if four[pins[pin][0]] == "1" else 0 for pin in cell.inputs}
    for index, pin in enumerate(unknown):
        inputs[pin] = assignment_pattern(index, len(unknown))
    tables = run_cell(cell, inputs, lambda kind, operands: gate_two(kind, operands, full), 0, full)
    sensitive = []
    for index, pin in enumerate(unknown):
        low = full ^ assignment_pattern(index, len(unknown))
        if any((table & low) != ((table >> (1 << index)) & low) for table in tables.values()):
            sensitive.append(pin)
    return sensitive


def reaching_unknown(cells, register, four):
    """Unknown sources joined to D by a path on which every cell can pass
    the unknown. Any other unknown source leaves D unchanged, because a
    cell that cannot pass an input for any value of its other unknown
    inputs does not depend on it at all."""
    inputs_of = defaultdict(list)
    for cell_name, _, pins in register["cells"]:
        cell = cells[cell_name]
        passing = [pins[pin][0] for pin in sensitive_pins(cell, pins, four)]
        for pin in cell.outputs:
            for net in pins.get(pin, []):
                inputs_of[net] = passing
    seen = set()
    stack = [register["d"]]
    while stack:
        net = stack.pop()
        if net in seen or four[net] != "x":
            continue
        seen.add(net)
        stack += inputs_of.get(net, [])
    return sorted(net for net in register["sources"] if net in seen), seen


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
def check_times(path):
    times = []
    for line in open(path).read().splitlines():
        match = re.match(r"([\d.]+) ns (.+): \d+ registers checked, \d+ unknown$", line)
        if match:
            times.append((round(float(match.group(1)) * 1000), match.group(2)))
    return times


def last_edge(trace, edge, before):
    """Time of the last clean active edge before a time, and the reason if none."""
    high, low = ("1", "0") if edge == "rise" else ("0", "1")
    previous = None
    found = None
    reason = "no active clock edge"
    for time, value, repeated in trace:
        if time >= before:
            if time == before:
                return None, "the clock moves at the check"
            break
        if value not in "01":
            found, reason = None, f"the clock is unknown at {time} ps"
        elif repeated:
            found, reason = None, f"the clock changes twice at {time} ps"
        elif previous == low and value == high:
            found = time
        previous = value
    return found, None if found is not None else reason


def judge(args):
    with open(args.cones) as source:
        data = json.load(source)
    cells = read_models(args.models)
    rounds = judge_registers.read_log(args.log)
    times = check_times(args.log)
    if len(times) != len(rounds):
        raise InputError(f"{args.log}: {len(times)} check times for {len(rounds)} rounds")
    registers = {register["path"]: register for register in data["registers"]}
    names = {name for register in registers.values()
             for name in [register["clock"], register["output"], register["d_signal"], *register["sources"].values()]}
    traces = read_vcd(args.vcd, names) if registers else {}

    resolved = []
    explained = set()
    undecided = 0
    for (check_time, round_name), (_, paths) in zip(times, rounds):
        for path in paths:
            register = registers.get(path)
            if register is None:
                continue
            label = f"{round_name}: {path[len(BENCH_TOP) + 1:]}"
            edge_time, reason = last_edge(traces[register["clock"]], register["edge"], check_time)
            if edge_time is None:
                print(f"UNDECIDED   {label}: {reason}")
                undecided += 1
                continue

            # The sources as they stood before the edge, and D from them,
            # which must agree with the simulation's own D and output
            source_values = {}
            for net, name in register["sources"].items():
                value = value_before(traces[name], edge_time)
                source_values[net] = "x" if value in "xz" else value
            four = four_state(cells, register, source_values)
            simulated = value_before(traces[register["d_signal"]], edge_time)
            simulated = "x" if simulated in "xz" else simulated
            if simulated != four[register["d"]]:
                raise InputError(f"{label}: D is {simulated} in the simulation but {four[register['d']]} "
                                 f"from the cone at {edge_time} ps")
            output = traces[register["output"]]
            captured = value_before(output, edge_time + 1)
            if captured != "x" or four[register["d"]] != "x" \
                    or any(edge_time < time <= check_time for time, _, _ in output):
                raise InputError(f"{label}: output {captured} after the edge at {edge_time} ps "
                                 f"does not follow D {four[register['d']]} up to the check")

            unknown, passing = reaching_unknown(cells, register, four)
            if len(unknown) > args.max_unknown:
                print(f"UNDECIDED   {label}: {len(unknown)} unknown sources reach D, "
                      f"more than {args.max_unknown}")
                undecided += 1
                continue
            patterns = {net: assignment_pattern(index, len(unknown)) for index, net in enumerate(unknown)}
            two, full = two_valued(cells, register, source_values, patterns)
            result = two[register["d"]]
            count = f"{len(unknown)} unknown sources, {1 << len(unknown)} assignments"
            if result not in (0, full):
                ones = (result & -result).bit_length() - 1
                zeros = ((full ^ result) & -(full ^ result)).bit_length() - 1
                print(f"UNRESOLVED  {label}: D follows its unknown sources ({count}; "
                      f"assignment {zeros:#x} gives 0, {ones:#x} gives 1, bit i for source i)")
                for net in unknown:
                    print(f"    unknown source {net} from {register['source_drivers'][net]}")
                continue
            value = "1" if result == full else "0"
            print(f"RESOLVED    {label}: D = {value} ({count}, edge at {edge_time} ps)")
            resolved.append(f"{round_name.replace(' ', '_')} {path} {value}")
            if path not in explained:
                explained.add(path)
                explain(cells, register, unknown, passing, four, two, full)

    with open(args.resolved, "w") as out:
        out.write("".join(line + "\n" for line in resolved))
    for path, reason in data["refused"]:
        print(f"UNDECIDED   {path}: {reason}")
    print(f"Registers resolved: {len(resolved)}; undecided: {undecided + len(data['refused'])}")
    return 0


def explain(cells, register, unknown, passing, four, two, full):
    """Unknown sources, and the cells at which their unknowns reconverge."""
    print(f"    cone of {register['instance']}: {len(register['cells'])} cells, "
          f"{len(register['sources'])} sources, D {register['d']}")
    for net in unknown:
        print(f"    unknown source {net} from {register['source_drivers'][net]}")

    # On the paths that pass the enumerated unknowns to D, a net that is
    # unknown in the four-state run but fixed over every assignment, driven
    # by a cell whose passing inputs all vary, is where pessimism arises.
    def fixed(net):
        return net in passing and two[net] in (0, full)

    def state(net):
        if four[net] != "x":
            return four[net]
        if net not in passing:
            return "x, blocked"
        return f"x, always {1 if two[net] == full else 0}" if fixed(net) else "x, varies"

    for cell_name, instance, pins in register["cells"]:
        cell = cells[cell_name]
        outputs = [net for pin in cell.outputs for net in pins.get(pin, [])]
        inputs = {pin: pins[pin][0] for pin in cell.inputs}
        if not any(fixed(net) for net in outputs) or any(fixed(net) for net in inputs.values()):
            continue
        pin_text = ", ".join(f"{pin} {net} = {state(net)}" for pin, net in inputs.items())
        print(f"    reconverges in {cell_name} {instance}: {pin_text}; output {outputs[0]} = {state(outputs[0])}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    probe_step = steps.add_parser("probe")
    probe_step.add_argument("--list", required=True)
    probe_step.add_argument("--log", required=True)
    probe_step.add_argument("--top", required=True)
    probe_step.add_argument("--port", required=True)
    probe_step.add_argument("--models", nargs="+", required=True)
    probe_step.add_argument("--out", required=True)
    judge_step = steps.add_parser("judge")
    judge_step.add_argument("--cones", required=True)
    judge_step.add_argument("--models", nargs="+", required=True)
    judge_step.add_argument("--log", required=True)
    judge_step.add_argument("--vcd", required=True)
    judge_step.add_argument("--resolved", required=True)
    judge_step.add_argument("--max-unknown", type=int, default=MAX_UNKNOWN)
    args = parser.parse_args()
    try:
        return probe(args) if args.step == "probe" else judge(args)
    except (InputError, judge_registers.InputError) as error:
        print(f"RESOLVE ERROR {error}")
        return 2


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"RESOLVE ERROR {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
