#!/usr/bin/env python3
"""Bit-exact reference model of limpkin_fec at its stream and register ports."""

import argparse
import copy
import functools
import sys
from dataclasses import dataclass, field

import numpy as np

import reed_solomon as rs
import transmitter as tx
import viterbi

FRAME_BEATS = 1024
FLUSH_STEPS = 320
BLOCKS_PER_FRAME = tx.FRAME_BITS // viterbi.BLOCK
ENTRIES_PER_FRAME = 2 * BLOCKS_PER_FRAME

DERAND = 1
DUAL_BASIS = 2
RETRY = 4
CONTROL_RESET = DERAND | DUAL_BASIS | RETRY

COUNTER_NAMES = [
    "FRAMES_IN", "FRAMES_OUT", "FRAMING_ERRORS", "MARKER_ERRORS",
    "CW_CORRECTED", "CW_RESCUED", "CW_FAILED", "BYTES_CORRECTED",
    "RETRY_CHECKS", "RETRY_DEADLINE", "TRACES_DROPPED", "FRAMES_ABANDONED",
]
STATUS_FAIL = 0x80
STATUS_RESCUED = 0x40
STATUS_FRAME_ERROR = 0x20

# Registers and IDCODE
# REVISION is the metal revision. It sets CONFIG bits 11:8 and the IDCODE
# version, which the block reads from the same tie cells.
IDENTITY = 0x4C464543
GF_MULTIPLIERS = 16
REVISION = 2
ID_PART = 0x4C46
ID_MANUFACTURER = 0
ID_ADDRESS = 0x000
CONFIG_ADDRESS = 0x004
CONTROL_ADDRESS = 0x008
STATUS_ADDRESS = 0x010
COUNTER_ADDRESS = 0x040


@dataclass
class Frame:
    step_bytes: np.ndarray
    control: int
    framing_error: bool = False
    lost_tlast: bool = False
    marker_error: bool = False
    decoded_bits: np.ndarray = None
    path_margins: np.ndarray = None
    entries: list = field(default_factory=list)
    codeblock: list = None
    failed: list = field(default_factory=list)
    rescued: list = field(default_factory=list)
    written: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    syndromes: list = field(default_factory=list)
    stopped_at_deadline: bool = False

    @property
    def derand(self):
        return bool(self.control & DERAND)

    @property
    def dual_basis(self):
        return bool(self.control & DUAL_BASIS)

    @property
    def retry(self):
        return bool(self.control & RETRY)


# Ingress framing
def frames_from_beats(beats, control, counters):
    """Cut the input beats into frames of 8,192 steps.

    An early tlast ends a frame and the rest is filled with neutral steps. A
    frame without tlast on beat 1023 ends there, and beats up to and including
    the next tlast are dropped.
    """
    frames = []
    current = []
    discarding = False

    def close(framing_error, lost_tlast=False):
        step_bytes = np.full(tx.FRAME_BITS, tx.NEUTRAL_BYTE, dtype=np.uint8)
        for index, word in enumerate(current):
            for lane in range(8):
                step_bytes[8 * index + lane] = (word >> (8 * lane)) & 0xFF
        frames.append(Frame(step_bytes, control, framing_error, lost_tlast))
        counters["FRAMES_IN"] += 1
        if framing_error:
            counters["FRAMING_ERRORS"] += 1

    for last, word in beats:
        if discarding:
            discarding = not last
            continue
        current.append(word)
        if last:
            close(len(current) < FRAME_BEATS)
            current = []
        elif len(current) == FRAME_BEATS:
            close(True, lost_tlast=True)
            current = []
            discarding = True
    return frames


# Viterbi decoding, points and alternative entries
def decode_frames(frames, counters):
    steps = np.concatenate([f.step_bytes for f in frames]
                           + [np.full(FLUSH_STEPS, tx.NEUTRAL_BYTE, dtype=np.uint8)])
    # The beats dropped after a frame that lost its tlast leave the encoder
    # state at the next frame unknown, so the metrics are cleared after it.
    clear_after = [(number + 1) * tx.FRAME_BITS - 1
                   for number, frame in enumerate(frames) if frame.lost_tlast]
    decisions, margins, tail_zero = viterbi.run_trellis(steps, clear_after=clear_after)
    blocks = len(frames) * BLOCKS_PER_FRAME
    states = viterbi.survivor_states(decisions, tail_zero, blocks)
    decoded = viterbi.decoded_states(states)
    path_margins = margins[np.arange(len(states)), states]

    for number, frame in enumerate(frames):
        frame_start = number * tx.FRAME_BITS
        frame.decoded_bits = (states[frame_start:frame_start + tx.FRAME_BITS] >> 5).astype(np.uint8)
        frame.path_margins = path_margins[frame_start:frame_start + tx.FRAME_BITS]
        entries = [0] * ENTRIES_PER_FRAME
        for block in range(BLOCKS_PER_FRAME):
            first_step = block * viterbi.BLOCK
            start = frame_start + first_step
            points = viterbi.least_reliable_points(
                path_margins[start:start + viterbi.BLOCK], first_step)
            for rank, (step, margin) in enumerate(points):
                merged, mask = viterbi.competitor_trace(
                    decisions, states, decoded, frame_start + step, frame_start)

                # A point whose own state leaves the decoded bits logs no entry
                if mask & viterbi.OWN_STATE_BITS:
                    continue
                if not merged:
                    counters["TRACES_DROPPED"] += 1
                entries[2 * block + rank] = viterbi.alternative_entry(step, margin, mask, merged)
        frame.entries = entries


# Byte packing and marker check
def pack_frame(frame, counters):
    bits = frame.decoded_bits
    marker = 0
    for bit in bits[:tx.MARKER_BITS]:
        marker = (marker << 1) | int(bit)
    frame.marker_error = marker != tx.SYNC_MARKER
    if frame.marker_error:
        counters["MARKER_ERRORS"] += 1
    codeblock = tx.pack_bits([int(b) for b in bits[tx.MARKER_BITS:]])
    if frame.derand:
        codeblock = [b ^ p for b, p in zip(codeblock, tx.PSEUDO_RANDOM_BYTES)]
    frame.codeblock = codeblock


# Reed-Solomon decoding
def conventional(frame, symbols):
    return rs.to_conventional(symbols) if frame.dual_basis else list(symbols)


def to_stored(frame, value):
    return rs.TO_DUAL[value] if frame.dual_basis else value


def first_decode(frame, counters):
    frame.failed = []
    frame.written = [0] * tx.DEPTH
    frame.syndromes = []
    for c in range(tx.DEPTH):
        symbols = [frame.codeblock[tx.DEPTH * i + c] for i in range(rs.N)]
        syndrome = rs.syndromes(conventional(frame, symbols))
        frame.syndromes.append(syndrome)
        errors = rs.solve(syndrome)
        if errors is None:
            frame.failed.append(c)
            continue
        written = 0
        for index, value in errors.items():
            stored = to_stored(frame, value)
            if stored:
                frame.codeblock[tx.DEPTH * index + c] ^= stored
                written += 1
        frame.written[c] = written
        if written:
            counters["CW_CORRECTED"] += 1
            counters["BYTES_CORRECTED"] += written


# Retry
def entry_flips(entry):
    """Codeblock bytes flipped by an entry, as {byte index: flip pattern}."""
    step = entry & 0x1FFF
    mask = (entry >> 16) & ((1 << viterbi.TRACE_LIMIT) - 1)
    flips = {}
    for i in range(viterbi.TRACE_LIMIT):
        if not (mask >> i) & 1:
            continue
        bit = step - 1 - i - tx.MARKER_BITS
        if bit < 0:
            continue
        flips[bit // 8] = flips.get(bit // 8, 0) ^ (0x80 >> (bit % 8))
    return flips


@functools.lru_cache(maxsize=None)
def solve(syndrome):
    return rs.solve(list(syndrome))


def retry_order(entries):
    """Valid entries by rising margin, then address."""
    valid = [e for e in entries if (e >> 46) & 1]
    return sorted(valid, key=lambda e: (e >> 13) & 7)


def retry_frame(frame, counters, checks_before_deadline):
    frame.rescued = []
    frame.checks = []
    frame.stopped_at_deadline = False
    pending = list(frame.failed)
    if not (frame.retry and pending):
        return

    for entry in retry_order(frame.entries):
        flips = entry_flips(entry)
        touched = sorted({index % tx.DEPTH for index in flips} & set(pending))
        for c in touched:
            if checks_before_deadline is not None and len(frame.checks) >= checks_before_deadline:
                frame.stopped_at_deadline = True
                counters["RETRY_DEADLINE"] += 1
                return

            # One check
            syndrome = frame.syndromes[c]
            codeword_flips = {index // tx.DEPTH: pattern
                              for index, pattern in flips.items() if index % tx.DEPTH == c}
            for index, pattern in codeword_flips.items():
                value = rs.TO_CONVENTIONAL[pattern] if frame.dual_basis else pattern
                syndrome = rs.add_error(syndrome, index, value)
            errors = solve(tuple(syndrome))
            counters["RETRY_CHECKS"] += 1
            frame.checks.append((entry, c, errors is not None))
            if errors is None:
                continue

            # Write back the bytes that differ
            change = dict(codeword_flips)
            for index, value in errors.items():
                change[index] = change.get(index, 0) ^ to_stored(frame, value)
            written = 0
            for index, pattern in change.items():
                if pattern:
                    frame.codeblock[tx.DEPTH * index + c] ^= pattern
                    written += 1
            frame.written[c] = written
            frame.rescued.append(c)
            pending.remove(c)
            counters["CW_RESCUED"] += 1
            counters["BYTES_CORRECTED"] += written
            if not pending:
                return


# Egress
def output_beats(frame, counters):
    status = []
    for c in range(tx.DEPTH):
        byte = frame.written[c] & 0x1F
        if c in frame.failed and c not in frame.rescued:
            byte = STATUS_FAIL
            counters["CW_FAILED"] += 1
        elif c in frame.rescued:
            byte |= STATUS_RESCUED
        if frame.framing_error or frame.marker_error:
            byte |= STATUS_FRAME_ERROR
        status.append(byte)
    data = frame.codeblock[:tx.TRANSFER_FRAME_BYTES] + status
    result = []
    for m in range(len(data) // 8):
        word = 0
        for i in range(8):
            word |= data[8 * m + i] << (8 * i)
        result.append((0, 1 if m == len(data) // 8 - 1 else 0, word))
    counters["FRAMES_OUT"] += 1
    return result


@dataclass
class Result:
    output: list
    counters: dict
    frames: list


def receive(beats, control=CONTROL_RESET):
    """Everything up to the first decodes, which no deadline can change."""
    counters = {name: 0 for name in COUNTER_NAMES}
    frames = frames_from_beats(beats, control, counters)
    if frames:
        decode_frames(frames, counters)
    for frame in frames:
        pack_frame(frame, counters)
        first_decode(frame, counters)
    return Result([], counters, frames)


def complete(received, checks_before_deadline=None):
    """Retry and egress of received frames, leaving received as it was.

    checks_before_deadline caps the retry checks of each frame that has a
    frame after it; None leaves them unlimited.
    """
    counters = dict(received.counters)
    frames = [copy.copy(f) for f in received.frames]
    output = []
    for number, frame in enumerate(frames):
        frame.codeblock = list(frame.codeblock)
        frame.written = list(frame.written)
        has_deadline = number + 1 < len(frames)
        retry_frame(frame, counters, checks_before_deadline if has_deadline else None)
        output.extend(output_beats(frame, counters))
    return Result(output, counters, frames)


def run(beats, control=CONTROL_RESET, checks_before_deadline=None):
    """Model one input stream followed by a FLUSH.

    beats is a list of (tlast, tdata). Returns output beats as
    (tuser, tlast, tdata), the counters and the frames.
    """
    return complete(receive(beats, control), checks_before_deadline)


# Register reads
def config_value(revision=REVISION):
    return (revision & 0xF) << 8 | GF_MULTIPLIERS & 0x1F


def idcode_value(revision=REVISION, manufacturer=ID_MANUFACTURER):
    return (revision & 0xF) << 28 | ID_PART << 12 | (manufacturer & 0x7FF) << 1 | 1


def read_register(address, control=CONTROL_RESET, counters=None, status=0,
                  core_reset=False, revision=REVISION):
    """Value of an AXI4-Lite read at byte address.

    counters maps the counter names to their values, status holds
    FLUSH_BUSY and OFFLINE, and core_reset is the core domain's reset, under
    which the counters read 0 and STATUS shows CORE_RESET.
    """
    word = address & 0xFFC
    if word == ID_ADDRESS:
        return IDENTITY
    if word == CONFIG_ADDRESS:
        return config_value(revision)
    if word == CONTROL_ADDRESS:
        return control & 0x7
    if word == STATUS_ADDRESS:
        return (status & 0x3) | (4 if core_reset else 0)
    number = (word - COUNTER_ADDRESS) // 4
    if word >= COUNTER_ADDRESS and number < len(COUNTER_NAMES):
        if core_reset or counters is None:
            return 0
        return counters[COUNTER_NAMES[number]] & 0xFFFFFFFF
    return 0


# Case files
def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                lines.append(line)
    return lines


def read_input(path):
    beats = []
    for line in read_hex(path):
        if line.lower() == "f" + "0" * 16:
            break
        beats.append((int(line[0], 16), int(line[1:], 16)))
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder holding input.hex")
    parser.add_argument("--control", type=lambda text: int(text, 0), default=None,
                        help="CONTROL value (default: the case's control.hex, else 0x7)")
    parser.add_argument("--checks", type=int, default=None,
                        help="retry checks before the deadline (default unlimited)")
    args = parser.parse_args()

    control = args.control
    if control is None:
        try:
            control = int(read_hex(f"{args.case}/control.hex")[0], 16)
        except FileNotFoundError:
            control = CONTROL_RESET
    result = run(read_input(f"{args.case}/input.hex"), control, args.checks)

    # Compare with the expected files
    expected = read_hex(f"{args.case}/expected.hex")
    got = [f"{(tuser << 1) | tlast:x}{word:016x}" for tuser, tlast, word in result.output]
    got.append("f" + "0" * 16)
    misses = sum(1 for a, b in zip(got, expected) if a != b) + abs(len(got) - len(expected))
    counter_misses = 0
    for name, line in zip(COUNTER_NAMES, read_hex(f"{args.case}/counters.hex")):
        value = result.counters[name]
        if line != "x" * 8 and int(line, 16) != value:
            counter_misses += 1
        print(f"{name:18s} {value:8d}   expected {line}")
    print(f"output beats: {len(got) - 1}, mismatching lines: {misses}, "
          f"counter mismatches: {counter_misses}")
    return 1 if misses or counter_misses else 0


if __name__ == "__main__":
    sys.exit(main())
