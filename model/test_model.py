#!/usr/bin/env python3
# Reference model checks

import argparse
import math
import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import deskew_model as dm
import gen_cases

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
CASE_TAPS = 2
CASE_NAMES = ["analysis", "analysis_edge", "rotate_pos", "rotate_neg", "identity"]
SATURATION_CASES = ["saturation_set", "saturation_none", "saturation_exact"]
SEQUENCE_CASES = ["saturation_sequence"]
ALL_TAPS = range(dm.TAPS_MIN, dm.TAPS_MAX + 1)


# Shared checks

def check_coefficients(table, taps):
    assert len(table) == dm.PHASES, f"{len(table)} phases"
    centre = dm.centre_tap(taps)
    for phase, row in enumerate(table):
        assert len(row) == taps, f"phase {phase} has {len(row)} taps"
        assert sum(row) == 128, f"phase {phase} sums to {sum(row)}"
        assert all(-256 <= value <= 255 for value in row), f"phase {phase} leaves 9 bits: {row}"
    identity = [128 if tap == centre else 0 for tap in range(taps)]
    assert table[0] == identity, f"phase 0 is {table[0]}, not {identity}"


def check_scores(profiles):
    for profile in profiles:
        score = dm.profile_score(profile)
        assert 0 <= score < 1 << 51, f"score {score} out of range"


def smooth_scene(width, height):
    y = np.arange(height)[:, None].astype(float)
    x = np.arange(width)[None, :].astype(float)
    red = 128 + 90 * np.sin(x / 19 + y / 31)
    green = 128 + 80 * np.cos(x / 27 - y / 13)
    blue = 128 + 100 * np.sin((x + 2 * y) / 45)
    return dm.pack(np.clip(np.rint(np.stack([red, green, blue], axis=-1)), 0, 255).astype(np.int64))


def bilinear(source, xs, ys):
    planes = dm.channels(source).astype(float)
    lines, width = source.shape
    left = np.floor(xs).astype(int)
    top = np.floor(ys).astype(int)
    inside = (left >= 0) & (top >= 0) & (left + 1 < width) & (top + 1 < lines)
    left = np.clip(left, 0, width - 2)
    top = np.clip(top, 0, lines - 2)
    across = (xs - left)[..., None]
    down = (ys - top)[..., None]
    value = (planes[top, left] * (1 - across) * (1 - down) + planes[top, left + 1] * across * (1 - down)
             + planes[top + 1, left] * (1 - across) * down + planes[top + 1, left + 1] * across * down)
    return value, inside


def check_round_trip(source, forward, backward, taps, margin, limit):
    coefs = dm.interpolation_coefficients(taps)
    rotated, _, _ = dm.rotate_page(source, forward, taps, coefs)
    restored, _, _ = dm.rotate_page(rotated, backward, taps, coefs)
    error = np.abs(dm.channels(restored) - dm.channels(source))[margin:-margin, margin:-margin]
    assert error.mean() < limit, f"round trip {forward:+} {backward:+}: mean error {error.mean():.2f}"
    return error


# Tables and registers

def test_coefficient_tables():
    for taps in ALL_TAPS:
        check_coefficients(dm.reset_coefficients(taps), taps)
        check_coefficients(dm.interpolation_coefficients(taps), taps)
        centre = dm.centre_tap(taps)
        reset = dm.reset_coefficients(taps)
        assert all(reset[phase][centre + (phase >= 16)] == 128 for phase in range(dm.PHASES))
    linear = dm.interpolation_coefficients(2)
    assert linear == [[128 - 4 * phase, 4 * phase] for phase in range(dm.PHASES)]
    assert dm.interpolation_coefficients(4)[16] == [-8, 72, 72, -8]


def test_tan_table():
    table = dm.tan_table()
    assert len(table) == dm.ANGLES
    assert table[0] == -4583 and table[15] == 4583 and table[7] == -305
    assert all(table[angle] == -table[15 - angle] for angle in range(dm.ANGLES))
    assert all(-32768 <= value < 32768 for value in table)


def test_register_resets_and_access():
    for taps in ALL_TAPS:
        chip = dm.Chip(taps)
        assert chip.read(dm.ID) == 0xD5C0 + taps
        assert chip.read(dm.ID) & 0xF == taps
        assert [chip.read(dm.TAN0 + angle) for angle in range(dm.ANGLES)] == [v & 0xFFFF for v in dm.tan_table()]
        for phase in range(dm.PHASES):
            for tap in range(taps):
                chip.write(dm.COEF_INDEX, phase << 3 | tap)
                assert chip.read(dm.COEF_DATA) == dm.reset_coefficients(taps)[phase][tap]
    chip = dm.Chip(4)
    resets = {dm.LINE_PIXELS: 4960, dm.PAGE_LINES: 7016, dm.THRESHOLD: 128, dm.BIN_OFFSET: 36,
              dm.STRIP_ROWS: 64, dm.STRIP_COUNT: 1, dm.IRQ_ENABLE: 0, dm.PEAK: 0, dm.STEP1_LO: 0}
    for address, value in resets.items():
        assert chip.read(address) == value, dm.REGISTER_NAMES[address]

    # Write a pair low half first
    chip.write(dm.STEP2_LO, 0x1234)
    assert chip.read(dm.STEP2_LO) == 0
    chip.write(dm.STEP2_LO + 1, 0xABCD)
    assert chip.pairs[dm.STEP2_LO] == 0xABCD1234

    # Walk the coefficient index across a phase
    chip.write(dm.COEF_INDEX, 31 << 3 | 2)
    chip.write(dm.COEF_DATA, 0x1F8)
    chip.write(dm.COEF_DATA, 5)
    assert chip.coefs[31][2:] == [-8, 5] and chip.read(dm.COEF_INDEX) == 0

    # Ignore read-only and undefined addresses
    chip.write(dm.ID, 0)
    chip.write(0x7F, 0x1234)
    assert chip.read(dm.ID) == 0xD5C4 and chip.read(0x7F) == 0


# Known answers

def check_filter_answers():
    linear = np.array(dm.interpolation_coefficients(2))
    keys = np.array(dm.interpolation_coefficients(4))
    samples = np.array([[[0, 0, 0], [1, 3, 255]]])
    assert dm.shear_rows(samples, [16], linear).tolist() == [[[1, 2, 128]]]
    cases = [([10, 20, 30, 41], 25), ([255, 0, 0, 255], 0), ([0, 255, 255, 0], 255), ([100, 0, 0, 0], 0)]
    for values, expected in cases:
        planes = np.array([[[value] * 3 for value in values]])
        assert dm.shear_rows(planes, [16], keys)[0, 0, 0] == expected, values


def check_fixed_point_answers():
    assert dm.phase_of(0x000F8000) == 31
    assert dm.phase_of(0x00008000) == 1
    assert dm.phase_of(0x00007FFF) == 0
    assert dm.phase_of(0x00100000) == 0
    assert dm.integer_part(0xFFF00000) == -1
    assert dm.integer_part(0xFFFFFFFF) == -1
    assert dm.integer_part(0x00380000) == 3
    assert dm.shear_sum(0x7FF00000, 0x00100000, 1) == 0x80000000
    assert dm.integer_part(dm.shear_sum(0x7FF00000, 0x00100000, 1)) == -2048
    assert dm.shear_sum(0x00000000, 0xFFFF70F7, 3) == (3 * -36617) & dm.MASK32


def check_analysis_answers():
    assert dm.luma(np.array([0xFFFFFF, 0x000000, 0x010101, 0x800000, 0x636363])).tolist() == [255, 0, 1, 39, 99]
    assert dm.bin_index(3, 0, 0x8000, 0) == -1
    assert dm.bin_index(2, 0, 0x7FFF, 0) == 1
    assert dm.bin_index(1, 0, 0x7FFF, 0) == 0
    assert dm.bin_index(10, 5, 4583, 36) == 42
    assert dm.bin_index(10, 5, -4583 & 0xFFFF, 36) == 40
    assert dm.profile_score([1, 2, 3] + [0] * 509) == 7132
    assert dm.find_peak([5, 9, 9, 1]) == 1

    # Check block counts on a partial block
    page = np.full((20, 18), 0xFFFFFF)
    page[:, 16:] = 0
    page[16:, :] = 0
    assert dm.block_counts(page, 128).tolist() == [[0, 32], [64, 8]]


def stepwise_saturation(counts, tans, bin_offset):
    # Add block by block, as the chip does, and flag any add that carries past 65535
    rows, columns = counts.shape
    bins = np.zeros((dm.ANGLES, dm.BINS), dtype=np.int64)
    flag = False
    for block_y in range(rows):
        for block_x in range(columns):
            for angle in range(dm.ANGLES):
                index = dm.bin_index(block_x, block_y, tans[angle], bin_offset)
                if 0 <= index < dm.BINS:
                    total = bins[angle][index] + counts[block_y][block_x]
                    flag |= total > dm.BIN_LIMIT
                    bins[angle][index] = min(total, dm.BIN_LIMIT)
    return flag, bins


def saturation_of(counts, tans, bin_offset=0):
    return dm.AnalysisResult(counts, None, [], 0, [], dm.accumulate_profiles(counts, tans, bin_offset)[2]).saturation


def check_saturation_answers():
    flat = [0] * dm.ANGLES
    full = np.full((1, 256), 256, dtype=np.int64)
    assert saturation_of(full, flat), "256 blocks of 256 in one bin reach 65536"
    exact = full.copy()
    exact[0, 100] = 255
    assert not saturation_of(exact, flat), "a bin at exactly 65535 carries nothing"
    assert not saturation_of(full[:, :255], flat)
    # The reset tangents spread one block row over two bins, and put 256 blocks of two rows in one
    assert not saturation_of(full, dm.tan_table(), 36)
    assert saturation_of(np.full((2, 256), 256, dtype=np.int64), dm.tan_table(), 36)


KNOWN_ANSWERS = [check_filter_answers, check_fixed_point_answers, check_analysis_answers, check_saturation_answers]


def test_known_answers():
    for check in KNOWN_ANSWERS:
        check()


def test_mutants_are_caught():
    mutants = {
        "filter without rounding": ("round_and_clamp", lambda total: np.clip(total >> 7, 0, 255)),
        "phase from bits 20:16": ("phase_of", lambda total: (total >> 16) & 0x1F),
        "unsigned integer part": ("integer_part", lambda total: (total & dm.MASK32) >> 20),
        "luma without rounding": ("luma", lambda pixels: (dm.channels(pixels) * [77, 150, 29]).sum(-1) >> 8),
        "truncated bin shift": ("bin_index", lambda x, y, tan, offset: y + ((x * dm.to_signed(tan, 16)) >> 16) + offset),
        "score of 511 Q": ("profile_score", lambda profile: 511 * sum(int(v) ** 2 for v in profile) - sum(int(v) for v in profile) ** 2),
        "peak on last tie": ("find_peak", lambda scores: max(range(len(scores)), key=lambda a: (scores[a], a))),
        "saturation at 65535": ("saturated_bins", lambda totals: int(np.count_nonzero(np.asarray(totals) >= dm.BIN_LIMIT))),
    }
    for name, (attribute, replacement) in mutants.items():
        original = getattr(dm, attribute)
        setattr(dm, attribute, replacement)
        try:
            caught = 0
            for check in KNOWN_ANSWERS:
                try:
                    check()
                except AssertionError:
                    caught += 1
        finally:
            setattr(dm, attribute, original)
        assert caught, f"mutant '{name}' passes every known-answer check"
        print(f"  mutant '{name}' caught by {caught} check(s)")


# Analysis pass

def test_scores_never_negative():
    generator = np.random.default_rng(5)
    profiles = [np.zeros(dm.BINS, dtype=np.int64), np.full(dm.BINS, dm.BIN_LIMIT)]
    profiles += [generator.integers(0, dm.BIN_LIMIT + 1, size=dm.BINS) for _ in range(20)]
    spike = np.zeros(dm.BINS, dtype=np.int64)
    spike[100] = dm.BIN_LIMIT
    profiles.append(spike)
    check_scores(profiles)
    assert dm.profile_score(spike) == 511 * dm.BIN_LIMIT ** 2


def test_bin_drop_and_saturation():
    counts = np.full((1, 300), 256, dtype=np.int64)
    tans = [0] * dm.ANGLES
    tans[1] = 0x8000
    profiles, dropped, saturated = dm.accumulate_profiles(counts, tans, 0)
    assert profiles[0][0] == dm.BIN_LIMIT and saturated[0] == 1
    assert dropped[1] == 298 and profiles[1][0] == 512
    profiles, dropped, _ = dm.accumulate_profiles(np.ones((40, 1), dtype=np.int64), [0] * dm.ANGLES, 500)
    assert dropped[0] == 28 and profiles[0][511] == 1


def test_saturation_flag_against_stepwise_adds():
    generator = np.random.default_rng(9)
    pages = [np.full((1, 256), 256, dtype=np.int64), np.full((2, 300), 256, dtype=np.int64)]
    pages.append(generator.integers(200, 257, size=(3, 270)))
    pages.append(generator.integers(240, 257, size=(2, 262)))
    edge = np.full((1, 256), 256, dtype=np.int64)
    edge[0, 255] = 255
    pages.append(edge)
    flat = [0] * dm.ANGLES
    shown = []
    for counts in pages:
        for tans, offset in ((flat, 0), (dm.tan_table(), 36), ([0x0131] * dm.ANGLES, 0)):
            flag, bins = stepwise_saturation(counts, tans, offset)
            profiles, _, saturated = dm.accumulate_profiles(counts, tans, offset)
            assert np.array_equal(bins, profiles), "clipped bins differ from the adds"
            assert saturation_of(counts, tans, offset) == flag, (counts.shape, offset, flag)
            shown.append(int(flag))
    assert 0 in shown and 1 in shown
    print(f"  {len(shown)} pages, {sum(shown)} of them saturating, agree with adds one block at a time")


def test_saturation_register():
    chip = dm.Chip(2)
    assert chip.read(dm.SATURATION) == 0
    chip.write(dm.LINE_PIXELS, 4096)
    chip.write(dm.PAGE_LINES, 16)
    chip.write(dm.TAN0 + 8, 0)
    chip.write(dm.COMMAND, dm.CMD_ANALYSIS)
    for word in dm.page_words(np.zeros((16, 4096), dtype=np.int64)):
        chip.send(word)
    assert chip.read(dm.SATURATION) == 1 and chip.analysis.saturated[8] == 1

    # Leave it through writes, refusals, resets, BIST and a rotation
    before = {address: chip.read(address) for address in dm.REGISTER_NAMES}
    chip.write(dm.SATURATION, 0x0000)
    chip.write(dm.SATURATION, 0xFFFF)
    assert {address: chip.read(address) for address in dm.REGISTER_NAMES} == before
    for command in (dm.CMD_CORE_RESET, dm.CMD_LINK_RESET, dm.CMD_CORE_RESET | dm.CMD_LINK_RESET, dm.CMD_BIST):
        chip.write(dm.COMMAND, command)
        assert chip.read(dm.SATURATION) == 1, command
    chip.write(dm.COMMAND, dm.CMD_ROTATION)
    chip.write(dm.COMMAND, dm.CMD_ANALYSIS)
    assert chip.irq_status & dm.IRQ_REFUSED and chip.read(dm.SATURATION) == 1
    chip.write(dm.COMMAND, dm.CMD_CORE_RESET)
    assert chip.read(dm.SATURATION) == 1

    # Clear it with the next accepted ANALYSIS, and with a chip reset
    chip.write(dm.COMMAND, dm.CMD_ANALYSIS | dm.CMD_ROTATION)
    assert chip.mode == "analysis" and chip.read(dm.SATURATION) == 0
    chip.write(dm.COMMAND, dm.CMD_CORE_RESET)
    chip.saturation = 1
    chip.reset()
    assert chip.read(dm.SATURATION) == 0
    old = dm.Chip(2, revision=0)
    old.saturation = 1
    assert old.read(dm.SATURATION) == 0


def check_deskew(page, direction):
    before = dm.analyse_page(page)
    assert before.peak in (4, 5), before.peak
    theta = -direction * dm.angle_degrees(before.peak)
    rotated, _, _ = dm.rotate_page(page, theta, 4, dm.interpolation_coefficients(4))
    after = dm.analyse_page(rotated)
    assert after.peak in (7, 8), after.peak


def test_deskew_direction():
    check_deskew(gen_cases.text_page(1024, 64, 1.5, 7), 1)


# Rotation pass

def check_identity(strip, starts, taps, coefs):
    centre = dm.centre_tap(taps)
    shift = dm.integer_part(starts[1])
    result = dm.rotate_strip(strip, starts, (0, 0, 0), coefs)
    rows, columns = result.output.shape
    assert (rows, columns) == (strip.shape[0] - 16, 130 - 2 * taps)
    expected = strip[centre + shift:centre + shift + rows, 2 * centre:2 * centre + columns]
    assert np.array_equal(result.output, expected), f"TAPS {taps}"


def test_identity_rotation():
    generator = np.random.default_rng(3)
    strip = generator.integers(0, 1 << 24, size=(40, dm.STRIP_COLUMNS))
    for taps in ALL_TAPS:
        for coefs in (dm.reset_coefficients(taps), dm.interpolation_coefficients(taps)):
            check_identity(strip, (0x05300000, 0x00200000, 0xFFF00000), taps, coefs)


def check_continuous_rotation(source, theta, taps, reference_theta):
    output, _, _ = dm.rotate_page(source, theta, taps, dm.interpolation_coefficients(taps))
    lines, width = output.shape
    y, x = np.mgrid[0:lines, 0:width].astype(float)
    cosine = math.cos(math.radians(reference_theta))
    sine = math.sin(math.radians(reference_theta))
    xs = cosine * (x - (width - 1) / 2) - sine * (y - (lines - 1) / 2) + (width - 1) / 2
    ys = sine * (x - (width - 1) / 2) + cosine * (y - (lines - 1) / 2) + (lines - 1) / 2
    reference, inside = bilinear(source, xs, ys)
    inside[:12, :] = inside[-12:, :] = False
    inside[:, :12] = inside[:, -12:] = False
    error = np.abs(dm.channels(output) - reference)[inside]
    assert error.mean() < 1.5 and error.max() < 12, (taps, theta, error.mean(), error.max())
    return error


def test_rotation_matches_continuous_rotation():
    source = smooth_scene(300, 160)
    for taps in (2, 4, 6):
        for theta in (4.0, -4.0, 1.7):
            error = check_continuous_rotation(source, theta, taps, theta)
        print(f"  TAPS {taps}: mean error {error.mean():.2f}, largest {error.max():.1f} against bilinear sampling")


def test_rotation_round_trip():
    source = smooth_scene(300, 160)
    for taps in (2, 4, 6):
        error = check_round_trip(source, 4.0, -4.0, taps, 40, 1.0)
        print(f"  TAPS {taps}: +4 then -4 degrees, mean error {error.mean():.2f}, largest {error.max()}")


def check_plan(plan):
    taps = plan.taps
    for strip in range(plan.strip_count):
        starts = plan.starts(strip)
        base = plan.row_bases[strip]
        for row in (0, 1, 57, plan.strip_rows - 1):
            assert dm.shear_sum(starts[0], plan.steps[0], row) == dm.shear_sum(plan.bases[0], plan.steps[0], base + row)
        for column in (0, 1, 128 - taps):
            page = dm.shear_sum(plan.bases[1], plan.steps[1], plan.strip_origin(strip) + column)
            chip = dm.shear_sum(starts[1], plan.steps[1], column)
            assert dm.phase_of(chip) == dm.phase_of(page)
            assert dm.integer_part(chip) + base == dm.integer_part(page)
            assert 0 <= dm.integer_part(chip) <= 16 - taps

    # Cover every output pixel exactly once
    cover = np.zeros((plan.height, plan.width), dtype=np.int64)
    for strip in range(plan.strip_count):
        for row in range(plan.height):
            x = plan.output_column(strip, row) + np.arange(dm.output_columns(taps))
            x = x[(x >= 0) & (x < plan.width)]
            cover[row, x] += 1
    assert (cover == 1).all(), f"TAPS {taps}: output covered {cover.min()} to {cover.max()} times"


def test_strip_sums_follow_the_page():
    for taps in ALL_TAPS:
        for theta in (4.0, -4.0, 0.3):
            check_plan(dm.plan_rotation(theta, taps, 600, 200, (400.0, 300.0)))


def test_vertical_offset_clamp():
    strip = np.zeros((40, dm.STRIP_COLUMNS), dtype=np.int64)
    result = dm.rotate_strip(strip, (0, 0xFFF00000, 0), (0, 0x00010000, 0), dm.reset_coefficients(4))
    assert result.clamped == 16 and min(result.offsets) == 0
    result = dm.rotate_strip(strip, (0, 0x00D00000, 0), (0, 0, 0), dm.reset_coefficients(4))
    assert result.clamped == 125 and set(result.offsets) == {12}
    assert dm.rotate_strip(strip, (0, 0x00C00000, 0), (0, 0, 0), dm.reset_coefficients(4)).clamped == 0


def test_marker_error_aborts():
    chip = dm.Chip(4)
    chip.write(dm.LINE_PIXELS, 16)
    chip.write(dm.PAGE_LINES, 16)
    chip.write(dm.COMMAND, dm.CMD_ANALYSIS)
    words = dm.page_words(np.zeros((16, 16), dtype=np.int64))
    words[16] &= ~(1 << 24)
    for word in words:
        chip.send(word)
    assert chip.irq_status & dm.IRQ_PROTOCOL_ERROR and chip.status & dm.ST_PROTOCOL
    assert not chip.irq_status & dm.IRQ_ANALYSIS_DONE and chip.mode is None


# Committed vectors

def test_cases_replay():
    for name in CASE_NAMES + SATURATION_CASES + SEQUENCE_CASES:
        chip, problems = dm.compare_case(CASES / name, CASE_TAPS)
        assert not problems, f"{name}: {problems}"
        assert not chip.irq_status & (dm.IRQ_PROTOCOL_ERROR | dm.IRQ_REFUSED | dm.IRQ_ABORTED), name
        print(f"  {name}: {len(chip.output_words())} output pixels match")


def saturation_expected(folder):
    # The testbench takes SATURATION from result.hex, and as 0 for a case that does not list it
    reads = {word >> 16: word & 0xFFFF for word in dm.read_hex(folder / "result.hex", dm.REGISTER_END)}
    return reads.get(dm.SATURATION, 0)


def test_cases_saturation():
    flags = {}
    for name in CASE_NAMES + SATURATION_CASES:
        chip = dm.replay_case(CASES / name, CASE_TAPS)
        flag = chip.read(dm.SATURATION)
        assert flag == saturation_expected(CASES / name), f"{name}: SATURATION {flag}"
        flags[name] = flag
    assert [flags[name] for name in CASE_NAMES] == [0] * len(CASE_NAMES), flags
    assert flags["saturation_set"] == 1 and flags["saturation_none"] == 0 and flags["saturation_exact"] == 0

    # Hold each saturation page at its edge in bin 511 of every angle, the scorer's last read, and end it
    # with a block whose count would carry that bin past 65535 again
    for name, total in (("saturation_set", 65536), ("saturation_exact", 65535)):
        regs = dict((word >> 16, word & 0xFFFF) for word in dm.read_hex(CASES / name / "regs.hex", dm.REGISTER_END))
        page = np.array([word & dm.WHITE for word in dm.read_hex(CASES / name / "in.hex", dm.PIXEL_END)])
        counts = dm.block_counts(page.reshape(regs[dm.PAGE_LINES], regs[dm.LINE_PIXELS]), 128)
        tans = [regs.get(dm.TAN0 + angle, value) for angle, value in enumerate(dm.tan_table())]
        offset = regs.get(dm.BIN_OFFSET, 36)
        sums = [np.bincount(dm.bin_index(*np.meshgrid(np.arange(counts.shape[1]), np.arange(counts.shape[0])),
                                         tans[angle], offset).ravel(), counts.ravel(), minlength=dm.BINS)
                for angle in range(dm.ANGLES)]
        assert max(int(bins.max()) for bins in sums) == total, name
        assert all(int(bins[dm.BINS - 1]) == total for bins in sums), f"{name}: not every bin 511 holds {total}"
        last = int(counts[-1, -1])
        assert min(total, dm.BIN_LIMIT) + last > dm.BIN_LIMIT, f"{name}: last block counts {last}"
        print(f"  {name}: bin 511 of every angle {total}, last block {last}, SATURATION {flags[name]}")
    _, sequence = dm.replay_sequence(CASES / "saturation_sequence", CASE_TAPS)
    assert sequence == [0, 0, 1, 0, 0, 0, 0], sequence


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.main(["--taps", str(CASE_TAPS), "--out", folder])
        for name in CASE_NAMES + SATURATION_CASES:
            for file in ("regs.hex", "in.hex", "out.hex", "result.hex", "starts.hex"):
                fresh = (Path(folder) / name / file).read_bytes()
                assert (CASES / name / file).read_bytes() == fresh, f"{name}/{file} differs from the generator"
        for name in SEQUENCE_CASES:
            for file in ("passes.txt", "flags.hex"):
                fresh = (Path(folder) / name / file).read_bytes()
                assert (CASES / name / file).read_bytes() == fresh, f"{name}/{file} differs from the generator"


# Checks on bad input

def test_checks_fail_on_bad_input():
    failures = []

    def expect_failure(name, action):
        try:
            action()
        except AssertionError:
            failures.append(name)
            return
        raise AssertionError(f"check '{name}' passed a bad input")

    table = dm.interpolation_coefficients(4)
    table[5][0] += 1
    expect_failure("coefficient sum", lambda: check_coefficients(table, 4))
    expect_failure("score range", lambda: check_scores([[1 << 22] + [0] * (dm.BINS - 1)]))
    expect_failure("round trip", lambda: check_round_trip(smooth_scene(300, 160), 4.0, -3.0, 4, 40, 1.0))
    expect_failure("continuous rotation", lambda: check_continuous_rotation(smooth_scene(300, 160), 4.0, 4, -4.0))
    expect_failure("deskew direction", lambda: check_deskew(gen_cases.text_page(1024, 64, 1.5, 7), -1))
    strip = np.random.default_rng(3).integers(0, 1 << 24, size=(40, dm.STRIP_COLUMNS))
    expect_failure("identity", lambda: check_identity(strip, (0x00008000, 0, 0), 4, dm.interpolation_coefficients(4)))

    # Shift one strip's first row
    plan = dm.plan_rotation(4.0, 4, 600, 200, (400.0, 300.0))
    plan.row_bases[1] += 1
    expect_failure("strip plan", lambda: check_plan(plan))

    # Corrupt one output pixel of a case
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "rotate_pos"
        shutil.copytree(CASES / "rotate_pos", copy)
        lines = (copy / "out.hex").read_text().splitlines()
        lines[100] = f"{int(lines[100], 16) ^ 1:07X}"
        (copy / "out.hex").write_text("\n".join(lines) + "\n")
        _, problems = dm.compare_case(copy, CASE_TAPS)
        expect_failure("case replay", lambda: _raise_if(problems))

    # Expect the saturation flag after the second pass of the sequence
    with tempfile.TemporaryDirectory() as folder:
        for name in SATURATION_CASES + SEQUENCE_CASES:
            shutil.copytree(CASES / name, Path(folder) / name)
        flags = Path(folder) / "saturation_sequence" / "flags.hex"
        flags.write_text(flags.read_text().replace("070000\nFFFFFF", "070001\nFFFFFF"))
        _, problems = dm.compare_case(Path(folder) / "saturation_sequence", CASE_TAPS)
        expect_failure("sequence replay", lambda: _raise_if(problems))
    print("  failed as expected: " + ", ".join(failures))


def _raise_if(problems):
    assert not problems, problems


def main(argv=None):
    global CASES
    parser = argparse.ArgumentParser(description="Run the reference model's checks.")
    parser.add_argument("--cases", type=Path, default=CASES,
                        help=f"folder that holds the vectors {', '.join(CASE_NAMES + SATURATION_CASES + SEQUENCE_CASES)} "
                             "(tests/cases)")
    arguments = parser.parse_args(argv)
    CASES = arguments.cases.resolve()
    print(f"Vectors from {CASES}", flush=True)

    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"ok   {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
