#!/usr/bin/env python3
# ==============================================================================
# judge_registers.py  Unknown registers against the reset-less list
# ==============================================================================
"""Status 0 when every register left unknown is listed or resolved over its
input cone, 1 when one is neither or the list is wrong, 2 when the inputs
cannot be read."""

import argparse
import glob
import re
import sys
from collections import defaultdict

LEVELS = ("cdf_top", "cdf_port")
ROUND_NAMES = ("power-up", "core reset", "register reset", "receive resets", "transmit resets")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# RTL reading
# ------------------------------------------------------------------------------
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
NESTED = r"(?:[^()]|\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))*"

# A functional clear counts as a reset too, which can only refuse an entry
RESET_PARTS = {"rst", "reset", "clear", "negedge"}


def names_reset(text):
    return any(RESET_PARTS & set(word.lower().split("_")) for word in IDENTIFIER.findall(text))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_end(text, start):
    """End of the begin ... end statement that opens at start."""
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    raise InputError("unbalanced begin and end")


class Module:
    def __init__(self, name, path):
        self.name = name
        try:
            self.text = strip_comments(open(path).read())
        except OSError as error:
            raise InputError(f"{path}: {error}")
        self.blocks = []
        self.combinational = defaultdict(list)
        self._read_blocks(path)
        self._read_combinational()

    def _read_blocks(self, path):
        for match in re.finditer(r"\balways_ff\s*@\s*\(", self.text):
            close = self.text.index(")", match.end())
            body = re.compile(r"\s*begin\b").match(self.text, close + 1)
            if not body:
                line = self.text.count("\n", 0, match.start()) + 1
                raise InputError(f"{path}:{line}: always_ff without begin is not read")
            end = block_end(self.text, body.end() - len("begin"))
            self.blocks.append(self.text[match.start():end])

    def _read_combinational(self):
        for match in re.finditer(r"\bassign\s+([A-Za-z_]\w*)[^;]*;", self.text):
            self.combinational[match.group(1)].append(match.group(0))
        for match in re.finditer(r"\balways_comb\s+begin\b", self.text):
            block = self.text[match.start():block_end(self.text, match.end() - len("begin"))]
            loop_variables = set(re.findall(r"\b(?:int|genvar)\s+([A-Za-z_]\w*)", block))
            for target in set(re.findall(r"\b([A-Za-z_]\w*)(?:\s*\[[^\]]*\]|\.\w+)*\s*=[^=]", block)) - loop_variables:
                self.combinational[target].append(block)

    def assignments(self, register):
        pattern = re.compile(rf"(?<![\w.]){re.escape(register)}(\s*\[[^\]]*\])*\s*<=")
        return [block for block in self.blocks if pattern.search(block)]

    def reaches_reset(self, text, seen):
        """True if text, or a combinational signal that it reads, names a reset."""
        if names_reset(text):
            return True
        for word in set(IDENTIFIER.findall(text)):
            if word in self.combinational and word not in seen:
                seen.add(word)
                if any(self.reaches_reset(source, seen) for source in self.combinational[word]):
                    return True
        return False


class Rtl:
    def __init__(self, directory):
        self.directory = directory
        self.modules = {}

    def module(self, name):
        if name not in self.modules:
            self.modules[name] = Module(name, f"{self.directory}/{name}.sv")
        return self.modules[name]

    def instance_module(self, instance):
        """Module of a named instance, from its instantiation in any RTL file."""
        found = set()
        for path in glob.glob(f"{self.directory}/*.sv"):
            text = strip_comments(open(path).read())
            for match in re.finditer(rf"\b(cdf_\w+)\s*(?:#\s*\({NESTED}\)\s*)?{re.escape(instance)}\s*\(", text):
                found.add(match.group(1))
        if len(found) != 1:
            raise InputError(f"instance {instance} found as {sorted(found) or 'nothing'} in the RTL")
        return found.pop()


# ------------------------------------------------------------------------------
# List of register groups without a reset
# ------------------------------------------------------------------------------
class Entry:
    def __init__(self, line_number, level, pattern, module, register, qualifier):
        self.line = line_number
        self.level = level
        self.pattern = pattern
        self.module = module
        self.register = register
        self.qualifier = qualifier
        self.regex = re.compile("^" + re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") + "$")
        self.leaf = pattern.split(".")[-1]

    def name(self):
        return f"{self.level} {self.pattern}"


def read_list(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: five columns expected")
        level, pattern, module, register, qualifier = fields
        if level not in LEVELS:
            raise InputError(f"{path}:{number}: level {level} is not one of {', '.join(LEVELS)}")
        # Only generate and array indices may be open, so an entry never
        # covers more than one RTL register.
        if not re.fullmatch(r"[A-Za-z_]\w*(\[(\d+|\*)\])*(\.[A-Za-z_]\w*(\[(\d+|\*)\])*)*", pattern) \
                or re.search(r"\]$", pattern):
            raise InputError(f"{path}:{number}: pattern {pattern} is not a register name")
        if not re.fullmatch(r"cdf_\w+", module) or not re.fullmatch(r"[A-Za-z_]\w*", register):
            raise InputError(f"{path}:{number}: module or register name malformed")
        if not re.fullmatch(r"[A-Za-z_]\w*( and [A-Za-z_]\w*)*", qualifier.strip()):
            raise InputError(f"{path}:{number}: qualifier must be register names joined by 'and'")
        entries.append(Entry(number, level, pattern, module, register, qualifier.strip()))
    if not entries:
        raise InputError(f"{path}: no entries")
    return entries


def check_entry(entry, rtl):
    """Faults of an entry against the RTL, as a list of messages."""
    faults = []
    instances = [part.split("[")[0] for part in entry.pattern.split(".")[:-1] if part.startswith("u_")]
    expected = rtl.instance_module(instances[-1]) if instances else entry.level
    if expected != entry.module:
        faults.append(f"{entry.pattern} lies in {expected}, not {entry.module}")
        return faults
    module = rtl.module(entry.module)
    blocks = module.assignments(entry.register)
    if not blocks:
        faults.append(f"{entry.register} is not a register of {entry.module}")
        return faults
    for block in blocks:
        if module.reaches_reset(block, set()):
            faults.append(f"{entry.register} has a reset in {entry.module}, so it may not be listed")
            break
    for qualifier in entry.qualifier.split(" and "):
        qualifier_blocks = module.assignments(qualifier)
        if not qualifier_blocks or not any(module.reaches_reset(block, set()) for block in qualifier_blocks):
            faults.append(f"qualifier {qualifier} is not a register with a reset in {entry.module}")
    if entry.leaf != entry.register:
        index = r"(\s*\[[^\]]*\])*"
        link = re.search(rf"\bassign\s+{re.escape(entry.leaf)}{index}\s*=\s*~?\s*{re.escape(entry.register)}{index}\s*;", module.text)
        if not link:
            faults.append(f"{entry.leaf} is not a plain copy of {entry.register} in {entry.module}")
    return faults


# ------------------------------------------------------------------------------
# Netlist registers and simulation log
# ------------------------------------------------------------------------------
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    name = SUFFIX.sub("", name)
    return re.sub(r"\[\d+\]$", "", name)


def netlist_registers(path):
    names = set()
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for match in re.finditer(r"^\s*DFF\w+\s+\\?(\S+)\s*\(", text, flags=re.M):
        names.add(base_name(match.group(1)))
    if not names:
        raise InputError(f"{path}: no flip-flops found")
    return names


def split_level(path):
    """Level and name below it of a register path from the bench."""
    path = re.sub(r"^cdf_fourstate_tb\.dut\.", "", path)
    path = re.sub(r"\.QN?$", "", path)
    match = re.match(r"u_port[0-7]\.(.*)$", path)
    if match:
        return "cdf_port", base_name(match.group(1))
    return "cdf_top", base_name(path)


def read_log(path):
    """Unknown register paths of each check round."""
    rounds = []
    pending = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for line in lines:
        if line.startswith("UNKNOWN register "):
            pending.append(line.split()[2])
            continue
        match = re.search(r": (\d+) registers checked, (\d+) unknown$", line)
        if match:
            checked, unknown = int(match.group(1)), int(match.group(2))
            if unknown != len(pending):
                raise InputError(f"{path}: {unknown} unknown registers counted but {len(pending)} reported")
            rounds.append((checked, pending))
            pending = []
    if pending:
        raise InputError(f"{path}: unknown registers after the last check round")
    if len(rounds) != len(ROUND_NAMES):
        raise InputError(f"{path}: {len(rounds)} check rounds, {len(ROUND_NAMES)} expected")
    if any(checked == 0 for checked, _ in rounds):
        raise InputError(f"{path}: a check round reached no register")
    return rounds


def read_resolved(path, rounds):
    """Round index and path of each register that its cone resolves."""
    resolved = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    names = [name.replace(" ", "_") for name in ROUND_NAMES]
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in names or fields[2] not in ("0", "1"):
            raise InputError(f"{path}:{number}: line not read")
        index = names.index(fields[0])
        if fields[1] not in rounds[index][1]:
            raise InputError(f"{path}:{number}: {fields[1]} is not unknown in the {ROUND_NAMES[index]} round")
        resolved.add((index, fields[1]))
    return resolved


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--port", required=True, help="partition netlist")
    parser.add_argument("--resolved", help="registers that resolve_registers.py found known")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
        rtl = Rtl(args.rtl)
        registers = {"cdf_top": netlist_registers(args.top), "cdf_port": netlist_registers(args.port)}
        rounds = read_log(args.log)
        resolved = read_resolved(args.resolved, rounds) if args.resolved else set()
        faults = []
        for entry in entries:
            faults += [f"line {entry.line}: {fault}" for fault in check_entry(entry, rtl)]
            if not any(entry.regex.match(name) for name in registers[entry.level]):
                faults.append(f"line {entry.line}: {entry.pattern} matches no register of the {entry.level} netlist")
    except InputError as error:
        print(f"REGISTERS ERROR {error}")
        return 2

    for fault in faults:
        print(f"LIST FAULT {fault}")

    listed = defaultdict(lambda: [0] * len(rounds))
    unlisted = defaultdict(lambda: [0] * len(rounds))
    known = defaultdict(lambda: [0] * len(rounds))
    for index, (_, paths) in enumerate(rounds):
        for path in paths:
            level, name = split_level(path)
            entry = next((e for e in entries if e.level == level and e.regex.match(name)), None)
            group = level + " " + re.sub(r"\[\d+\]", "[*]", name)
            if entry:
                listed[entry][index] += 1
            elif (index, path) in resolved:
                known[group][index] += 1
            else:
                unlisted[group][index] += 1

    print(f"Registers checked in each round: {rounds[0][0]}")
    print("Unknown registers by group, in the rounds " + ", ".join(ROUND_NAMES) + ":")
    for entry in entries:
        if entry in listed:
            counts = " ".join(f"{count:5d}" for count in listed[entry])
            print(f"  listed    {counts}  {entry.name()}")
    for name, counts in sorted(known.items()):
        print(f"  resolved  {' '.join(f'{count:5d}' for count in counts)}  {name}")
    for name, counts in sorted(unlisted.items()):
        print(f"  UNLISTED  {' '.join(f'{count:5d}' for count in counts)}  {name}")
    totals = [sum(counts[i] for counts in listed.values()) for i in range(len(rounds))]
    wrong = [sum(counts[i] for counts in unlisted.values()) for i in range(len(rounds))]
    print(f"Listed unknown: {' '.join(str(t) for t in totals)}; unlisted unknown: {' '.join(str(t) for t in wrong)}")
    if resolved:
        fixed = [sum(counts[i] for counts in known.values()) for i in range(len(rounds))]
        print(f"Resolved over their cones: {' '.join(str(t) for t in fixed)}")

    if faults or unlisted:
        print(f"REGISTERS FAIL: {len(unlisted)} unlisted groups, {len(faults)} list faults")
        return 1
    print("REGISTERS PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"REGISTERS ERROR {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
