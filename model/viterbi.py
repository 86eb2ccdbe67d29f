# Viterbi decoder with trace-forward, least reliable points and competitor traces

import numpy as np

STATES = 64
BLOCK = 64
MARGIN_CAP = 7
ELIGIBLE_STEP = 38
TRACE_LIMIT = 30
G1_TAPS = 0b1111001
G2_TAPS = 0b1011011

# Trellis connections
STATE = np.arange(STATES)
PRED0 = (STATE & 31) << 1
PRED1 = PRED0 | 1


def _parity(value):
    return bin(value).count("1") & 1


def _expected(pred_bit):
    """Plain code bits (c1, c2) on the branch into each state from p0 or p1."""
    c1 = np.zeros(STATES, dtype=np.int64)
    c2 = np.zeros(STATES, dtype=np.int64)
    for s in range(STATES):
        register = ((s >> 5) << 6) | ((s & 31) << 1) | pred_bit
        c1[s] = _parity(register & G1_TAPS)
        c2[s] = _parity(register & G2_TAPS)
    return c1, c2


EXPECTED = (_expected(0), _expected(1))


# Symbol costs
def specified_cost(y, bit):
    """Disagreeing symbols cost their magnitude plus one, 1 to 4."""
    if bit:
        return 0 if y >= 4 else 4 - y
    return 0 if y <= 3 else y - 3


def proportional_cost(y, bit):
    """Costs proportional to the uniform quantizer's log-likelihood ratio, 1 to 7."""
    if bit:
        return 0 if y >= 4 else 7 - 2 * y
    return 0 if y <= 3 else 2 * y - 7


def branch_table(cost):
    """Branch metrics into each state from p0 and p1, for every input byte."""
    table = np.zeros((2, 256, STATES), dtype=np.int16)
    for byte in range(256):
        y1 = byte & 7
        y2 = 7 - ((byte >> 3) & 7)
        for pred_bit in range(2):
            c1, c2 = EXPECTED[pred_bit]
            for s in range(STATES):
                table[pred_bit, byte, s] = cost(y1, c1[s]) + cost(y2, c2[s])
    return table


SPECIFIED_TABLE = branch_table(specified_cost)


# Add-compare-select
def acs_step(metrics, bm0, bm1, width):
    """One trellis step on metrics of shape (lanes, 64), modulo 2^width."""
    modulus = 1 << width
    cand0 = (metrics[:, PRED0] + bm0) & (modulus - 1)
    cand1 = (metrics[:, PRED1] + bm1) & (modulus - 1)
    diff = (cand0 - cand1) & (modulus - 1)
    diff = np.where(diff >= modulus // 2, diff - modulus, diff)
    decision = diff > 0
    metrics = np.where(decision, cand1, cand0)
    margin = np.minimum(np.abs(diff), MARGIN_CAP)
    return metrics, decision, margin


def run_trellis(step_bytes, table=SPECIFIED_TABLE, width=7, clear_after=()):
    """Run one stream from a trellis restart.

    The metrics are cleared after each step in clear_after, whose own
    decisions still come from the metrics before it. Returns decisions and
    margins, each (steps, 64), and tail[0] after each complete block, the
    survivor state at the end of the block before it.
    """
    step_bytes = np.asarray(step_bytes, dtype=np.int64)
    steps = len(step_bytes)
    clear_after = set(clear_after)
    decisions = np.zeros((steps, STATES), dtype=np.uint8)
    margins = np.zeros((steps, STATES), dtype=np.uint8)
    tail_zero = []
    metrics = np.zeros((1, STATES), dtype=np.int16)
    tail = np.zeros(STATES, dtype=np.int64)
    for t in range(steps):
        byte = step_bytes[t]
        metrics, decision, margin = acs_step(metrics, table[0, byte], table[1, byte], width)
        if t in clear_after:
            metrics = np.zeros_like(metrics)
        decision = decision[0]
        decisions[t] = decision
        margins[t] = margin[0]

        # Trace-forward
        if t % BLOCK == 0:
            tail = np.where(decision, PRED1, PRED0)
        else:
            tail = np.where(decision, tail[PRED1], tail[PRED0])
        if t % BLOCK == BLOCK - 1:
            tail_zero.append(int(tail[0]))
    return decisions, margins, tail_zero


# Decode tracer
def trace_block(decisions, block, start_state):
    """Survivor states after each step of a block, traced back from its end."""
    states = [0] * BLOCK
    s = start_state
    for k in range(BLOCK - 1, -1, -1):
        t = block * BLOCK + k
        states[k] = s
        s = ((s & 31) << 1) | int(decisions[t, s])
    return states


def survivor_states(decisions, tail_zero, blocks):
    """Survivor state after each step of blocks 0 to blocks - 1."""
    states = np.zeros(blocks * BLOCK, dtype=np.int64)
    for block in range(blocks):
        states[block * BLOCK:(block + 1) * BLOCK] = trace_block(
            decisions, block, tail_zero[block + 1])
    return states


def least_reliable_points(path_margins, first_step):
    """The two eligible steps of a block with the lowest margin.

    path_margins holds the survivor's margin at each step of the block and
    first_step is the block's first step within the frame. Ties go to the
    higher step. Returns (step within frame, margin) pairs, first point first.
    """
    candidates = []
    for k in range(BLOCK - 1, -1, -1):
        step = first_step + k
        if step >= ELIGIBLE_STEP:
            candidates.append((int(path_margins[k]), -step))
    candidates.sort()
    return [(-negative_step, margin) for margin, negative_step in candidates[:2]]


def decoded_states(states):
    """The six newest decoded bits after each step, read as a state.

    In the first five steps of a block the low bits come from the block
    before, so they differ from the block's own trace where the two traces
    part at the boundary.
    """
    bits = np.asarray(states) >> 5
    decoded = np.zeros_like(bits)
    for i in range(6):
        decoded[i:] |= bits[:len(bits) - i] << (5 - i)
    return decoded


def competitor_trace(decisions, states, decoded, t, frame_start):
    """Walk the losing path of the point at stream step t back to the decoded bits.

    states holds the survivor's state after each stream step, as the decode
    tracer left it, and decoded the same from the decoded bits. Returns
    (merged, difference mask).
    """
    s = int(states[t])
    c = ((s & 31) << 1) | (1 - int(decisions[t, s]))
    j = t - 1
    reads = 0
    mask = 0
    while True:
        if j < frame_start:
            return True, mask
        if c == decoded[j]:
            return True, mask
        if reads == TRACE_LIMIT:
            return False, mask
        if (c >> 5) != (int(decoded[j]) >> 5):
            mask |= 1 << (t - 1 - j)
        c = ((c & 31) << 1) | int(decisions[j, c])
        j -= 1
        reads += 1


# Mask bits 0 to 4 are steps k - 1 to k - 5, bits of the point's own state
OWN_STATE_BITS = 0x1F


def alternative_entry(step, margin, mask, merged):
    return (step | (margin << 13) | (mask << 16)
            | ((1 << 46) if merged else (1 << 47)))


# Batch decoder for error-rate runs
def decode_lanes(step_bytes, table=SPECIFIED_TABLE, width=7):
    """Decoded bits of many streams at once, with the same trace-forward.

    step_bytes has shape (lanes, steps) with steps a multiple of 64. Each block
    is decoded once tail[0] after the next block is known, so the last block
    of each lane stays undecoded; the result covers steps - 64 steps.
    """
    step_bytes = np.asarray(step_bytes, dtype=np.int64)
    lanes, steps = step_bytes.shape
    metrics = np.zeros((lanes, STATES), dtype=np.int16)
    tail = np.zeros((lanes, STATES), dtype=np.int64)
    rows = np.arange(lanes)
    previous = None
    current = np.zeros((lanes, BLOCK, STATES), dtype=bool)
    decoded = np.zeros((lanes, steps - BLOCK), dtype=np.uint8)
    for t in range(steps):
        k = t % BLOCK
        byte = step_bytes[:, t]
        metrics, decision, _ = acs_step(metrics, table[0, byte], table[1, byte], width)
        current[:, k] = decision
        if k == 0:
            tail = np.where(decision, PRED1, PRED0)
        else:
            tail = np.where(decision, tail[rows[:, None], PRED1], tail[rows[:, None], PRED0])
        if k == BLOCK - 1:
            if previous is not None:
                block = t // BLOCK - 1
                s = tail[:, 0]
                for column in range(BLOCK - 1, -1, -1):
                    decoded[:, block * BLOCK + column] = s >> 5
                    s = ((s & 31) << 1) | previous[rows, column, s]
            previous, current = current, np.zeros_like(current)
    return decoded
