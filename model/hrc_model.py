import numpy as np

LANES = 8
TAPS = 3
WINDOW = 512

ADC_BITS = 10
OFFSET_BITS = 10
TAP_BITS = 12
WEIGHT_BITS = 10
SAMPLE_BITS = 16
OUTPUT_BITS = 14

FIR_DROP = 4
ROTATOR_DROP = 10
HALFBAND_DROP = 17
CORRECTION_DROP = 12

HALFBAND_UNIT = 32768
DELAY_UNIT = 2048

HALFBAND = np.array([9, 0, -158, 0, 743, 0, -2444, 0, 10042, 16384,
                     10042, 0, -2444, 0, 743, 0, -158, 0, 9], dtype=np.int64)
HALFBAND_CENTRE = 9

NOMINAL_WEIGHT_I = np.array([256, 181, 0, -181, -256, -181, 0, 181], dtype=np.int64)
NOMINAL_WEIGHT_Q = np.array([0, -181, -256, -181, 0, 181, 256, 181], dtype=np.int64)
NOMINAL_TAPS = np.array([0, 1024, 0], dtype=np.int64)
NOMINAL_GAIN = 1024
NOMINAL_DELAY = 0

NEIGHBOUR_WEIGHT = 181
NEIGHBOUR_SHIFT = 8
OPERAND_SHIFT = 6

# reset values of STEP[4:0] and STEP[12:8]
GAIN_SHIFT_RESET = 15
DELAY_SHIFT_RESET = 12


# round half away from zero, then saturate to +-(2^(width-1) - 1), as in Design of a Down Converter for a
# Galileo Receiver, sections 3.4 and 5.2.3
def requant(value, drop, width):
    value = np.asarray(value, dtype=np.int64)
    magnitude = np.abs(value)
    if drop > 0:
        magnitude = (magnitude + (1 << (drop - 1))) >> drop
    magnitude = np.minimum(magnitude, (1 << (width - 1)) - 1)
    return np.where(value < 0, -magnitude, magnitude)


def saturate(value, width):
    limit = (1 << (width - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), -limit, limit)


def nominal_weights():
    return np.stack([NOMINAL_WEIGHT_I, NOMINAL_WEIGHT_Q])


class CoefficientSet:
    def __init__(self, offsets=None, taps=None, weights=None):
        self.offsets = np.zeros(LANES, dtype=np.int64) if offsets is None else np.asarray(offsets, dtype=np.int64)
        if taps is None:
            taps = np.tile(NOMINAL_TAPS, (LANES, 1))
        self.taps = np.asarray(taps, dtype=np.int64)
        self.weights = nominal_weights() if weights is None else np.asarray(weights, dtype=np.int64)

        assert self.offsets.shape == (LANES,)
        assert self.taps.shape == (LANES, TAPS)
        assert self.weights.shape == (2, LANES)
        for values, width in ((self.offsets, OFFSET_BITS), (self.taps, TAP_BITS), (self.weights, WEIGHT_BITS)):
            limit = 1 << (width - 1)
            assert np.all(values >= -limit) and np.all(values < limit)


def _per_sample(sets, samples, field):
    # one row per sample from (first sample index, CoefficientSet) pairs
    sets = sorted(sets, key=lambda entry: entry[0])
    assert sets[0][0] == 0
    rows = np.empty((samples,) + getattr(sets[0][1], field).shape, dtype=np.int64)
    for position, (start, coefficients) in enumerate(sets):
        stop = sets[position + 1][0] if position + 1 < len(sets) else samples
        rows[start:stop] = getattr(coefficients, field)
    return rows


def remove_offset(adc, offsets):
    return saturate(np.asarray(adc, dtype=np.int64) - offsets, ADC_BITS)


def fractional_delay(x, taps):
    # row n of taps applies to y[n]
    padded = np.zeros((x.shape[0] + 2, LANES), dtype=np.int64)
    padded[1:-1] = x
    later = padded[2:]
    earlier = padded[:-2]
    total = taps[..., 0] * later + taps[..., 1] * x + taps[..., 2] * earlier
    return requant(total, FIR_DROP, SAMPLE_BITS)


def rotate(y, weights):
    in_phase = requant(np.sum(weights[:, 0, :] * y, axis=1), ROTATOR_DROP, SAMPLE_BITS)
    quadrature = requant(np.sum(weights[:, 1, :] * y, axis=1), ROTATOR_DROP, SAMPLE_BITS)
    return in_phase, quadrature


def halfband(values):
    # output j is centred on input j, and samples outside the record count as 0
    values = np.asarray(values, dtype=np.int64)
    padded = np.concatenate([np.zeros(HALFBAND_CENTRE, np.int64), values, np.zeros(HALFBAND_CENTRE, np.int64)])
    total = np.zeros(values.shape[0], dtype=np.int64)
    for k, coefficient in enumerate(HALFBAND):
        if coefficient:
            total += coefficient * padded[k:k + values.shape[0]]
    return requant(total, HALFBAND_DROP, OUTPUT_BITS)


def window_valid(valid, before, after):
    valid = np.asarray(valid, dtype=bool)
    padded = np.concatenate([np.zeros(before, bool), valid, np.zeros(after, bool)])
    result = np.ones(valid.shape[0], dtype=bool)
    for k in range(before + after + 1):
        result &= padded[k:k + valid.shape[0]]
    return result


def run_datapath(adc, sets=None, valid=None):
    # one row of eight signed ADC codes per clk_s cycle
    adc = np.asarray(adc, dtype=np.int64)
    samples = adc.shape[0]
    if sets is None:
        sets = [(0, CoefficientSet())]
    if valid is None:
        valid = np.ones(samples, dtype=bool)

    x = remove_offset(adc, _per_sample(sets, samples, "offsets"))
    y = fractional_delay(x, _per_sample(sets, samples, "taps"))
    in_phase, quadrature = rotate(y, _per_sample(sets, samples, "weights"))
    output_i = halfband(in_phase)
    output_q = halfband(quadrature)

    sample_valid = window_valid(valid, 1, 1)
    output_valid = window_valid(valid, HALFBAND_CENTRE + 1, HALFBAND_CENTRE + 1)
    return {
        "x": x,
        "y": y,
        "y_valid": sample_valid,
        "i": in_phase,
        "q": quadrature,
        "output_i": output_i,
        "output_q": output_q,
        "output_valid": output_valid,
    }


def taps_from_estimates(gain, delay):
    gain = np.asarray(gain, dtype=np.int64)
    delay = np.asarray(delay, dtype=np.int64)
    correction = requant(gain * delay, CORRECTION_DROP, TAP_BITS)
    return np.stack([saturate(-correction, TAP_BITS), gain, correction], axis=-1)


def error_terms(window):
    y = np.asarray(window, dtype=np.int64)
    assert y.shape == (LANES, WINDOW)

    neighbours = np.roll(y, 1, axis=0) + np.roll(y, -1, axis=0)
    reconstruction = (neighbours * NEIGHBOUR_WEIGHT) >> NEIGHBOUR_SHIFT
    error = y - reconstruction

    error_operand = error[:, 1:WINDOW - 1] >> OPERAND_SHIFT
    sample_operand = y[:, 1:WINDOW - 1] >> OPERAND_SHIFT
    slope_operand = (y[:, 2:] - y[:, :-2]) >> OPERAND_SHIFT

    gain_term = np.sum(error_operand * sample_operand, axis=1)
    skew_term = np.sum(error_operand * slope_operand, axis=1)
    return gain_term, skew_term


def _round_shift(value, shift):
    # round half up, because a plain arithmetic shift walks every estimate by half a unit per update
    half = (1 << shift) >> 1
    return (value + half) >> shift


def update_estimates(gain, delay, gain_term, skew_term, gain_shift=GAIN_SHIFT_RESET, delay_shift=DELAY_SHIFT_RESET):
    # the common part of each term is removed because a gain or delay shared by all lanes cannot be observed,
    # and harmonic content adds an equal positive amount to every gain term
    gain_term = np.asarray(gain_term, dtype=np.int64)
    skew_term = np.asarray(skew_term, dtype=np.int64)
    gain_step = _round_shift(gain_term - (np.sum(gain_term) >> 3), gain_shift)
    delay_step = _round_shift(skew_term - (np.sum(skew_term) >> 3), delay_shift)
    new_gain = saturate(np.asarray(gain, dtype=np.int64) - gain_step, TAP_BITS)
    new_delay = saturate(np.asarray(delay, dtype=np.int64) + delay_step, TAP_BITS)
    return new_gain, new_delay


class Estimator:
    def __init__(self, gain_shift=GAIN_SHIFT_RESET, delay_shift=DELAY_SHIFT_RESET):
        self.gain_shift = gain_shift
        self.delay_shift = delay_shift
        self.reset()

    def reset(self):
        self.gain = np.full(LANES, NOMINAL_GAIN, dtype=np.int64)
        self.delay = np.full(LANES, NOMINAL_DELAY, dtype=np.int64)
        self.updates = 0

    def update(self, window):
        gain_term, skew_term = error_terms(window)
        self.gain, self.delay = update_estimates(self.gain, self.delay, gain_term, skew_term,
                                                 self.gain_shift, self.delay_shift)
        self.updates += 1
        return taps_from_estimates(self.gain, self.delay)


def capture_start(valid, start, events=()):
    # events are the first sample index of a new coefficient set or of a datapath soft reset, so a
    # window may start on an event but never contain one after its first sample
    valid = np.asarray(valid, dtype=bool)
    event_marks = np.zeros(valid.shape[0], dtype=bool)
    for index in events:
        if 0 <= index < valid.shape[0]:
            event_marks[index] = True
    first = start
    for n in range(start, valid.shape[0]):
        if not valid[n]:
            first = n + 1
        elif event_marks[n]:
            first = n
        if n - first + 1 == WINDOW:
            return first
    return None


def run_calibration(adc, offsets, estimator, updates, spacing=2560, first=100, automatic=True):
    # closed loop on a periodic record: each update captures WINDOW corrected samples with the taps of the
    # previous update, so the window is taken after the tap swap as the capture rule requires
    adc = np.asarray(adc, dtype=np.int64)
    taps = taps_from_estimates(estimator.gain, estimator.delay)
    history = [(estimator.gain.copy(), estimator.delay.copy())]
    for update in range(updates):
        start = first + update * spacing
        rows = adc[np.arange(start - 1, start + WINDOW + 1) % adc.shape[0]]
        result = run_datapath(rows, [(0, CoefficientSet(offsets, taps))])
        new_taps = estimator.update(result["y"][1:WINDOW + 1].T)
        if automatic:
            taps = new_taps
        history.append((estimator.gain.copy(), estimator.delay.copy()))
    return history
