#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Testbench vector generator
# ============================================================================

import argparse
import dataclasses
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gdc_model as model  # noqa: E402

FILE_LIMIT = 2 * 1024 * 1024
SET_LIMIT = 12 * 1024 * 1024

# ============================================================================
# Image content
# ============================================================================


def smooth(image, taps):
    kernel = np.array(taps, dtype=float) / sum(taps)
    reach = len(taps) // 2
    padded = np.pad(image, reach, mode="edge")
    rows = sum(kernel[i] * padded[i:i + image.shape[0], :] for i in range(len(taps)))
    return sum(kernel[i] * rows[:, i:i + image.shape[1]] for i in range(len(taps)))


def wafer_pattern(rng, height, density=900, noise=2.0, shading=10.0):
    width = model.SWATH_WIDTH
    image = np.full((height, width), 60.0)

    # Rectangles and long wires
    count = int(density * width * height / (2048 * 64))
    tops = rng.integers(-20, height, count)
    lefts = rng.integers(-20, width, count)
    heights = rng.integers(2, 24, count)
    widths = rng.integers(2, 24, count)
    wires = rng.random(count) < 0.3
    widths = np.where(wires & (rng.random(count) < 0.5), rng.integers(40, 300, count), widths)
    heights = np.where(wires & (widths < 40), rng.integers(30, 80, count), heights)
    levels = rng.integers(20, 236, count)
    for top, left, rows, columns, level in zip(tops, lefts, heights, widths, levels):
        image[max(top, 0):max(top + rows, 0), max(left, 0):max(left + columns, 0)] = level

    # Optics and sensor
    image = smooth(image, (1, 2, 3, 2, 1))
    y, x = np.mgrid[0:height, 0:width]
    image += shading * np.sin(x / 37.0 + 6 * rng.random()) * np.cos(y / 23.0 + 6 * rng.random())
    image += rng.normal(0.0, noise, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def two_bit_stripe(rng, height):
    # A row at exactly 1,024 bits: the first two codes step k from 2 down to 0,
    # then 509 codes of m = 1 (two bits, k stays 0) and one of m = 0 (one bit).
    residuals = np.ones((height, model.STRIPE_WIDTH), dtype=np.int64)
    residuals[:, 0] = rng.integers(0, 4, height)
    residuals[:, 1] = rng.integers(0, 2, height)
    residuals[np.arange(height), rng.integers(2, model.STRIPE_WIDTH, height)] = 0
    return model.image_from_residuals(residuals)


@dataclass
class Defect:
    row: int
    column: int
    rows: int
    columns: int
    amplitude: int


def plant_defect(image, row, column, rows, columns, magnitude):
    area = image[row:row + rows, column:column + columns].astype(np.int32)
    amplitude = -magnitude if area.mean() > 127 else magnitude
    image[row:row + rows, column:column + columns] = np.clip(area + amplitude, 0, 255)
    return Defect(row, column, rows, columns, amplitude)


def plant_defects(image, rng, count, span, height):
    defects = []
    for _ in range(count):
        rows = int(rng.integers(1, 4))
        columns = int(rng.integers(1, 7))
        row = int(rng.integers(0, height - rows + 1))
        column = int(rng.integers(span.first_column, span.last_column - columns + 2))
        magnitude = int(rng.integers(70, 121))
        defects.append(plant_defect(image, row, column, rows, columns, magnitude))
    return defects


def live_image(golden, span, height, band_shifts, rng, defect_count, noise=2):
    plane = model.golden_plane(golden, span, height)
    live = np.zeros((height, model.SWATH_WIDTH), dtype=np.int32)
    columns = slice(span.first_column, span.last_column + 1)
    for band, (ox, oy) in enumerate(band_shifts):
        rows = slice(model.BAND_ROWS * band, min(model.BAND_ROWS * (band + 1), height))
        live[rows, columns] = model.interpolate(plane, span, height, ox, oy)[rows]
    live[:, columns] += rng.integers(-noise, noise + 1, size=(height, span.columns))
    live = np.clip(live, 0, 255).astype(np.uint8)
    defects = plant_defects(live, rng, defect_count, span, height)
    return live, defects


# ============================================================================
# Cases
# ============================================================================


@dataclass
class Swath:
    golden: np.ndarray
    live: np.ndarray
    config: model.Config
    force_escape: tuple = (False,) * model.STRIPES
    defects: list = field(default_factory=list)
    shifts: list = field(default_factory=list)
    stripe_beats: dict = field(default_factory=dict)
    boundary: list = field(default_factory=list)
    last_code_crossing: dict = field(default_factory=dict)


def shifted_swath(seed, height, enable, thresholds, band_shifts, defect_count,
                  force_escape=(False,) * model.STRIPES):
    rng = np.random.default_rng(seed)
    span = model.span_of(enable)
    golden = wafer_pattern(rng, height)
    live, defects = live_image(golden, span, height, band_shifts, rng, defect_count)
    config = model.Config(thresholds, enable, height, 0)
    return Swath(golden, live, config, force_escape, defects, list(band_shifts))


def case_workload():
    return [shifted_swath(101, 64, 0b1111, (40, 40, 40, 40), [(3, -2), (3, -2)], 40)]


def case_half():
    return [shifted_swath(202, 32, 0b0011, (40, 40, 40, 40), [(0, 0)], 10)]


# Blocks of golden 0 under live 255 and golden 255 under live 0 give
# differences of +255 and -255, the largest that a threshold can be compared
# with. Stripe 0 runs at threshold 0 and stripe 1 at 255.
EXTREME_ROWS = (5, 11)
EXTREME_COLUMNS = (40, 300)


def plant_extremes(image, stripe, live):
    for row, column, level in zip(EXTREME_ROWS, EXTREME_COLUMNS, (0, 255)):
        left = model.STRIPE_WIDTH * stripe + column
        image[row:row + 2, left:left + 4] = 255 - level if live else level


def case_worst():
    rng = np.random.default_rng(303)
    height = 16
    span = model.span_of(0b1111)
    golden = wafer_pattern(rng, height)
    for stripe in range(3):
        plant_extremes(golden, stripe, False)
    live, defects = live_image(golden, span, height, [(0, 0)], rng, 6)
    for stripe in range(3):
        plant_extremes(live, stripe, True)
    config = model.Config((0, 255, 40, 40), 0b1111, height, 0)
    swath = Swath(golden, live, config, (True,) * 4, defects, [(0, 0)])
    swath.stripe_beats = {stripe: model.BEATS_PER_STRIPE for stripe in range(model.STRIPES)}

    # Stripe 3 alone, whose lane sets the row rate. Seven short codes end a
    # row of 128 beats with a code that crosses into its last beat, and eight
    # end a row at 127 beats, which moves the next row to the other half of
    # the lane's bit buffer. The rows alternate, so the crossing codes start
    # in either half.
    lane_span = model.span_of(0b1000)
    lane_golden = wafer_pattern(rng, height)
    lane_live, lane_defects = live_image(lane_golden, lane_span, height, [(0, 0)], rng, 4)
    lane_config = model.Config((40, 40, 40, 40), 0b1000, height, 0)
    rows = (8, 7) * (height // 2)
    lane = Swath(lane_golden, lane_live, lane_config, (True, True, True, rows), lane_defects, [(0, 0)])
    lane.stripe_beats = {3: [model.BEATS_PER_STRIPE - int(short == 8) for short in rows]}
    lane.last_code_crossing = {3: [short == 7 for short in rows]}
    return [swath, lane]


def case_uneven():
    rng = np.random.default_rng(404)
    height = 16
    span = model.span_of(0b1111)
    golden = wafer_pattern(rng, height)
    for stripe in range(1, model.STRIPES):
        columns = slice(model.STRIPE_WIDTH * stripe, model.STRIPE_WIDTH * (stripe + 1))
        golden[:, columns] = two_bit_stripe(rng, height)
    live, defects = live_image(golden, span, height, [(0, 0)], rng, 6)
    config = model.Config((40, 40, 40, 40), 0b1111, height, 0)
    swath = Swath(golden, live, config, (True, False, False, False), defects, [(0, 0)])
    swath.stripe_beats = {0: model.BEATS_PER_STRIPE, 1: 16, 2: 16, 3: 16}
    return [swath]


# Swaths staged at 4 and 7 rows run as 8. In the last swath the two bands
# differ in shift, so its status pairs the offset of one close with the best
# sum of another. The first swath shifts beyond the search window and then
# to its opposite corner, so the search ends on the window's edge on both
# axes and the compare stage runs at plus and minus 8 quarter pixels.
def case_band_shift():
    shifts = [(5, 0), (9, -10), (-8, 8), (-5, -5), (-5, -5)]
    swaths = [shifted_swath(505, 160, 0b1111, (64, 64, 64, 64), shifts, 12),
              shifted_swath(701, model.MIN_HEIGHT, 0b1111, (40, 40, 40, 40), [(0, 0)], 3),
              shifted_swath(702, model.MIN_HEIGHT, 0b0110, (30, 30, 36, 36), [(0, 0)], 3),
              shifted_swath(801, 64, 0b1111, (40, 40, 40, 40), [(2, -1), (-3, 2)], 8)]
    for swath, height in zip(swaths[1:3], (4, 7)):
        swath.config = dataclasses.replace(swath.config, height=height)
    return swaths


# Defects halfway between the thresholds of two neighbouring swaths, in the
# last rows of the first and the first rows of the second. A swath end or start
# compared with the other swath's thresholds then gives other records.
def plant_boundary(swath, rows, other, edge_column):
    span = model.span_of(swath.config.enable)
    for stripe in span.stripes:
        own = swath.config.thresholds[stripe]
        theirs = other.config.thresholds[stripe]
        assert abs(own - theirs) >= 8, "thresholds of stripe %d too close" % stripe
        magnitude = (own + theirs) // 2
        for row in rows:
            column = model.STRIPE_WIDTH * stripe + 96 + 53 * (row % 8)
            swath.boundary.append(plant_defect(swath.live, row, column, 1, 3, magnitude))
        if stripe == edge_column // model.STRIPE_WIDTH:
            swath.boundary.append(plant_defect(swath.live, rows[0], edge_column, 1, 6, magnitude))


def case_small():
    swaths = [shifted_swath(606, 16, 0b1111, (40, 44, 48, 52), [(0, 0)], 4),
              shifted_swath(607, 16, 0b1100, (30, 30, 36, 36), [(0, 0)], 4),
              shifted_swath(608, 16, 0b1111, (56, 60, 24, 26), [(0, 0)], 4)]
    for before, after in zip(swaths, swaths[1:]):
        height = before.config.height
        plant_boundary(before, [height - 1, height - 2, height - 3], after,
                       model.span_of(before.config.enable).last_column - 10)
        plant_boundary(after, [0, 1, 2], before, model.span_of(after.config.enable).first_column + 1)
    return swaths


CASES = {
    "workload": case_workload,
    "half": case_half,
    "worst": case_worst,
    "uneven": case_uneven,
    "band_shift": case_band_shift,
    "small": case_small,
}

# ============================================================================
# Checks
# ============================================================================


def check_stream(name, swath, result):
    span = result.span
    height = result.height
    ends = {}
    decoded = model.decode_stream(result.gold_beats, span, height, ends)
    columns = slice(span.first_column, span.last_column + 1)
    assert np.array_equal(decoded[:, columns], swath.golden[:height, columns]), \
        "%s: golden round trip differs" % name

    counts = {stripe: [0] * height for stripe in span.stripes}
    rows = {stripe: 0 for stripe in span.stripes}
    previous = None
    for _, tlast, tdest, _ in result.gold_beats:
        row = rows[tdest]
        first = int(np.argmax(ends[tdest, row] > model.BEAT_BITS * counts[tdest][row]))
        key = (row, first, tdest)
        assert previous is None or key > previous, "%s: beat order at %s" % (name, key)
        previous = key
        counts[tdest][row] += 1
        rows[tdest] += tlast

    for stripe in span.stripes:
        for row, packet in enumerate(result.packets[stripe]):
            beats = counts[stripe][row]
            assert beats == -(-packet.code_bits // model.BEAT_BITS), \
                "%s: stripe %d row %d sends %d beats" % (name, stripe, row, beats)
            assert beats <= model.BEATS_PER_STRIPE, \
                "%s: stripe %d row %d exceeds 16 bits a pixel" % (name, stripe, row)
            if stripe in swath.stripe_beats:
                wanted = swath.stripe_beats[stripe]
                wanted = wanted[row] if isinstance(wanted, list) else wanted
                assert beats == wanted, \
                    "%s: stripe %d row %d sends %d beats, wants %d" % (name, stripe, row, beats, wanted)
            if stripe in swath.last_code_crossing:
                crossing = (packet.ends[-2] // model.BEAT_BITS) != ((packet.ends[-1] - 1) // model.BEAT_BITS)
                assert crossing == swath.last_code_crossing[stripe][row], \
                    "%s: stripe %d row %d last code crossing %s" % (name, stripe, row, crossing)
            if stripe in swath.stripe_beats and beats == 16:
                assert packet.code_bits == 1024, "%s: stripe %d row %d not at 2 bits a pixel" % (
                    name, stripe, row)


def check_records(name, swath, result):
    span = result.span
    height = result.height
    thresholds = swath.config.thresholds
    assert result.records, "%s: no records" % name
    for index, (tlast, word) in enumerate(result.records):
        row, beat, mask, differences = model.unpack_record(word)
        last = index == len(result.records) - 1
        assert tlast == int(last), "%s: tlast on record %d" % (name, index)
        assert 0 <= row < height, "%s: record row %d" % (name, row)
        assert span.first_beat <= beat < span.first_beat + span.beats, "%s: record beat %d" % (name, beat)
        assert all(-255 <= d <= 255 for d in differences), "%s: record difference" % name
        threshold = thresholds[beat // model.BEATS_PER_STRIPE]
        expected = sum(1 << i for i, d in enumerate(differences) if abs(d) > threshold)
        assert mask == expected, "%s: mask of record %d" % (name, index)
        assert mask != 0 or last, "%s: empty record %d" % (name, index)
        assert word == model.pack_record(row, beat, mask, differences), "%s: record packing" % name
    final = model.unpack_record(result.records[-1][1])
    assert final[:2] == (height - 1, span.first_beat + span.beats - 1), "%s: last record" % name

    hits = set()
    for _, word in result.records:
        row, beat, mask, _ = model.unpack_record(word)
        for i in range(model.PIXELS_PER_BEAT):
            if (mask >> i) & 1:
                hits.add((row, model.PIXELS_PER_BEAT * beat + i))
    for row, column in hits:
        assert thresholds[column // model.STRIPE_WIDTH] < 255, \
            "%s: defect at row %d column %d above threshold 255" % (name, row, column)

    # No difference exceeds 255, so a stripe at threshold 255 finds nothing
    for defect in swath.defects:
        area = {(defect.row + r, defect.column + c)
                for r in range(defect.rows) for c in range(defect.columns)}
        if thresholds[defect.column // model.STRIPE_WIDTH] == 255:
            assert not area & hits, "%s: defect at row %d column %d found at threshold 255" % (
                name, defect.row, defect.column)
        else:
            assert area & hits, "%s: defect at row %d column %d not found" % (name, defect.row, defect.column)


# A shift of 1.75 pixels or more lies nearest the window's edge, where the
# search refines nothing and the offset is plus or minus 8 quarter pixels
def edge_offset(shift):
    limit = 4 * model.RADIUS
    if abs(shift) >= limit - 1:
        return limit if shift > 0 else -limit
    assert abs(shift) <= limit - 3, "shift %d lies between two offsets" % shift
    return shift


def check_registration(name, swath, result):
    found = [(registration.ox, registration.oy) for registration in result.registrations]
    expected = [(edge_offset(ox), edge_offset(oy)) for ox, oy in swath.shifts]
    assert found == expected[:len(found)], "%s: offsets found %s, shifts %s" % (
        name, found, swath.shifts)
    assert result.band_offsets == [(0, 0)] + found[:len(result.band_offsets) - 1], \
        "%s: offsets in use %s" % (name, result.band_offsets)
    if name in ("workload", "band_shift"):
        for registration in result.registrations:
            values = registration.sums.ravel().tolist()
            assert len(set(values)) == len(values), \
                "%s: band %d has equal sums" % (name, registration.band)
    if swath.config.height < model.MIN_HEIGHT:
        assert result.height == model.MIN_HEIGHT, \
            "%s: height %d is not taken as %d" % (name, swath.config.height, model.MIN_HEIGHT)


# The last close must differ from the one before in offset and best sum
def check_status_pair(name, result):
    last, before = result.registrations[-1], result.registrations[-2]
    assert (last.ox, last.oy) != result.status_offset, \
        "%s: the last close finds the offset in use %s" % (name, result.status_offset)
    assert result.status_offset != (0, 0), "%s: the offset in use is zero" % name
    assert last.best_sum != before.best_sum, "%s: the last two closes have one best sum" % name


def changed_positions(swath, result, thresholds):
    plane = model.golden_plane(swath.golden, result.span, result.height)
    other = model.compare(plane, swath.live, result.span, result.height, thresholds, result.band_offsets)
    return {model.unpack_record(word)[:2] for _, word in set(other) ^ set(result.records)}


def check_boundaries(name, swaths, results):
    for index in range(len(swaths) - 1):
        before, after = swaths[index], swaths[index + 1]
        first, second = results[index], results[index + 1]
        if not (before.boundary and after.boundary):
            continue

        # Last rows under the next thresholds
        height = first.height
        last_beat = first.span.first_beat + first.span.beats - 1
        end = changed_positions(before, first, after.config.thresholds)
        for row in range(height - 3, height):
            assert any(r == row for r, _ in end), \
                "%s: row %d of swath %d gives the same records with the next thresholds" % (name, row, index)
        assert end & {(height - 1, last_beat - 2), (height - 1, last_beat - 1)}, \
            "%s: last beats of swath %d give the same records with the next thresholds" % (name, index)

        # First rows under the previous thresholds
        first_beat = second.span.first_beat
        start = changed_positions(after, second, before.config.thresholds)
        for row in range(3):
            assert any(r == row for r, _ in start), \
                "%s: row %d of swath %d gives the same records with the previous thresholds" % (
                    name, row, index + 1)
        assert start & {(0, first_beat), (0, first_beat + 1)}, \
            "%s: first beats of swath %d give the same records with the previous thresholds" % (
                name, index + 1)

    # The testbench checks a swath end without a defect
    if any(swath.boundary for swath in swaths):
        for index, result in enumerate(results):
            assert model.unpack_record(result.records[-1][1])[2] == 0, \
                "%s: the last beat of swath %d has a defect" % (name, index)


# ============================================================================
# Files
# ============================================================================


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path.stat().st_size


def write_case(directory, results):
    directory.mkdir(parents=True, exist_ok=True)
    gold = [beat for result in results for beat in result.gold_beats]
    live = [beat for result in results for beat in result.live_beats]
    records = [record for result in results for record in result.records]

    meta = ["%08x" % len(gold), "%08x" % len(live), "%08x" % len(records), "%08x" % len(results)]
    meta += ["%013x" % result.config_word for result in results]
    meta += ["%03x" % model.offset_field(*result.status_offset) for result in results]
    meta += ["%06x" % result.best_sum for result in results]

    sizes = {}
    sizes["meta.hex"] = write_lines(directory / "meta.hex", meta)
    sizes["gold.hex"] = write_lines(directory / "gold.hex", [
        "%x%016x" % (tuser << 3 | tlast << 2 | tdest, tdata) for tuser, tlast, tdest, tdata in gold])
    sizes["live.hex"] = write_lines(directory / "live.hex", [
        "%x%08x" % (tuser << 1 | tlast, tdata) for tuser, tlast, tdata in live])
    sizes["records.hex"] = write_lines(directory / "records.hex", [
        "%x%016x" % (tlast, word) for tlast, word in records])
    sizes["bands.hex"] = write_lines(directory / "bands.hex", [
        "%03x" % model.offset_field(ox, oy) for result in results for ox, oy in result.band_offsets])
    sizes["closes.hex"] = write_lines(directory / "closes.hex", [
        "%09x" % (close.best_sum << 10 | model.offset_field(close.ox, close.oy))
        for result in results for close in result.registrations])
    return sizes, len(gold), len(live), len(records)


# ============================================================================
# Main
# ============================================================================


def describe_offsets(offsets):
    return " ".join("(%+.2f,%+.2f)" % (ox / 4, oy / 4) for ox, oy in offsets)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default="tests/cases", help="case directory")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="one case only")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    total = 0
    print("%-11s %8s %8s %7s %6s  %-9s %s" % ("case", "golden", "live", "records", "bits",
                                              "bytes", "offsets in use (x,y pixels) / best sum"))
    for name in arguments.case or CASES:
        swaths = CASES[name]()
        results = model.run_swaths([(s.golden, s.live, s.config, s.force_escape) for s in swaths])
        for swath, result in zip(swaths, results):
            check_stream(name, swath, result)
            check_records(name, swath, result)
            check_registration(name, swath, result)
        check_boundaries(name, swaths, results)
        if name == "band_shift":
            check_status_pair(name, results[-1])

        sizes, gold, live, records = write_case(out / name, results)
        for file_name, size in sizes.items():
            assert size < FILE_LIMIT, "%s/%s is %d bytes" % (name, file_name, size)
        total += sum(sizes.values())

        bits = sum(r.code_bits() for r in results) / sum(r.pixels() for r in results)
        summary = " | ".join("%s / %d" % (describe_offsets(r.band_offsets), r.best_sum) for r in results)
        print("%-11s %8d %8d %7d %6.3f  %-9d %s" % (name, gold, live, records, bits,
                                                   sum(sizes.values()), summary))

    assert total < SET_LIMIT, "case set is %d bytes" % total
    print("total %d bytes" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
