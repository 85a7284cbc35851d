#!/usr/bin/env python3
# ============================================================================
# gdc_model.py  Bit-exact reference model of the comparator
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Constants
# ============================================================================

SWATH_WIDTH = 2048
STRIPES = 4
STRIPE_WIDTH = 512
BEATS_PER_STRIPE = 128
PIXELS_PER_BEAT = 4
BEAT_BITS = 64
BAND_ROWS = 32
MIN_HEIGHT = 8
SEARCH = 5
RADIUS = (SEARCH - 1) // 2
SLOTS = SEARCH + 1
WINDOW_COLUMNS = PIXELS_PER_BEAT + 2 * RADIUS
CLOSE_LEAD = 16
MARGIN = RADIUS + 1

K_START = 2
K_MAX = 7
ESCAPE_QUOTIENT = 8
ESCAPE_LENGTH = 16
SHORT_CODE_FIRST = 32
SHORT_CODE_STEP = 64

SUM_LIMIT = 1 << 24
DIFF_MASK = 0x1FF
VALID_MASKS = (0b0001, 0b0010, 0b0100, 0b1000, 0b0011,
               0b0110, 0b1100, 0b0111, 0b1110, 0b1111)
OFFSETS = [(dy, dx) for dy in range(-RADIUS, RADIUS + 1)
           for dx in range(-RADIUS, RADIUS + 1)]

# ============================================================================
# Configuration word
# ============================================================================


# Field defaults are the core reset values
@dataclass(frozen=True)
class Config:
    thresholds: tuple = (16, 16, 16, 16)
    enable: int = 0b1111
    height: int = 64
    clear_errors: int = 0


def pack_config(config):
    word = 0
    for stripe, threshold in enumerate(config.thresholds):
        word |= (threshold & 0xFF) << (8 * stripe)
    word |= (config.enable & 0xF) << 32
    word |= (config.height & 0x7FFF) << 36
    word |= (config.clear_errors & 1) << 51
    return word


def unpack_config(word):
    thresholds = tuple((word >> (8 * stripe)) & 0xFF for stripe in range(STRIPES))
    return Config(thresholds=thresholds,
                  enable=(word >> 32) & 0xF,
                  height=(word >> 36) & 0x7FFF,
                  clear_errors=(word >> 51) & 1)


def effective_enable(enable):
    if enable in VALID_MASKS:
        return enable, False
    return 0b1111, True


def effective_height(height):
    return max(height, MIN_HEIGHT)


# ============================================================================
# Span of the enabled stripes
# ============================================================================


@dataclass(frozen=True)
class Span:
    first: int
    last: int

    @property
    def stripes(self):
        return range(self.first, self.last + 1)

    @property
    def first_beat(self):
        return BEATS_PER_STRIPE * self.first

    @property
    def beats(self):
        return BEATS_PER_STRIPE * (self.last - self.first + 1)

    @property
    def first_column(self):
        return STRIPE_WIDTH * self.first

    @property
    def last_column(self):
        return STRIPE_WIDTH * self.last + STRIPE_WIDTH - 1

    @property
    def columns(self):
        return self.last_column - self.first_column + 1


def span_of(enable):
    mask, _ = effective_enable(enable)
    enabled = [s for s in range(STRIPES) if (mask >> s) & 1]
    return Span(enabled[0], enabled[-1])


# ============================================================================
# Median edge prediction and residual mapping
# ============================================================================


def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def predict_array(a, b, c):
    high = np.maximum(a, b)
    low = np.minimum(a, b)
    return np.where(c >= high, low, np.where(c <= low, high, a + b - c))


def neighbours(stripe_pixels):
    x = stripe_pixels.astype(np.int32)
    above = np.zeros_like(x)
    above[1:] = x[:-1]
    left = np.empty_like(x)
    left[:, 1:] = x[:, :-1]
    left[:, 0] = above[:, 0]
    above_left = np.empty_like(x)
    above_left[:, 1:] = above[:, :-1]
    above_left[:, 0] = above[:, 0]
    return left, above, above_left


def map_residual(error):
    return np.where(error >= 0, 2 * error, -2 * error - 1)


def unmap_residual(m):
    return m >> 1 if m & 1 == 0 else -((m + 1) >> 1)


def stripe_residuals(stripe_pixels):
    left, above, above_left = neighbours(stripe_pixels)
    prediction = predict_array(left, above, above_left)
    error = ((stripe_pixels.astype(np.int32) - prediction + 128) & 0xFF) - 128
    return map_residual(error)


def reconstruct_row(residuals, above):
    row = []
    for column, m in enumerate(residuals):
        b = 0 if above is None else int(above[column])
        if column == 0:
            a = c = b
        else:
            a = row[-1]
            c = 0 if above is None else int(above[column - 1])
        row.append((predict(a, b, c) + unmap_residual(int(m))) & 0xFF)
    return np.array(row, dtype=np.uint8)


def image_from_residuals(residuals):
    rows = []
    above = None
    for row_residuals in residuals:
        above = reconstruct_row(row_residuals, above)
        rows.append(above)
    return np.stack(rows)


# ============================================================================
# Rice code with escape
# ============================================================================


def code_bits(k, m, escape=False):
    q = m >> k
    if escape or q >= ESCAPE_QUOTIENT:
        return (1,) * ESCAPE_QUOTIENT + tuple((m >> (7 - i)) & 1 for i in range(8))
    return (1,) * q + (0,) + tuple((m >> (k - 1 - i)) & 1 for i in range(k))


def next_k(k, quotient):
    if quotient == 0 and k > 0:
        return k - 1
    if quotient >= 2 and k < K_MAX:
        return k + 1
    return k


NORMAL_CODES = [[code_bits(k, m) for m in range(256)] for k in range(K_MAX + 1)]
ESCAPE_CODES = [code_bits(0, m, escape=True) for m in range(256)]
QUOTIENTS = [[min(m >> k, ESCAPE_QUOTIENT) for m in range(256)] for k in range(K_MAX + 1)]
K_TABLE = [[next_k(k, q) for q in range(ESCAPE_QUOTIENT + 1)] for k in range(K_MAX + 1)]


@dataclass
class Packet:
    beats: np.ndarray
    ends: np.ndarray
    code_bits: int


# With force_escape, short_codes codes are still written in the normal form of
# 8 bits, each at k = 7 with m < 128 and followed by an escape, which returns k
# to 7. Each one moves the row's end 8 bits earlier.
def encode_row(residuals, force_escape=False, short_codes=0):
    bits = []
    ends = []
    k = K_START
    values = residuals.tolist()
    short = set()
    position = SHORT_CODE_FIRST
    while len(short) < short_codes:
        if position >= len(values) - 2:
            raise ValueError("row has room for %d short codes, not %d" % (len(short), short_codes))
        if values[position] < 1 << K_MAX:
            short.add(position)
            position += SHORT_CODE_STEP
        else:
            position += 1
    for index, m in enumerate(values):
        if force_escape and index not in short:
            bits.extend(ESCAPE_CODES[m])
            quotient = ESCAPE_QUOTIENT
        else:
            assert not force_escape or (k == K_MAX and QUOTIENTS[k][m] == 0)
            bits.extend(NORMAL_CODES[k][m])
            quotient = QUOTIENTS[k][m]
        ends.append(len(bits))
        k = K_TABLE[k][quotient]
    return Packet(pack_bits(bits), np.array(ends, dtype=np.int64), len(bits))


def pack_bits(bits):
    count = -(-len(bits) // BEAT_BITS)
    padded = np.zeros(count * BEAT_BITS, dtype=np.uint8)
    padded[:len(bits)] = bits
    return np.packbits(padded, bitorder="little").view("<u8").copy()


def unpack_bits(beats):
    words = np.asarray(beats, dtype="<u8")
    return np.unpackbits(words.view(np.uint8), bitorder="little")


# force_escape is a flag, or for escapes with short codes the count of short
# codes in each row
def encode_stripe(stripe_pixels, force_escape=False):
    residuals = stripe_residuals(stripe_pixels)
    if isinstance(force_escape, tuple):
        return [encode_row(row, True, short) for row, short in zip(residuals, force_escape)]
    return [encode_row(row, force_escape) for row in residuals]


# ============================================================================
# Decoder lane
# ============================================================================


class FramingError(Exception):
    pass


def decode_row(beats, above):
    # Zeros past the packet let a short packet fail on its length check, not on an index.
    bits = unpack_bits(beats).tolist()
    bits_in_packet = len(bits)
    bits.extend([0] * ESCAPE_LENGTH)
    position = 0
    k = K_START
    residuals = []
    ends = []
    for _ in range(STRIPE_WIDTH):
        q = 0
        while q < ESCAPE_QUOTIENT and bits[position + q]:
            q += 1
        if q == ESCAPE_QUOTIENT:
            field_start = position + ESCAPE_QUOTIENT
            field_length = 8
        else:
            field_start = position + q + 1
            field_length = k
        m = 0
        for bit in bits[field_start:field_start + field_length]:
            m = (m << 1) | bit
        if q < ESCAPE_QUOTIENT:
            m |= q << k
        residuals.append(m)
        position = field_start + field_length
        ends.append(position)
        if position > bits_in_packet:
            raise FramingError("packet ends before pixel %d" % len(residuals))
        k = K_TABLE[k][q]

    if -(-position // BEAT_BITS) != len(beats):
        raise FramingError("packet holds %d beats for %d bits" % (len(beats), position))
    if any(bits[position:bits_in_packet]):
        raise FramingError("padding is not zero")
    return reconstruct_row(residuals, above), np.array(ends, dtype=np.int64)


def decode_stream(gold_beats, span, height, code_ends=None):
    image = np.zeros((height, SWATH_WIDTH), dtype=np.uint8)
    pending = {stripe: [] for stripe in span.stripes}
    row_of = {stripe: 0 for stripe in span.stripes}
    for tuser, tlast, tdest, tdata in gold_beats:
        if tdest not in pending:
            raise FramingError("beat for disabled stripe %d" % tdest)
        if tuser != (row_of[tdest] == 0):
            raise FramingError("tuser wrong on stripe %d row %d" % (tdest, row_of[tdest]))
        pending[tdest].append(tdata)
        if tlast:
            row = row_of[tdest]
            columns = slice(STRIPE_WIDTH * tdest, STRIPE_WIDTH * (tdest + 1))
            above = image[row - 1, columns] if row > 0 else None
            image[row, columns], ends = decode_row(np.array(pending[tdest], dtype=np.uint64), above)
            if code_ends is not None:
                code_ends[tdest, row] = ends
            pending[tdest] = []
            row_of[tdest] += 1
    if any(pending.values()) or any(row_of[s] != height for s in span.stripes):
        raise FramingError("stream ends inside a swath")
    return image


# ============================================================================
# Golden stream and beat order
# ============================================================================


def beat_first_pixels(packet):
    # No code exceeds 16 bits, so every beat, the padded last one included, completes a code.
    completed = (packet.ends - 1) // BEAT_BITS
    beats = np.arange(len(packet.beats))
    firsts = np.searchsorted(completed, beats, side="left")
    if np.any(firsts >= STRIPE_WIDTH) or np.any(completed[np.minimum(firsts, STRIPE_WIDTH - 1)] != beats):
        raise FramingError("a beat completes no code")
    return firsts


def merge_row(packets):
    order = []
    for stripe, packet in packets.items():
        for index, first in enumerate(beat_first_pixels(packet).tolist()):
            order.append((first, stripe, index))
    order.sort()
    return [(stripe, index) for _, stripe, index in order]


def golden_stream(golden, span, height, force_escape=(False,) * STRIPES):
    packets = {}
    for stripe in span.stripes:
        columns = slice(STRIPE_WIDTH * stripe, STRIPE_WIDTH * (stripe + 1))
        packets[stripe] = encode_stripe(golden[:height, columns], force_escape[stripe])
    beats = []
    for row in range(height):
        row_packets = {stripe: packets[stripe][row] for stripe in span.stripes}
        for stripe, index in merge_row(row_packets):
            packet = row_packets[stripe]
            last = index == len(packet.beats) - 1
            beats.append((int(row == 0), int(last), stripe, int(packet.beats[index])))
    return beats, packets


# ============================================================================
# Live stream
# ============================================================================


def live_stream(live, span, height):
    pixels = live[:height, span.first_column:span.last_column + 1].astype(np.uint64)
    groups = pixels.reshape(height, span.beats, PIXELS_PER_BEAT)
    data = groups[..., 0] | (groups[..., 1] << 8) | (groups[..., 2] << 16) | (groups[..., 3] << 24)
    beats = []
    for row in range(height):
        for local, word in enumerate(data[row].tolist()):
            first = row == 0 and local == 0
            last = local == span.beats - 1
            beats.append((int(first), int(last), int(word)))
    return beats


# ============================================================================
# Golden buffer rows and edge rule
# ============================================================================


def clamp(value, low, high):
    return max(low, min(high, value))


def slot_of(golden_row):
    return golden_row % SLOTS


def row_may_start(golden_row, live_rows_done):
    return live_rows_done >= golden_row - (SLOTS - 2)


def golden_plane(golden, span, height, margin=MARGIN):
    rows = np.clip(np.arange(-margin, height + margin), 0, height - 1)
    columns = np.clip(np.arange(span.first_column - margin, span.last_column + 1 + margin),
                      span.first_column, span.last_column)
    return golden[np.ix_(rows, columns)].astype(np.int32)


def window(golden, span, height, row, beat):
    rows = [clamp(row + r, 0, height - 1) for r in range(-RADIUS, RADIUS + 1)]
    left = PIXELS_PER_BEAT * beat - RADIUS
    columns = [clamp(left + c, span.first_column, span.last_column) for c in range(WINDOW_COLUMNS)]
    return [[int(golden[r, c]) for c in columns] for r in rows]


# ============================================================================
# Registration
# ============================================================================


@dataclass
class Registration:
    band: int
    sums: np.ndarray
    dy: int
    dx: int
    ox: int
    oy: int

    @property
    def best_sum(self):
        return int(self.sums[self.dy + RADIUS, self.dx + RADIUS])


def beat_terms(plane, live, span, height, margin=MARGIN):
    columns = span.columns
    live_span = live[:height, span.first_column:span.last_column + 1].astype(np.int32)
    terms = np.empty((len(OFFSETS), height * span.beats), dtype=np.int64)
    for index, (dy, dx) in enumerate(OFFSETS):
        shifted = plane[margin + dy:margin + dy + height, margin + dx:margin + dx + columns]
        per_pixel = np.abs(live_span - shifted)
        terms[index] = per_pixel.reshape(height, span.beats, PIXELS_PER_BEAT).sum(axis=2).ravel()
    return terms


def close_points(span, height):
    # Each full band closes N beats before its last beat, and those beats count towards the
    # next band. A short last band never closes.
    points = []
    band = 0
    while BAND_ROWS * band + BAND_ROWS - 1 <= height - 1:
        row = BAND_ROWS * band + BAND_ROWS - 1
        points.append(row * span.beats + span.beats - 1 - CLOSE_LEAD)
        band += 1
    return points


def refine_axis(minus, centre, plus):
    difference = minus - plus
    curvature = minus + plus - 2 * centre
    if curvature == 0:
        return 0
    if 4 * abs(difference) >= 3 * curvature:
        step = 2
    elif 4 * abs(difference) >= curvature:
        step = 1
    else:
        step = 0
    return step if difference > 0 else -step


def register_sums(sums, band=0):
    sums = np.asarray(sums, dtype=np.int64).reshape(SEARCH, SEARCH)
    row, column = divmod(int(np.argmin(sums)), SEARCH)
    dy = row - RADIUS
    dx = column - RADIUS
    s = [[int(v) for v in line] for line in sums]
    fx = 0 if abs(dx) == RADIUS else refine_axis(s[row][column - 1], s[row][column], s[row][column + 1])
    fy = 0 if abs(dy) == RADIUS else refine_axis(s[row - 1][column], s[row][column], s[row + 1][column])
    limit = 4 * RADIUS
    return Registration(band, sums, dy, dx,
                        clamp(4 * dx + fx, -limit, limit),
                        clamp(4 * dy + fy, -limit, limit))


def registrations(plane, live, span, height):
    terms = beat_terms(plane, live, span, height)
    totals = np.cumsum(terms, axis=1)
    results = []
    start = None
    for band, point in enumerate(close_points(span, height)):
        sums = totals[:, point] - (0 if start is None else totals[:, start])
        if np.any(sums >= SUM_LIMIT):
            raise OverflowError("band %d sum exceeds 24 bits" % band)
        results.append(register_sums(sums, band))
        start = point
    return results


# ============================================================================
# Compare and records
# ============================================================================


def interpolate(plane, span, height, ox, oy, margin=MARGIN):
    ix, fx = ox >> 2, ox & 3
    iy, fy = oy >> 2, oy & 3
    columns = span.columns
    left = margin + ix
    taps = []
    for t in range(2):
        top = margin + iy + t
        rows = plane[top:top + height]
        taps.append((4 - fx) * rows[:, left:left + columns] + fx * rows[:, left + 1:left + 1 + columns])
    return ((4 - fy) * taps[0] + fy * taps[1] + 8) >> 4


def interpolate_window(win, ox, oy):
    ix, fx = ox >> 2, ox & 3
    iy, fy = oy >> 2, oy & 3
    row = RADIUS + iy
    values = []
    for i in range(PIXELS_PER_BEAT):
        column = i + RADIUS + ix
        taps = []
        # A tap of zero weight is never read, so offset +2 stays inside the window.
        for t in range(2 if fy else 1):
            tap = (4 - fx) * int(win[row + t][column])
            if fx:
                tap += fx * int(win[row + t][column + 1])
            taps.append(tap)
        vertical = (4 - fy) * taps[0] + (fy * taps[1] if fy else 0)
        values.append((vertical + 8) >> 4)
    return values


def pack_record(row, beat, mask, differences):
    word = (row & 0x7FFF) << 49 | (beat & 0x1FF) << 40 | (mask & 0xF) << 36
    for i, difference in enumerate(differences):
        word |= (difference & DIFF_MASK) << (9 * i)
    return word


def unpack_record(word):
    differences = []
    for i in range(PIXELS_PER_BEAT):
        field_value = (word >> (9 * i)) & DIFF_MASK
        differences.append(field_value - 512 if field_value & 0x100 else field_value)
    return (word >> 49) & 0x7FFF, (word >> 40) & 0x1FF, (word >> 36) & 0xF, differences


def band_offsets(results, height):
    bands = -(-height // BAND_ROWS)
    offsets = [(0, 0)]
    for band in range(1, bands):
        offsets.append((results[band - 1].ox, results[band - 1].oy))
    return offsets


def compare(plane, live, span, height, thresholds, offsets):
    live_span = live[:height, span.first_column:span.last_column + 1].astype(np.int32)
    difference = np.empty_like(live_span)
    for band, (ox, oy) in enumerate(offsets):
        rows = slice(BAND_ROWS * band, min(BAND_ROWS * (band + 1), height))
        shifted = interpolate(plane, span, height, ox, oy)
        difference[rows] = live_span[rows] - shifted[rows]
    difference = difference.reshape(height, span.beats, PIXELS_PER_BEAT)
    beat_numbers = span.first_beat + np.arange(span.beats)
    limit = np.array(thresholds, dtype=np.int32)[beat_numbers // BEATS_PER_STRIPE]
    defects = np.abs(difference) > limit[None, :, None]
    masks = (defects * (1 << np.arange(PIXELS_PER_BEAT))).sum(axis=2)
    send = masks != 0
    send[height - 1, span.beats - 1] = True
    records = []
    for row, local in zip(*np.nonzero(send)):
        last = row == height - 1 and local == span.beats - 1
        word = pack_record(int(row), int(beat_numbers[local]), int(masks[row, local]),
                           difference[row, local].tolist())
        records.append((int(last), word))
    return records


def offset_field(ox, oy):
    return ((oy & 0x1F) << 5) | (ox & 0x1F)


# ============================================================================
# Whole swath
# ============================================================================


@dataclass
class SwathResult:
    config_word: int
    span: Span
    height: int
    gold_beats: list
    live_beats: list
    records: list
    registrations: list
    band_offsets: list
    status_offset: tuple
    best_sum: int
    packets: dict = field(repr=False)

    def code_bits(self):
        return sum(p.code_bits for rows in self.packets.values() for p in rows)

    def pixels(self):
        return self.height * self.span.columns

    def bits_per_pixel(self):
        return self.code_bits() / self.pixels()


def run_swath(golden, live, config, force_escape=(False,) * STRIPES, previous_best=0):
    enable, _ = effective_enable(config.enable)
    height = effective_height(config.height)
    span = span_of(enable)
    if golden.shape[0] < height or live.shape[0] < height:
        raise ValueError("images hold fewer rows than the swath height")

    # Port streams
    gold_beats, packets = golden_stream(golden, span, height, force_escape)
    live_beats = live_stream(live, span, height)

    # Registration and compare
    plane = golden_plane(golden, span, height)
    results = registrations(plane, live, span, height)
    offsets = band_offsets(results, height)
    records = compare(plane, live, span, height, config.thresholds, offsets)

    # Status holds the offset in use and the minimum of the latest close. A swath without
    # a full band closes nothing and keeps the best sum that came before it.
    best = results[-1].best_sum if results else previous_best
    return SwathResult(pack_config(config), span, height, gold_beats, live_beats, records,
                       results, offsets, offsets[-1], best, packets)


def run_swaths(swaths):
    results = []
    best = 0
    for golden, live, config, force_escape in swaths:
        result = run_swath(golden, live, config, force_escape, best)
        best = result.best_sum
        results.append(result)
    return results


# ============================================================================
# Self-test
# ============================================================================

RICE_TABLE = [
    (0, 0, "0"),
    (0, 1, "10"),
    (0, 7, "11111110"),
    (0, 8, "1111111100001000"),
    (2, 5, "1001"),
    (3, 13, "10101"),
    (7, 255, "101111111"),
    (2, 200, "1111111111001000"),
]

ADAPTATION_TABLE = [
    ([0, 0, 9, 40, 3], [3, 2, 16, 16, 3]),
    ([5, 5, 5, 1, 0], [4, 4, 4, 3, 2]),
]

PREDICTION_TABLE = [
    (10, 20, 25, 10),
    (10, 20, 5, 20),
    (10, 20, 15, 15),
    (7, 7, 7, 7),
]

RESIDUAL_TABLE = [
    (0, 255, 2),
    (255, 0, 1),
    (100, 228, 255),
    (130, 128, 4),
]

AXIS_TABLE = [
    (260, 100, 160, 1),
    (300, 100, 120, 2),
    (100, 100, 100, 0),
    (35, 0, 5, 2),
    (30, 5, 20, 1),
    (29, 5, 20, 0),
    (20, 5, 30, -1),
    (5, 0, 35, -2),
]

REFINE_TABLE = [
    ([[900, 800, 700, 800, 900],
      [800, 400, 300, 350, 800],
      [700, 260, 100, 160, 700],
      [800, 420, 120, 380, 800],
      [900, 800, 700, 800, 900]], 0, 0, 1, 2),
    ([[300, 300, 300, 300, 300],
      [300, 300, 300, 300, 300],
      [300, 70, 300, 300, 300],
      [90, 50, 60, 300, 300],
      [300, 200, 300, 300, 300]], 1, -1, -3, 2),
    ([[300, 300, 300, 300, 40],
      [300, 300, 300, 300, 10],
      [300, 300, 300, 300, 41],
      [300, 300, 300, 300, 300],
      [300, 300, 300, 300, 300]], -1, 2, 8, -4),
    ([[300, 300, 300, 30, 300],
      [300, 300, 60, 20, 60],
      [300, 300, 300, 90, 300],
      [300, 20, 300, 300, 300],
      [300, 300, 300, 300, 300]], -1, 1, 4, -6),
    ([[7] * 5] * 5, -2, -2, -8, -8),
]

WINDOW_TABLE = [
    (5, -2, [34, 37, 40, 43]),
    (0, 0, [38, 41, 44, 47]),
    (-3, 4, [52, 55, 58, 61]),
]

CONFIG_TABLE = [
    (Config((16, 32, 48, 64), 0b1111, 64, 0), 0x40F40302010),
    (Config((0, 0, 0, 255), 0b0011, 0x7FFF, 1), 0xFFFF3FF000000),
]

SLOT_TABLE = [
    (4, 0, 4, True),
    (5, 0, 5, False),
    (5, 1, 5, True),
    (10, 6, 4, True),
    (11, 6, 5, False),
    (12, 8, 0, True),
]

RECORD_TABLE = [
    (5, 300, 0b0101, [-3, 0, 100, -255], 0x000B2C58099001FD),
]


def selftest_tables():
    failures = []

    for k, m, expected in RICE_TABLE:
        got = "".join(str(b) for b in code_bits(k, m))
        if got != expected:
            failures.append("rice k=%d m=%d: %s" % (k, m, got))

    for residuals, lengths in ADAPTATION_TABLE:
        packet = encode_row(np.array(residuals + [0] * (STRIPE_WIDTH - len(residuals))))
        got = np.diff(np.concatenate(([0], packet.ends[:len(residuals)]))).tolist()
        if got != lengths:
            failures.append("adaptation %s: %s" % (residuals, got))

    for a, b, c, expected in PREDICTION_TABLE:
        if predict(a, b, c) != expected:
            failures.append("prediction %d %d %d" % (a, b, c))

    for pixel, prediction, expected in RESIDUAL_TABLE:
        error = ((pixel - prediction + 128) & 0xFF) - 128
        m = int(map_residual(np.array(error)))
        if m != expected or (prediction + unmap_residual(m)) & 0xFF != pixel:
            failures.append("residual %d %d: %d" % (pixel, prediction, m))

    for minus, centre, plus, expected in AXIS_TABLE:
        if refine_axis(minus, centre, plus) != expected:
            failures.append("refine axis %d %d %d" % (minus, centre, plus))

    for sums, dy, dx, ox, oy in REFINE_TABLE:
        got = register_sums(sums)
        if (got.dy, got.dx, got.ox, got.oy) != (dy, dx, ox, oy):
            failures.append("refine grid: %s" % ((got.dy, got.dx, got.ox, got.oy),))

    ramp = [[16 * r + 3 * c for c in range(WINDOW_COLUMNS)] for r in range(SEARCH)]
    for ox, oy, expected in WINDOW_TABLE:
        if interpolate_window(ramp, ox, oy) != expected:
            failures.append("window %d %d: %s" % (ox, oy, interpolate_window(ramp, ox, oy)))

    for config, expected in CONFIG_TABLE:
        if pack_config(config) != expected or unpack_config(expected) != config:
            failures.append("config %x" % pack_config(config))

    for row, beat, mask, differences, expected in RECORD_TABLE:
        word = pack_record(row, beat, mask, differences)
        if word != expected or unpack_record(word) != (row, beat, mask, differences):
            failures.append("record %x" % word)

    for row, live_rows, slot, start in SLOT_TABLE:
        if slot_of(row) != slot or row_may_start(row, live_rows) != start:
            failures.append("slot rule row %d" % row)

    if effective_enable(0b0101) != (0b1111, True) or effective_height(5) != MIN_HEIGHT:
        failures.append("configuration correction")

    return failures


def selftest_random(seed=7):
    failures = []
    generator = np.random.default_rng(seed)
    height = 40
    base = np.cumsum(generator.integers(-6, 7, size=(height, SWATH_WIDTH)), axis=1)
    golden = (base % 256).astype(np.uint8)
    golden[:, 1536:] = generator.integers(0, 256, size=(height, 512))
    live = np.clip(golden.astype(np.int32) + generator.integers(-3, 4, size=golden.shape), 0, 255)
    live = live.astype(np.uint8)

    trials = ((0b1111, height, (False, False, False, True)),
              (0b0110, height, (True, False, False, False)),
              (0b0101, 5, (False,) * STRIPES))
    for enable, rows, force in trials:
        config = Config((20, 30, 40, 50), enable, rows, 0)
        result = run_swath(golden, live, config, force)
        span = result.span
        decoded = decode_stream(result.gold_beats, span, result.height)
        columns = slice(span.first_column, span.last_column + 1)
        if not np.array_equal(decoded[:, columns], golden[:result.height, columns]):
            failures.append("round trip enable=%x" % enable)

        plane = golden_plane(golden, span, result.height)
        for _ in range(200):
            row = int(generator.integers(0, result.height))
            beat = span.first_beat + int(generator.integers(0, span.beats))
            ox, oy = (int(v) for v in generator.integers(-8, 9, size=2))
            full = interpolate(plane, span, result.height, ox, oy)
            local = PIXELS_PER_BEAT * (beat - span.first_beat)
            win = window(golden, span, result.height, row, beat)
            if interpolate_window(win, ox, oy) != full[row, local:local + 4].tolist():
                failures.append("window and plane disagree at row %d beat %d" % (row, beat))
                break

    return failures


def selftest():
    failures = selftest_tables() + selftest_random()
    for failure in failures:
        print("FAIL", failure)
    print("SELFTEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hawarden-GDC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
