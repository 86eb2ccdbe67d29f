#!/usr/bin/env python3
"""STIL (IEEE 1450-1999) of the pattern generator's vector file."""

import os
import re
import sys

CHAINS = 16
KINDS = {"chain": "none", "stuck": "core+lite", "transition": "core+lite,core",
         "lite_transition": "lite,lite", "tap": None, "bist": None}
# Capture procedure of each kind: its WaveformTable and the clocks' waveform characters
CAPTURES = {"stuck": ("capture", "PP"), "transition": ("capture", "TP"), "lite_transition": ("capture_lite", "0T")}
CLOCKS = ["core_clk", "lite_clk"]
SCAN_ENABLE = "scan_en"
TAP_PORTS = ["tck", "trst_n", "tms", "tdi", "tdo"]
# Times within a TCK cycle, as fractions of its period: the inputs change at
# its start, tdo is strobed, tck rises and falls
TAP_STROBE = 0.4
TAP_RISE = 0.5
TAP_FALL = 0.75
MAX_TAP_CYCLES = 65536
# The BIST pattern runs one vector a core_clk cycle. The clock rises at its
# start, tdo is strobed a quarter in, and every other input, tck included,
# changes with the falling clock at half the period.
BIST_STROBE = 0.25
BIST_CHANGE = 0.5
BIST_PORTS = ["trst_n", "tms", "tdi", "core_rst_n", "lite_rst_n"]
MAX_TCK_RATIO = 256


class PatternFileError(Exception):
    pass


class PatternReader:
    """Reads a pattern file record by record and refuses anything outside the format."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path, "r", encoding="ascii", newline="\n")
        self.line_number = 0
        self.line = ""

    def fail(self, message):
        raise PatternFileError(f"{self.path} line {self.line_number}: {message}")

    def next_fields(self, required=True):
        while True:
            text = self.handle.readline()
            if not text:
                if required:
                    self.fail("the file ends early")
                return None
            self.line_number += 1
            if text.endswith("\n"):
                text = text[:-1]
            if not text.startswith("#"):
                break
        self.line = text
        fields = text.split(" ")
        if "" in fields:
            self.fail(f"empty field in '{text}'")
        return fields

    def expect(self, keyword, count):
        fields = self.next_fields()
        if fields[0] != keyword:
            self.fail(f"'{fields[0]}' where '{keyword}' was expected")
        if len(fields) != count:
            self.fail(f"{len(fields)} fields in '{keyword}', expected {count}")
        return fields

    def count(self, text):
        if not text.isdigit() or len(text) > 9:
            self.fail(f"'{text}' is not a count")
        return int(text)

    def index(self, text, expected, what):
        if self.count(text) != expected:
            self.fail(f"{what} {text} where {what} {expected} was expected")

    def period(self, text):
        if text.count(".") > 1 or not text.replace(".", "").isdigit() or float(text) <= 0:
            self.fail(f"'{text}' is not a time in ns")
        return text

    def bits(self, text, length, allowed, what):
        if len(text) != length:
            self.fail(f"{what} has {len(text)} characters, expected {length}")
        stray = re.search(f"[^{allowed}]", text)
        if stray:
            self.fail(f"{what}: character {stray.start()} is '{stray.group()}'")
        return text

    def header(self):
        header = {}
        if " ".join(self.next_fields()) != "format limpkin_fec_patterns 1":
            self.fail(f"unknown format '{self.line}'")
        header["design"] = self.expect("design", 2)[1]
        header["shift_cycles"] = self.count(self.expect("shift_cycles", 2)[1])
        if header["shift_cycles"] < 1:
            self.fail("no shift cycle")
        if self.count(self.expect("chains", 2)[1]) != CHAINS:
            self.fail(f"chains {self.line.split(' ')[1]}, the block has {CHAINS}")
        header["chains"] = []
        for chain in range(CHAINS):
            fields = self.expect("chain", 5)
            self.index(fields[1], chain, "chain")
            flops = self.count(fields[4])
            if not 1 <= flops <= header["shift_cycles"]:
                self.fail(f"chain {chain} of {flops} flops with {header['shift_cycles']} shift cycles")
            header["chains"].append((fields[2], fields[3], flops))
        scan_ports = [port for chain in header["chains"] for port in chain[:2]]
        if len(set(scan_ports)) != len(scan_ports):
            self.fail("a scan port serves two chains")
        for key, keyword in (("inputs", "input"), ("outputs", "output")):
            header[key] = []
            for index in range(self.count(self.expect(key, 2)[1])):
                fields = self.expect(keyword, 3)
                self.index(fields[1], index, keyword)
                header[key].append(fields[2])
            if len(set(header[key])) != len(header[key]):
                self.fail(f"an {keyword} is listed twice")
        header["constants"] = []
        fields = self.next_fields()
        while fields[0] == "constant":
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                self.fail(f"unreadable constant '{self.line}'")
            header["constants"].append((fields[1], fields[2]))
            fields = self.next_fields()
        driven = [name for name, _ in header["constants"]] + header["inputs"]
        if len(set(driven)) != len(driven):
            self.fail("a constant is listed twice or also as an input")
        if set(driven) & set(scan_ports + CLOCKS + [SCAN_ENABLE]):
            self.fail("a clock, scan_en or scan port is listed as an input or constant")
        if fields[0] != "shift_period_ns" or len(fields) != 2:
            self.fail(f"'{self.line}' where 'shift_period_ns' was expected")
        header["shift_period_ns"] = self.period(fields[1])
        header["core_period_ns"] = self.period(self.expect("core_period_ns", 2)[1])
        header["lite_period_ns"] = self.period(self.expect("lite_period_ns", 2)[1])
        if abs(float(header["lite_period_ns"]) - 2 * float(header["core_period_ns"])) > 0.001:
            self.fail("lite_clk must run at half the core_clk rate in capture")
        header["tck_period_ns"] = self.period(self.expect("tck_period_ns", 2)[1])
        header["patterns"] = self.count(self.expect("patterns", 2)[1])
        if header["patterns"] < 1:
            self.fail("no pattern")
        self.header_fields = header
        return header

    def patterns(self):
        header = self.header_fields
        length = header["shift_cycles"]
        for number in range(header["patterns"]):
            fields = self.expect("pattern", 3)
            self.index(fields[1], number, "pattern")
            kind = fields[2]
            if kind not in KINDS:
                self.fail(f"pattern kind '{kind}'")
            pattern = {"number": number, "kind": kind, "force": None, "measure": None}
            if kind == "tap":
                yield self.tap_pattern(pattern, length)
                continue
            if kind == "bist":
                yield self.bist_pattern(pattern)
                continue
            pattern["load"] = []
            for chain in range(CHAINS):
                fields = self.expect("load", 3)
                self.index(fields[1], chain, "load")
                pattern["load"].append(self.bits(fields[2], length, "01", f"load {chain}"))
            if kind != "chain":
                fields = self.expect("force", 2)
                pattern["force"] = self.bits(fields[1], len(header["inputs"]), "01", "force")
            if kind == "stuck":
                fields = self.expect("measure", 2)
                pattern["measure"] = self.bits(fields[1], len(header["outputs"]), "01X", "measure")
            fields = self.expect("capture", 2)
            if fields[1] != KINDS[kind]:
                self.fail(f"capture {fields[1]} in a {kind} pattern")
            pattern["unload"] = []
            for chain in range(CHAINS):
                fields = self.expect("unload", 3)
                self.index(fields[1], chain, "unload")
                pattern["unload"].append(self.bits(fields[2], length, "01X", f"unload {chain}"))
            self.expect("end", 1)
            yield pattern
        if self.next_fields(required=False) is not None:
            self.fail(f"'{self.line}' after the last pattern")
        self.handle.close()


    def tap_pattern(self, pattern, length):
        """The optional chain load, then trst_n, tms, tdi and the expected tdo of each TCK cycle."""
        fields = self.next_fields()
        pattern["load"] = None
        if fields[0] == "load":
            pattern["load"] = []
            for chain in range(CHAINS):
                if chain > 0:
                    fields = self.expect("load", 3)
                elif len(fields) != 3:
                    self.fail(f"{len(fields)} fields in 'load', expected 3")
                self.index(fields[1], chain, "load")
                pattern["load"].append(self.bits(fields[2], length, "01", f"load {chain}"))
            fields = self.next_fields()
        if fields[0] != "cycles" or len(fields) != 2:
            self.fail(f"'{self.line}' where 'cycles' was expected")
        cycles = self.count(fields[1])
        if not 1 <= cycles <= MAX_TAP_CYCLES:
            self.fail(f"{cycles} TCK cycles, 1 to {MAX_TAP_CYCLES} allowed")
        columns = {name: [] for name in ("trst_n", "tms", "tdi", "tdo")}
        for cycle in range(cycles):
            fields = self.expect("cycle", 5)
            for name, value in zip(columns, fields[1:]):
                self.bits(value, 1, "01X" if name == "tdo" else "01", f"{name} of cycle {cycle}")
                columns[name].append(value)
        self.expect("end", 1)
        pattern["tap"] = {name: "".join(values) for name, values in columns.items()}
        return pattern

    def bist_pattern(self, pattern):
        """The TCK ratio, then trst_n, tms, tdi, the resets and the expected tdo of each TCK cycle."""
        ratio = self.count(self.expect("tck_ratio", 2)[1])
        if not 4 <= ratio <= MAX_TCK_RATIO or ratio % 4:
            self.fail(f"tck_ratio {ratio}, a multiple of 4 up to {MAX_TCK_RATIO}")
        cycles = self.count(self.expect("cycles", 2)[1])
        if not 1 <= cycles <= MAX_TAP_CYCLES:
            self.fail(f"{cycles} TCK cycles, 1 to {MAX_TAP_CYCLES} allowed")
        columns = {name: [] for name in ("trst_n", "tms", "tdi", "reset_n", "tdo")}
        for cycle in range(cycles):
            fields = self.expect("cycle", 6)
            for name, value in zip(columns, fields[1:]):
                self.bits(value, 1, "01X" if name == "tdo" else "01", f"{name} of cycle {cycle}")
                columns[name].append(value)
        self.expect("end", 1)
        pattern["tck_ratio"] = ratio
        pattern["bist"] = {name: "".join(values) for name, values in columns.items()}
        return pattern


def bist_columns(bist, ratio):
    """Per core_clk cycle: the level of lite_clk, tck and the TAP inputs and
    resets after the cycle's falling edge, and the expected tdo."""
    cycles = len(bist["tdo"])
    rise = ratio // 2
    fall = ratio * 3 // 4
    columns = {"lite_clk": "10" * (cycles * ratio // 2),
               "tck": ("0" * rise + "1" * (fall - rise) + "0" * (ratio - fall)) * cycles}
    for port, source in (("trst_n", "trst_n"), ("tms", "tms"), ("tdi", "tdi"), ("core_rst_n", "reset_n"),
                         ("lite_rst_n", "reset_n")):
        columns[port] = "".join(level * ratio for level in bist[source])
    columns["tdo"] = "".join("X" * rise + expected(bit) + "X" * (ratio - rise - 1) for bit in bist["tdo"])
    return columns


def read_chain_flops(path):
    """Flops of each chain in shift order, as (name, clock), lockup latches left out."""
    flops = [[] for _ in range(CHAINS)]
    with open(path, "r", encoding="ascii") as handle:
        if handle.readline().rstrip("\n") != "chain\tposition\tinstance\tkind\tclock\tx_um\ty_um":
            raise PatternFileError(f"{path}: not a chain file")
        for number, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 7 or not fields[0].isdigit() or int(fields[0]) >= CHAINS \
                    or fields[3] not in ("flop", "lockup") or fields[4] not in CLOCKS:
                raise PatternFileError(f"{path} line {number}: unreadable")
            if fields[3] == "flop":
                flops[int(fields[0])].append((fields[2], fields[4]))
    return flops


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def ns(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


def expected(bits):
    return bits.replace("0", "L").replace("1", "H")


BIST_SIGNALS = ["lite_clk", "tck"] + BIST_PORTS + ["tdo"]


def write_stil(pattern_path, chain_path, stil_path):
    reader = PatternReader(pattern_path)
    header = reader.header()
    chain_flops = read_chain_flops(chain_path)
    for chain, (_, _, flops) in enumerate(header["chains"]):
        if len(chain_flops[chain]) != flops:
            raise PatternFileError(f"chain {chain} has {len(chain_flops[chain])} flops in {chain_path} "
                                   f"and {flops} in {pattern_path}")

    shift = float(header["shift_period_ns"])
    core = float(header["core_period_ns"])
    lite = float(header["lite_period_ns"])
    tck = float(header["tck_period_ns"])
    length = header["shift_cycles"]
    scan_inputs = [chain[0] for chain in header["chains"]]
    scan_outputs = [chain[1] for chain in header["chains"]]
    inputs = header["inputs"]
    outputs = header["outputs"]
    constants = header["constants"]
    controls = [SCAN_ENABLE] + [name for name, _ in constants]
    all_outputs = scan_outputs + [name for name in outputs if name not in scan_outputs]
    all_inputs = CLOCKS + controls + scan_inputs + inputs
    constant_values = "".join(value for _, value in constants)
    idle_outputs = "X" * len(all_outputs)
    missing = [name for name in TAP_PORTS + BIST_PORTS if name not in controls + inputs + outputs]
    if missing:
        raise PatternFileError(f"{pattern_path}: the TAP port {missing[0]} is not in the header")
    temporary = stil_path + ".partial"

    with open(temporary, "w", encoding="ascii") as out:
        write = out.write
        write("STIL 1.0;\n\n")
        write("Header {\n")
        write(f'    Title "{header["design"]} scan patterns";\n')
        write(f'    Source "{os.path.basename(pattern_path)}";\n')
        write("}\n\n")

        write("Signals {\n")
        for name in CLOCKS + controls + inputs:
            write(f"    {quoted(name)} In;\n")
        for name in scan_inputs:
            write(f"    {quoted(name)} In {{ ScanIn; }}\n")
        for name in scan_outputs:
            write(f"    {quoted(name)} Out {{ ScanOut; }}\n")
        for name in all_outputs[len(scan_outputs):]:
            write(f"    {quoted(name)} Out;\n")
        write("}\n\n")

        write("SignalGroups {\n")
        for name, members in (("all_inputs", all_inputs), ("all_outputs", all_outputs),
                              ("clocks", CLOCKS), ("controls", controls),
                              ("scan_inputs", scan_inputs), ("scan_outputs", scan_outputs),
                              ("functional_inputs", inputs), ("functional_outputs", outputs)):
            if members:
                write(f"    {quoted(name)} = {group(members)};\n")
        write("}\n\n")

        # Each flop drives the chain from QN, so a chain of an odd number of
        # flops delivers its scan_in data inverted.
        write("ScanStructures {\n")
        for chain, (scan_in, scan_out, flops) in enumerate(header["chains"]):
            write(f'    ScanChain "chain{chain}" {{\n')
            write(f"        ScanLength {flops};\n")
            write(f"        ScanIn {quoted(scan_in)};\n")
            write(f"        ScanOut {quoted(scan_out)};\n")
            write(f"        ScanInversion {flops % 2};\n")
            write("        ScanCells\n")
            for name, _ in chain_flops[chain]:
                write(f"            {quoted(name)}\n")
            write("        ;\n")
            clocks = sorted({clock for _, clock in chain_flops[chain]}, key=CLOCKS.index)
            write(f"        ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};\n")
            write("    }\n")
        write("}\n\n")

        # Shift and force cycles drive at a quarter period. The clocks fall at
        # the start of every cycle and the shift clock rises at half the
        # period. Shift compares scan_out before the inputs change, the force
        # cycle compares the outputs at three quarters, and the capture cycle
        # lasts one lite_clk period.
        drive = ns(shift / 4)
        inputs_driven = [name for name in ("controls", "scan_inputs", "functional_inputs")
                         if name != "functional_inputs" or inputs]
        write("Timing {\n")
        for table, strobe in (("shift", ns(shift / 4)), ("force", ns(shift * 3 / 4))):
            write(f'    WaveformTable "{table}" {{\n')
            write(f"        Period {ns(shift)};\n")
            write("        Waveforms {\n")
            write("            \"clocks\" { 0 { '0ns' D; } }\n")
            if table == "shift":
                write(f"            \"clocks\" {{ P {{ '0ns' D; {ns(shift / 2)} U; }} }}\n")
            for name in inputs_driven:
                write(f'            "{name}" {{ 01 {{ {drive} D/U; }} }}\n')
            write("            \"all_outputs\" { X { '0ns' X; } }\n")
            write(f"            \"all_outputs\" {{ LH {{ '0ns' X; {strobe} L/H; }} }}\n")
            write("        }\n")
            write("    }\n")
        write('    WaveformTable "capture" {\n')
        write(f"        Period {ns(lite)};\n")
        write("        Waveforms {\n")
        write(f"            \"core_clk\" {{ P {{ '0ns' U; {ns(core / 2)} D; }} }}\n")
        write(f"            \"core_clk\" {{ T {{ '0ns' U; {ns(core / 2)} D; {ns(core)} U; {ns(core * 1.5)} D; }} }}\n")
        write(f"            \"lite_clk\" {{ P {{ '0ns' U; {ns(lite / 2)} D; }} }}\n")
        for name in inputs_driven:
            write(f"            \"{name}\" {{ 01 {{ '0ns' D/U; }} }}\n")
        write("            \"all_outputs\" { X { '0ns' X; } }\n")
        write("        }\n")
        write("    }\n")

        # TCK cycles: tdo changed on the last cycle's falling edge and is
        # strobed before tck rises
        write('    WaveformTable "tap" {\n')
        write(f"        Period {ns(tck)};\n")
        write("        Waveforms {\n")
        write("            \"clocks\" { 0 { '0ns' D; } }\n")
        write(f"            \"tck\" {{ 0 {{ '0ns' D; }} P {{ '0ns' D; {ns(tck * TAP_RISE)} U; {ns(tck * TAP_FALL)} D; }} }}\n")
        for name in [name for name in controls if name != "tck"] + ["scan_inputs"] + \
                [name for name in ("functional_inputs",) if inputs]:
            write(f"            {quoted(name)} {{ 01 {{ '0ns' D/U; }} }}\n")
        write("            \"all_outputs\" { X { '0ns' X; } }\n")
        write(f"            \"tdo\" {{ LH {{ '0ns' X; {ns(tck * TAP_STROBE)} L/H; }} }}\n")
        write("        }\n")
        write("    }\n")

        # BIST: one vector a core_clk cycle, lite_clk rising with core_clk on
        # every other one. tck runs at the pattern's ratio.
        write('    WaveformTable "bist" {\n')
        write(f"        Period {ns(core)};\n")
        write("        Waveforms {\n")
        write(f"            \"core_clk\" {{ 0 {{ '0ns' D; }} P {{ '0ns' U; {ns(core / 2)} D; }} }}\n")
        write("            \"lite_clk\" { 01 { '0ns' D/U; } }\n")
        for name in inputs_driven:
            write(f"            \"{name}\" {{ 01 {{ {ns(core * BIST_CHANGE)} D/U; }} }}\n")
        write("            \"all_outputs\" { X { '0ns' X; } }\n")
        write(f"            \"tdo\" {{ LH {{ '0ns' X; {ns(core * BIST_STROBE)} L/H; }} }}\n")
        write("        }\n")
        write("    }\n")

        # The lite capture takes two lite_clk periods: lite_clk launches and
        # captures one lite period apart, with core_clk still, so a lite to
        # lite path gets its functional time and no core path is launched.
        write('    WaveformTable "capture_lite" {\n')
        write(f"        Period {ns(2 * lite)};\n")
        write("        Waveforms {\n")
        write("            \"core_clk\" { 0 { '0ns' D; } }\n")
        write(f"            \"lite_clk\" {{ T {{ '0ns' U; {ns(lite / 2)} D; {ns(lite)} U; {ns(lite * 1.5)} D; }} }}\n")
        for name in inputs_driven:
            write(f"            \"{name}\" {{ 01 {{ '0ns' D/U; }} }}\n")
        write("            \"all_outputs\" { X { '0ns' X; } }\n")
        write("        }\n")
        write("    }\n")
        write("}\n\n")

        write('PatternBurst "scan_burst" {\n    PatList { "scan_patterns"; }\n}\n\n')
        write('PatternExec {\n    PatternBurst "scan_burst";\n}\n\n')

        # Procedures take nothing from the pattern around them, so each sets
        # every signal first. load_unload takes the held inputs as data.
        def setup(scan_enable, held):
            fields = ['"clocks" = 00;', f'"controls" = {scan_enable}{constant_values};',
                      f'"scan_inputs" = {"0" * CHAINS};']
            if inputs:
                fields.append(f'"functional_inputs" = {held};')
            fields.append(f'"all_outputs" = {idle_outputs};')
            return " ".join(fields)

        parameters = "#" * len(inputs)
        write("Procedures {\n")
        write('    "load_unload" {\n')
        write('        W "shift";\n')
        write(f"        C {{ {setup(1, parameters)} }}\n")
        write(f'        Shift {{ V {{ "clocks" = PP; "scan_inputs" = {"#" * CHAINS}; '
              f'"scan_outputs" = {"#" * CHAINS}; }} }}\n')
        write("    }\n")
        for kind, (table, clocks) in CAPTURES.items():
            write(f'    "capture_{kind}" {{\n')
            write('        W "force";\n')
            write(f"        C {{ {setup(1, '0' * len(inputs))} }}\n")
            measure = f' "functional_outputs" = {"#" * len(outputs)};' if kind == "stuck" and outputs else ""
            force = f' "functional_inputs" = {parameters};' if inputs else ""
            write(f'        "force": V {{ "controls" = 0{constant_values};{force}{measure} }}\n')
            write(f'        W "{table}";\n')
            write(f'        "capture": V {{ "clocks" = {clocks}; "all_outputs" = {idle_outputs}; }}\n')
            write('        W "shift";\n')
            write(f'        V {{ "clocks" = 00; "controls" = 1{constant_values}; }}\n')
            write("    }\n")
        constant = dict(constants)
        write('    "tap" {\n')
        write('        W "tap";\n')
        write(f"        C {{ {setup(1, '0' * len(inputs))} }}\n")
        write('        Shift { V { "tck" = P; "trst_n" = #; "tms" = #; "tdi" = #; "tdo" = #; } }\n')
        write(f'        V {{ "tck" = {constant.get("tck", "0")}; "trst_n" = {constant.get("trst_n", "0")}; '
              f'"tms" = 0; "tdi" = 0; "tdo" = X; }}\n')
        write("    }\n")

        # The BIST pattern starts and ends with a shift cycle that holds the
        # clocks low while test_mode and scan_en settle
        if "test_mode" not in constant or "trst_n" not in constant or "tck" not in constant:
            raise PatternFileError(f"{pattern_path}: test_mode, trst_n and tck must be constants for the bist kind")
        bist_controls = "".join("0" if name == "test_mode" else value for name, value in constants)
        write('    "bist" {\n')
        write('        W "shift";\n')
        write(f"        C {{ {setup(1, '0' * len(inputs))} }}\n")
        write(f'        V {{ "controls" = 0{bist_controls}; }}\n')
        write('        W "bist";\n')
        write(f'        Shift {{ V {{ "core_clk" = P; {" ".join(f"{quoted(name)} = #;" for name in BIST_SIGNALS)} }} }}\n')
        write('        W "shift";\n')
        write(f"        V {{ {setup(1, '0' * len(inputs))} }}\n")
        write("    }\n")
        write("}\n\n")

        write("MacroDefs {\n")
        write('    "test_setup" {\n')
        write('        W "shift";\n')
        write(f"        V {{ {setup(1, '0' * len(inputs))} }}\n")
        write("    }\n")
        write("}\n\n")

        write('Pattern "scan_patterns" {\n')
        write('    W "shift";\n')
        write('    "setup": Macro "test_setup";\n')
        held = "0" * len(inputs)
        unload = ["X" * length] * CHAINS

        def load_unload(label, loads):
            write(f'    "{label}": Call "load_unload" {{\n')
            if inputs:
                write(f'        "functional_inputs" = {held};\n')
            for chain in range(CHAINS):
                write(f"        {quoted(scan_inputs[chain])} = {loads[chain]};\n")
            for chain in range(CHAINS):
                write(f"        {quoted(scan_outputs[chain])} = {expected(unload[chain])};\n")
            write("    }\n")

        counts = dict.fromkeys(KINDS, 0)
        for pattern in reader.patterns():
            number = pattern["number"]
            counts[pattern["kind"]] += 1
            if pattern["kind"] == "bist":
                # The functional clocks disturb the chains, so a response
                # still to unload is unloaded first
                if any(bits.strip("X") for bits in unload):
                    load_unload(f"unload before pattern {number}", ["0" * length] * CHAINS)
                    unload = ["X" * length] * CHAINS
                held = "0" * len(inputs)
                write(f'    "pattern {number} bist": Call "bist" {{\n')
                for name, column in bist_columns(pattern["bist"], pattern["tck_ratio"]).items():
                    write(f"        {quoted(name)} = {column};\n")
                write("    }\n")
                continue
            if pattern["kind"] == "tap":
                # A TAP pattern leaves the chains alone, so a response still
                # to unload waits for the next load
                if pattern["load"] is not None:
                    load_unload(f"pattern {number}", pattern["load"])
                    unload = ["X" * length] * CHAINS
                held = "0" * len(inputs)
                tap = pattern["tap"]
                write(f'    "pattern {number} tap": Call "tap" {{ "trst_n" = {tap["trst_n"]}; "tms" = {tap["tms"]}; '
                      f'"tdi" = {tap["tdi"]}; "tdo" = {expected(tap["tdo"])}; }}\n')
                continue
            load_unload(f"pattern {number}", pattern["load"])
            if pattern["kind"] != "chain":
                held = pattern["force"]
                write(f'    "pattern {number} capture": Call "capture_{pattern["kind"]}" {{')
                if inputs:
                    write(f' "functional_inputs" = {held};')
                if pattern["kind"] == "stuck" and outputs:
                    write(f' "functional_outputs" = {expected(pattern["measure"])};')
                write(" }\n")
            unload = pattern["unload"]
        load_unload("unload", ["0" * length] * CHAINS)
        write(f'    "end": V {{ {setup(1, held)} }}\n')
        write("}\n")

    os.replace(temporary, stil_path)
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"{stil_path}: {header['patterns']} patterns ({summary}), {length} shift cycles a load")


def main():
    if len(sys.argv) != 4:
        print("usage: write_stil.py PATTERN_FILE CHAIN_FILE STIL_FILE", file=sys.stderr)
        return 1
    try:
        write_stil(*sys.argv[1:])
    except (PatternFileError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        partial = sys.argv[3] + ".partial"
        if os.path.exists(partial):
            os.remove(partial)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
