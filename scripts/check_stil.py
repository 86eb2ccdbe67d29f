#!/usr/bin/env python3
"""Reads a STIL file back, runs its patterns into vectors and compares them with the pattern file."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from write_stil import (BIST_CHANGE, BIST_STROBE, CAPTURES, CHAINS, CLOCKS, SCAN_ENABLE, TAP_FALL,  # noqa: E402
                        TAP_RISE, TAP_STROBE, PatternFileError, PatternReader, bist_columns, ns,
                        read_chain_flops)

REPORT_LIMIT = 10
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\})
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.VERBOSE | re.DOTALL)


class StilError(Exception):
    pass


class Node:
    """A statement: its words, and its block when it has one."""

    def __init__(self, head, body=None):
        self.head = head
        self.body = body

    def words(self):
        """The head without a leading label."""
        if len(self.head) > 2 and self.head[1] == ":":
            return self.head[2:]
        return self.head


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise StilError(f"unreadable text at character {position}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            continue
        if kind == "string":
            value = re.sub(r"\\(.)", r"\1", value[1:-1])
        yield value
    if position != len(text):
        raise StilError(f"unreadable text at character {position}")


def parse(text):
    stack = [[]]
    head = []
    for token in tokens(text):
        if token == ";":
            stack[-1].append(Node(head))
            head = []
        elif token == "{":
            node = Node(head, [])
            stack[-1].append(node)
            stack.append(node.body)
            head = []
        elif token == "}":
            if head:
                raise StilError(f"statement without ';' before '}}': {' '.join(head)}")
            if len(stack) == 1:
                raise StilError("unbalanced '}'")
            stack.pop()
        else:
            head.append(token)
    if len(stack) != 1 or head:
        raise StilError("the file ends inside a block")
    return stack[0]


def time_ns(expression):
    match = re.fullmatch(r"'\s*([0-9.]+)\s*(ns|ps)\s*'", expression)
    if not match:
        raise StilError(f"unreadable time {expression}")
    value = float(match.group(1))
    return value / 1000 if match.group(2) == "ps" else value


class Stil:
    def __init__(self, path):
        with open(path, "r", encoding="ascii") as handle:
            nodes = parse(handle.read())
        if not nodes or nodes[0].head != ["STIL", "1.0"]:
            raise StilError("the file does not begin with 'STIL 1.0;'")
        self.signals = {}
        self.scan_attributes = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = None
        for node in nodes[1:]:
            keyword = node.head[0] if node.head else ""
            reader = getattr(self, "read_" + keyword, None)
            if keyword == "Header" or keyword == "":
                continue
            if reader is None:
                raise StilError(f"unknown block {keyword}")
            reader(node)

    def read_Signals(self, node):
        for signal in node.body:
            if len(signal.head) != 2 or signal.head[1] not in ("In", "Out"):
                raise StilError(f"unreadable signal {' '.join(signal.head)}")
            self.signals[signal.head[0]] = signal.head[1]
            self.scan_attributes[signal.head[0]] = [item.head[0] for item in signal.body or []]
        self.order = list(self.signals)

    def read_SignalGroups(self, node):
        for item in node.body:
            if len(item.head) != 3 or item.head[1] != "=" or not item.head[2].startswith("'"):
                raise StilError(f"unreadable group {' '.join(item.head)}")
            members = [re.sub(r'^"|"$', "", name.strip()) for name in item.head[2][1:-1].split("+")]
            for member in members:
                if member not in self.signals:
                    raise StilError(f"group {item.head[0]} names {member}, which is not a signal")
            self.groups[item.head[0]] = members

    def read_ScanStructures(self, node):
        for chain in node.body:
            if chain.head[0] != "ScanChain" or len(chain.head) != 2:
                raise StilError(f"unreadable scan structure {' '.join(chain.head)}")
            fields = {item.head[0]: item.head[1:] for item in chain.body}
            self.chains.append((chain.head[1], fields))

    def read_Timing(self, node):
        for table in node.body:
            if table.head[0] != "WaveformTable" or len(table.head) != 2:
                raise StilError(f"unreadable timing {' '.join(table.head)}")
            period = None
            waveforms = {}
            for item in table.body:
                if item.head == ["Waveforms"]:
                    for reference in item.body:
                        targets = self.expand(reference.head[0])
                        for shape in reference.body:
                            characters = shape.head[0]
                            events = [(time_ns(event.head[0]), event.head[1].split("/")) for event in shape.body]
                            for index, character in enumerate(characters):
                                wave = []
                                for moment, choices in events:
                                    if len(choices) not in (1, len(characters)):
                                        raise StilError(f"waveform {characters} of {reference.head[0]} in "
                                                        f"{table.head[1]}: {'/'.join(choices)}")
                                    wave.append((moment, choices[index] if len(choices) > 1 else choices[0]))
                                for target in targets:
                                    if (target, character) in waveforms:
                                        raise StilError(f"{target} {character} defined twice in {table.head[1]}")
                                    waveforms[(target, character)] = wave
                elif item.head[0] == "Period" and len(item.head) == 2:
                    period = time_ns(item.head[1])
                else:
                    raise StilError(f"unreadable statement in {table.head[1]}: {' '.join(item.head)}")
            self.tables[table.head[1]] = (period, waveforms)

    def read_PatternBurst(self, node):
        lists = [item for item in node.body if item.head == ["PatList"]]
        if len(node.head) != 2 or len(lists) != 1:
            raise StilError("unreadable PatternBurst")
        self.bursts[node.head[1]] = [item.head[0] for item in lists[0].body]

    def read_PatternExec(self, node):
        bursts = [item.head[1] for item in node.body if item.head[0] == "PatternBurst"]
        if len(bursts) != 1:
            raise StilError("PatternExec names no single PatternBurst")
        self.executed = bursts[0]

    def read_Procedures(self, node):
        for item in node.body:
            self.procedures[item.head[0]] = item.body

    def read_MacroDefs(self, node):
        for item in node.body:
            self.macros[item.head[0]] = item.body

    def read_Pattern(self, node):
        self.patterns[node.head[1]] = node.body

    def expand(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"{name} is neither a signal nor a group")


class Runner:
    """Turns the executed pattern into runs of vectors: one run for each V,
    and one for each Shift, with every signal's characters as a column."""

    def __init__(self, stil):
        self.stil = stil

    def runs(self, pattern):
        state = dict.fromkeys(self.stil.order, "?")
        yield from self.block(self.stil.patterns[pattern], state, [None], None)

    def assign(self, node, state, parameters, shift):
        target, equals, data = node.words()
        if equals != "=":
            raise StilError(f"unreadable assignment {' '.join(node.head)}")
        signals = self.stil.expand(target)
        if len(data) != len(signals):
            raise StilError(f"{target} takes {len(signals)} characters, given {len(data)}")
        columns = {}
        if "#" in data:
            if data.strip("#"):
                raise StilError(f"{target}: data mixes '#' with characters")
            if parameters is None:
                raise StilError(f"{target}: '#' outside a procedure")
            if shift:
                for signal in signals:
                    if signal not in parameters:
                        raise StilError(f"no data for {signal} in the call")
                    columns[signal] = parameters[signal]
            else:
                if target not in parameters:
                    raise StilError(f"no data for {target} in the call")
                for signal, character in zip(signals, parameters[target]):
                    state[signal] = character
        else:
            for signal, character in zip(signals, data):
                state[signal] = character
        return columns

    def emit(self, table, state, columns):
        count = len(next(iter(columns.values()))) if columns else 1
        if any(len(column) != count for column in columns.values()):
            raise StilError("the shift data of a call differ in length")
        undefined = [signal for signal, character in state.items() if character == "?" and signal not in columns]
        if undefined:
            raise StilError(f"vector with {undefined[0]} undefined")
        if table is None:
            raise StilError("vector before any W statement")
        full = {signal: columns.get(signal, character * count) for signal, character in state.items()}
        return table, count, full

    def block(self, nodes, state, table, parameters):
        for node in nodes:
            words = node.words()
            keyword = words[0]
            if keyword == "W":
                if words[1] not in self.stil.tables:
                    raise StilError(f"W {words[1]}: no such WaveformTable")
                table[0] = words[1]
            elif keyword == "C":
                for item in node.body:
                    self.assign(item, state, parameters, False)
            elif keyword == "V":
                for item in node.body:
                    self.assign(item, state, parameters, False)
                yield self.emit(table[0], state, {})
            elif keyword == "Shift":
                if len(node.body) != 1 or node.body[0].words()[0] != "V":
                    raise StilError("a Shift holds one V")
                columns = {}
                for item in node.body[0].body:
                    columns.update(self.assign(item, state, parameters, True))
                yield self.emit(table[0], state, columns)
            elif keyword == "Call":
                if words[1] not in self.stil.procedures:
                    raise StilError(f"Call {words[1]}: no such procedure")
                data = {}
                for item in node.body or []:
                    target, _, value = item.words()
                    data[target] = value
                inner = dict.fromkeys(state, "?")
                yield from self.block(self.stil.procedures[words[1]], inner, [None], data)
            elif keyword == "Macro":
                if words[1] not in self.stil.macros:
                    raise StilError(f"Macro {words[1]}: no such macro")
                yield from self.block(self.stil.macros[words[1]], state, table, parameters)
            else:
                raise StilError(f"unsupported statement {keyword}")


def expected_runs(reader, header):
    """The vectors that the protocol of the pattern file asks for, run by run."""
    length = header["shift_cycles"]
    scan_inputs = [chain[0] for chain in header["chains"]]
    scan_outputs = [chain[1] for chain in header["chains"]]
    inputs = header["inputs"]
    outputs = header["outputs"]
    constants = dict(header["constants"])

    def idle():
        values = dict.fromkeys(CLOCKS, "0")
        values[SCAN_ENABLE] = "1"
        values.update(constants)
        values.update(dict.fromkeys(scan_inputs + inputs, "0"))
        values.update(dict.fromkeys(scan_outputs + outputs, "X"))
        return values

    state = idle()

    def run(label, table, count=1, columns=None):
        full = {signal: character * count for signal, character in state.items()}
        full.update(columns or {})
        return label, table, count, full

    def compare(bits):
        return bits.replace("0", "L").replace("1", "H")

    def load_unload(label, loads, unloads):
        columns = {signal: "P" * length for signal in CLOCKS}
        columns.update(zip(scan_inputs, loads))
        columns.update(zip(scan_outputs, (compare(bits) for bits in unloads)))
        return run(label, "shift", length, columns)

    def tap_runs(number, tap):
        cycles = len(tap["tdo"])
        inside = idle()
        full = {signal: character * cycles for signal, character in inside.items()}
        full.update({"tck": "P" * cycles, "trst_n": tap["trst_n"], "tms": tap["tms"], "tdi": tap["tdi"],
                     "tdo": compare(tap["tdo"])})
        yield f"pattern {number} TCK cycles", "tap", cycles, full
        inside.update({"tck": constants.get("tck", "0"), "trst_n": constants.get("trst_n", "0"), "tms": "0",
                       "tdi": "0"})
        yield f"pattern {number} after the TCK cycles", "tap", 1, dict(inside)

    def bist_runs(number, pattern):
        inside = idle()
        inside[SCAN_ENABLE] = "0"
        inside["test_mode"] = "0"
        yield f"pattern {number} setup", "shift", 1, dict(inside)
        columns = bist_columns(pattern["bist"], pattern["tck_ratio"])
        count = len(columns["tdo"])
        full = {signal: character * count for signal, character in inside.items()}
        full["core_clk"] = "P" * count
        full.update(columns)
        yield f"pattern {number} core_clk cycles", "bist", count, full
        yield f"pattern {number} end", "shift", 1, idle()

    yield run("test_setup", "shift")
    unloads = ["X" * length] * CHAINS
    previous = None
    for pattern in reader.patterns():
        number = pattern["number"]
        label = f"pattern {number} load" + (f" and unload of pattern {previous}" if previous is not None else "")
        if pattern["kind"] == "bist":
            if any(bits.strip("X") for bits in unloads):
                state.update(dict.fromkeys(scan_inputs, "0"))
                yield load_unload(f"unload of pattern {previous} before pattern {number}", ["0" * length] * CHAINS,
                                  unloads)
                unloads = ["X" * length] * CHAINS
                previous = None
            yield from bist_runs(number, pattern)
            state.update(dict.fromkeys(inputs, "0"))
            continue
        if pattern["kind"] == "tap":
            if pattern["load"] is not None:
                yield load_unload(label, pattern["load"], unloads)
                unloads = ["X" * length] * CHAINS
                previous = None
            yield from tap_runs(number, pattern["tap"])
            state.update(dict.fromkeys(inputs, "0"))
            continue
        yield load_unload(label, pattern["load"], unloads)
        if pattern["kind"] != "chain":
            state.update(dict.fromkeys(scan_inputs, "0"))
            state.update(zip(inputs, pattern["force"]))
            state[SCAN_ENABLE] = "0"
            if pattern["kind"] == "stuck":
                state.update(zip(outputs, compare(pattern["measure"])))
            yield run(f"pattern {number} force and measure", "force")
            state.update(dict.fromkeys(scan_outputs + outputs, "X"))
            table, clocks = CAPTURES[pattern["kind"]]
            state.update(zip(CLOCKS, clocks))
            yield run(f"pattern {number} capture", table)
            state.update(dict.fromkeys(CLOCKS, "0"))
            state[SCAN_ENABLE] = "1"
            yield run(f"pattern {number} scan_en", "shift")
        unloads = pattern["unload"]
        previous = number
    state.update(dict.fromkeys(scan_inputs, "0"))
    yield load_unload(f"unload of pattern {previous}" if previous is not None else "last load", ["0" * length] * CHAINS,
                      unloads)
    yield run("end", "shift")


def expected_tables(header):
    shift = float(header["shift_period_ns"])
    core = float(header["core_period_ns"])
    lite = float(header["lite_period_ns"])
    driven = [SCAN_ENABLE] + [name for name, _ in header["constants"]] + \
        [chain[0] for chain in header["chains"]] + header["inputs"]
    observed = [chain[1] for chain in header["chains"]]
    observed += [name for name in header["outputs"] if name not in observed]
    tables = {}
    for table, period, strobe, drive in (("shift", shift, shift / 4, shift / 4),
                                         ("force", shift, shift * 3 / 4, shift / 4),
                                         ("capture", lite, None, 0.0),
                                         ("capture_lite", 2 * lite, None, 0.0)):
        waves = {}
        for signal in driven:
            waves[(signal, "0")] = [(drive, "D")]
            waves[(signal, "1")] = [(drive, "U")]
        for signal in observed:
            waves[(signal, "X")] = [(0.0, "X")]
            if strobe is not None:
                waves[(signal, "L")] = [(0.0, "X"), (strobe, "L")]
                waves[(signal, "H")] = [(0.0, "X"), (strobe, "H")]
        if table == "capture":
            waves[("core_clk", "P")] = [(0.0, "U"), (core / 2, "D")]
            waves[("core_clk", "T")] = [(0.0, "U"), (core / 2, "D"), (core, "U"), (core * 1.5, "D")]
            waves[("lite_clk", "P")] = [(0.0, "U"), (lite / 2, "D")]
        elif table == "capture_lite":
            waves[("core_clk", "0")] = [(0.0, "D")]
            waves[("lite_clk", "T")] = [(0.0, "U"), (lite / 2, "D"), (lite, "U"), (lite * 1.5, "D")]
        else:
            for clock in CLOCKS:
                waves[(clock, "0")] = [(0.0, "D")]
                if table == "shift":
                    waves[(clock, "P")] = [(0.0, "D"), (shift / 2, "U")]
        tables[table] = (period, waves)

    tck = float(header["tck_period_ns"])
    waves = {}
    for signal in driven + CLOCKS:
        waves[(signal, "0")] = [(0.0, "D")]
        if signal not in CLOCKS + ["tck"]:
            waves[(signal, "1")] = [(0.0, "U")]
    waves[("tck", "P")] = [(0.0, "D"), (tck * TAP_RISE, "U"), (tck * TAP_FALL, "D")]
    for signal in observed:
        waves[(signal, "X")] = [(0.0, "X")]
    waves[("tdo", "L")] = [(0.0, "X"), (tck * TAP_STROBE, "L")]
    waves[("tdo", "H")] = [(0.0, "X"), (tck * TAP_STROBE, "H")]
    tables["tap"] = (tck, waves)

    waves = {}
    change = time_ns(ns(core * BIST_CHANGE))
    for signal in driven:
        waves[(signal, "0")] = [(change, "D")]
        waves[(signal, "1")] = [(change, "U")]
    waves[("core_clk", "0")] = [(0.0, "D")]
    waves[("core_clk", "P")] = [(0.0, "U"), (core / 2, "D")]
    waves[("lite_clk", "0")] = [(0.0, "D")]
    waves[("lite_clk", "1")] = [(0.0, "U")]
    for signal in observed:
        waves[(signal, "X")] = [(0.0, "X")]
    strobe = time_ns(ns(core * BIST_STROBE))
    waves[("tdo", "L")] = [(0.0, "X"), (strobe, "L")]
    waves[("tdo", "H")] = [(0.0, "X"), (strobe, "H")]
    tables["bist"] = (core, waves)
    return tables


def same_wave(first, second):
    return len(first) == len(second) and all(
        abs(a[0] - b[0]) < 1e-6 and a[1] == b[1] for a, b in zip(first, second))


def check(stil_path, pattern_path, chain_path):
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")
        if len(failures) >= REPORT_LIMIT:
            raise StilError(f"stopped after {REPORT_LIMIT} failures")

    stil = Stil(stil_path)
    reader = PatternReader(pattern_path)
    header = reader.header()
    scan_inputs = [chain[0] for chain in header["chains"]]
    scan_outputs = [chain[1] for chain in header["chains"]]
    inputs = header["inputs"]
    outputs = header["outputs"]
    controls = [SCAN_ENABLE] + [name for name, _ in header["constants"]]

    # Signals and groups
    directions = {name: "In" for name in CLOCKS + controls + scan_inputs + inputs}
    directions.update({name: "Out" for name in scan_outputs + outputs})
    if stil.signals != directions:
        extra = sorted(set(stil.signals) - set(directions))
        missing = sorted(set(directions) - set(stil.signals))
        fail(f"Signals differ from the pattern file's ports: extra {extra[:5]}, missing {missing[:5]}, "
             f"or a direction differs")
    for name in scan_inputs + scan_outputs:
        attribute = "ScanIn" if name in scan_inputs else "ScanOut"
        if stil.scan_attributes.get(name) != [attribute]:
            fail(f"signal {name} lacks its {attribute} attribute")
    all_outputs = scan_outputs + [name for name in outputs if name not in scan_outputs]
    for name, members in (("clocks", CLOCKS), ("controls", controls), ("scan_inputs", scan_inputs),
                          ("scan_outputs", scan_outputs), ("functional_inputs", inputs),
                          ("functional_outputs", outputs), ("all_outputs", all_outputs),
                          ("all_inputs", CLOCKS + controls + scan_inputs + inputs)):
        if members and stil.groups.get(name) != members:
            fail(f"group {name} differs from the pattern file's order")

    # Chains
    flops = read_chain_flops(chain_path)
    if len(stil.chains) != CHAINS:
        fail(f"{len(stil.chains)} scan chains, the pattern file has {CHAINS}")
    for chain, (name, fields) in enumerate(stil.chains[:CHAINS]):
        scan_in, scan_out, length = header["chains"][chain]
        wanted = {"ScanIn": [scan_in], "ScanOut": [scan_out], "ScanLength": [str(length)],
                  "ScanInversion": [str(length % 2)], "ScanCells": [flop for flop, _ in flops[chain]],
                  "ScanMasterClock": sorted({clock for _, clock in flops[chain]}, key=CLOCKS.index)}
        for key, value in wanted.items():
            if fields.get(key) != value:
                fail(f"scan chain {name}: {key} differs from the pattern and chain files")

    # Timing
    for table, (period, waves) in expected_tables(header).items():
        if table not in stil.tables:
            fail(f"no WaveformTable {table}")
            continue
        stil_period, stil_waves = stil.tables[table]
        if stil_period is None or abs(stil_period - period) > 1e-6:
            fail(f"WaveformTable {table}: period {stil_period} ns, the pattern file gives {period} ns")
        for key in sorted(set(waves) | set(stil_waves)):
            if key not in stil_waves or key not in waves or not same_wave(waves[key], stil_waves[key]):
                fail(f"WaveformTable {table}: waveform {key[1]} of {key[0]} is {stil_waves.get(key)}, "
                     f"expected {waves.get(key)}")

    # Vectors
    if stil.executed is None or stil.executed not in stil.bursts:
        raise StilError("PatternExec names no PatternBurst of the file")
    names = stil.bursts[stil.executed]
    if len(names) != 1 or names[0] not in stil.patterns:
        raise StilError(f"PatternBurst {stil.executed} should list the one Pattern block")
    defined = {table: {} for table in stil.tables}
    for table, (_, waves) in stil.tables.items():
        for signal, character in waves:
            defined[table].setdefault(signal, set()).add(character)
    vectors = 0
    scan_bits = 0
    measure_bits = 0
    tdo_bits = 0
    actual = Runner(stil).runs(names[0])
    for label, table, count, columns in expected_runs(reader, header):
        try:
            stil_table, stil_count, stil_columns = next(actual)
        except StopIteration:
            fail(f"the STIL ends before {label}")
            break
        if (stil_table, stil_count) != (table, count):
            fail(f"{label}: {stil_count} vectors of {stil_table} where {count} of {table} were expected")
            continue
        for signal, column in columns.items():
            stil_column = stil_columns[signal]
            if stil_column != column:
                cycle = next(index for index, (a, b) in enumerate(zip(stil_column, column)) if a != b)
                where = f"bit {cycle}" if count > 1 else "vector"
                fail(f"{label}: {signal} {where}: STIL {stil_column[cycle]}, pattern file {column[cycle]}")
        unknown = set(stil_columns) - set(columns)
        if unknown:
            fail(f"{label}: signals {sorted(unknown)[:3]} not in the pattern file")
        for signal, column in stil_columns.items():
            if not set(column) <= defined[table].get(signal, set()):
                fail(f"{label}: {signal} uses a waveform that {table} does not define")
        vectors += count
        scan_bits += sum(len(stil_columns[signal]) - stil_columns[signal].count("X")
                         for signal in scan_outputs) if table == "shift" and count > 1 else 0
        if table == "force":
            measure_bits += sum(stil_columns[signal] != "X" for signal in outputs)
        if table in ("tap", "bist"):
            tdo_bits += len(stil_columns["tdo"]) - stil_columns["tdo"].count("X")
    else:
        if next(actual, None) is not None:
            fail("the STIL has vectors after the last unload")
    if failures:
        return 1
    print(f"STIL PASS {stil_path}: {header['patterns']} patterns in {vectors} vectors, {scan_bits} scan_out, "
          f"{measure_bits} measure and {tdo_bits} tdo compares, all as in {pattern_path}")
    return 0


def main():
    if len(sys.argv) != 4:
        print("usage: check_stil.py STIL_FILE PATTERN_FILE CHAIN_FILE", file=sys.stderr)
        return 1
    try:
        return check(*sys.argv[1:])
    except (StilError, PatternFileError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
