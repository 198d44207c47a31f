# Langur-BEV reference model

import math
from dataclasses import dataclass

import numpy as np

GRID = 192
STRIPES = 4
STRIPE_COLUMNS = 48
LOCAL_COLUMNS = STRIPE_COLUMNS + 2
CHANNELS = 16
GATE_INPUTS = 288
GATES = 32
CANDIDATE_INPUTS = 32
PIVOT = 96
WINDOW_REACH = 7
WINDOW_LEFT = 8
WINDOW_RIGHT = 55
STORE_WORDS = 512
WORD_BYTES = 24
WORD_PARTS = 6

U18_MIN = -(1 << 17)
U18_MAX = (1 << 17) - 1

# Register addresses
REG_ID = 0x000
REG_CONTROL = 0x001
REG_COMMAND = 0x002
REG_STATUS = 0x003
REG_MBIST_FAIL = 0x004
REG_FRAME_CYCLES = 0x005
REG_POSE_COS = 0x008
REG_POSE_SIN = 0x009
REG_POSE_TX = 0x00A
REG_POSE_TY = 0x00B
REG_WEIGHT_ADDR = 0x010
REG_WEIGHT_DATA = 0x011

CONTROL_RESET = 0x0000C00F
STATUS_OVERRUN_SHIFT = 4
FRAME_CYCLES_LIMIT = (1 << 26) - 1
FRAME_CYCLES_OFFSET = 9


def frame_cycles(first_ready_edge, last_beat_edge):
    """FRAME_CYCLES after a frame, from the clk edge of its first feat_tready and of its last hnew beat."""
    if last_beat_edge < first_ready_edge:
        raise ValueError("the last hnew beat comes before the first feat_tready")
    return min(last_beat_edge - first_ready_edge + FRAME_CYCLES_OFFSET, FRAME_CYCLES_LIMIT)

# Beat i of a state row carries this column
STREAM_ORDER = np.array([STRIPE_COLUMNS * (i % STRIPES) + i // STRIPES for i in range(GRID)])


@dataclass(frozen=True)
class Pose:
    cos: int = 16384
    sin: int = 0
    tx: int = 0
    ty: int = 0

    @classmethod
    def from_motion(cls, degrees, tx_cells, ty_cells):
        theta = math.radians(degrees)
        return cls(cos=math.floor(16384 * math.cos(theta) + 0.5),
                   sin=math.floor(16384 * math.sin(theta) + 0.5),
                   tx=math.floor(256 * tx_cells + 0.5),
                   ty=math.floor(256 * ty_cells + 0.5))

    def check(self):
        for value in (self.cos, self.sin, self.tx, self.ty):
            if not -32768 <= value <= 32767:
                raise ValueError(f"pose field {value} does not fit 16 bits")


@dataclass
class FrameResult:
    hnew: np.ndarray
    overrun: int
    r_pre: np.ndarray
    z_pre: np.ndarray
    n_pre: np.ndarray
    unsaturated: np.ndarray


# Pose generator

def clamp18(value):
    return np.clip(value, U18_MIN, U18_MAX)


def source_points(pose, columns, rows):
    dx = np.asarray(columns, dtype=np.int64)[None, :] - PIVOT
    dy = np.asarray(rows, dtype=np.int64)[:, None] - PIVOT
    u = ((pose.cos * dx - pose.sin * dy + 32) >> 6) + PIVOT * 256 + pose.tx
    v = ((pose.sin * dx + pose.cos * dy + 32) >> 6) + PIVOT * 256 + pose.ty
    return clamp18(u), clamp18(v)


# Interpolator

def bilinear_weights(fu, fv):
    w00 = (256 - fu) * (256 - fv)
    w10 = fu * (256 - fv)
    w01 = (256 - fu) * fv
    w11 = fu * fv
    return w00, w10, w01, w11


def stripe_columns(stripe):
    return np.arange(STRIPE_COLUMNS * stripe - 1, STRIPE_COLUMNS * stripe + STRIPE_COLUMNS + 1)


def warp_stripe(hprev, pose, stripe):
    rows = hprev.shape[0]
    columns = stripe_columns(stripe)
    u, v = source_points(pose, columns, np.arange(rows))
    u0 = u >> 8
    v0 = v >> 8
    weights = bilinear_weights(u & 255, v & 255)

    # Set window bounds
    window_first = STRIPE_COLUMNS * stripe - WINDOW_LEFT
    window_last = STRIPE_COLUMNS * stripe + WINDOW_RIGHT
    cell_row = np.arange(rows)[:, None]
    cell_in_grid = np.broadcast_to((columns >= 0) & (columns < GRID), u.shape)

    # Gather and blend taps
    total = np.zeros(u.shape + (CHANNELS,), dtype=np.int64)
    overrun = False
    for (du, dv), weight in zip(((0, 0), (1, 0), (0, 1), (1, 1)), weights):
        column = u0 + du
        row = v0 + dv
        in_grid = (column >= 0) & (column < GRID) & (row >= 0) & (row < rows)
        in_window = ((column >= window_first) & (column <= window_last)
                     & (row >= cell_row - WINDOW_REACH) & (row <= cell_row + WINDOW_REACH))
        overrun |= bool(np.any(in_grid & ~in_window & cell_in_grid))
        used = in_grid & in_window & cell_in_grid
        tap = hprev[np.clip(row, 0, rows - 1), np.clip(column, 0, GRID - 1)]
        total += np.where(used[..., None], tap, 0) * weight[..., None]

    return (total + 32768) >> 16, overrun


# Gate functions

def pwl_segment(m):
    return np.select([m >= 1280, m >= 608, m >= 256], [3, 2, 1], 0)


def pwl_curve(m):
    return np.select([m >= 1280, m >= 608, m >= 256],
                     [np.full_like(m, 256), (m >> 5) + 216, (m >> 3) + 160],
                     (m >> 2) + 128)


def sigma(a):
    a = np.asarray(a, dtype=np.int64)
    y = pwl_curve(np.abs(a) >> 4)
    return np.where(a < 0, 256 - y, y)


def tanh(a):
    a = np.asarray(a, dtype=np.int64)
    t = 2 * pwl_curve(np.abs(a) >> 3) - 256
    return np.where(a < 0, -t, t)


def sigma_segment(a):
    return pwl_segment(np.abs(np.asarray(a, dtype=np.int64)) >> 4)


def tanh_segment(a):
    return pwl_segment(np.abs(np.asarray(a, dtype=np.int64)) >> 3)


def exact_matmul(left, right):
    # Sums stay below 2**53, so the float product is exact and much faster
    # than integer matmul.
    return np.rint(left.astype(np.float64) @ right.astype(np.float64)).astype(np.int64)


# Gated recurrent cell

def gate_inputs(features, warped, stripe):
    rows = warped.shape[0]
    columns = stripe_columns(stripe)
    inside = (columns >= 0) & (columns < GRID)

    # Pad rows -1 and H with zero cells
    entries = np.zeros((rows + 2, LOCAL_COLUMNS, 2 * CHANNELS), dtype=np.int64)
    entries[1:rows + 1, inside, :CHANNELS] = features[:, columns[inside]]
    entries[1:rows + 1, :, CHANNELS:] = warped

    # Stack neighbours as i = 32k + c
    neighbours = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            neighbours.append(entries[1 + dy:1 + dy + rows, 1 + dx:1 + dx + STRIPE_COLUMNS])
    return np.concatenate(neighbours, axis=-1)


def stripe_cell(activations, x_centre, hw_centre, weights, candidate_weights):
    gate_pre = exact_matmul(activations, weights.T)
    r_pre = gate_pre[..., :CHANNELS]
    z_pre = gate_pre[..., CHANNELS:]

    # Form rh and the candidate
    rh = (sigma(r_pre) * hw_centre + 128) >> 8
    n_pre = (exact_matmul(x_centre, candidate_weights[:, :CHANNELS].T)
             + exact_matmul(rh, candidate_weights[:, CHANNELS:].T))

    # Update the state
    z = sigma(z_pre)
    n = tanh(n_pre)
    unsaturated = ((256 - z) * hw_centre * 2 + z * n + 256) >> 9
    return np.clip(unsaturated, -128, 127), r_pre, z_pre, n_pre, unsaturated


def run_frame(hprev, features, pose, weights, candidate_weights, stripe_enable=0xF):
    hprev = np.asarray(hprev, dtype=np.int64)
    features = np.asarray(features, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    candidate_weights = np.asarray(candidate_weights, dtype=np.int64)
    rows = hprev.shape[0]
    if features.shape != hprev.shape or hprev.shape[1:] != (GRID, CHANNELS):
        raise ValueError("hprev and features must both be (H, 192, 16)")
    if not 1 <= rows <= GRID:
        raise ValueError(f"frame height {rows} outside 1 to 192")

    hnew = np.zeros_like(hprev)
    shape = (rows, GRID, CHANNELS)
    r_pre = np.zeros(shape, dtype=np.int64)
    z_pre = np.zeros(shape, dtype=np.int64)
    n_pre = np.zeros(shape, dtype=np.int64)
    unsaturated = np.zeros(shape, dtype=np.int64)
    overrun = 0

    for stripe in range(STRIPES):
        if not (stripe_enable >> stripe) & 1:
            continue

        # Warp the stripe's 50 columns
        warped, stripe_overrun = warp_stripe(hprev, pose, stripe)
        overrun |= int(stripe_overrun) << stripe

        # Compute its 48 cells
        first = STRIPE_COLUMNS * stripe
        own = slice(first, first + STRIPE_COLUMNS)
        activations = gate_inputs(features, warped, stripe)
        results = stripe_cell(activations, features[:, own], warped[:, 1:STRIPE_COLUMNS + 1],
                              weights, candidate_weights)
        hnew[:, own], r_pre[:, own], z_pre[:, own], n_pre[:, own], unsaturated[:, own] = results

    return FrameResult(hnew, overrun, r_pre, z_pre, n_pre, unsaturated)


# Stream orders

def raster_stream(grid):
    return np.asarray(grid).reshape(-1, CHANNELS)


def state_stream(grid):
    return np.asarray(grid)[:, STREAM_ORDER].reshape(-1, CHANNELS)


def state_from_stream(beats):
    beats = np.asarray(beats)
    rows = beats.shape[0] // GRID
    grid = np.zeros((rows, GRID, CHANNELS), dtype=beats.dtype)
    grid[:, STREAM_ORDER] = beats.reshape(rows, GRID, CHANNELS)
    return grid


def beat_hex(beats):
    raw = (np.asarray(beats, dtype=np.int64) & 0xFF).astype(np.uint8)[:, ::-1]
    return [row.tobytes().hex() for row in raw]


# MAC schedule

@dataclass(frozen=True)
class Schedule:
    lanes: int
    rounds: int
    remainder: int
    groups: int
    pass_b_words: int

    @property
    def pass_a_words(self):
        return GATE_INPUTS * self.rounds

    @property
    def words(self):
        return self.pass_a_words + self.pass_b_words + CANDIDATE_INPUTS


def mac_schedule(lanes):
    if not CHANNELS <= lanes <= WORD_BYTES:
        raise ValueError(f"MAC_LANES {lanes} outside 16 to 24")
    rounds = GATES // lanes
    remainder = GATES - rounds * lanes
    groups = lanes // remainder if remainder else 0
    pass_b_words = -(-GATE_INPUTS // groups) if remainder else 0
    schedule = Schedule(lanes, rounds, remainder, groups, pass_b_words)
    if schedule.words > STORE_WORDS:
        raise ValueError(f"MAC_LANES {lanes} needs {schedule.words} words, store holds {STORE_WORDS}")
    return schedule


def pass_b_lanes(schedule):
    lane = np.arange(schedule.groups * schedule.remainder)
    gate = schedule.rounds * schedule.lanes + lane % schedule.remainder
    group = lane // schedule.remainder
    return lane, gate, group


def pack_weights(weights, candidate_weights, lanes):
    schedule = mac_schedule(lanes)
    weights = np.asarray(weights, dtype=np.int64)
    candidate_weights = np.asarray(candidate_weights, dtype=np.int64)
    words = np.zeros((schedule.words, WORD_BYTES), dtype=np.int64)

    # Fill pass A rounds
    for round_index in range(schedule.rounds):
        start = GATE_INPUTS * round_index
        gates = slice(round_index * lanes, (round_index + 1) * lanes)
        words[start:start + GATE_INPUTS, :lanes] = weights[gates].T

    # Fill pass B groups
    if schedule.remainder:
        lane, gate, group = pass_b_lanes(schedule)
        step = np.arange(schedule.pass_b_words)[:, None]
        inputs = group[None, :] * schedule.pass_b_words + step
        valid = inputs < GATE_INPUTS
        block = np.where(valid, weights[gate[None, :], np.minimum(inputs, GATE_INPUTS - 1)], 0)
        words[schedule.pass_a_words:schedule.pass_a_words + schedule.pass_b_words, lane] = block

    # Fill pass C
    start = schedule.pass_a_words + schedule.pass_b_words
    words[start:start + CANDIDATE_INPUTS, :CHANNELS] = candidate_weights.T
    return words


def unpack_weights(words, lanes):
    schedule = mac_schedule(lanes)
    words = np.asarray(words, dtype=np.int64)
    if words.shape != (schedule.words, WORD_BYTES):
        raise ValueError(f"expected {schedule.words} words of {WORD_BYTES} lanes")
    weights = np.zeros((GATES, GATE_INPUTS), dtype=np.int64)
    candidate_weights = np.zeros((CHANNELS, CANDIDATE_INPUTS), dtype=np.int64)
    seen = np.zeros(words.shape, dtype=bool)

    # Read pass A rounds
    for round_index in range(schedule.rounds):
        start = GATE_INPUTS * round_index
        weights[round_index * lanes:(round_index + 1) * lanes] = words[start:start + GATE_INPUTS, :lanes].T
        seen[start:start + GATE_INPUTS, :lanes] = True

    # Read pass B groups
    if schedule.remainder:
        lane, gate, group = pass_b_lanes(schedule)
        first = schedule.pass_a_words
        for t in range(schedule.pass_b_words):
            inputs = group * schedule.pass_b_words + t
            valid = inputs < GATE_INPUTS
            weights[gate[valid], inputs[valid]] = words[first + t, lane[valid]]
            seen[first + t, lane[valid]] = True

    # Read pass C
    start = schedule.pass_a_words + schedule.pass_b_words
    candidate_weights[:] = words[start:start + CANDIDATE_INPUTS, :CHANNELS].T
    seen[start:start + CANDIDATE_INPUTS, :CHANNELS] = True

    if np.any(words[~seen] != 0):
        raise ValueError("idle lane holds a nonzero weight")
    return weights, candidate_weights


def word_parts(words):
    raw = (np.asarray(words, dtype=np.int64) & 0xFF).reshape(-1, WORD_PARTS, 4)
    return raw[..., 0] | (raw[..., 1] << 8) | (raw[..., 2] << 16) | (raw[..., 3] << 24)


def run_schedule(words, lanes, activations, x_centre, hw_centre):
    # Accumulate lane by lane in word order, as the MAC array does
    schedule = mac_schedule(lanes)
    words = np.asarray(words, dtype=np.int64)
    activations = np.asarray(activations, dtype=np.int64)
    gate_pre = np.zeros(GATES, dtype=np.int64)

    # Run pass A rounds
    for round_index in range(schedule.rounds):
        start = GATE_INPUTS * round_index
        block = words[start:start + GATE_INPUTS, :lanes]
        gate_pre[round_index * lanes:(round_index + 1) * lanes] = activations @ block

    # Run pass B and add the group partial sums
    if schedule.remainder:
        lane, gate, group = pass_b_lanes(schedule)
        padded = np.zeros(schedule.groups * schedule.pass_b_words, dtype=np.int64)
        padded[:GATE_INPUTS] = activations
        block = words[schedule.pass_a_words:schedule.pass_a_words + schedule.pass_b_words]
        for index in lane:
            operand = padded[group[index] * schedule.pass_b_words:(group[index] + 1) * schedule.pass_b_words]
            gate_pre[gate[index]] += operand @ block[:, index]

    # Run pass C on x and rh
    rh = (sigma(gate_pre[:CHANNELS]) * hw_centre + 128) >> 8
    operand = np.concatenate([x_centre, rh])
    start = schedule.pass_a_words + schedule.pass_b_words
    n_pre = operand @ words[start:start + CANDIDATE_INPUTS, :CHANNELS]
    return gate_pre[:CHANNELS], gate_pre[CHANNELS:], n_pre


# Register writes

def control_value(rows, stripe_enable):
    return (stripe_enable & 0xF) | ((rows & 0xFF) << 8)


def pose_writes(pose):
    pose.check()
    return [(REG_POSE_COS, pose.cos & 0xFFFF), (REG_POSE_SIN, pose.sin & 0xFFFF),
            (REG_POSE_TX, pose.tx & 0xFFFF), (REG_POSE_TY, pose.ty & 0xFFFF)]


def weight_writes(words):
    writes = [(REG_WEIGHT_ADDR, 0)]
    for part in word_parts(words).reshape(-1):
        writes.append((REG_WEIGHT_DATA, int(part)))
    return writes


def setup_writes(rows, stripe_enable, pose, words):
    writes = [(REG_CONTROL, control_value(rows, stripe_enable))]
    writes += pose_writes(pose)
    writes += weight_writes(words)
    return writes


def register_line(address, data):
    return f"{((address & 0x3FF) << 32) | (data & 0xFFFFFFFF):011x}"
