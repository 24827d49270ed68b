import filecmp

import numpy as np
import pytest

import fornacite_ce_model as model
import make_cases

WIN_STARTS = (0, 1, 7, 8, 100, 255)


def random_segment(seed):
    rng = np.random.default_rng(seed)
    in_phase = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, model.SEGMENT_SAMPLES)
    quadrature = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, model.SEGMENT_SAMPLES)
    polarity = rng.integers(0, 2, model.SEGMENT_PULSES)
    weights = rng.integers(0, 4, model.SEGMENT_SAMPLES)
    return in_phase, quadrature, polarity, weights


def clipped_segment(name):
    case = next(case for case in make_cases.CASES if case.name == name)
    seed, win_start, thr_scale, in_phase, quadrature, polarity = make_cases.find(case)
    return win_start, thr_scale, in_phase, quadrature, polarity


# CORRELATORS

@pytest.mark.parametrize("taps", model.WINDOW_SIZES)
@pytest.mark.parametrize("win_start", WIN_STARTS)
def test_correlators_agree(taps, win_start):
    for seed in range(3):
        in_phase, quadrature, polarity, weights = random_segment(1000 * taps + 10 * win_start + seed)
        direct = model.correlate_direct(in_phase, quadrature, weights, polarity, win_start, taps)
        aligned = model.correlate_aligned(in_phase, quadrature, weights, polarity, win_start, taps)
        assert np.array_equal(direct[0], aligned[0])
        assert np.array_equal(direct[1], aligned[1])


@pytest.mark.parametrize("win_start, taps", [(0, 24), (255, 48)])
def test_direct_sum_by_loop(win_start, taps):
    in_phase, quadrature, polarity, weights = random_segment(7)
    sum_i, sum_q = model.correlate_direct(in_phase, quadrature, weights, polarity, win_start, taps)
    factor = [0, 1, 2, 4]
    for tap in range(taps):
        total_i = 0
        total_q = 0
        for pulse in range(model.SEGMENT_PULSES):
            sample = win_start + 8 * pulse + tap
            if sample >= model.SEGMENT_SAMPLES:
                break
            sign = -1 if polarity[pulse] else 1
            total_i += sign * factor[weights[sample]] * int(in_phase[sample])
            total_q += sign * factor[weights[sample]] * int(quadrature[sample])
        assert (sum_i[tap], sum_q[tap]) == (total_i, total_q)


def test_accumulator_extremes():
    in_phase = np.full(model.SEGMENT_SAMPLES, -8)
    quadrature = np.full(model.SEGMENT_SAMPLES, 7)
    weights = np.full(model.SEGMENT_SAMPLES, 3)
    polarity = np.zeros(model.SEGMENT_PULSES, dtype=np.int64)
    sum_i, sum_q = model.correlate_aligned(in_phase, quadrature, weights, polarity, 0, 48)
    assert sum_i[0] == -65536
    assert sum_q[0] == 57344
    assert model.store_taps(sum_i)[0] == -16384


def test_late_taps_lose_pulses():
    in_phase = np.ones(model.SEGMENT_SAMPLES, dtype=np.int64)
    quadrature = np.zeros(model.SEGMENT_SAMPLES, dtype=np.int64)
    weights = np.full(model.SEGMENT_SAMPLES, 1)
    polarity = np.zeros(model.SEGMENT_PULSES, dtype=np.int64)
    sum_i, _ = model.correlate_aligned(in_phase, quadrature, weights, polarity, 255, 48)
    expected = [(model.SEGMENT_SAMPLES - 1 - 255 - tap) // 8 + 1 for tap in range(48)]
    assert list(sum_i) == expected


# PASS ZERO AGAINST REFINEMENT

@pytest.mark.parametrize("taps", model.WINDOW_SIZES)
@pytest.mark.parametrize("name", ["workload_a", "win0", "win255"])
def test_refinement_without_reductions_repeats_pass_zero(name, taps):
    win_start, thr_scale, in_phase, quadrature, polarity = clipped_segment(name)
    clipped = model.clip_flags(in_phase, quadrature)
    weights = model.front_end_weights(clipped)
    zero = np.zeros(8, dtype=np.int64)
    no_hits = np.zeros(taps, dtype=bool)

    passes = [model.run_pass(in_phase, quadrature, clipped, weights, polarity, win_start, taps, thr_scale,
                             zero, no_hits, number)
              for number in (0, 1)]
    first, second = passes
    assert clipped.any()
    assert first.detection.hits.any()
    assert np.array_equal(first.tap_i, second.tap_i)
    assert np.array_equal(first.tap_q, second.tap_q)
    assert (first.energy, first.threshold) == (second.energy, second.threshold)
    assert first.detection.strongest == second.detection.strongest
    assert first.detection.first == second.detection.first
    assert np.array_equal(first.detection.hits, second.detection.hits)


def test_unclipped_frame_repeats_its_taps():
    case = next(case for case in make_cases.CASES if case.name == "noclip_hits")
    seed, win_start, thr_scale, in_phase, quadrature, polarity = make_cases.find(case)
    for taps in model.WINDOW_SIZES:
        frame = model.run_frame(in_phase, quadrature, polarity, win_start, 3, thr_scale, taps)
        assert frame.clipped_samples == 0
        assert frame.refinement_passes == 1 and frame.converged
        assert np.array_equal(frame.passes[0].tap_i, frame.passes[1].tap_i)
        assert np.array_equal(frame.passes[0].tap_q, frame.passes[1].tap_q)


# FRONT END

def test_weight_table():
    # clipped at 0, 3, 4 and the last sample, other samples unclipped
    in_phase = np.zeros(12, dtype=np.int64)
    quadrature = np.zeros(12, dtype=np.int64)
    in_phase[0] = 7
    quadrature[3] = -8
    in_phase[4] = -8
    quadrature[11] = 7
    clipped = model.clip_flags(in_phase, quadrature)
    assert list(clipped.astype(int)) == [1, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 1]

    weights = model.front_end_weights(clipped)
    assert list(weights) == [1, 2, 2, 0, 0, 2, 3, 3, 3, 3, 2, 1]
    assert list(model.WEIGHT_FACTOR[weights]) == [1, 2, 2, 0, 0, 2, 4, 4, 4, 4, 2, 1]


def test_clip_only_at_rails():
    values = np.arange(-8, 8)
    clipped = model.clip_flags(values, np.zeros_like(values))
    assert list(values[clipped]) == [-8, 7]


def test_effective_weights():
    weights = np.array([1, 1, 3, 2, 1, 0, 1, 1] * 2)
    clipped = np.array([1, 1, 0, 0, 1, 1, 1, 1] * 2, dtype=bool)
    reductions = np.array([0, 1, 3, 3, 3, 1, 2, 3])
    effective = model.effective_weights(weights, clipped, reductions)
    assert list(effective) == [1, 0, 3, 2, 0, 0, 0, 0] * 2


# ROUNDING, ENERGY, DETECTOR

def test_rounding_of_halves():
    accumulator = np.array([-65536, -7, -6, -5, -3, -2, -1, 0, 1, 2, 3, 5, 6, 7, 65536])
    expected = [-16384, -2, -1, -1, -1, 0, 0, 0, 0, 1, 1, 1, 2, 2, 16384]
    assert list(model.store_taps(accumulator)) == expected


def test_energy_and_threshold():
    in_phase = np.array([3, -8, 0, 1])
    quadrature = np.array([-4, 0, 7, 1])
    weights = np.array([3, 1, 2, 0])
    assert model.energy(in_phase, quadrature, weights) == 16 * 25 + 64 + 4 * 49
    assert model.threshold(4096, 0x0100) == 256
    assert model.threshold(4095, 1) == 0
    assert model.threshold((1 << 26) - 1, 0xFFFF) == ((1 << 26) - 1) * 0xFFFF >> 12


def test_detector():
    tap_i = np.zeros(32, dtype=np.int64)
    tap_q = np.zeros(32, dtype=np.int64)
    tap_i[[5, 9]] = 100
    tap_q[[4, 6, 7, 13, 17, 21, 25, 29]] = 50
    earlier = np.zeros(32, dtype=bool)
    earlier[21] = True
    reductions = np.array([0, 0, 0, 0, 2, 2, 0, 0])

    detection = model.detect(tap_i, tap_q, 2499, earlier, reductions, win_start=3)
    assert detection.strongest == 5
    assert detection.first == 4
    assert list(np.flatnonzero(detection.hits)) == [7, 9, 13, 17, 21, 25, 29]
    assert list(np.flatnonzero(detection.new_hits)) == [7, 9, 13, 17, 25, 29]

    # three new hits at position 4 on top of 2 saturate
    assert list(detection.reductions) == [2, 0, 1, 0, 3, 2, 0, 0]

    quiet = model.detect(tap_i, tap_q, 10000, earlier, reductions, win_start=3)
    assert not quiet.first_valid and quiet.first == 0
    assert not quiet.hits.any()


# WORDS AND CASE FILES

def test_sample_word_layout():
    in_phase = np.array([-8, 7, 0, -1])
    quadrature = np.array([7, -8, 1, 2])
    words = model.pack_samples(in_phase, quadrature)
    assert list(words) == [0xF201_7887]
    unpacked = model.unpack_samples(words)
    assert list(unpacked[0]) == list(in_phase)
    assert list(unpacked[1]) == list(quadrature)


def test_polarity_word_layout():
    bits = np.zeros(32, dtype=np.int64)
    bits[[0, 15, 17]] = 1
    assert list(model.pack_polarity(bits)) == [0x8001, 0x0002]
    assert np.array_equal(model.unpack_polarity(model.pack_polarity(bits)), bits)


def test_record_words():
    win_start, thr_scale, in_phase, quadrature, polarity = clipped_segment("limit")
    frame = model.run_frame(in_phase, quadrature, polarity, win_start, 1, thr_scale, 32)
    header, taps, power, limit = model.record_words(frame, frame_number=0x1A5, slot=2)
    last = frame.last.detection
    assert header >> 24 == 0xA5
    assert (header >> 16) & 0xFF == 2
    assert (header >> 8) & 0xFF == 1
    assert header & 0xFF == 0x80 | 0x40 | 0x02
    assert taps == last.first << 8 | last.strongest
    assert power == last.power[last.strongest]
    assert limit == frame.last.threshold

    words = model.cir_words(frame)
    assert len(words) == 32
    tap = last.strongest
    assert words[tap] == (frame.last.tap_i[tap] & 0xFFFF) << 16 | (frame.last.tap_q[tap] & 0xFFFF)


def test_case_files_match_generator(tmp_path):
    assert make_cases.main(["--output", str(tmp_path), "--quiet"]) == 0
    names = sorted(make_cases.case_names())
    assert sorted(path.name for path in make_cases.CASE_DIR.iterdir()) == names
    for name in names:
        committed = make_cases.CASE_DIR / name
        fresh = tmp_path / name
        files = sorted(path.name for path in fresh.iterdir())
        assert sorted(path.name for path in committed.iterdir()) == files
        _, mismatch, errors = filecmp.cmpfiles(committed, fresh, files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors}"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def read_case(name):
    directory = make_cases.CASE_DIR / name
    samples = read_hex(directory / "samples.hex")
    polarities = read_hex(directory / "polarity.hex")
    assert len(samples) == model.SEGMENT_WORDS
    assert len(polarities) == model.POLARITY_WORDS
    in_phase, quadrature = model.unpack_samples(samples)
    polarity = model.unpack_polarity(polarities)
    return in_phase, quadrature, polarity, read_hex(directory / "config.hex")


@pytest.mark.parametrize("name", make_cases.case_names())
def test_case_files_decode_to_their_expectations(name):
    directory = make_cases.CASE_DIR / name
    in_phase, quadrature, polarity, (win_start, pass_limit, thr_scale) = read_case(name)
    for taps in model.WINDOW_SIZES:
        frame = model.run_frame(in_phase, quadrature, polarity, win_start, pass_limit, thr_scale, taps)
        expected = read_hex(directory / f"expect_k{taps}.hex")
        assert expected == model.record_words(frame) + model.cir_words(frame)


# THRESHOLD BOUNDARY

@pytest.mark.parametrize("taps", model.WINDOW_SIZES)
def test_boundary_cases_straddle_one_tap(taps):
    boundary_taps = set()
    expected = {}
    for name, offset in make_cases.THRESHOLD_CASES:
        in_phase, quadrature, polarity, (win_start, pass_limit, thr_scale) = read_case(name)
        first = model.run_frame(in_phase, quadrature, polarity, win_start, pass_limit, thr_scale, taps).passes[0]
        detection = first.detection
        lag = np.arange(taps)
        near = lag[(np.abs(detection.power - first.threshold) <= 1) & (np.abs(lag - detection.strongest) > 1)]
        assert len(near) == 1, f"{name}: taps {list(near)} lie within one of T"

        tap = int(near[0])
        power = int(detection.power[tap])
        assert first.threshold - power == offset
        assert power % 2 == 1
        assert bool(detection.hits[tap]) == (offset < 0)
        boundary_taps.add(tap)
        expected[offset] = read_hex(make_cases.CASE_DIR / name / f"expect_k{taps}.hex")

    # the flip changes the record and the refined CIR
    assert len(boundary_taps) == 1
    assert expected[-1][:2] != expected[0][:2]
    assert expected[-1][4:] != expected[0][4:]
    assert expected[0][:2] == expected[1][:2]
