import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fornacite_ce_model as model  # noqa: E402


# SAMPLES

def random_samples(rng, count, clip_rate):
    """I and Q with a share of samples pushed to the rails, so that clipping runs occur."""
    in_phase = rng.integers(-8, 8, count)
    quadrature = rng.integers(-8, 8, count)
    rails = rng.random(count) < clip_rate
    in_phase[rails] = rng.choice([-8, 7], rails.sum())
    bursts = rng.random(count) < clip_rate / 4
    quadrature[bursts] = rng.choice([-8, 7], bursts.sum())
    return in_phase, quadrature


def sample_bytes(in_phase, quadrature):
    return ((in_phase & 0xF) << 4) | (quadrature & 0xF)


def pulse_words(values, bits):
    """Packs per-sample fields of the given width into one integer per pulse."""
    values = np.asarray(values, dtype=object).reshape(-1, model.PULSE_SAMPLES)
    return [sum(int(v) << (bits * i) for i, v in enumerate(row)) for row in values]


# FRONT END

def front_end(rng, out):
    stimulus = []
    expected = []
    # Segments in order: full, short with a flush in a cycle of its own, full, one pulse short,
    # short with the flush in the cycle of the next first word, two cut by a flush in the cycle of
    # their own last word sent ("D"), and full with heavy clipping.
    # The word sent with the flush must be dropped. Word 1,283 is the one that arrives with a
    # polarity underrun at pulse 640, and word 4,095 carries word_last, so taking it would add a
    # last pulse.
    plans = [(model.SEGMENT_WORDS, 0.05, "F"), (1001, 0.2, "F"), (model.SEGMENT_WORDS, 0.1, "F"),
             (2, 0.5, "F"), (300, 0.1, "X"), (1284, 0.2, "D"), (model.SEGMENT_WORDS, 0.3, "D"),
             (model.SEGMENT_WORDS, 0.6, "F")]
    for words, clip_rate, flush in plans:
        in_phase, quadrature = random_samples(rng, 4 * words, clip_rate)
        data = model.pack_samples(in_phase, quadrature)
        for index, word in enumerate(data):
            last = index == model.SEGMENT_WORDS - 1
            if flush == "D" and index == words - 1:
                stimulus.append("X")
            stimulus.append(f"W {int(index == 0)} {int(last)} {int(word):08x}")

        taken = words - 1 if flush == "D" else words
        if taken == model.SEGMENT_WORDS:
            emitted = model.SEGMENT_PULSES
        else:
            if flush != "D":
                stimulus.append(flush)
            emitted = (taken - 1) // 2         # pulses whose right neighbour was taken

        in_phase = in_phase[:4 * taken]
        quadrature = quadrature[:4 * taken]
        weights = model.front_end_weights(model.clip_flags(in_phase, quadrature))
        packed = sample_bytes(in_phase, quadrature)
        data_words = pulse_words(packed[:8 * (4 * taken // 8)], 8)
        weight_words = pulse_words(weights[:8 * (4 * taken // 8)], 2)
        for pulse in range(emitted):
            expected.append(f"E {int(pulse == 0)} {int(pulse == model.SEGMENT_PULSES - 1)} "
                            f"{data_words[pulse]:016x} {weight_words[pulse]:04x}")
    write(out / "stimulus.txt", stimulus)
    write(out / "expected.txt", expected)


# ALIGNER

def aligner(rng, out, taps):
    groups = taps // 8
    stimulus = []
    expected = []
    middle = int(rng.integers(9, 247))
    # Each entry is an offset and the pulse count before a flush. The cut segment is sent again in
    # full, and segments with the same offset run back to back.
    plan = [(0, None), (255, None), (middle, 700), (middle, None), (middle, None), (8, None), (7, 1)]
    for offset, cut in plan:
        in_phase, quadrature = random_samples(rng, model.SEGMENT_SAMPLES, 0.05)
        weights = model.front_end_weights(model.clip_flags(in_phase, quadrature))
        polarity = rng.integers(0, 2, model.SEGMENT_PULSES)
        packed = sample_bytes(in_phase, quadrature)
        data_words = pulse_words(packed, 8)
        weight_words = pulse_words(weights, 2)

        stimulus.append(f"S {offset:02x}")
        for pulse in range(model.SEGMENT_PULSES if cut is None else cut):
            stimulus.append(f"P {int(pulse == 0)} {int(pulse == model.SEGMENT_PULSES - 1)} "
                            f"{data_words[pulse]:016x} {weight_words[pulse]:04x} {polarity[pulse]}")
        if cut is None:
            emitted = model.SEGMENT_PULSES - offset // 8
        else:
            stimulus.append("F")
            emitted = max(cut - offset // 8 - 1, 0)

        aligned_bytes = model.align_pulses(packed, offset)
        aligned_weights = model.align_pulses(weights, offset)
        for q in range(emitted):
            sign_valid = sum(1 << j for j in range(groups) if q - j >= 0)
            negative = sum(int(polarity[q - j]) << j for j in range(groups) if q - j >= 0)
            last = cut is None and q == emitted - 1
            expected.append(f"A {int(last)} {pulse_words(aligned_bytes[q], 8)[0]:016x} "
                            f"{pulse_words(aligned_weights[q], 2)[0]:04x} {sign_valid:02x} {negative:02x}")
    write(out / "stimulus.txt", stimulus)
    write(out / "expected.txt", expected)


# CORRELATOR CHAIN

def correlator(rng, out, taps):
    """Stored segments for the aligner, correlator and rounding chain, with the model taps."""
    stimulus = []
    expected = []
    cases = [(0, 0.05, False), (255, 0.3, False), (int(rng.integers(1, 255)), 0.1, False), (93, 0.0, True)]
    for offset, clip_rate, extreme in cases:
        if extreme:
            # every sample -8 at weight 3 on negative pulses drives the taps to their largest value
            in_phase = np.full(model.SEGMENT_SAMPLES, -8)
            quadrature = np.full(model.SEGMENT_SAMPLES, -8)
            weights = np.full(model.SEGMENT_SAMPLES, 3)
            polarity = np.ones(model.SEGMENT_PULSES, dtype=np.int64)
        else:
            in_phase, quadrature = random_samples(rng, model.SEGMENT_SAMPLES, clip_rate)
            weights = model.front_end_weights(model.clip_flags(in_phase, quadrature))
            polarity = rng.integers(0, 2, model.SEGMENT_PULSES)
        data_words = pulse_words(sample_bytes(in_phase, quadrature), 8)
        weight_words = pulse_words(weights, 2)
        stimulus.append(f"S {offset:02x}")
        for pulse in range(model.SEGMENT_PULSES):
            stimulus.append(f"P {int(pulse == 0)} {int(pulse == model.SEGMENT_PULSES - 1)} "
                            f"{data_words[pulse]:016x} {weight_words[pulse]:04x} {polarity[pulse]}")

        sum_i, sum_q = model.correlate_direct(in_phase, quadrature, weights, polarity, offset, taps)
        tap_i = model.store_taps(sum_i)
        tap_q = model.store_taps(sum_q)
        for k in range(taps):
            expected.append(f"T {int(tap_i[k]) & 0xFFFF:04x} {int(tap_q[k]) & 0xFFFF:04x}")
    write(out / "stimulus.txt", stimulus)
    write(out / "expected.txt", expected)


# ENERGY

def energy(rng, out):
    stimulus = []
    # random passes, a short one, and the largest possible energy
    for number in range(4):
        count = [model.SEGMENT_PULSES, 37, model.SEGMENT_PULSES, 1][number]
        if number == 2:
            in_phase = np.full(count * 8, -8)
            quadrature = np.full(count * 8, -8)
            weights = np.full(count * 8, 3)
        else:
            in_phase, quadrature = random_samples(rng, count * 8, 0.2)
            weights = rng.integers(0, 4, count * 8)
        data_words = pulse_words(sample_bytes(in_phase, quadrature), 8)
        weight_words = pulse_words(weights, 2)
        stimulus.append(f"C {model.energy(in_phase, quadrature, weights):07x}")
        for pulse in range(count):
            stimulus.append(f"V {data_words[pulse]:016x} {weight_words[pulse]:04x}")
    write(out / "stimulus.txt", stimulus)


# WEIGHT REDUCTION

def weight_reduction(rng, out):
    lines = []
    for _ in range(20000):
        in_phase, quadrature = random_samples(rng, 8, 0.3)
        weights = rng.integers(0, 4, 8)
        reductions = rng.integers(0, 4, 8)
        clipped = model.clip_flags(in_phase, quadrature)
        effective = model.effective_weights(weights, clipped, reductions)
        lines.append(f"{pulse_words(sample_bytes(in_phase, quadrature), 8)[0]:016x} "
                     f"{pulse_words(weights, 2)[0]:04x} {pulse_words(reductions, 2)[0]:04x} "
                     f"{pulse_words(effective, 2)[0]:04x}")
    write(out / "vectors.txt", lines)


# OUTLIER DETECTOR

def detector_taps(rng, taps, limit, style):
    """Noise taps with a main path, some sidelobes near or over the threshold, and edge values."""
    scale = max(int(np.sqrt(max(limit, 1) / 2)), 1)
    tap_i = rng.integers(-scale // 3 - 1, scale // 3 + 1, taps)
    tap_q = rng.integers(-scale // 3 - 1, scale // 3 + 1, taps)
    main = int(rng.integers(0, taps))
    tap_i[main] = min(4 * scale, 32767)
    for k in rng.choice(taps, int(rng.integers(0, 6)), replace=False):
        tap_i[k] = int(np.clip(rng.integers(scale, 2 * scale + 2) * rng.choice([-1, 1]), -32768, 32767))
    if style == "tie":
        other = (main + taps // 2) % taps
        tap_i[other], tap_q[other] = -tap_i[main], tap_q[main]
    elif style == "extreme":
        tap_i[:] = rng.choice([-32768, 32767, -1, 0], taps)
        tap_q[:] = rng.choice([-32768, 32767, 1, 0], taps)
    elif style == "zero":
        tap_i[:] = 0
        tap_q[:] = 0
    return np.clip(tap_i, -32768, 32767), np.clip(tap_q, -32768, 32767)


def detector(rng, out, taps):
    lines = []
    styles = ["plain", "plain", "tie", "equal", "plain", "extreme", "zero", "plain"]
    for frame in range(40):
        lines.append("F")
        earlier_hits = np.zeros(taps, dtype=bool)
        reductions = np.zeros(model.PULSE_SAMPLES, dtype=np.int64)
        offset = int(rng.integers(0, 8))
        for scan in range(int(rng.integers(1, 5))):
            style = styles[(frame + scan) % len(styles)]
            total = int(rng.integers(0, 1 << model.ENERGY_BITS))
            scale = int(rng.integers(0, 1 << 16))
            if frame == 39 and scan == 0:
                total, scale = (1 << model.ENERGY_BITS) - 1, 0xFFFF
            limit = model.threshold(total, scale)
            if style == "equal":
                # With an energy of 4096 the threshold is THR_SCALE itself, here the power of tap 3,
                # which is then not over it.
                total, limit = 4096, 20000
            tap_i, tap_q = detector_taps(rng, taps, limit, style)
            tap_i = tap_i.astype(np.int64)
            tap_q = tap_q.astype(np.int64)
            if style == "equal":
                tap_i[3], tap_q[3] = 141, -17
                scale = 141 * 141 + 17 * 17
                limit = model.threshold(total, scale)
            result = model.detect(tap_i, tap_q, limit, earlier_hits, reductions, offset)
            earlier_hits = earlier_hits | result.hits
            reductions = result.reductions
            lines.append(f"S {total:07x} {scale:04x} {offset:x}")
            for k in range(taps):
                lines.append(f"T {int(tap_i[k]) & 0xFFFF:04x} {int(tap_q[k]) & 0xFFFF:04x}")
            reduction_word = pulse_words(reductions, 2)[0]
            lines.append(f"R {int(result.new_hits.any())} {result.strongest:02x} "
                         f"{int(result.power[result.strongest]):08x} {result.first:02x} "
                         f"{int(result.first_valid)} {limit:08x} {reduction_word:04x}")
    write(out / "vectors.txt", lines)


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--taps", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.unit == "fce_front_end":
        front_end(rng, arguments.out)
    elif arguments.unit == "fce_aligner":
        aligner(rng, arguments.out, arguments.taps)
    elif arguments.unit == "fce_correlator":
        correlator(rng, arguments.out, arguments.taps)
    elif arguments.unit == "fce_energy":
        energy(rng, arguments.out)
    elif arguments.unit == "fce_weight_reduction":
        weight_reduction(rng, arguments.out)
    elif arguments.unit == "fce_outlier_detector":
        detector(rng, arguments.out, arguments.taps)
    else:
        raise SystemExit(f"no vectors for {arguments.unit}")


if __name__ == "__main__":
    main()
