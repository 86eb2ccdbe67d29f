#!/usr/bin/env python3
"""Cross-check of the pattern generator's fault grades by fault injection in the simulator."""

import argparse
import concurrent.futures
import math
import os
import queue
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

FAULT_COLUMNS = ["fault", "instance", "pin", "model", "class", "first_pattern", "representative", "first_possible",
                 "cause"]
NUMBER_COLUMNS = ["fault", "first_pattern", "representative", "first_possible"]
DETECTED_CLASSES = ["DT", "DC"]
UNDETECTED_CLASSES = ["UT", "UB", "UR", "AU", "TAP", "MACRO", "ND", "AB"]
STUCK_VALUE = {"sa0": "1'b0", "sa1": "1'b1"}
# A slow pin keeps this value through the at-speed window once it held it
# before the launch
SLOW_VALUE = {"str": "1'b0", "stf": "1'b1"}
MODELS = list(STUCK_VALUE) + list(SLOW_VALUE)
DETAIL_LINES = 12


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist copy to inject into")
    parser.add_argument("--injected", required=True, help="where the netlist with the drawn faults goes")
    parser.add_argument("--design", default="limpkin_fec")
    parser.add_argument("--chains", help="chain file, to name the flops in mismatch lines")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--simulate", required=True, help="command of one run, to which plusargs are added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--detected", type=int, default=200)
    parser.add_argument("--undetected", type=int, default=100)
    parser.add_argument("--transition-detected", type=int, default=0)
    parser.add_argument("--transition-undetected", type=int, default=0)
    parser.add_argument("--bist-detected", type=int, default=30,
                        help="stuck-at faults detected by the bist pattern, run on that pattern alone")
    parser.add_argument("--bist-undetected", type=int, default=5,
                        help="stuck-at faults left in class MACRO, run on the bist pattern alone")
    parser.add_argument("--transition-stride", type=int, default=1,
                        help="an undetected transition fault runs every Nth at-speed pattern")
    parser.add_argument("--window", default="lf_scan_pattern_tb.at_speed",
                        help="the bench's signal that is high from the launch edge to after the capture edge")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--cpus", default="", help="CPU list to pin the jobs to, as 0-3,8")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds a run")
    return parser.parse_args()


# Inputs

# Columns are found by the header's names, and columns beyond the ones
# needed here are kept as text
def read_faults(path):
    faults = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in FAULT_COLUMNS if column not in header]
        if missing or len(set(header)) != len(header):
            raise CheckError(f"{path}: header {header} lacks {missing} or repeats a column")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            fault = dict(zip(header, fields))
            try:
                for column in NUMBER_COLUMNS:
                    fault[column] = int(fault[column])
            except ValueError:
                raise CheckError(f"{path} line {number}: unreadable number in {line.strip()}")
            if fault["fault"] != len(faults):
                raise CheckError(f"{path} line {number}: fault {fault['fault']}, expected {len(faults)}")
            if fault["model"] not in MODELS:
                raise CheckError(f"{path} line {number}: unknown model {fault['model']}")
            if fault["class"] not in DETECTED_CLASSES + UNDETECTED_CLASSES:
                raise CheckError(f"{path} line {number}: unknown class {fault['class']}")
            faults.append(fault)
    if not faults:
        raise CheckError(f"{path}: no fault")
    return faults


def read_pattern_kinds(path):
    """Kind and capture record of every pattern, from the header's count and the pattern lines."""
    count = None
    kinds = []
    captures = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("patterns "):
                count = int(line.split()[1])
            elif line.startswith("pattern "):
                fields = line.split()
                if len(fields) != 3 or int(fields[1]) != len(kinds):
                    raise CheckError(f"{path} line {number}: pattern {fields[1:]} out of order")
                kinds.append(fields[2])
                captures.append(None)
            elif line.startswith("capture ") and kinds:
                if captures[-1] is not None:
                    raise CheckError(f"{path} line {number}: a second capture record in pattern {len(kinds) - 1}")
                captures[-1] = line.split()[1]
    if count is None:
        raise CheckError(f"{path}: no 'patterns' line")
    if count != len(kinds) or count == 0:
        raise CheckError(f"{path}: header gives {count} patterns, the file holds {len(kinds)}")
    return kinds, captures


def launches(capture):
    """A capture record of two pulses, such as core+lite,core, launches at its first and captures at its second."""
    return capture is not None and len(capture.split(",")) == 2


def read_chain_flops(path):
    flops = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.split("\t")
            if len(fields) >= 4 and fields[3] == "flop":
                flops.setdefault(int(fields[0]), []).append(fields[2])
    return flops


def name_flops(line, flops):
    """The bench names an unloaded flop by its place from scan_in when it has no chain file."""
    match = re.search(r"unload chain (\d+) bit \d+ flop (\d+) from scan_in", line)
    if match and int(match.group(1)) in flops and int(match.group(2)) < len(flops[int(match.group(1))]):
        name = flops[int(match.group(1))][int(match.group(2))]
        return line[:match.start(2)] + name + line[match.end():]
    return line


def check_claims(faults, kinds, captures):
    """The fault list's own consistency: a detected fault names a pattern of the file that can detect it."""
    problems = []
    for fault in faults:
        first = fault["first_pattern"]
        if fault["class"] in DETECTED_CLASSES:
            if not 0 <= first < len(kinds):
                problems.append(f"fault {fault['fault']} ({fault['class']}) names pattern {first} of {len(kinds)}")
            elif (kinds[first] == "chain") != (fault["class"] == "DC"):
                problems.append(f"fault {fault['fault']} ({fault['class']}) names pattern {first}, a {kinds[first]} pattern")
            elif fault["model"] in SLOW_VALUE and not launches(captures[first]):
                problems.append(f"transition fault {fault['fault']} names pattern {first}, "
                                f"captured {captures[first]} without a launch")
        elif first != -1:
            problems.append(f"fault {fault['fault']} ({fault['class']}) has first_pattern {first}")
        possible = fault["first_possible"]
        if possible != -1 and not 0 <= possible < len(kinds):
            problems.append(f"fault {fault['fault']} names pattern {possible} of {len(kinds)} as first possible")
    return problems


# Draw

def draw_faults(faults, generator, models, label, detected_count, undetected_count):
    pool = [fault for fault in faults if fault["model"] in models]
    detected = [fault for fault in pool if fault["class"] in DETECTED_CLASSES]
    shortfalls = []
    if len(detected) < detected_count:
        shortfalls.append(f"{len(detected)} detected {label} faults, {detected_count} required")
    drawn = generator.sample(detected, min(detected_count, len(detected)))

    # Smallest classes first, so that a class with fewer than its share
    # gives the rest to the larger ones
    by_class = {name: [fault for fault in pool if fault["class"] == name] for name in UNDETECTED_CLASSES}
    present = sorted((name for name in UNDETECTED_CLASSES if by_class[name]), key=lambda name: len(by_class[name]))
    remaining = undetected_count
    undetected_total = 0
    for index, name in enumerate(present):
        share = math.ceil(remaining / (len(present) - index))
        taken = generator.sample(by_class[name], min(share, len(by_class[name])))
        drawn += taken
        remaining = max(0, remaining - len(taken))
        undetected_total += len(taken)
    if undetected_total < undetected_count:
        shortfalls.append(f"{undetected_total} {label} faults of the other classes, {undetected_count} required")
    drawn.sort(key=lambda fault: fault["fault"])
    return drawn, shortfalls


# The bist pattern's own draw: faults that it detects, each to mismatch
# first in it, and faults left in class MACRO, each to show no known
# mismatch there. Both run on the bist pattern alone, since the scan
# patterns' claims are what the other draws check.
def draw_bist_faults(faults, generator, kinds, taken, detected_count, undetected_count):
    shortfalls = []
    bist = [index for index, kind in enumerate(kinds) if kind == "bist"]
    if not bist:
        if detected_count or undetected_count:
            shortfalls.append("no bist pattern in the pattern file")
        return [], shortfalls, None
    pool = [fault for fault in faults if fault["model"] in STUCK_VALUE and fault["fault"] not in taken]
    detected = [fault for fault in pool if fault["class"] in DETECTED_CLASSES and fault["first_pattern"] in bist]
    left = [fault for fault in pool if fault["class"] == "MACRO"]
    for count, members, label in ((detected_count, detected, "detected by the bist pattern"),
                                  (undetected_count, left, "left in class MACRO")):
        if len(members) < count:
            shortfalls.append(f"{len(members)} stuck-at faults {label}, {count} required")
    drawn = generator.sample(detected, min(detected_count, len(detected)))
    drawn += generator.sample(left, min(undetected_count, len(left)))
    drawn.sort(key=lambda fault: fault["fault"])
    return drawn, shortfalls, bist[0]


# Pin directions from the models

def read_pin_directions(paths):
    directions = {}
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|[;,()]")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            direction = None
            width = None
            for word in token.findall(match.group(2)):
                if word in ("input", "output", "inout"):
                    direction, width = word, None
                elif word == ";":
                    direction = None
                elif direction and word.startswith("["):
                    bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", word)
                    width = (int(bounds.group(1)), int(bounds.group(2))) if bounds else None
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", word) and word not in ("wire", "reg", "logic", "signed"):
                    pins[word] = (direction, width)
            directions[match.group(1)] = pins
    return directions


# Injection

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def split_concatenation(expression):
    inner = expression.strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        return None
    return [spaced(part.strip()) for part in inner[1:-1].split(",")]


def spaced(expression):
    """An escaped name ends at white space, so one that ends an expression keeps a space after it."""
    return expression + " " if "\\" in expression else expression


def write_injected_netlist(source, target, design, drawn, directions, window):
    """Copy of the netlist with each drawn fault behind +fault=ID.

    Every drawn pin is moved onto a wire of its own, joined to its net by a
    selector that gives the stuck value while its fault is chosen. An input
    pin's wire is driven from the net, so that the net's other loads keep the
    good value. An output pin's wire drives the net, so that the whole net
    takes the stuck value. A slow pin's selector keeps the value that the pin
    had before the launch edge while the bench's window is high, if that
    value was the one the pin is slow to leave."""
    with open(source) as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + re.escape(design) + r"\s*\(.*?^endmodule", text, flags=re.S | re.M)
    if not module:
        raise CheckError(f"{source}: no module {design}")

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", flags=re.S | re.M)
    for match in statement.finditer(text, module.start(), module.end()):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        instances[match.group(2).lstrip("\\")] = match

    # Pin sites, each with its wire and the faults that select it
    connection = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
    sites = {}
    failures = {}
    for fault in drawn:
        name, pin = fault["instance"], fault["pin"]
        if (name, pin) in sites:
            sites[(name, pin)]["faults"].append(fault)
            continue
        match = instances.get(name)
        if match is None:
            failures[fault["fault"]] = f"instance {name} is not in the netlist"
            continue
        cell = match.group(1)
        pin_name, bit = pin, None
        bit_match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bit_match:
            pin_name, bit = bit_match.group(1), int(bit_match.group(2))
        if cell not in directions or pin_name not in directions[cell]:
            failures[fault["fault"]] = f"cell {cell} has no pin {pin_name} in the models"
            continue
        direction, width = directions[cell][pin_name]
        if direction not in ("input", "output"):
            failures[fault["fault"]] = f"pin {pin} of {cell} is an {direction}"
            continue
        found = [item for item in connection.finditer(match.group(3)) if item.group(1) == pin_name]
        if len(found) > 1:
            failures[fault["fault"]] = f"pin {pin_name} of {name} is connected twice"
            continue
        index = None
        if bit is not None:
            if width is None or not found:
                failures[fault["fault"]] = f"pin {pin_name} of {name} is not a connected bus"
                continue
            parts = split_concatenation(found[0].group(2))
            if parts is None or len(parts) != abs(width[0] - width[1]) + 1:
                failures[fault["fault"]] = f"pin {pin_name} of {name} is not a concatenation of single bits"
                continue
            index = width[0] - bit if width[0] >= width[1] else bit - width[0]
            if not 0 <= index < len(parts):
                failures[fault["fault"]] = f"pin {pin} of {name} is out of its range"
                continue
            net = parts[index]
        else:
            net = spaced(found[0].group(2).strip()) if found else ""
        sites[(name, pin)] = {"wire": f"lf_fault_pin_{len(sites)}", "direction": direction, "net": net,
                              "match": match, "connection": found[0] if found else None, "index": index,
                              "pin_name": pin_name, "faults": [fault]}

    # Pin connections moved onto the wires, one edit an instance
    edits = {}
    for site in sites.values():
        match = site["match"]
        body = edits.get(match.start(3), (match.end(3), match.group(3)))[1]
        if site["connection"] is None:
            body = body.rstrip() + f",\n    .{site['pin_name']}({site['wire']})"
        else:
            pattern = re.compile(r"\.(" + site["pin_name"] + r")\s*\(([^()]*)\)")
            item = pattern.search(body)
            expression = site["wire"]
            if site["index"] is not None:
                parts = split_concatenation(item.group(2))
                parts[site["index"]] = site["wire"]
                expression = "{" + ", ".join(parts) + "}"
            body = body[:item.start(2)] + expression + body[item.end(2):]
        edits[match.start(3)] = (match.end(3), body)

    lines = [" // Fault injection\n integer lf_fault_id = -1;\n"]
    for site in sites.values():
        value = site["wire"] if site["direction"] == "output" else (site["net"] or "1'bz")
        old = site["wire"] + "_old"
        lines.append(f" wire {site['wire']};\n")
        if any(fault["model"] in SLOW_VALUE for fault in site["faults"]):
            lines.append(f" reg {old};\n always @({value} or {window})\n  if (!{window})\n   {old} = {value};\n")
        choice = value
        for fault in site["faults"]:
            if fault["model"] in STUCK_VALUE:
                choice = f"lf_fault_id == {fault['fault']} ? {STUCK_VALUE[fault['model']]} : {choice}"
            else:
                kept = SLOW_VALUE[fault["model"]]
                choice = f"lf_fault_id == {fault['fault']} && {window} && {old} === {kept} ? {kept} : {choice}"
        if site["direction"] == "input":
            lines.append(f" assign {site['wire']} = {choice};\n")
        elif site["net"]:
            lines.append(f" assign {site['net']} = {choice};\n")
    lines.append(' initial begin\n  if (!$value$plusargs("fault=%d", lf_fault_id))\n   lf_fault_id = -1;\n'
                 '  case (lf_fault_id)\n   -1: $display("FAULT none");\n')
    for fault in drawn:
        if fault["fault"] not in failures:
            label = f"{fault['instance']} {fault['pin']} {fault['model']}"
            lines.append(f'   {fault["fault"]}: $display("FAULT %0d injected {label}", lf_fault_id);\n')
    lines.append('   default: $fatal(1, "FAULT %0d is not among the drawn faults", lf_fault_id);\n  endcase\n end\n')

    end = module.end() - len("endmodule")
    pieces = []
    position = 0
    for start, (stop, body) in sorted(edits.items()):
        pieces += [text[position:start], body]
        position = stop
    pieces += [text[position:end], "".join(lines), text[end:]]
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return failures, len(sites)


# Runs

class Run:
    def __init__(self, name, fault, first, last, stop, stride=1):
        self.name = name
        self.fault = fault
        self.first = first
        self.last = last
        self.stop = stop
        self.stride = stride
        self.verdict = None
        self.mismatch = None
        self.note = ""
        self.seconds = 0.0
        self.details = []
        self.mismatches = []  # (pattern, observed) of every listed mismatch
        self.applied = 0


def cpu_list(text):
    cpus = []
    for part in filter(None, text.split(",")):
        low, _, high = part.partition("-")
        cpus += range(int(low), int(high or low) + 1)
    return cpus


# Runs in progress, each in a process group of its own, ended when the check is stopped
running = set()
running_lock = threading.Lock()
stopping = threading.Event()


def stop_runs(*_):
    stopping.set()
    with running_lock:
        for process in running:
            os.killpg(process.pid, signal.SIGKILL)
    raise KeyboardInterrupt


def run_one(run, command, log_path, timeout, cpus):
    cpu = cpus.get() if cpus else None
    start = time.monotonic()
    status = None
    try:
        # A run is pinned with taskset, since preexec_fn is not safe beside the pool's threads
        if cpu is not None:
            command = ["taskset", "-c", str(cpu)] + command
        with open(log_path, "w") as log:
            with running_lock:
                if stopping.is_set():
                    return
                process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
                running.add(process)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            with running_lock:
                running.discard(process)
    finally:
        run.seconds = time.monotonic() - start
        if cpus:
            cpus.put(cpu)
    judge(run, log_path, status, timeout)


def judge(run, log_path, status, timeout):
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    passed = any(line.startswith("PATTERNS PASS") for line in lines)
    firsts = [re.match(r"FIRST MISMATCH pattern (\d+)", line) for line in lines]
    firsts = [int(match.group(1)) for match in firsts if match]
    injected = [line for line in lines if line.startswith("FAULT ")]
    expected_injection = "FAULT none" if run.fault is None else f"FAULT {run.fault['fault']} injected"
    run.details = [line for line in lines if line.startswith("MISMATCH ")][:DETAIL_LINES]
    for line in lines:
        match = re.match(r"MISMATCH pattern (\d+) .*, observed (\S+)$", line)
        if match:
            run.mismatches.append((int(match.group(1)), match.group(2).lower()))
    if not run.stop and any(re.match(r"\d+ more mismatches not listed", line) for line in lines):
        run.note = "mismatches left unlisted"
        return
    run.applied = sum(int(match.group(1)) for match in
                      (re.match(r"\w+ patterns: (\d+) applied", line) for line in lines) if match)
    if status is None:
        run.note = f"no result within {timeout:.0f} s"
    elif not injected or not injected[0].startswith(expected_injection):
        run.note = f"the fault was not injected ({injected[0] if injected else 'no FAULT line'})"
    elif passed and status == 0 and not firsts:
        run.verdict = "pass"
    elif len(firsts) == 1 and status != 0 and not passed:
        run.verdict = "mismatch"
        run.mismatch = firsts[0]
    else:
        run.note = f"exit {status}, {'a' if passed else 'no'} PASS line, {len(firsts)} FIRST MISMATCH lines"


# Report

def claim_text(fault):
    possible = fault["first_possible"]
    maybe = f", unknown from {possible}" if possible >= 0 else ""
    if fault["class"] in DETECTED_CLASSES:
        return f"first mismatch in {fault['first_pattern']}{maybe}"
    return f"no known mismatch{maybe}" if possible >= 0 else "no mismatch"


def result_text(run):
    if run.verdict == "mismatch":
        return f"first mismatch in {run.mismatch}"
    if run.verdict == "pass":
        every = f" (every {run.stride})" if run.stride > 1 else ""
        return f"no mismatch in {run.first}..{run.last}{every}"
    return "no verdict: " + run.note


# The generator names, besides the first pattern whose compared bits detect a
# fault, the first in which a compared bit is known in the good machine and
# unknown in the faulty one. The simulator may show such a bit as X, which
# the bench counts as a mismatch, or as the good value, since its cell models
# resolve some unknowns that the generator's logic keeps. So no mismatch may
# come before the earlier of the two, a detected fault must show a known
# mismatch in its first pattern, and a fault not detected may show unknown
# values only, from its first possible pattern on.
def agrees(run):
    fault = run.fault
    if run.verdict is None:
        return None
    first = fault["first_pattern"]
    possible = fault["first_possible"]
    earliest = min(value for value in (first, possible) if value >= 0) if max(first, possible) >= 0 else None
    if any(earliest is None or pattern < earliest for pattern, _ in run.mismatches):
        return False
    if fault["class"] in DETECTED_CLASSES:
        if run.verdict != "mismatch":
            return False
        if possible < 0 or possible >= first:
            return run.mismatch == first
        return any(pattern == first and observed in ("0", "1") for pattern, observed in run.mismatches)
    if run.verdict == "pass":
        return True
    return possible >= 0 and all(observed not in ("0", "1") for _, observed in run.mismatches)


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    signal.signal(signal.SIGTERM, stop_runs)
    signal.signal(signal.SIGINT, stop_runs)
    os.makedirs(os.path.join(arguments.out, "runs"), exist_ok=True)

    faults = read_faults(arguments.faults)
    kinds, captures = read_pattern_kinds(arguments.patterns)
    problems = check_claims(faults, kinds, captures)
    for problem in problems[:20]:
        print(f"GRADER FAIL fault list: {problem}")
    if problems:
        raise CheckError(f"{len(problems)} faults with a first_pattern that their class does not allow")

    # Each kind of fault has a random sequence of its own, so that either
    # draw is the same whatever the other's counts
    drawn, shortfalls = draw_faults(faults, random.Random(arguments.seed), STUCK_VALUE, "stuck-at",
                                    arguments.detected, arguments.undetected)
    slow, slow_shortfalls = draw_faults(faults, random.Random(arguments.seed), SLOW_VALUE, "transition",
                                        arguments.transition_detected, arguments.transition_undetected)
    drawn = sorted(drawn + slow, key=lambda fault: fault["fault"])
    shortfalls += slow_shortfalls
    bist_drawn, bist_shortfalls, bist_pattern = draw_bist_faults(
        faults, random.Random(f"bist {arguments.seed}"), kinds, {fault["fault"] for fault in drawn},
        arguments.bist_detected, arguments.bist_undetected)
    bist_ids = {fault["fault"] for fault in bist_drawn}
    drawn = sorted(drawn + bist_drawn, key=lambda fault: fault["fault"])
    shortfalls += bist_shortfalls
    for shortfall in shortfalls:
        print(f"GRADER FAIL draw: {shortfall}")
    directions = read_pin_directions(arguments.models)
    flops = read_chain_flops(arguments.chains) if arguments.chains else {}
    failures, pins = write_injected_netlist(arguments.netlist, arguments.injected, arguments.design, drawn, directions,
                                            arguments.window)
    print(f"{len(faults)} faults, {len(kinds)} patterns; drew {len(drawn) - len(slow)} stuck-at ({len(bist_drawn)} for "
          f"the bist pattern) and {len(slow)} transition faults with seed {arguments.seed}, "
          f"{len(drawn) - len(failures)} of them injected at {pins} pins")

    # Stuck-at faults are graded on the chain and stuck-at patterns, which
    # come first in the file. A transition fault acts only in a pattern that
    # launches, so its runs start at the first of them.
    last = len(kinds) - 1
    last_stuck = max(index for index, kind in enumerate(kinds) if kind in ("chain", "stuck"))
    at_speed = [index for index, capture in enumerate(captures) if launches(capture)]
    if slow and not at_speed:
        raise CheckError(f"{arguments.patterns}: transition faults drawn, but no pattern launches")
    compile_run = Run("compile", None, 0, 0, 0)
    baseline = Run("baseline", None, 0, last, 0)
    runs = []
    for fault in drawn:
        if fault["fault"] in failures:
            continue
        first, stride = 0, 1
        window = fault["first_pattern"] if fault["class"] in DETECTED_CLASSES else last_stuck
        if fault["model"] in SLOW_VALUE:
            first = at_speed[0]
            if fault["class"] not in DETECTED_CLASSES:
                window, stride = at_speed[-1], arguments.transition_stride
        if fault["fault"] in bist_ids:
            first = window = bist_pattern
        # Unknown values may come first: the run then goes on to its window's end
        possible = fault["first_possible"]
        stop = 0 if 0 <= possible and (fault["class"] not in DETECTED_CLASSES or possible < fault["first_pattern"]) else 1
        runs.append(Run(f"fault_{fault['fault']}", fault, first, window, stop, stride))
    runs.sort(key=lambda run: run.first - run.last)
    runs.insert(0, baseline)

    base_command = shlex.split(arguments.simulate)

    def command(run):
        plusargs = [f"+patterns={arguments.patterns}", f"+first={run.first}", f"+last={run.last}"]
        if run.stride > 1:
            plusargs.append(f"+stride={run.stride}")
        if run.stop:
            plusargs.append(f"+stop_after_mismatches={run.stop}")
        else:
            plusargs.append("+report_limit=1000000")
        if run.fault is not None:
            plusargs.append(f"+fault={run.fault['fault']}")
        return base_command + plusargs

    cpus = None
    pinned = cpu_list(arguments.cpus)
    if pinned:
        cpus = queue.Queue()
        for cpu in pinned[:arguments.jobs]:
            cpus.put(cpu)
    log_of = lambda run: os.path.join(arguments.out, "runs", run.name + ".log")

    # A mismatch without a fault is reported by the baseline, and the faults
    # still run, because expected values that the generator got wrong show as
    # disagreements too
    run_one(compile_run, command(compile_run), log_of(compile_run), arguments.timeout, cpus)
    if compile_run.verdict is None:
        print(f"GRADER FAIL the netlist with the drawn faults ran pattern 0 without a verdict: {compile_run.note} "
              f"(see {log_of(compile_run)})")
        return 1
    if compile_run.verdict != "pass":
        print(f"pattern 0 without a fault: {result_text(compile_run)}")
    planned = sum(len(range(run.first, run.last + 1, run.stride)) for run in runs)
    print(f"compiled and ran pattern 0 in {compile_run.seconds:.1f} s; {len(runs)} runs of {planned} patterns "
          f"in all on {arguments.jobs} jobs")

    done = 0
    lock = threading.Lock()

    def work(run):
        nonlocal done
        run_one(run, command(run), log_of(run), arguments.timeout, cpus)
        with lock:
            done += 1
            if done % 25 == 0 or done == len(runs):
                print(f"  {done} of {len(runs)} runs done after {time.monotonic() - started:.0f} s", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(work, runs))

    # Table
    fault_runs = {run.fault["fault"]: run for run in runs if run.fault is not None}
    table_path = os.path.join(arguments.out, "report.tsv")
    rows = []
    with open(table_path, "w") as table:
        table.write("\t".join(["fault", "instance", "pin", "model", "class", "claim", "simulated", "agree",
                               "seconds"]) + "\n")
        for fault in drawn:
            run = fault_runs.get(fault["fault"])
            if run is None:
                simulated, agree, seconds = "not injected: " + failures[fault["fault"]], "no verdict", 0.0
            else:
                result = agrees(run)
                simulated = result_text(run)
                agree = "no verdict" if result is None else ("yes" if result else "NO")
                seconds = run.seconds
            rows.append((fault, run, agree))
            table.write("\t".join([str(fault["fault"]), fault["instance"], fault["pin"], fault["model"],
                                   fault["class"], claim_text(fault), simulated, agree, f"{seconds:.1f}"]) + "\n")

    # Summary
    summary = []
    wall = time.monotonic() - started
    core_seconds = sum(run.seconds for run in runs) + compile_run.seconds
    summary.append(f"faults.tsv: {len(faults)} faults; pattern file: {len(kinds)} patterns "
                   f"({', '.join(f'{kinds.count(kind)} {kind}' for kind in sorted(set(kinds)))})")
    summary.append(f"drawn with seed {arguments.seed}: {len(drawn) - len(slow)} stuck-at and {len(slow)} transition "
                   f"faults")
    if bist_drawn:
        summary.append(f"of the stuck-at faults, {len(bist_drawn)} run on the bist pattern {bist_pattern} alone: "
                       f"{sum(fault['class'] in DETECTED_CLASSES for fault in bist_drawn)} that it detects, "
                       f"{sum(fault['class'] == 'MACRO' for fault in bist_drawn)} left in class MACRO")
    if slow:
        every = f", one in {arguments.transition_stride} for the undetected" if arguments.transition_stride > 1 else ""
        summary.append(f"transition faults on patterns {at_speed[0]}..{at_speed[-1]} ({len(at_speed)} at speed){every}")
    summary.append("model       class  drawn  agree  disagree  no_verdict")
    for label, models, bist_only in (("stuck-at", STUCK_VALUE, False), ("bist", STUCK_VALUE, True),
                                     ("transition", SLOW_VALUE, False)):
        for name in DETECTED_CLASSES + UNDETECTED_CLASSES:
            members = [row for row in rows if row[0]["class"] == name and row[0]["model"] in models
                       and (row[0]["fault"] in bist_ids) == bist_only]
            if members:
                summary.append(f"{label:10}  {name:5}  {len(members):5}  {sum(row[2] == 'yes' for row in members):5}  "
                               f"{sum(row[2] == 'NO' for row in members):8}  "
                               f"{sum(row[2] == 'no verdict' for row in members):10}")
    agreements = sum(row[2] == "yes" for row in rows)
    disagreements = [row for row in rows if row[2] == "NO"]
    unjudged = [row for row in rows if row[2] == "no verdict"]
    summary.append(f"baseline without a fault, patterns 0..{last}: {result_text(baseline)}")
    summary.append(f"agreements {agreements}, disagreements {len(disagreements)}, without a verdict {len(unjudged)}")
    applied = sum(run.applied for run in runs) + compile_run.applied
    summary.append(f"{len(runs) + 1} runs applied {applied} patterns of their windows' {planned + 1} "
                   f"in {core_seconds:.0f} s, {wall:.0f} s wall on {arguments.jobs} jobs")
    for fault, run, _ in disagreements:
        summary.append(f"DISAGREE fault {fault['fault']} {fault['instance']} {fault['pin']} {fault['model']} "
                       f"class {fault['class']} first_pattern {fault['first_pattern']}: {result_text(run)} "
                       f"(log {log_of(run)})")
        summary += ["    " + name_flops(line, flops) for line in run.details]
    for fault, run, _ in unjudged:
        reason = failures.get(fault["fault"]) if run is None else run.note
        summary.append(f"NO VERDICT fault {fault['fault']} {fault['instance']} {fault['pin']} {fault['model']}: {reason}")

    failed = []
    if shortfalls:
        failed.append("fewer faults drawn than required")
    if baseline.verdict != "pass":
        failed.append("the run without a fault did not pass")
        summary += ["    " + name_flops(line, flops) for line in baseline.details]
    if disagreements:
        slow_disagreements = sum(row[0]["model"] in SLOW_VALUE for row in disagreements)
        failed.append(f"{len(disagreements)} disagreements ({len(disagreements) - slow_disagreements} stuck-at, "
                      f"{slow_disagreements} transition)")
    if unjudged:
        failed.append(f"{len(unjudged)} runs without a verdict")
    if failed:
        summary.append("GRADER FAIL " + ", ".join(failed))
    else:
        summary.append(f"GRADER PASS {len(drawn)} faults, every claim confirmed by simulation")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"table: {table_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"GRADER FAIL {error}")
        sys.exit(1)
    except KeyboardInterrupt:
        print("GRADER FAIL stopped before every run had ended")
        sys.exit(1)
