"""Checks of the reference model and of the committed vectors."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dce_model as model  # noqa: E402
import gen_vectors  # noqa: E402
from dce_model import Beat, Config, Solution  # noqa: E402


def flat(level, height=32):
    return np.full((height, model.WIDTH), level, dtype=np.int64)


def uniform_shift(u, v, height=32):
    return [[Solution(u, v, 1, False)] * (model.WIDTH // model.PATCH) for band in range(height // model.PATCH)]


def frame_stream(pixels):
    return gen_vectors.frame_beats(pixels)


def config_beat(config):
    return Beat(model.CONFIG_BEAT, 1, config.to_word())


# Worked numbers

def test_flat_patches_and_defect_example():
    test = flat(120)
    test[5, 40] = 180
    result = model.compare_frame(Config(bright=60), test, flat(118), flat(200))
    assert all(s == Solution(0, 0, 0, False) for table in result.solutions for row in table for s in row)
    assert result.diff[0, 0] == 0
    assert result.diff[5, 40] == 0

    result = model.compare_frame(Config(bright=60), test, flat(118), flat(119))
    assert result.diff[5, 40] == 61
    assert result.flag[5, 40]
    assert result.diff[0, 0] == 1
    assert not result.flag[0, 0]

    result = model.compare_frame(Config(bright=61), test, flat(118), flat(119))
    assert not result.flag[5, 40]


def test_dark_threshold_and_result_packing():
    test = flat(100)
    test[0, 5] = 30
    result = model.compare_frame(Config(bright=255, dark=69), test, flat(100), flat(100))
    assert result.diff[0, 5] == -70
    assert result.flag[0, 5]

    beat = model.result_beats(result)[1]
    assert beat == Beat(0, 0, (1 << 19) | ((-70 & 0x1FF) << 10))
    assert model.decode_result(beat.tdata) == [(0, 0), (1, -70), (0, 0), (0, 0)]


def test_gradients_halve_toward_zero():
    differences = np.array([-255, -3, -2, -1, 0, 1, 2, 3, 255])
    assert model.halve_toward_zero(differences).tolist() == [-127, -1, -1, 0, 0, 0, 1, 1, 127]


def test_solver_truncates_toward_zero_and_clamps():
    # det = 9, nu = 3, nv = -3, so 32 * 3 / 9 = 10.67 gives 10 and -10
    assert model.solve_patch(3, 0, 3, 1, -1) == Solution(10, -10, 9, False)
    assert model.solve_patch(1, 0, 1, 4, -4) == Solution(96, -96, 1, True)
    assert model.solve_patch(1, 0, 1, 3, 0) == Solution(96, 0, 1, False)
    assert model.solve_patch(4, 4, 4, 10, 3) == Solution(0, 0, 0, False)


def test_solver_checks_product_width():
    largest = (1 << 23) - 1
    model.solve_patch(largest, 0, largest, largest, 0)
    with pytest.raises(OverflowError):
        model.solve_patch(1 << 24, 0, 1 << 24, 0, 0)


def test_sum_width():
    model.require_fit("sum", 256 * 127 * 255, model.SUM_BITS)
    with pytest.raises(OverflowError):
        model.require_fit("sum", 1 << 23, model.SUM_BITS)

    # Half of the pixels of every patch row get gx*d = 127*255, the rest zero
    reference = np.tile(np.array([0, 0, 255, 255]), (32, 64))
    test = np.tile(np.array([0, 255, 255, 0]), (32, 64))
    sums = model.moments(reference, test)
    assert (sums[:, 1:15, 3] == 128 * 127 * 255).all()


def test_bilinear_rounds_half_up_and_clamps():
    assert (model.resample(flat(255), uniform_shift(-96, 96)) == 255).all()
    assert (model.resample(flat(0), uniform_shift(37, -61)) == 0).all()

    # Half a pixel between 0 and 1 rounds up to 1
    reference = np.tile(np.array([0, 1]), (32, 128))
    assert (model.resample(reference, uniform_shift(16, 0)) == 1).all()

    # u = -1 is ix = -1 and fx = 31, so column 0 reads column -1 clamped to 0
    ramp = np.tile(np.arange(model.WIDTH) * 8 // 10, (32, 1))
    resampled = model.resample(ramp, uniform_shift(-1, 0))
    assert resampled[0, 0] == 0
    assert resampled[0, 100] == (32 * (32 * ramp[0, 99] + 31 * (ramp[0, 100] - ramp[0, 99])) + 512) >> 10

    # Shifts of three pixels out of the frame read the corner pixel
    corner = flat(10)
    corner[31, 255] = 200
    assert model.resample(corner, uniform_shift(96, 96))[31, 255] == 200
    assert model.resample(corner, uniform_shift(96, 96))[28, 252] == 200


def test_alignment_clamps_twice_at_the_edge():
    reference = np.tile(np.arange(model.WIDTH) % 7 * 30, (32, 1))
    aligned = model.align(reference, 8, 0)
    assert aligned[0, 250] == reference[0, 255]

    # Column -1 of the aligned reference is its column 0 (reference column 8, 30), not
    # reference column 7 (0), so gx is (60 - 30) / 2
    gx, gy = model.gradients(aligned)
    assert gx[0, 0] == 15


# Configuration

def test_configuration_word_saturates_and_ignores_other_bits():
    word = model.pack_config(-16, 7, 15, -8, 20, 50) | 0xFFFF_0000_F0E0_F0E0
    assert Config.from_word(word) == Config(dx_a=-8, dy_a=4, dx_b=8, dy_b=-4, bright=20, dark=50)
    config = Config(dx_a=-3, dy_a=2, dx_b=8, dy_b=-4, bright=7, dark=200)
    assert Config.from_word(config.to_word()) == config
    assert Config() == Config(0, 0, 0, 0, 255, 255)


def test_configuration_applies_from_the_next_frame_start():
    first = Config(dx_a=1, bright=10)
    second = Config(dx_b=-2, dark=20)
    third = Config(dy_a=3)
    frame = frame_stream(flat(9))

    stream = frame_stream(flat(9))
    stream += [config_beat(Config()), config_beat(first)]
    stream += frame[:100] + [config_beat(second)] + frame[100:]
    stream += frame_stream(flat(9))
    stream += [config_beat(third)]
    frames = model.parse_stream(stream, "test", carries_config=True)
    assert [f.config for f in frames] == [Config(), first, second]


# Malformed streams

def one_frame():
    return frame_stream(flat(50))


def corrupt(beats, index, **fields):
    beats = list(beats)
    beats[index] = beats[index]._replace(**fields)
    return beats


MALFORMED = {
    "no frame start": lambda: corrupt(one_frame(), 0, tuser=0),
    "frame start inside a frame": lambda: corrupt(one_frame(), 300, tuser=model.FRAME_START),
    "frame end within a line": lambda: corrupt(one_frame(), 1022, tuser=model.FRAME_END),
    "no frame end": lambda: one_frame()[:-1] + [one_frame()[-1]._replace(tuser=0)],
    "cut short": lambda: one_frame()[:-5],
    "frame of 40 lines": lambda: frame_stream(flat(50, 48))[:40 * 32 - 1] + [Beat(2, 1, 0)],
    "frame of 16 lines": lambda: frame_stream(flat(50, 16)),
    "configuration marking a frame start": lambda: [Beat(model.CONFIG_BEAT | model.FRAME_START, 1, 0)],
    "data wider than 64 bits": lambda: corrupt(one_frame(), 3, tdata=1 << 64),
}


@pytest.mark.parametrize("name", MALFORMED)
def test_malformed_test_stream_raises(name):
    with pytest.raises(model.StreamError):
        model.parse_stream(MALFORMED[name](), "test", carries_config=True)


def test_reference_stream_rules():
    with pytest.raises(model.StreamError):
        model.parse_stream([config_beat(Config())] + one_frame(), "refa")

    with pytest.raises(model.StreamError):
        model.run_engine(one_frame(), one_frame(), frame_stream(flat(50, 48)))

    with pytest.raises(model.StreamError):
        model.run_engine(one_frame() + one_frame(), one_frame() + one_frame(), one_frame())


def test_tlast_is_checked_only_on_request():
    beats = corrupt(one_frame(), 31, tlast=0)
    model.parse_stream(beats, "test", carries_config=True)
    with pytest.raises(model.StreamError):
        model.parse_stream(beats, "test", carries_config=True, check_tlast=True)


# Result checker

def test_result_checker_catches_a_corrupted_beat():
    streams, expected = gen_vectors.read_case(gen_vectors.CASES / "idle")
    model.compare_results(expected, list(expected))

    corrupted = corrupt(expected, 700, tdata=expected[700].tdata ^ (1 << 12))
    with pytest.raises(model.ResultMismatch, match="column 241"):
        model.compare_results(expected, corrupted)
    with pytest.raises(model.ResultMismatch):
        model.compare_results(expected, corrupt(expected, 63, tlast=0))
    with pytest.raises(model.ResultMismatch):
        model.compare_results(expected, expected[:-1])


# Committed vectors

@pytest.mark.parametrize("name", list(gen_vectors.CASE_TABLE))
def test_committed_vectors_match_the_model(name):
    streams, expected = gen_vectors.read_case(gen_vectors.CASES / name)
    actual, results = model.run_engine(*streams, check_tlast=True)
    model.compare_results(expected, actual)


def test_generator_reproduces_the_committed_vectors():
    assert gen_vectors.main(["--check"]) == 0


def test_brightness_case_catches_floor_halving(monkeypatch):
    streams, expected = gen_vectors.read_case(gen_vectors.CASES / "brightness")
    monkeypatch.setattr(model, "halve_toward_zero", lambda value: value >> 1)
    actual, results = model.run_engine(*streams)
    largest = max(max(abs(s.u), abs(s.v)) for result in results for table in result.solutions
                  for row in table for s in row)
    assert largest >= 16
    with pytest.raises(model.ResultMismatch):
        model.compare_results(expected, actual)
