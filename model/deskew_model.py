#!/usr/bin/env python3
# Deskew reference model

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

TAPS_MIN = 2
TAPS_MAX = 6
PHASES = 32
ANGLES = 16
BINS = 512
BIN_LIMIT = 65535
BLOCK_SHIFT = 4
STRIP_COLUMNS = 128
STRIP_LOSS = 16
FRACTION_BITS = 20
MASK32 = 0xFFFFFFFF
WHITE = 0xFFFFFF

# Register addresses
ID = 0x00
COMMAND = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
BIST_FAIL = 0x05
SATURATION = 0x07
LINE_PIXELS = 0x08
PAGE_LINES = 0x09
THRESHOLD = 0x0A
BIN_OFFSET = 0x0B
STRIP_ROWS = 0x10
STRIP_COUNT = 0x11
STEP1_LO = 0x12
STEP2_LO = 0x14
STEP3_LO = 0x16
START1_LO = 0x18
START2_LO = 0x1A
START3_LO = 0x1C
COEF_INDEX = 0x20
COEF_DATA = 0x21
PEAK = 0x30
SCORE_PREV0 = 0x31
SCORE_PEAK0 = 0x35
SCORE_NEXT0 = 0x39
TAN0 = 0x40

# Command bits
CMD_ANALYSIS = 1 << 0
CMD_ROTATION = 1 << 1
CMD_BIST = 1 << 2
CMD_CORE_RESET = 1 << 3
CMD_LINK_RESET = 1 << 4

# Status bits
ST_BUSY = 1 << 0
ST_ANALYSIS = 1 << 1
ST_ROTATION = 1 << 2
ST_BIST_RUNNING = 1 << 3
ST_BIST_PASS = 1 << 4
ST_LINK_READY = 1 << 5
ST_LINK_OVERRUN = 1 << 6
ST_PROTOCOL = 1 << 7

# Interrupt bits
IRQ_ANALYSIS_DONE = 1 << 0
IRQ_ROTATION_DONE = 1 << 1
IRQ_BIST_DONE = 1 << 2
IRQ_STRIP_TAKEN = 1 << 3
IRQ_ABORTED = 1 << 4
IRQ_REFUSED = 1 << 5
IRQ_PROTOCOL_ERROR = 1 << 6
IRQ_LINK_OVERRUN = 1 << 7

REGISTER_NAMES = {
    ID: "ID",
    COMMAND: "COMMAND",
    STATUS: "STATUS",
    IRQ_STATUS: "IRQ_STATUS",
    IRQ_ENABLE: "IRQ_ENABLE",
    BIST_FAIL: "BIST_FAIL",
    SATURATION: "SATURATION",
    LINE_PIXELS: "LINE_PIXELS",
    PAGE_LINES: "PAGE_LINES",
    THRESHOLD: "THRESHOLD",
    BIN_OFFSET: "BIN_OFFSET",
    STRIP_ROWS: "STRIP_ROWS",
    STRIP_COUNT: "STRIP_COUNT",
    COEF_INDEX: "COEF_INDEX",
    COEF_DATA: "COEF_DATA",
    PEAK: "PEAK",
}
for _number in range(3):
    REGISTER_NAMES[STEP1_LO + 2 * _number] = f"STEP{_number + 1}_LO"
    REGISTER_NAMES[STEP1_LO + 2 * _number + 1] = f"STEP{_number + 1}_HI"
    REGISTER_NAMES[START1_LO + 2 * _number] = f"START{_number + 1}_LO"
    REGISTER_NAMES[START1_LO + 2 * _number + 1] = f"START{_number + 1}_HI"
for _word in range(4):
    REGISTER_NAMES[SCORE_PREV0 + _word] = f"SCORE_PREV{_word}"
    REGISTER_NAMES[SCORE_PEAK0 + _word] = f"SCORE_PEAK{_word}"
    REGISTER_NAMES[SCORE_NEXT0 + _word] = f"SCORE_NEXT{_word}"
for _angle in range(ANGLES):
    REGISTER_NAMES[TAN0 + _angle] = f"TAN{_angle}"

# Width mask and reset value of plain registers
PLAIN_REGISTERS = {
    IRQ_ENABLE: (0x00FF, 0),
    LINE_PIXELS: (0x3FFF, 4960),
    PAGE_LINES: (0x3FFF, 7016),
    THRESHOLD: (0x00FF, 128),
    BIN_OFFSET: (0x01FF, 36),
    STRIP_ROWS: (0x3FFF, 64),
    STRIP_COUNT: (0x00FF, 1),
}


def check_taps(taps):
    if not TAPS_MIN <= taps <= TAPS_MAX:
        raise ValueError(f"TAPS must be {TAPS_MIN} to {TAPS_MAX}, not {taps}")
    return taps


def centre_tap(taps):
    return (taps - 1) // 2


def chip_id(taps):
    return 0xD5C0 + check_taps(taps)


def output_columns(taps):
    return STRIP_COLUMNS + 2 - 2 * taps


def strip_step(taps):
    return STRIP_COLUMNS - 2 * (taps - 1)


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_q12_20(value):
    return round(value * (1 << FRACTION_BITS)) & MASK32


def from_q12_20(total):
    return to_signed(total, 32) / (1 << FRACTION_BITS)


def shear_sum(start, step, count):
    return (start + count * to_signed(step, 32)) & MASK32


def phase_of(total):
    return (total >> 15) & 0x1F


def integer_part(total):
    return to_signed(total, 32) >> FRACTION_BITS


# Tables

def angle_degrees(index):
    return -4.0 + 8.0 * index / 15.0


def tan_table():
    return [round(math.tan(math.radians(angle_degrees(index))) * 65536) for index in range(ANGLES)]


def reset_coefficients(taps):
    centre = centre_tap(check_taps(taps))
    table = []
    for phase in range(PHASES):
        row = [0] * taps
        row[centre if phase < PHASES // 2 else centre + 1] = 128
        table.append(row)
    return table


def _sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def kernel_weight(taps, distance):
    size = abs(distance)
    if taps == 2:
        return max(0.0, 1.0 - size)
    if taps == 4:
        a = -0.5
        if size < 1:
            return (a + 2) * size ** 3 - (a + 3) * size ** 2 + 1
        if size < 2:
            return a * size ** 3 - 5 * a * size ** 2 + 8 * a * size - 4 * a
        return 0.0
    half = taps / 2
    if size >= half:
        return 0.0
    return _sinc(distance) * _sinc(distance / half)


def interpolation_coefficients(taps):
    centre = centre_tap(check_taps(taps))
    table = []
    for phase in range(PHASES):
        position = centre + phase / PHASES
        weights = [kernel_weight(taps, tap - position) for tap in range(taps)]
        total = sum(weights)
        scaled = [128 * weight / total for weight in weights]
        row = [math.floor(value + 0.5) for value in scaled]

        # Put the rounding error on the taps that were rounded furthest
        error = 128 - sum(row)
        while error:
            direction = 1 if error > 0 else -1
            residual = [direction * (scaled[tap] - row[tap]) for tap in range(taps)]
            chosen = max(range(taps), key=lambda tap: (residual[tap], -tap))
            row[chosen] += direction
            error -= direction
        table.append(row)
    return table


# Pixels

def channels(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return np.stack([(pixels >> 16) & 0xFF, (pixels >> 8) & 0xFF, pixels & 0xFF], axis=-1)


def pack(planes):
    planes = np.asarray(planes, dtype=np.int64)
    return (planes[..., 0] << 16) | (planes[..., 1] << 8) | planes[..., 2]


def luma(pixels):
    planes = channels(pixels)
    return (77 * planes[..., 0] + 150 * planes[..., 1] + 29 * planes[..., 2] + 128) >> 8


# Analysis pass

@dataclass
class AnalysisResult:
    counts: np.ndarray
    profiles: np.ndarray
    scores: list
    peak: int
    dropped: list
    saturated: list

    @property
    def saturation(self):
        return any(self.saturated)

    def neighbour_scores(self):
        previous = self.scores[self.peak - 1] if self.peak > 0 else 0
        following = self.scores[self.peak + 1] if self.peak < ANGLES - 1 else 0
        return previous, self.scores[self.peak], following


def block_counts(page, threshold):
    page = np.asarray(page, dtype=np.int64)
    lines, width = page.shape
    dark = (luma(page) < threshold).astype(np.int64)
    rows = (lines + 15) >> BLOCK_SHIFT
    columns = (width + 15) >> BLOCK_SHIFT
    padded = np.zeros((rows << BLOCK_SHIFT, columns << BLOCK_SHIFT), dtype=np.int64)
    padded[:lines, :width] = dark
    return padded.reshape(rows, 16, columns, 16).sum(axis=(1, 3))


def bin_index(block_x, block_y, tan, bin_offset):
    return block_y + ((block_x * to_signed(tan, 16) + 32768) >> 16) + bin_offset


def accumulate_profiles(counts, tans, bin_offset):
    rows, columns = counts.shape
    block_y, block_x = np.meshgrid(np.arange(rows), np.arange(columns), indexing="ij")
    totals = np.zeros((ANGLES, BINS), dtype=np.int64)
    dropped = []
    for angle in range(ANGLES):
        bins = bin_index(block_x, block_y, tans[angle], bin_offset)
        inside = (bins >= 0) & (bins < BINS)
        np.add.at(totals[angle], bins[inside], counts[inside])
        dropped.append(int(np.count_nonzero(~inside & (counts > 0))))

    # Saturating adds of counts that are never negative end at the clipped total
    saturated = [saturated_bins(totals[angle]) for angle in range(ANGLES)]
    return np.minimum(totals, BIN_LIMIT), dropped, saturated


def saturated_bins(totals):
    # One of a bin's adds carries past 65535 exactly when its unclipped total does, because no count is negative
    return int(np.count_nonzero(np.asarray(totals) > BIN_LIMIT))


def profile_score(profile):
    values = [int(value) for value in profile]
    total = sum(values)
    squares = sum(value * value for value in values)
    return BINS * squares - total * total


def find_peak(scores):
    best = 0
    for angle in range(1, len(scores)):
        if scores[angle] > scores[best]:
            best = angle
    return best


def analyse_page(page, threshold=128, bin_offset=36, tans=None):
    if tans is None:
        tans = tan_table()
    counts = block_counts(page, threshold)
    profiles, dropped, saturated = accumulate_profiles(counts, tans, bin_offset)
    scores = [profile_score(profiles[angle]) for angle in range(ANGLES)]
    return AnalysisResult(counts, profiles, scores, find_peak(scores), dropped, saturated)


# Rotation pass

def round_and_clamp(total):
    return np.clip((total + 64) >> 7, 0, 255)


def shear_rows(planes, phases, coefs):
    taps = coefs.shape[1]
    width = planes.shape[1] - taps + 1
    weights = coefs[np.asarray(phases)]
    total = np.zeros((planes.shape[0], width, 3), dtype=np.int64)
    for tap in range(taps):
        total += weights[:, tap, None, None] * planes[:, tap:tap + width, :]
    return round_and_clamp(total)


def shear_columns(planes, phases, offsets, coefs, rows):
    taps = coefs.shape[1]
    columns = planes.shape[1]
    weights = coefs[np.asarray(phases)]
    row_index = np.arange(rows)[:, None] + np.asarray(offsets)[None, :]
    column_index = np.arange(columns)[None, :]
    total = np.zeros((rows, columns, 3), dtype=np.int64)
    for tap in range(taps):
        total += weights[None, :, tap, None] * planes[row_index + tap, column_index, :]
    return round_and_clamp(total)


@dataclass
class StripResult:
    output: np.ndarray
    first: np.ndarray
    vertical: np.ndarray
    offsets: list
    clamped: int


def rotate_strip(strip, starts, steps, coefs):
    coefs = np.asarray(coefs, dtype=np.int64)
    taps = coefs.shape[1]
    strip = np.asarray(strip, dtype=np.int64)
    rows = strip.shape[0]
    if strip.shape[1] != STRIP_COLUMNS or rows <= STRIP_LOSS:
        raise ValueError(f"a strip is more than {STRIP_LOSS} rows of {STRIP_COLUMNS} pixels")
    out_rows = rows - STRIP_LOSS

    # First horizontal shear
    phases = [phase_of(shear_sum(starts[0], steps[0], row)) for row in range(rows)]
    first = shear_rows(channels(strip), phases, coefs)

    # Vertical shear with clamped integer offsets
    sums = [shear_sum(starts[1], steps[1], column) for column in range(first.shape[1])]
    raw = [integer_part(total) for total in sums]
    offsets = [min(max(offset, 0), STRIP_LOSS - taps) for offset in raw]
    clamped = sum(1 for offset, limited in zip(raw, offsets) if offset != limited)
    vertical = shear_columns(first, [phase_of(total) for total in sums], offsets, coefs, out_rows)

    # Second horizontal shear
    phases = [phase_of(shear_sum(starts[2], steps[2], row)) for row in range(out_rows)]
    output = shear_rows(vertical, phases, coefs)
    return StripResult(pack(output), pack(first), pack(vertical), offsets, clamped)


# SoC side of the rotation pass

@dataclass
class RotationPlan:
    taps: int
    theta: float
    width: int
    height: int
    steps: tuple
    bases: tuple
    strip_count: int
    row_bases: list = field(default_factory=list)

    @property
    def strip_rows(self):
        return self.height + STRIP_LOSS

    def strip_origin(self, strip):
        return strip * strip_step(self.taps)

    def starts(self, strip):
        row_base = self.row_bases[strip]
        first = shear_sum(self.bases[0], self.steps[0], row_base)
        second = (shear_sum(self.bases[1], self.steps[1], self.strip_origin(strip)) - (row_base << FRACTION_BITS)) & MASK32
        return first, second, self.bases[2]

    def source_row(self, strip, row):
        return self.row_bases[strip] + row

    def source_column(self, strip, row):
        total = shear_sum(self.bases[0], self.steps[0], self.source_row(strip, row))
        return self.strip_origin(strip) + integer_part(total)

    def output_column(self, strip, row):
        return self.strip_origin(strip) - integer_part(shear_sum(self.bases[2], self.steps[2], row))


def rotation_steps(theta):
    horizontal = to_q12_20(-math.tan(math.radians(theta) / 2))
    vertical = to_q12_20(math.sin(math.radians(theta)))
    return horizontal, vertical, horizontal


def _third_base(steps, height):
    return max(0, -(height - 1) * to_signed(steps[2], 32)) & MASK32


def widest_output(theta, taps, height, strip_count):
    steps = rotation_steps(theta)
    base = _third_base(steps, height)
    shift = max(integer_part(shear_sum(base, steps[2], row)) for row in (0, height - 1))
    return strip_count * strip_step(taps) - shift


def plan_rotation(theta, taps, width, height, source_centre):
    check_taps(taps)
    centre = centre_tap(taps)
    steps = rotation_steps(theta)
    horizontal = to_signed(steps[0], 32) / (1 << FRACTION_BITS)
    vertical = to_signed(steps[1], 32) / (1 << FRACTION_BITS)

    # Keep the third shear offset at or above zero so strip 0 starts the page
    third = _third_base(steps, height)
    shift = max(integer_part(shear_sum(third, steps[2], row)) for row in (0, height - 1))
    strip_count = -(-(width + shift) // strip_step(taps))

    # Map the output centre onto the source centre
    out_x = (width - 1) / 2
    out_y = (height - 1) / 2
    middle = out_x + centre + from_q12_20(third) + horizontal * out_y
    second = source_centre[1] - out_y - centre - vertical * middle
    first = source_centre[0] - middle - centre - horizontal * source_centre[1]
    plan = RotationPlan(taps, theta, width, height, steps, (to_q12_20(first), to_q12_20(second), third), strip_count)

    # Choose each strip's first row so that every k(j) is in range
    for strip in range(strip_count):
        origin = plan.strip_origin(strip)
        parts = [integer_part(shear_sum(plan.bases[1], steps[1], origin + column))
                 for column in range(STRIP_COLUMNS - taps + 1)]
        if max(parts) - min(parts) > STRIP_LOSS - taps:
            raise ValueError(f"vertical shear spans {max(parts) - min(parts)} rows, more than {STRIP_LOSS - taps}")
        plan.row_bases.append(min(parts))
    return plan


def fetch_strip(source, plan, strip, fill=WHITE):
    source = np.asarray(source, dtype=np.int64)
    lines, width = source.shape
    result = np.full((plan.strip_rows, STRIP_COLUMNS), fill, dtype=np.int64)
    columns = np.arange(STRIP_COLUMNS)
    outside = 0
    for row in range(plan.strip_rows):
        y = plan.source_row(strip, row)
        x = plan.source_column(strip, row) + columns
        inside = (x >= 0) & (x < width) & (0 <= y < lines)
        result[row, inside] = source[y, x[inside]] if inside.any() else fill
        outside += int(np.count_nonzero(~inside))
    return result, outside


def place_strip(page, plan, strip, output):
    width = page.shape[1]
    columns = np.arange(output.shape[1])
    for row in range(output.shape[0]):
        x = plan.output_column(strip, row) + columns
        inside = (x >= 0) & (x < width)
        page[row, x[inside]] = output[row, inside]


def rotate_page(source, theta, taps, coefs, width=None, height=None, source_centre=None, fill=WHITE):
    source = np.asarray(source, dtype=np.int64)
    height = source.shape[0] if height is None else height
    width = source.shape[1] if width is None else width
    if source_centre is None:
        source_centre = ((source.shape[1] - 1) / 2, (source.shape[0] - 1) / 2)
    plan = plan_rotation(theta, taps, width, height, source_centre)
    page = np.full((height, width), fill, dtype=np.int64)
    results = []
    for strip in range(plan.strip_count):
        pixels, _ = fetch_strip(source, plan, strip, fill)
        result = rotate_strip(pixels, plan.starts(strip), plan.steps, coefs)
        place_strip(page, plan, strip, result.output)
        results.append(result)
    return page, plan, results


# Link words

def link_word(pixel, line=False, page=False):
    return (int(page) << 25) | (int(line) << 24) | (int(pixel) & WHITE)


def split_word(word):
    return word & WHITE, bool((word >> 24) & 1), bool((word >> 25) & 1)


def page_words(page):
    words = []
    for y, row in enumerate(np.asarray(page)):
        for x, pixel in enumerate(row):
            words.append(link_word(pixel, line=x == 0, page=x == 0 and y == 0))
    return words


def strip_words(strips):
    words = []
    for strip in strips:
        words.extend(page_words(strip))
    return words


def register_word(address, data):
    return ((address & 0xFF) << 16) | (data & 0xFFFF)


def pair_writes(low_address, value):
    return [(low_address, value & 0xFFFF), (low_address + 1, (value >> 16) & 0xFFFF)]


# Hex files

REGISTER_END = 0xFFFFFF
PIXEL_END = 0xFFFFFFF


def write_hex(path, words, digits, end, header):
    lines = [f"// {header}"]
    lines += [f"{word:0{digits}X}" for word in words]
    lines.append(f"{end:0{digits}X}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, end):
    words = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.split("//")[0].strip()
        if not text:
            continue
        try:
            word = int(text, 16)
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex word: {text}") from None
        if word == end:
            return words
        words.append(word)
    raise ValueError(f"{path}: no end marker {end:X}")


# Register-level chip

class Chip:
    def __init__(self, taps, revision=1):
        self.taps = check_taps(taps)
        self.revision = revision
        self.reset()

    def reset(self):
        self.plain = {address: reset for address, (_, reset) in PLAIN_REGISTERS.items()}
        self.pairs = {address: 0 for address in (STEP1_LO, STEP2_LO, STEP3_LO, START1_LO, START2_LO, START3_LO)}
        self.holding = {address: 0 for address in self.pairs}
        self.tans = [value & 0xFFFF for value in tan_table()]
        self.coefs = reset_coefficients(self.taps)
        self.coef_index = 0
        self.status = ST_LINK_READY
        self.irq_status = 0
        self.peak = 0
        self.score_words = [0] * 12
        self.mode = None
        self.buffer = []
        self.strip = 0
        self.strip_starts = None
        self.outputs = []
        self.clamped = 0
        self.analysis = None
        self.saturation = 0

    # Register access

    def read(self, address):
        if address == ID:
            return chip_id(self.taps)
        if address == STATUS:
            return self.status
        if address == IRQ_STATUS:
            return self.irq_status
        if address == SATURATION:
            return self.saturation if self.revision >= 1 else 0
        if address in self.plain:
            return self.plain[address]
        low = address & ~1
        if low in self.pairs:
            return (self.pairs[low] >> (16 * (address & 1))) & 0xFFFF
        if address == COEF_INDEX:
            return self.coef_index
        if address == COEF_DATA:
            phase, tap = self.coef_index >> 3, self.coef_index & 7
            return self.coefs[phase][tap] & 0x1FF if tap < self.taps else 0
        if address == PEAK:
            return self.peak
        if SCORE_PREV0 <= address < SCORE_NEXT0 + 4:
            return self.score_words[address - SCORE_PREV0]
        if TAN0 <= address < TAN0 + ANGLES:
            return self.tans[address - TAN0]
        return 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == COMMAND:
            self.command(data)
        elif address == IRQ_STATUS:
            self.irq_status &= ~data
        elif address in self.plain:
            self.plain[address] = data & PLAIN_REGISTERS[address][0]
        elif (address & ~1) in self.pairs:
            low = address & ~1
            if address & 1:
                self.pairs[low] = (data << 16) | self.holding[low]
            else:
                self.holding[low] = data
        elif address == COEF_INDEX:
            self.coef_index = data & 0xFF
        elif address == COEF_DATA:
            phase, tap = self.coef_index >> 3, self.coef_index & 7
            if tap < self.taps:
                self.coefs[phase][tap] = to_signed(data, 9)
            if tap >= self.taps - 1:
                self.coef_index = ((phase + 1) & 0x1F) << 3
            else:
                self.coef_index += 1
        elif TAN0 <= address < TAN0 + ANGLES:
            self.tans[address - TAN0] = data

    def command(self, data):
        data &= 0x1F
        requested = [bit for bit in range(5) if data >> bit & 1]
        if not requested:
            return
        if data == CMD_CORE_RESET | CMD_LINK_RESET:
            if self.mode is not None:
                self.irq_status |= IRQ_ABORTED
            self.stop()
            return
        if len(requested) > 1:
            self.irq_status |= IRQ_REFUSED
        action = 1 << requested[0]
        if action in (CMD_CORE_RESET, CMD_LINK_RESET):
            if self.mode is not None:
                self.irq_status |= IRQ_ABORTED
            self.stop()
        elif action in (CMD_ANALYSIS, CMD_ROTATION):
            if self.mode is not None:
                self.irq_status |= IRQ_REFUSED
                return
            self.mode = "analysis" if action == CMD_ANALYSIS else "rotation"
            if action == CMD_ANALYSIS:
                self.saturation = 0
            self.status |= ST_BUSY | (ST_ANALYSIS if action == CMD_ANALYSIS else ST_ROTATION)
            self.buffer = []
            self.strip = 0
            self.outputs = []
            self.clamped = 0
        elif action == CMD_BIST:
            if self.mode is not None:
                self.irq_status |= IRQ_REFUSED
                return
            self.status |= ST_BIST_PASS
            self.irq_status |= IRQ_BIST_DONE

    def restore_settings(self):
        fresh = Chip(self.taps, self.revision)
        for name in ("plain", "pairs", "holding", "tans", "coefs", "coef_index"):
            setattr(self, name, getattr(fresh, name))

    def stop(self):
        self.mode = None
        self.buffer = []
        self.status &= ~(ST_BUSY | ST_ANALYSIS | ST_ROTATION)

    # Pixel stream

    def send(self, word):
        if self.mode is None:
            return
        pixel, line, page = split_word(word)
        if self.mode == "analysis":
            width, lines = self.plain[LINE_PIXELS], self.plain[PAGE_LINES]
        else:
            width, lines = STRIP_COLUMNS, self.plain[STRIP_ROWS]
        position = len(self.buffer)
        if line != (position % width == 0) or page != (position == 0):
            self.irq_status |= IRQ_PROTOCOL_ERROR
            self.status |= ST_PROTOCOL
            self.stop()
            return
        if self.mode == "rotation" and position == 0:
            self.strip_starts = tuple(self.pairs[address] for address in (START1_LO, START2_LO, START3_LO))
            self.irq_status |= IRQ_STRIP_TAKEN
        self.buffer.append(pixel)
        if len(self.buffer) == width * lines:
            block = np.array(self.buffer, dtype=np.int64).reshape(lines, width)
            self.buffer = []
            if self.mode == "analysis":
                self.finish_analysis(block)
            else:
                self.finish_strip(block)

    def finish_analysis(self, page):
        self.analysis = analyse_page(page, self.plain[THRESHOLD], self.plain[BIN_OFFSET], self.tans)
        self.peak = self.analysis.peak
        self.saturation |= int(self.analysis.saturation)
        self.score_words = []
        for score in self.analysis.neighbour_scores():
            self.score_words += [(score >> (16 * word)) & 0xFFFF for word in range(4)]
        self.stop()
        self.irq_status |= IRQ_ANALYSIS_DONE

    def finish_strip(self, strip):
        steps = tuple(self.pairs[address] for address in (STEP1_LO, STEP2_LO, STEP3_LO))
        result = rotate_strip(strip, self.strip_starts, steps, self.coefs)
        self.outputs.append(result.output)
        if result.clamped:
            self.clamped += result.clamped
            self.irq_status |= IRQ_PROTOCOL_ERROR
        self.strip += 1
        if self.strip == self.plain[STRIP_COUNT]:
            self.stop()
            self.irq_status |= IRQ_ROTATION_DONE

    def output_words(self):
        return strip_words(self.outputs)


def play_case(chip, folder):
    folder = Path(folder)
    flags = []
    for word in read_hex(folder / "regs.hex", REGISTER_END):
        chip.write(word >> 16, word & 0xFFFF)
        if word >> 16 == COMMAND:
            flags.append(chip.read(SATURATION))
    starts = read_hex(folder / "starts.hex", REGISTER_END)
    if len(starts) % 6:
        raise ValueError(f"{folder}/starts.hex: {len(starts)} words is not six per strip")
    groups = [starts[index:index + 6] for index in range(0, len(starts), 6)]

    # Write strip k + 1's starts once strip k's first pixel is taken
    if groups:
        for word in groups.pop(0):
            chip.write(word >> 16, word & 0xFFFF)
    for word in read_hex(folder / "in.hex", PIXEL_END):
        taken = chip.irq_status & IRQ_STRIP_TAKEN
        chip.send(word)
        if not taken and chip.irq_status & IRQ_STRIP_TAKEN:
            chip.irq_status &= ~IRQ_STRIP_TAKEN
            if groups:
                for start in groups.pop(0):
                    chip.write(start >> 16, start & 0xFFFF)
    return flags


def replay_case(folder, taps):
    chip = Chip(taps)
    play_case(chip, folder)
    return chip


# Sequences of cases on one chip

def sequence_passes(folder):
    names = []
    for text in (Path(folder) / "passes.txt").read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            names.append(text)
    if not names:
        raise ValueError(f"{folder}/passes.txt names no case")
    return names


def replay_sequence(folder, taps):
    # Play the cases in turn after one reset, each from the reset settings as the testbench writes them, and
    # read SATURATION after the reset, after each pass's command and after each pass
    folder = Path(folder)
    chip = Chip(taps)
    flags = [chip.read(SATURATION)]
    for name in sequence_passes(folder):
        chip.restore_settings()
        after_command = play_case(chip, folder.parent / name)
        if len(after_command) != 1:
            raise ValueError(f"{name}/regs.hex has {len(after_command)} COMMAND writes, not one")
        if chip.mode is not None:
            raise ValueError(f"{name}: pass did not finish")
        flags += after_command + [chip.read(SATURATION)]
    return chip, flags


def compare_case(folder, taps):
    folder = Path(folder)
    if (folder / "passes.txt").exists():
        return compare_sequence(folder, taps)
    chip = replay_case(folder, taps)
    problems = []
    if chip.mode is not None:
        problems.append(f"pass still running after in.hex ({chip.mode})")
    expected = read_hex(folder / "out.hex", PIXEL_END)
    produced = chip.output_words()
    if produced != expected:
        first = next((index for index, pair in enumerate(zip(produced, expected)) if pair[0] != pair[1]),
                     min(len(produced), len(expected)))
        problems.append(f"out.hex differs at word {first} ({len(produced)} produced, {len(expected)} expected)")
    for word in read_hex(folder / "result.hex", REGISTER_END):
        address, data = word >> 16, word & 0xFFFF
        value = chip.read(address)
        if value != data:
            name = REGISTER_NAMES.get(address, f"0x{address:02X}")
            problems.append(f"{name} reads {value:04X}, result.hex has {data:04X}")
    return chip, problems


def compare_sequence(folder, taps):
    chip, flags = replay_sequence(folder, taps)
    expected = read_hex(Path(folder) / "flags.hex", REGISTER_END)
    produced = [register_word(SATURATION, flag) for flag in flags]
    problems = []
    if produced != expected:
        problems.append("flags.hex reads " + " ".join(f"{word:06X}" for word in expected)
                        + ", the sequence gives " + " ".join(f"{word:06X}" for word in produced))
    return chip, problems


# Command line

def print_tables(taps):
    print(f"ID {chip_id(taps):04X}")
    print("TAN reset values (Q0.16)")
    for index, value in enumerate(tan_table()):
        print(f"  TAN{index:<2d} {angle_degrees(index):+8.4f} deg  {value:6d}  {value & 0xFFFF:04X}")
    for title, table in (("reset", reset_coefficients(taps)), ("interpolation", interpolation_coefficients(taps))):
        print(f"{title} coefficients, TAPS = {taps}")
        for phase, row in enumerate(table):
            print(f"  {phase:2d}: " + " ".join(f"{value:5d}" for value in row) + f"   sum {sum(row)}")


def print_plan(theta, taps, width, height):
    plan = plan_rotation(theta, taps, width, height, ((width - 1) / 2, (height - 1) / 2))
    print(f"rotation {theta:+.4f} deg, TAPS {taps}, output {width} x {height}")
    print(f"STRIP_ROWS {plan.strip_rows}  STRIP_COUNT {plan.strip_count}")
    for number, step in enumerate(plan.steps, 1):
        print(f"STEP{number} {step:08X} ({from_q12_20(step):+.7f})")
    for strip in range(plan.strip_count):
        starts = plan.starts(strip)
        print(f"strip {strip}: START " + " ".join(f"{value:08X}" for value in starts)
              + f"  first row {plan.row_bases[strip]}  first column {plan.source_column(strip, 0)}"
              + f"  output column {plan.output_column(strip, 0)}")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Deskew coprocessor reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables", help="print the TAN and coefficient tables")
    tables.add_argument("--taps", type=int, default=4)
    plan = commands.add_parser("plan", help="print the SoC's register values for a rotation")
    plan.add_argument("--taps", type=int, default=4)
    plan.add_argument("--angle", type=float, required=True)
    plan.add_argument("--width", type=int, default=4960)
    plan.add_argument("--height", type=int, default=7016)
    replay = commands.add_parser("replay", help="run a case folder through the model and compare")
    replay.add_argument("folders", nargs="+")
    replay.add_argument("--taps", type=int, default=4)
    options = parser.parse_args(arguments)

    if options.command == "tables":
        print_tables(check_taps(options.taps))
        return 0
    if options.command == "plan":
        print_plan(options.angle, options.taps, options.width, options.height)
        return 0
    failed = 0
    for folder in options.folders:
        chip, problems = compare_case(folder, options.taps)
        print(f"{folder}: {len(chip.output_words())} output pixels, "
              + ("ok" if not problems else "FAIL"))
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
