"""Bit-exact reference model of the die compare engine."""

from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

WIDTH = 256
PATCH = 16
PIXELS_PER_BEAT = 8
BEATS_PER_LINE = WIDTH // PIXELS_PER_BEAT
RESULTS_PER_BEAT = 4
RESULT_BEATS_PER_LINE = WIDTH // RESULTS_PER_BEAT
MIN_HEIGHT = 32
SHIFT_LIMIT = 96
SUM_BITS = 24
PRODUCT_BITS = 48

FRAME_START = 1
FRAME_END = 2
CONFIG_BEAT = 4


class StreamError(ValueError):
    """An input stream that breaks the framing rules of the interface."""


class ResultMismatch(AssertionError):
    """A result stream that differs from the expected one."""


class Beat(NamedTuple):
    tuser: int
    tlast: int
    tdata: int


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def require_fit(name, value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    smallest = int(np.min(value))
    largest = int(np.max(value))
    if smallest < low or largest > high:
        raise OverflowError(f"{name} spans {smallest} to {largest}, outside {bits}-bit two's complement")


# Configuration

@dataclass(frozen=True)
class Config:
    dx_a: int = 0
    dy_a: int = 0
    dx_b: int = 0
    dy_b: int = 0
    bright: int = 255
    dark: int = 255

    @classmethod
    def from_word(cls, word):
        def offset(low_bit, bits, limit):
            value = to_signed(word >> low_bit, bits)
            return max(-limit, min(limit, value))

        return cls(
            dx_a=offset(0, 5, 8),
            dy_a=offset(8, 4, 4),
            dx_b=offset(16, 5, 8),
            dy_b=offset(24, 4, 4),
            bright=(word >> 32) & 0xFF,
            dark=(word >> 40) & 0xFF,
        )

    def to_word(self):
        return pack_config(self.dx_a, self.dy_a, self.dx_b, self.dy_b, self.bright, self.dark)


def pack_config(dx_a, dy_a, dx_b, dy_b, bright, dark):
    """Packs raw field values, so offsets outside their range can be sent on purpose."""
    word = dx_a & 0x1F
    word |= (dy_a & 0xF) << 8
    word |= (dx_b & 0x1F) << 16
    word |= (dy_b & 0xF) << 24
    word |= (bright & 0xFF) << 32
    word |= (dark & 0xFF) << 40
    return word


# Input streams

@dataclass
class InputFrame:
    config: Config
    pixels: np.ndarray


def parse_stream(beats, name, carries_config=False, check_tlast=False):
    """Splits one input stream into frames by counting beats, as the ingest does.

    Every frame takes the configuration shadow as it stands when its first beat
    is taken. The engine does not read TLAST, so it is checked only on request.
    """
    frames = []
    shadow = Config()
    config = None
    data = None

    for index, beat in enumerate(beats):
        where = f"{name} beat {index}"
        if not 0 <= beat.tuser <= 7 or beat.tlast not in (0, 1) or not 0 <= beat.tdata < 1 << 64:
            raise StreamError(f"{where}: field out of range {beat}")

        if beat.tuser & CONFIG_BEAT:
            if not carries_config:
                raise StreamError(f"{where}: configuration beat on a reference stream")
            if beat.tuser & (FRAME_START | FRAME_END):
                raise StreamError(f"{where}: configuration beat also marks a frame boundary")
            shadow = Config.from_word(beat.tdata)
            continue

        if beat.tuser & FRAME_START:
            if data is not None:
                raise StreamError(f"{where}: frame start inside a frame")
            data = bytearray()
            config = shadow
        elif data is None:
            raise StreamError(f"{where}: pixel beat outside a frame")

        data += beat.tdata.to_bytes(PIXELS_PER_BEAT, "little")
        beat_in_line = (len(data) // PIXELS_PER_BEAT - 1) % BEATS_PER_LINE
        if check_tlast and beat.tlast != (beat_in_line == BEATS_PER_LINE - 1):
            raise StreamError(f"{where}: TLAST is {beat.tlast} on beat {beat_in_line} of a line")

        if beat.tuser & FRAME_END:
            height = len(data) // WIDTH
            if beat_in_line != BEATS_PER_LINE - 1:
                raise StreamError(f"{where}: frame end on beat {beat_in_line} of a line")
            if height % PATCH or height < MIN_HEIGHT:
                raise StreamError(f"{where}: frame of {height} lines")
            pixels = np.frombuffer(bytes(data), dtype=np.uint8).astype(np.int64)
            frames.append(InputFrame(config, pixels.reshape(height, WIDTH)))
            data = None

    if data is not None:
        raise StreamError(f"{name}: stream ends inside a frame")
    return frames


# Coarse alignment and clamped reads

def align(reference, dx, dy):
    height = reference.shape[0]
    rows = np.clip(np.arange(height) + dy, 0, height - 1)
    columns = np.clip(np.arange(WIDTH) + dx, 0, WIDTH - 1)
    return reference[rows[:, None], columns[None, :]]


def pick(image, rows, columns):
    """Reads image[rows][columns] with each coordinate clamped into the frame on its own."""
    height = image.shape[0]
    return image[np.clip(rows, 0, height - 1), np.clip(columns, 0, WIDTH - 1)]


def frame_grid(height):
    return np.arange(height)[:, None], np.arange(WIDTH)[None, :]


# Moments

def halve_toward_zero(value):
    return np.where(value < 0, -(-value >> 1), value >> 1)


def gradients(reference):
    y, x = frame_grid(reference.shape[0])
    gx = halve_toward_zero(pick(reference, y, x + 1) - pick(reference, y, x - 1))
    gy = halve_toward_zero(pick(reference, y + 1, x) - pick(reference, y - 1, x))
    return gx, gy


def moments(reference, test):
    """Returns the patch sums as an array [band, patch, sum] in the order Sxx, Sxy, Syy, Sxd, Syd."""
    height = test.shape[0]
    gx, gy = gradients(reference)
    d = test - reference

    products = np.stack([gx * gx, gx * gy, gy * gy, gx * d, gy * d], axis=-1)
    sums = products.reshape(height // PATCH, PATCH, WIDTH // PATCH, PATCH, 5).sum(axis=(1, 3))
    require_fit("patch sum", sums, SUM_BITS)
    return sums


# Shift solver

class Solution(NamedTuple):
    u: int
    v: int
    det: int
    clamped: bool


def divide_shift(numerator, det):
    quotient = 32 * abs(numerator) // det
    clamped = quotient > SHIFT_LIMIT
    quotient = min(quotient, SHIFT_LIMIT)
    if numerator < 0:
        return -quotient, clamped
    return quotient, clamped


def solve_patch(sxx, sxy, syy, sxd, syd):
    products = {
        "Sxx*Syy": sxx * syy,
        "Sxy*Sxy": sxy * sxy,
        "Syy*Sxd": syy * sxd,
        "Sxy*Syd": sxy * syd,
        "Sxx*Syd": sxx * syd,
        "Sxy*Sxd": sxy * sxd,
    }
    for name, product in products.items():
        require_fit(name, product, PRODUCT_BITS)

    det = products["Sxx*Syy"] - products["Sxy*Sxy"]
    nu = products["Syy*Sxd"] - products["Sxy*Syd"]
    nv = products["Sxx*Syd"] - products["Sxy*Sxd"]
    require_fit("det", det, PRODUCT_BITS)
    require_fit("nu", nu, PRODUCT_BITS)
    require_fit("nv", nv, PRODUCT_BITS)
    if det < 0:
        raise ArithmeticError(f"negative determinant {det}")

    if det == 0:
        return Solution(0, 0, 0, False)
    u, u_clamped = divide_shift(nu, det)
    v, v_clamped = divide_shift(nv, det)
    return Solution(u, v, det, u_clamped or v_clamped)


def solve_frame(sums):
    """Returns the solutions as a list [band][patch]."""
    bands, patches, _ = sums.shape
    return [[solve_patch(*(int(value) for value in sums[band, patch])) for patch in range(patches)]
            for band in range(bands)]


# Resampling

def resample(reference, solutions):
    height = reference.shape[0]
    shifts = np.array([[(s.u, s.v) for s in row] for row in solutions], dtype=np.int64)
    per_pixel = np.repeat(np.repeat(shifts, PATCH, axis=0), PATCH, axis=1)
    u = per_pixel[..., 0]
    v = per_pixel[..., 1]

    # numpy shifts and masks int64 as two's complement, so this is floor and fraction
    ix = u >> 5
    fx = u & 31
    iy = v >> 5
    fy = v & 31

    y, x = frame_grid(height)
    p00 = pick(reference, y + iy, x + ix)
    p01 = pick(reference, y + iy, x + ix + 1)
    p10 = pick(reference, y + iy + 1, x + ix)
    p11 = pick(reference, y + iy + 1, x + ix + 1)

    h0 = 32 * p00 + fx * (p01 - p00)
    h1 = 32 * p10 + fx * (p11 - p10)
    weighted = 32 * h0 + fy * (h1 - h0)
    return (weighted + 512) >> 10


# Arbitration

def median3(a, b, c):
    return np.maximum(np.minimum(a, b), np.minimum(np.maximum(a, b), c))


@dataclass
class FrameResult:
    config: Config
    diff: np.ndarray
    flag: np.ndarray
    sums: list
    solutions: list


def compare_frame(config, test, refa, refb):
    """Runs one frame through alignment, moments, solvers, resamplers and arbitration."""
    offsets = [(config.dx_a, config.dy_a), (config.dx_b, config.dy_b)]
    sums = []
    solutions = []
    resampled = []
    for reference, (dx, dy) in zip((refa, refb), offsets):
        aligned = align(reference, dx, dy)
        sums.append(moments(aligned, test))
        table = solve_frame(sums[-1])
        solutions.append(table)
        resampled.append(resample(aligned, table))

    median = median3(test, resampled[0], resampled[1])
    diff = test - median
    flag = (diff > config.bright) | (-diff > config.dark)
    return FrameResult(config, diff, flag, sums, solutions)


# Result stream

def result_beats(result):
    fields = (result.flag.astype(np.int64) << 9) | (result.diff & 0x1FF)
    groups = fields.reshape(-1, RESULTS_PER_BEAT)
    words = np.zeros(len(groups), dtype=np.int64)
    for column in range(RESULTS_PER_BEAT):
        words |= groups[:, column] << (10 * column)

    beats = []
    last = len(words) - 1
    for index, word in enumerate(words):
        tuser = 0
        if index == 0:
            tuser |= FRAME_START
        if index == last:
            tuser |= FRAME_END
        tlast = int(index % RESULT_BEATS_PER_LINE == RESULT_BEATS_PER_LINE - 1)
        beats.append(Beat(tuser, tlast, int(word)))
    return beats


def decode_result(tdata):
    """Returns the (flag, diff) pairs of the four columns of a result beat."""
    columns = []
    for column in range(RESULTS_PER_BEAT):
        field = (tdata >> (10 * column)) & 0x3FF
        columns.append((field >> 9, to_signed(field, 9)))
    return columns


def run_engine(test_beats, refa_beats, refb_beats, check_tlast=False):
    """Returns the result beats of all frames and the per-frame results."""
    test_frames = parse_stream(test_beats, "test", carries_config=True, check_tlast=check_tlast)
    refa_frames = parse_stream(refa_beats, "refa", check_tlast=check_tlast)
    refb_frames = parse_stream(refb_beats, "refb", check_tlast=check_tlast)

    for name, frames in (("refa", refa_frames), ("refb", refb_frames)):
        if len(frames) != len(test_frames):
            raise StreamError(f"{name} carries {len(frames)} frames, test carries {len(test_frames)}")
        for index, (frame, test) in enumerate(zip(frames, test_frames)):
            if frame.pixels.shape != test.pixels.shape:
                raise StreamError(f"{name} frame {index} has {frame.pixels.shape[0]} lines, "
                                  f"test has {test.pixels.shape[0]}")

    beats = []
    results = []
    for test, refa, refb in zip(test_frames, refa_frames, refb_frames):
        result = compare_frame(test.config, test.pixels, refa.pixels, refb.pixels)
        results.append(result)
        beats.extend(result_beats(result))
    return beats, results


def compare_results(expected, actual):
    """Raises ResultMismatch at the first beat that differs, naming the line and columns."""
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want == got:
            continue
        line, beat = divmod(index, RESULT_BEATS_PER_LINE)
        message = f"result beat {index} (line {line} counted across frames, beat {beat}): "
        message += f"expected {want}, got {got}"
        if want.tdata != got.tdata:
            pairs = zip(decode_result(want.tdata), decode_result(got.tdata))
            for column, (want_field, got_field) in enumerate(pairs):
                if want_field != got_field:
                    message += f"; column {RESULTS_PER_BEAT * beat + column} (flag, diff) "
                    message += f"expected {want_field}, got {got_field}"
        raise ResultMismatch(message)

    if len(expected) != len(actual):
        raise ResultMismatch(f"expected {len(expected)} result beats, got {len(actual)}")
