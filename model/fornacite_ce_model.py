from dataclasses import dataclass, field

import numpy as np

SEGMENT_SAMPLES = 16384
SEGMENT_WORDS = 4096
PULSE_SAMPLES = 8
SEGMENT_PULSES = 2048
POLARITY_WORDS = 128
WINDOW_SIZES = (24, 32, 40, 48)

SAMPLE_MIN = -8
SAMPLE_MAX = 7
ACCUMULATOR_BITS = 18
TAP_BITS = 16
ENERGY_BITS = 26
REDUCTION_MAX = 3
THRESHOLD_SHIFT = 12

WEIGHT_FACTOR = np.array([0, 1, 2, 4], dtype=np.int64)  # m(w) for w = 0 to 3

STATUS_CONVERGED = 0x01
STATUS_LIMIT = 0x02
STATUS_FIRST_VALID = 0x40
STATUS_CIR_VALID = 0x80


# SAMPLE AND POLARITY WORDS

def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    lanes = (words[:, None] >> (8 * np.arange(4))) & 0xFF
    in_phase = (lanes >> 4) & 0xF
    quadrature = lanes & 0xF
    in_phase = np.where(in_phase >= 8, in_phase - 16, in_phase)
    quadrature = np.where(quadrature >= 8, quadrature - 16, quadrature)
    return in_phase.reshape(-1), quadrature.reshape(-1)


def pack_samples(in_phase, quadrature):
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    if in_phase.min() < SAMPLE_MIN or in_phase.max() > SAMPLE_MAX:
        raise ValueError("I sample out of the 4-bit range")
    if quadrature.min() < SAMPLE_MIN or quadrature.max() > SAMPLE_MAX:
        raise ValueError("Q sample out of the 4-bit range")
    lanes = (((in_phase & 0xF) << 4) | (quadrature & 0xF)).reshape(-1, 4)
    return (lanes << (8 * np.arange(4))).sum(axis=1)


def unpack_polarity(words):
    words = np.asarray(words, dtype=np.int64)
    bits = (words[:, None] >> np.arange(16)) & 1
    return bits.reshape(-1)


def pack_polarity(bits):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 16)
    return (bits << np.arange(16)).sum(axis=1)


# FRONT END

def clip_flags(in_phase, quadrature):
    in_phase = np.asarray(in_phase)
    quadrature = np.asarray(quadrature)
    at_rail = (in_phase == SAMPLE_MIN) | (in_phase == SAMPLE_MAX)
    at_rail |= (quadrature == SAMPLE_MIN) | (quadrature == SAMPLE_MAX)
    return at_rail


def front_end_weights(clipped):
    clipped = np.asarray(clipped, dtype=bool)

    # neighbours outside the segment count as unclipped
    padded = np.concatenate(([False], clipped, [False]))
    neighbour = padded[:-2] | padded[2:]

    weights = np.full(clipped.shape, 3, dtype=np.int64)
    weights[~clipped & neighbour] = 2
    weights[clipped & ~neighbour] = 1
    weights[clipped & neighbour] = 0
    return weights


def effective_weights(weights, clipped, reductions):
    weights = np.asarray(weights, dtype=np.int64)
    reductions = np.asarray(reductions, dtype=np.int64)
    position = np.arange(weights.size) % PULSE_SAMPLES
    reduced = np.maximum(weights - reductions[position], 0)
    return np.where(clipped, reduced, weights)


# CORRELATORS

def correlate_direct(in_phase, quadrature, weights, polarity, win_start, taps):
    """Tap sums as defined, one lag at a time over every pulse."""
    samples = in_phase.size
    factor = WEIGHT_FACTOR[weights]
    sign = 1 - 2 * np.asarray(polarity, dtype=np.int64)
    pulses = sign.size

    index = win_start + PULSE_SAMPLES * np.arange(pulses)[:, None] + np.arange(taps)
    inside = index < samples
    index = np.where(inside, index, 0)
    term = np.where(inside, sign[:, None] * factor[index], 0)

    sum_i = (term * in_phase[index]).sum(axis=0)
    sum_q = (term * quadrature[index]).sum(axis=0)
    check_accumulators(sum_i, sum_q)
    return sum_i, sum_q


def align_pulses(values, win_start):
    """Aligned pulse q holds samples W + 8q to W + 8q + 7 from stored pulses W div 8 + q and the next."""
    stored = values.reshape(-1, PULSE_SAMPLES)
    first = win_start // PULSE_SAMPLES
    rotation = win_start % PULSE_SAMPLES
    count = -(-(values.size - win_start) // PULSE_SAMPLES)

    # zero pulse past the end stands for weight 0
    padded = np.concatenate((stored, np.zeros((2, PULSE_SAMPLES), dtype=values.dtype)))
    pairs = np.concatenate((padded[first:first + count], padded[first + 1:first + count + 1]), axis=1)
    return pairs[:, rotation:rotation + PULSE_SAMPLES]


def correlate_aligned(in_phase, quadrature, weights, polarity, win_start, taps):
    """Tap sums through the aligned pulse stream, as the correlator hardware forms them."""
    factor = WEIGHT_FACTOR[weights]
    aligned_i = align_pulses(factor * in_phase, win_start)
    aligned_q = align_pulses(factor * quadrature, win_start)
    sign = 1 - 2 * np.asarray(polarity, dtype=np.int64)
    count = aligned_i.shape[0]

    sum_i = np.zeros(taps, dtype=np.int64)
    sum_q = np.zeros(taps, dtype=np.int64)
    for group in range(taps // PULSE_SAMPLES):
        # tap 8g + i uses position i of pulse q with the sign of pulse q - g
        history = sign[:count - group]
        lanes = slice(group * PULSE_SAMPLES, (group + 1) * PULSE_SAMPLES)
        sum_i[lanes] = history @ aligned_i[group:]
        sum_q[lanes] = history @ aligned_q[group:]
    check_accumulators(sum_i, sum_q)
    return sum_i, sum_q


def check_accumulators(sum_i, sum_q):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for value in (sum_i, sum_q):
        if value.min() < -limit or value.max() >= limit:
            raise OverflowError("accumulator out of 18-bit range")


def store_taps(accumulator):
    taps = (np.asarray(accumulator, dtype=np.int64) + 2) >> 2
    limit = 1 << (TAP_BITS - 1)
    if taps.min() < -limit or taps.max() >= limit:
        raise OverflowError("stored tap out of 16-bit range")
    return taps


# ENERGY AND DETECTOR

def energy(in_phase, quadrature, weights):
    factor = WEIGHT_FACTOR[weights]
    total = int((factor * factor * (in_phase * in_phase + quadrature * quadrature)).sum())
    if total >= 1 << ENERGY_BITS:
        raise OverflowError("energy out of 26-bit range")
    return total


def threshold(total_energy, thr_scale):
    return (total_energy * thr_scale) >> THRESHOLD_SHIFT


@dataclass
class Detection:
    power: np.ndarray
    strongest: int
    first_valid: bool
    first: int
    hits: np.ndarray
    new_hits: np.ndarray
    reductions: np.ndarray


def detect(tap_i, tap_q, limit, earlier_hits, reductions, win_start):
    taps = tap_i.size
    power = tap_i * tap_i + tap_q * tap_q
    strongest = int(np.argmax(power))

    over = power > limit
    first_valid = bool(over.any())
    first = int(np.argmax(over)) if first_valid else 0

    lag = np.arange(taps)
    hits = over & (np.abs(lag - strongest) > 1)
    new_hits = hits & ~earlier_hits

    # several new hits at one position add up before saturating
    raised = np.array(reductions, dtype=np.int64)
    np.add.at(raised, (win_start + lag[new_hits]) % PULSE_SAMPLES, 1)
    raised = np.minimum(raised, REDUCTION_MAX)

    return Detection(power, strongest, first_valid, first, hits, new_hits, raised)


# PASS LOOP

@dataclass
class Pass:
    number: int
    reductions: np.ndarray
    energy: int
    threshold: int
    tap_i: np.ndarray
    tap_q: np.ndarray
    detection: Detection


@dataclass
class Frame:
    taps: int
    win_start: int
    pass_limit: int
    thr_scale: int
    passes: list = field(default_factory=list)
    converged: bool = False
    clipped_samples: int = 0

    @property
    def refinement_passes(self):
        return len(self.passes) - 1

    @property
    def last(self):
        return self.passes[-1]


def run_pass(in_phase, quadrature, clipped, weights, polarity, win_start, taps, thr_scale,
             reductions, earlier_hits, number):
    if number == 0:
        pass_weights = weights
        sum_i, sum_q = correlate_direct(in_phase, quadrature, pass_weights, polarity, win_start, taps)
    else:
        pass_weights = effective_weights(weights, clipped, reductions)
        sum_i, sum_q = correlate_aligned(in_phase, quadrature, pass_weights, polarity, win_start, taps)

    tap_i = store_taps(sum_i)
    tap_q = store_taps(sum_q)
    total = energy(in_phase, quadrature, pass_weights)
    limit = threshold(total, thr_scale)
    detection = detect(tap_i, tap_q, limit, earlier_hits, reductions, win_start)
    return Pass(number, np.array(reductions), total, limit, tap_i, tap_q, detection)


def run_frame(in_phase, quadrature, polarity, win_start, pass_limit, thr_scale, taps):
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    polarity = np.asarray(polarity, dtype=np.int64)
    if in_phase.size != SEGMENT_SAMPLES or polarity.size != SEGMENT_PULSES:
        raise ValueError("a frame needs a full segment")
    if taps not in WINDOW_SIZES or not 0 <= win_start <= 255 or not 0 <= pass_limit <= 3:
        raise ValueError("parameter out of range")

    clipped = clip_flags(in_phase, quadrature)
    weights = front_end_weights(clipped)
    frame = Frame(taps, win_start, pass_limit, thr_scale, clipped_samples=int(clipped.sum()))

    reductions = np.zeros(PULSE_SAMPLES, dtype=np.int64)
    earlier_hits = np.zeros(taps, dtype=bool)
    while True:
        result = run_pass(in_phase, quadrature, clipped, weights, polarity, win_start, taps,
                          thr_scale, reductions, earlier_hits, len(frame.passes))
        frame.passes.append(result)
        detection = result.detection
        earlier_hits = earlier_hits | detection.hits

        if not detection.new_hits.any():
            frame.converged = True
            return frame
        if frame.refinement_passes == pass_limit:
            return frame
        reductions = detection.reductions


# RECORD AND CIR WORDS

def record_words(frame, frame_number=0, slot=0):
    last = frame.last
    detection = last.detection
    status = STATUS_CIR_VALID
    status |= STATUS_CONVERGED if frame.converged else STATUS_LIMIT
    if detection.first_valid:
        status |= STATUS_FIRST_VALID

    header = (frame_number & 0xFF) << 24 | (slot & 0x3) << 16 | frame.refinement_passes << 8 | status
    taps = detection.first << 8 | detection.strongest
    return [header, taps, int(detection.power[detection.strongest]), last.threshold]


def cir_words(frame):
    last = frame.last
    return [int((i & 0xFFFF) << 16 | (q & 0xFFFF)) for i, q in zip(last.tap_i, last.tap_q)]
