#!/usr/bin/env python3
import filecmp
import multiprocessing
import os
import shutil
import sys
import tempfile
import unittest
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hrc_model
import hrc_signal
import make_cases

STOPBAND_EDGE = 27.5 * hrc_signal.FUNDAMENTAL
PASSBAND_EDGE = 10 * hrc_signal.FUNDAMENTAL
# anti-alias rule of Design of a Down Converter for a Galileo Receiver, section 1.3
STOPBAND_LIMIT_DB = 56.0
RIPPLE_LIMIT_DB = 0.01


def figure(name, value):
    print("FIGURE %s %s" % (name, value))


def halfband_figures(coefficients, points=200001):
    frequency = np.linspace(0, hrc_signal.SAMPLE_RATE / 2, points)
    phase = np.exp(-2j * np.pi * frequency / hrc_signal.SAMPLE_RATE)
    response = np.abs(np.polyval(np.asarray(coefficients, dtype=float)[::-1] / hrc_model.HALFBAND_UNIT, phase))
    passband = response[frequency <= PASSBAND_EDGE]
    stopband = response[frequency >= STOPBAND_EDGE]
    return (-20 * np.log10(stopband.max()), 20 * np.log10(passband.max()), 20 * np.log10(passband.min()))


def halfband_failures(coefficients):
    stopband, high, low = halfband_figures(coefficients)
    failures = []
    if stopband < STOPBAND_LIMIT_DB:
        failures.append("stopband %.2f dB" % stopband)
    if high > RIPPLE_LIMIT_DB or low < -RIPPLE_LIMIT_DB:
        failures.append("ripple %+.4f/%+.4f dB" % (high, low))
    return failures


REQUANT_CASES = [
    # value, drop, width, expected
    (-5, 1, 8, -3),
    (5, 1, 8, 3),
    (-3, 1, 8, -2),
    (3, 1, 8, 2),
    (-2, 2, 8, -1),
    (-6, 2, 8, -2),
    (-7, 2, 8, -2),
    (1, 1, 8, 1),
    (-1, 1, 8, -1),
    (0, 4, 16, 0),
    (-1 << 24, 4, 16, -32767),
    (1 << 24, 4, 16, 32767),
    (-32768 * 16, 4, 16, -32767),
    (-(32767 * 16 + 8), 4, 16, -32767),
    (32767 * 16 + 7, 4, 16, 32767),
    (-8191 * 131072 - 65536, 17, 14, -8191),
    (-123, 0, 8, -123),
    (-300, 0, 8, -127),
]


def requant_failures(function):
    failures = []
    for value, drop, width, expected in REQUANT_CASES:
        result = int(function(value, drop, width))
        if result != expected:
            failures.append((value, drop, width, expected, result))
    return failures


def rounded_half_up(value, drop, width):
    if drop:
        value = (value + (1 << (drop - 1))) >> drop
    return int(np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1))


def tone_amplitudes(values, bins):
    spectrum = np.fft.fft(values) / len(values)
    return {index: np.abs(spectrum[index % len(values)]) for index in bins}


def harmonic_rejection(coefficients=None, gains=None, skews=None):
    # equal tones through the fundamental, the 3rd and the 5th LO harmonic, measured at iq
    period = hrc_signal.PERIOD
    bins = {1: 87, 3: 219, 5: -331}
    tones = [hrc_signal.Tone(harmonic, hrc_signal.bin_frequency(index), 150.0, 0.7 * harmonic)
             for harmonic, index in bins.items()]
    if coefficients is None:
        coefficients = hrc_model.CoefficientSet()
    adc = hrc_signal.mixer_streams(2 * period, tones, coefficients.offsets, gains, skews, noise=0.5, seed=3)
    result = hrc_model.run_datapath(adc, [(0, coefficients)])

    kept = np.arange(period, 2 * period, 2)
    output = result["output_i"][kept] + 1j * result["output_q"][kept]
    amplitudes = tone_amplitudes(output, [b for index in bins.values() for b in (index, -index)])

    wanted = amplitudes[bins[1]]
    rejection = {"image": 20 * np.log10(wanted / max(amplitudes[-bins[1]], 1e-12))}
    for harmonic in (3, 5):
        leak = max(amplitudes[bins[harmonic]], amplitudes[-bins[harmonic]])
        rejection[harmonic] = 20 * np.log10(wanted / max(leak, 1e-12))
    return rejection, wanted


def weight_rejection(weights):
    angle = 2 * np.pi * np.arange(hrc_model.LANES) / hrc_model.LANES
    complex_weights = weights[0] + 1j * weights[1]
    wanted = np.abs(np.sum(complex_weights * np.exp(1j * angle)))
    rejection = {}
    for harmonic in (3, 5):
        leak = max(np.abs(np.sum(complex_weights * np.exp(1j * harmonic * angle))),
                   np.abs(np.sum(complex_weights * np.exp(-1j * harmonic * angle))))
        rejection[harmonic] = 20 * np.log10(wanted / leak)
    return rejection


def convergence_errors(history):
    gain_target, delay_target = hrc_signal.expected_estimates(hrc_signal.WORKLOAD_GAINS, hrc_signal.WORKLOAD_SKEWS)
    gain_error = [float(np.max(np.abs(gain - gain_target))) for gain, _ in history]
    delay_error = [float(np.max(np.abs(delay - delay_target))) for _, delay in history]
    return gain_error, delay_error


def convergence_failures(history, gain_limit=6.0, delay_limit=25.0):
    gain_error, delay_error = convergence_errors(history)
    failures = []
    if gain_error[-1] > gain_limit or gain_error[-1] > gain_error[0] / 4:
        failures.append("gain error %.1f" % gain_error[-1])
    if delay_error[-1] > delay_limit or delay_error[-1] > delay_error[0] / 4:
        failures.append("delay error %.1f" % delay_error[-1])
    return failures


class ReversedDelayEstimator(hrc_model.Estimator):
    def update(self, window):
        gain_term, skew_term = hrc_model.error_terms(window)
        self.gain, self.delay = hrc_model.update_estimates(self.gain, self.delay, gain_term, -skew_term,
                                                           self.gain_shift, self.delay_shift)
        return hrc_model.taps_from_estimates(self.gain, self.delay)


def workload_history(estimator, updates):
    adc = hrc_signal.workload_streams(hrc_signal.PERIOD)
    return hrc_model.run_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, estimator, updates)


# clk_s cycles from one window to the next in automatic mode with no window discarded
BLOCK_WINDOW_SPACING = 5252


# noise draws of the first-window sweep, and the processes that run it (a fixed count, so runs repeat exactly)
SWEEP_SEEDS = tuple(range(16))
SWEEP_WORKERS = 8


def batched_calibration(adc, offsets, firsts, updates, spacing=BLOCK_WINDOW_SPACING):
    # run_calibration in automatic mode from reset for many first-window positions at once; returns the gains
    # and delays after each update, shape (updates + 1, positions, LANES)
    adc = np.asarray(adc, dtype=np.int64)
    firsts = np.asarray(firsts, dtype=np.int64)
    offsets = np.asarray(offsets, dtype=np.int64)
    gain = np.full((firsts.shape[0], hrc_model.LANES), hrc_model.NOMINAL_GAIN, dtype=np.int64)
    delay = np.full((firsts.shape[0], hrc_model.LANES), hrc_model.NOMINAL_DELAY, dtype=np.int64)
    taps = hrc_model.taps_from_estimates(gain, delay)[:, None]
    span = np.arange(-1, hrc_model.WINDOW + 1)
    gains = [gain]
    delays = [delay]
    for update in range(updates):
        rows = adc[(firsts[:, None] + update * spacing + span) % adc.shape[0]]
        x = hrc_model.remove_offset(rows, offsets)
        total = taps[..., 0] * x[:, 2:] + taps[..., 1] * x[:, 1:-1] + taps[..., 2] * x[:, :-2]
        y = np.swapaxes(hrc_model.requant(total, hrc_model.FIR_DROP, hrc_model.SAMPLE_BITS), 1, 2)
        neighbours = np.roll(y, 1, axis=1) + np.roll(y, -1, axis=1)
        error = y - ((neighbours * hrc_model.NEIGHBOUR_WEIGHT) >> hrc_model.NEIGHBOUR_SHIFT)
        error_operand = error[..., 1:-1] >> hrc_model.OPERAND_SHIFT
        gain_term = np.sum(error_operand * (y[..., 1:-1] >> hrc_model.OPERAND_SHIFT), axis=2)
        skew_term = np.sum(error_operand * ((y[..., 2:] - y[..., :-2]) >> hrc_model.OPERAND_SHIFT), axis=2)
        gain_step = hrc_model._round_shift(gain_term - (np.sum(gain_term, axis=1, keepdims=True) >> 3),
                                           hrc_model.GAIN_SHIFT_RESET)
        delay_step = hrc_model._round_shift(skew_term - (np.sum(skew_term, axis=1, keepdims=True) >> 3),
                                            hrc_model.DELAY_SHIFT_RESET)
        gain = hrc_model.saturate(gain - gain_step, hrc_model.TAP_BITS)
        delay = hrc_model.saturate(delay + delay_step, hrc_model.TAP_BITS)
        taps = hrc_model.taps_from_estimates(gain, delay)[:, None]
        gains.append(gain)
        delays.append(delay)
    return np.array(gains), np.array(delays)


def workload_draw(seed):
    return hrc_signal.mixer_streams(hrc_signal.PERIOD, hrc_signal.workload_tones(), hrc_signal.WORKLOAD_OFFSETS,
                                    hrc_signal.WORKLOAD_GAINS, hrc_signal.WORKLOAD_SKEWS,
                                    hrc_signal.WORKLOAD_NOISE, seed=seed)


def first_window_errors(job):
    # worst gain error (percent of the expected gain) and delay error (samples) from first_update on, and the
    # rms over lanes of each estimate's spread over those updates, for every first-window position of the period
    seed, offsets, first_update, updates = job
    adc = workload_draw(seed)
    gain_target, delay_target = hrc_signal.expected_estimates(hrc_signal.WORKLOAD_GAINS, hrc_signal.WORKLOAD_SKEWS)
    worst = np.zeros(4)
    for chunk in range(0, hrc_signal.PERIOD, 128):
        gains, delays = batched_calibration(adc, offsets, np.arange(chunk, chunk + 128), updates)
        gains = gains[first_update:]
        delays = delays[first_update:]
        worst = np.maximum(worst, [
            np.max(100 * np.abs(gains - gain_target) / gain_target),
            np.max(np.abs(delays - delay_target)) / hrc_model.DELAY_UNIT,
            np.max(np.sqrt(np.mean(np.var(gains, axis=0), axis=1))),
            np.max(np.sqrt(np.mean(np.var(delays, axis=0), axis=1))),
        ])
    return worst


def block_spacing_errors(offsets, first_update, seeds=SWEEP_SEEDS, updates=24):
    # the worst of first_window_errors over the noise draws
    jobs = [(seed, offsets, first_update, updates) for seed in seeds]
    with ProcessPoolExecutor(SWEEP_WORKERS, mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(first_window_errors, jobs))
    gain_error, delay_error, gain_wander, delay_wander = np.max(results, axis=0)
    return float(gain_error), float(delay_error), float(gain_wander), float(delay_wander)


def image_db(gains, skews, taps, bin_index):
    # image of a single tone at iq over the tone, for a tone on an FFT bin of the 4096-sample period
    period = hrc_signal.PERIOD
    tone = [hrc_signal.Tone(1, hrc_signal.bin_frequency(bin_index), 400.0, 0.4)]
    adc = hrc_signal.mixer_streams(2 * period, tone, None, gains, skews)
    result = hrc_model.run_datapath(adc, [(0, hrc_model.CoefficientSet(taps=taps))])
    kept = np.arange(period, 2 * period, 2)
    output = result["output_i"][kept] + 1j * result["output_q"][kept]
    amplitudes = tone_amplitudes(output, [bin_index, -bin_index])
    return 20 * np.log10(max(amplitudes[-bin_index], 1e-12) / amplitudes[bin_index])


def workload_class_results(count=256, updates=12):
    # eight fundamental tones of equal amplitude, 105 ADC LSB rms in all, with random frequencies, phases,
    # gains and lateness, no offset or noise, calibrated from reset; image tones near 0.02 and 0.1 cycle per sample
    generator = np.random.default_rng(2026)
    samples = 100 + BLOCK_WINDOW_SPACING * updates + hrc_model.WINDOW
    nominal = hrc_model.taps_from_estimates(np.full(hrc_model.LANES, hrc_model.NOMINAL_GAIN),
                                            np.full(hrc_model.LANES, hrc_model.NOMINAL_DELAY))
    results = []
    for _ in range(count):
        frequencies = generator.uniform(-0.25, 0.25, 8)
        phases = generator.uniform(0.0, 2 * np.pi, 8)
        gains = generator.uniform(0.97, 1.03, hrc_model.LANES)
        skews = generator.uniform(-0.045, 0.045, hrc_model.LANES)
        tones = [hrc_signal.Tone(1, frequency * hrc_signal.SAMPLE_RATE, 52.5, phase)
                 for frequency, phase in zip(frequencies, phases)]
        adc = hrc_signal.mixer_streams(samples, tones, None, gains, skews)
        estimator = hrc_model.Estimator()
        hrc_model.run_calibration(adc, np.zeros(hrc_model.LANES, dtype=np.int64), estimator, updates,
                                  spacing=BLOCK_WINDOW_SPACING)
        gain_target, delay_target = hrc_signal.expected_estimates(gains, skews)
        calibrated = hrc_model.taps_from_estimates(estimator.gain, estimator.delay)
        results.append({
            "gain": float(np.max(100 * np.abs(estimator.gain - gain_target) / gain_target)),
            "delay": float(np.max(np.abs(estimator.delay - delay_target))) / hrc_model.DELAY_UNIT,
            "before": [image_db(gains, skews, nominal, index) for index in (82, 410)],
            "after": [image_db(gains, skews, calibrated, index) for index in (82, 410)],
        })
    return results


class Requantization(unittest.TestCase):
    def test_boundaries(self):
        self.assertEqual(requant_failures(hrc_model.requant), [])

    def test_boundaries_catch_half_up_rounding(self):
        self.assertNotEqual(requant_failures(rounded_half_up), [])

    def test_input_saturation(self):
        self.assertEqual(int(hrc_model.remove_offset(-512, 0)), -511)
        self.assertEqual(int(hrc_model.remove_offset(-500, 100)), -511)
        self.assertEqual(int(hrc_model.remove_offset(500, -100)), 511)
        self.assertEqual(int(hrc_model.remove_offset(-5, -7)), 2)

    def test_vectors(self):
        values = np.array([-5, -3, 3, 5, -(1 << 20)])
        self.assertEqual(hrc_model.requant(values, 1, 16).tolist(), [-3, -2, 2, 3, -32767])


class HalfBand(unittest.TestCase):
    def test_structure(self):
        coefficients = hrc_model.HALFBAND
        self.assertEqual(len(coefficients), 19)
        self.assertEqual(int(coefficients[9]), 16384)
        self.assertEqual(coefficients.tolist(), coefficients[::-1].tolist())
        for k in (1, 3, 5, 7, 11, 13, 15, 17):
            self.assertEqual(int(coefficients[k]), 0)
        self.assertEqual(int(np.sum(coefficients)), hrc_model.HALFBAND_UNIT)
        self.assertTrue(np.all(np.abs(coefficients) < 1 << 15))

    def test_stopband_and_ripple(self):
        stopband, high, low = halfband_figures(hrc_model.HALFBAND, points=1000001)
        figure("halfband_stopband_db", "%.2f" % stopband)
        figure("halfband_ripple_db", "%+.4f/%+.4f" % (high, low))
        self.assertEqual(halfband_failures(hrc_model.HALFBAND), [])

    def test_truncated_sinc_fails(self):
        index = np.arange(19) - 9
        truncated = np.round(hrc_model.HALFBAND_UNIT * 0.5 * np.sinc(index / 2.0)).astype(np.int64)
        self.assertNotEqual(halfband_failures(truncated), [])

    def test_impulse_through_datapath(self):
        adc = np.zeros((64, hrc_model.LANES), dtype=np.int64)
        adc[30, 0] = 400
        result = hrc_model.run_datapath(adc)
        self.assertEqual(int(result["i"][30]), 6400)
        expected = hrc_model.requant(hrc_model.HALFBAND[::-1] * 6400, 17, 14)
        self.assertEqual(result["output_i"][21:40].tolist(), expected.tolist())
        self.assertEqual(int(np.count_nonzero(result["output_q"])), 0)

    def test_valid_window(self):
        valid = np.ones(80, dtype=bool)
        valid[40] = False
        result = hrc_model.run_datapath(np.zeros((80, hrc_model.LANES), dtype=np.int64), valid=valid)
        expected = np.ones(80, dtype=bool)
        expected[:10] = False
        expected[70:] = False
        expected[30:51] = False
        self.assertEqual(result["output_valid"].tolist(), expected.tolist())


class HarmonicRejection(unittest.TestCase):
    def test_nominal_weights(self):
        exact = weight_rejection(hrc_model.nominal_weights())
        measured, wanted = harmonic_rejection()
        figure("rejection_weights_db", "3rd %.1f 5th %.1f" % (exact[3], exact[5]))
        figure("rejection_measured_db", "3rd %.1f 5th %.1f" % (measured[3], measured[5]))
        self.assertGreater(min(exact.values()), 85.0)
        self.assertGreater(min(measured[3], measured[5]), 75.0)
        self.assertAlmostEqual(wanted / 16, 150.0, delta=1.0)

    def test_detuned_weight_fails(self):
        weights = hrc_model.nominal_weights()
        weights[0, 1] += 8
        measured, _ = harmonic_rejection(hrc_model.CoefficientSet(weights=weights))
        self.assertLess(min(measured[3], measured[5]), 75.0)

    def test_calibration_restores_rejection(self):
        gains = hrc_signal.WORKLOAD_GAINS
        skews = hrc_signal.WORKLOAD_SKEWS
        offsets = hrc_signal.WORKLOAD_OFFSETS
        estimator = hrc_model.Estimator()
        workload_history(estimator, 12)
        calibrated = hrc_model.taps_from_estimates(estimator.gain, estimator.delay)

        before, _ = harmonic_rejection(hrc_model.CoefficientSet(offsets), gains, skews)
        after, _ = harmonic_rejection(hrc_model.CoefficientSet(offsets, calibrated), gains, skews)
        for name, values in (("before", before), ("after", after)):
            figure("rejection_workload_errors_%s_db" % name,
                   "image %.1f 3rd %.1f 5th %.1f" % (values["image"], values[3], values[5]))
        self.assertLess(max(before[3], before[5]), 40.0)
        self.assertGreater(min(after[3], after[5]), 50.0)
        self.assertGreater(after["image"], 65.0)


class TapsAndEstimator(unittest.TestCase):
    def test_taps_from_estimates(self):
        self.assertEqual(hrc_model.taps_from_estimates(1024, 0).tolist(), [0, 1024, 0])
        self.assertEqual(hrc_model.taps_from_estimates(1100, 300).tolist(), [-81, 1100, 81])
        self.assertEqual(hrc_model.taps_from_estimates(1024, -2).tolist(), [1, 1024, -1])
        self.assertEqual(hrc_model.taps_from_estimates(2047, -2047).tolist(), [1023, 2047, -1023])

    def test_tap_sign_removes_lateness(self):
        tones = hrc_signal.workload_tones()[:6]
        skews = np.zeros(hrc_model.LANES)
        skews[2] = 0.05
        late = hrc_signal.mixer_streams(1024, tones, skews=skews)
        aligned = hrc_signal.mixer_streams(1024, tones)
        taps = np.tile(hrc_model.NOMINAL_TAPS, (hrc_model.LANES, 1))
        taps[2] = hrc_model.taps_from_estimates(1024, int(0.05 * hrc_model.DELAY_UNIT))
        corrected = hrc_model.run_datapath(late, [(0, hrc_model.CoefficientSet(taps=taps))])["y"][1:-1, 2]
        uncorrected = hrc_model.run_datapath(late)["y"][1:-1, 2]
        reference = hrc_model.run_datapath(aligned)["y"][1:-1, 2]
        self.assertLess(np.std(corrected - reference), np.std(uncorrected - reference) / 4)

    def test_error_terms_plain_loop(self):
        generator = np.random.default_rng(5)
        window = generator.integers(-32767, 32768, size=(hrc_model.LANES, hrc_model.WINDOW))
        gain_term, skew_term = hrc_model.error_terms(window)
        for p in range(hrc_model.LANES):
            gain_sum = 0
            skew_sum = 0
            for n in range(1, hrc_model.WINDOW - 1):
                neighbours = int(window[(p - 1) % 8, n]) + int(window[(p + 1) % 8, n])
                error = int(window[p, n]) - ((neighbours * 181) >> 8)
                gain_sum += (error >> 6) * (int(window[p, n]) >> 6)
                skew_sum += (error >> 6) * ((int(window[p, n + 1]) - int(window[p, n - 1])) >> 6)
            self.assertEqual(int(gain_term[p]), gain_sum)
            self.assertEqual(int(skew_term[p]), skew_sum)
            self.assertLess(abs(gain_sum), 1 << 31)
            self.assertLess(abs(skew_sum), 1 << 31)

    def test_update_rounding_and_saturation(self):
        gain, delay = hrc_model.update_estimates([2040] + [1024] * 7, [-2040] + [0] * 7,
                                                 [-(1 << 20)] + [0] * 7, [-(1 << 20)] + [0] * 7, 15, 12)
        self.assertEqual(int(gain[0]), 2047)
        self.assertEqual(int(delay[0]), -2047)
        gain, delay = hrc_model.update_estimates([1024] * 8, [0] * 8, [3 << 13] + [0] * 7, [-(3 << 11)] + [0] * 7,
                                                 15, 12)
        self.assertEqual(gain.tolist(), [1023] + [1024] * 7)
        self.assertEqual(delay.tolist(), [-1] + [0] * 7)

    def test_convergence(self):
        history = workload_history(hrc_model.Estimator(), 12)
        gain_error, delay_error = convergence_errors(history)
        figure("convergence_gain_error", " ".join("%.1f" % value for value in gain_error))
        figure("convergence_delay_error", " ".join("%.1f" % value for value in delay_error))
        self.assertEqual(convergence_failures(history), [])

    def test_batched_calibration_matches(self):
        adc = workload_draw(7)
        firsts = [100, 441, 3578, 4095]
        gains, delays = batched_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, firsts, 24)
        for index, first in enumerate(firsts):
            history = hrc_model.run_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, hrc_model.Estimator(), 24,
                                                spacing=BLOCK_WINDOW_SPACING, first=first)
            self.assertEqual([(gain.tolist(), delay.tolist()) for gain, delay in history],
                             [(gains[k, index].tolist(), delays[k, index].tolist()) for k in range(25)])

    def test_batched_calibration_mismatch_is_caught(self):
        adc = workload_draw(7)
        gains, _ = batched_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, [441], 24)
        history = hrc_model.run_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, hrc_model.Estimator(), 24,
                                            spacing=BLOCK_WINDOW_SPACING + 1, first=441)
        self.assertNotEqual([gain.tolist() for gain, _ in history], [gain.tolist() for gain in gains[:, 0]])

    def test_convergence_at_block_spacing(self):
        # every first-window position of the period, with the noise draws of SWEEP_SEEDS
        gain_error, delay_error, gain_wander, delay_wander = block_spacing_errors(hrc_signal.WORKLOAD_OFFSETS, 6)
        figure("block_spacing_gain_error_pct", "%.2f" % gain_error)
        figure("block_spacing_delay_error_samples", "%.4f" % delay_error)
        figure("block_spacing_wander_units", "gain %.1f delay %.1f" % (gain_wander, delay_wander))
        self.assertLessEqual(gain_error, 1.6)
        self.assertLessEqual(delay_error, 0.028)
        # 'about 3 gain units and 13 delay units'
        self.assertLessEqual(gain_wander, 3.3)
        self.assertLessEqual(delay_wander, 13.3)

    def test_block_spacing_without_offsets_fails(self):
        gain_error, _, _, _ = block_spacing_errors(np.zeros(hrc_model.LANES, dtype=np.int64), 6, seeds=(7,))
        figure("block_spacing_no_offset_gain_error_pct", "%.2f" % gain_error)
        self.assertGreater(gain_error, 1.6)

    def test_workload_class(self):
        results = workload_class_results()
        gain = np.array([result["gain"] for result in results])
        delay = np.array([result["delay"] for result in results])
        before = np.array([result["before"] for result in results])
        after = np.array([result["after"] for result in results])
        risen = after > before
        rise = np.where(risen, after - before, 0.0)
        figure("class_gain_error_pct", "%.2f to %.2f median %.2f" % (gain.min(), gain.max(), np.median(gain)))
        figure("class_delay_error_samples", "%.4f to %.4f median %.4f" % (delay.min(), delay.max(), np.median(delay)))
        figure("class_image_before_db", "%.1f to %.1f" % (before.min(), before.max()))
        figure("class_image_after_db", "%.1f to %.1f" % (after.min(), after.max()))
        figure("class_image_risen", "%d workloads, up to %.1f dB, from %.1f dB or below" %
               (int(np.count_nonzero(np.any(risen, axis=1))), rise.max(), before[risen].max()))
        self.assertLessEqual(gain.max(), 3.7)
        self.assertLessEqual(delay.max(), 0.12)
        self.assertLessEqual(float(np.median(gain)), 1.0)
        self.assertLessEqual(float(np.median(delay)), 0.015)
        self.assertLessEqual(after.max(), -42.0)
        self.assertLessEqual(int(np.count_nonzero(np.any(risen, axis=1))), 14)
        self.assertLessEqual(rise.max(), 10.05)

    def test_manual_mode_keeps_taps(self):
        adc = hrc_signal.workload_streams(hrc_signal.PERIOD)
        automatic = hrc_model.run_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, hrc_model.Estimator(), 3)
        manual = hrc_model.run_calibration(adc, hrc_signal.WORKLOAD_OFFSETS, hrc_model.Estimator(), 3,
                                           automatic=False)
        self.assertEqual(manual[1][0].tolist(), automatic[1][0].tolist())
        self.assertEqual(manual[1][1].tolist(), automatic[1][1].tolist())
        manual_step = manual[2][1] - manual[1][1]
        first_step = manual[1][1] - manual[0][1]
        self.assertGreater(float(np.sum(manual_step * first_step)), 0.0)

    def test_reversed_delay_sign_fails(self):
        history = workload_history(ReversedDelayEstimator(), 12)
        self.assertNotEqual(convergence_failures(history), [])

    def test_capture_discard(self):
        valid = np.ones(3000, dtype=bool)
        self.assertEqual(hrc_model.capture_start(valid, 10), 10)
        valid[300] = False
        self.assertEqual(hrc_model.capture_start(valid, 10), 301)
        self.assertEqual(hrc_model.capture_start(valid, 10, events=[700]), 700)
        self.assertEqual(hrc_model.capture_start(valid, 10, events=[301]), 301)
        self.assertIsNone(hrc_model.capture_start(valid[:800], 10))


class Vectors(unittest.TestCase):
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def compare(self, written, committed):
        names = sorted(os.listdir(written))
        mismatches = [name for name in names
                      if not os.path.isfile(os.path.join(committed, name))
                      or not filecmp.cmp(os.path.join(written, name), os.path.join(committed, name), shallow=False)]
        return names, mismatches

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            make_cases.write_cases(scratch)
            names, mismatches = self.compare(scratch, self.folder)
            self.assertEqual(len(names), 10)
            self.assertEqual(mismatches, [])

    def test_changed_case_is_caught(self):
        with tempfile.TemporaryDirectory() as scratch:
            written = os.path.join(scratch, "written")
            committed = os.path.join(scratch, "committed")
            make_cases.write_cases(written)
            shutil.copytree(written, committed)
            with open(os.path.join(committed, "iq_impulse.hex"), "r+") as handle:
                lines = handle.readlines()
                lines[40] = "80000001\n" if lines[40] != "80000001\n" else "80000002\n"
                handle.seek(0)
                handle.writelines(lines)
            _, mismatches = self.compare(written, committed)
            self.assertEqual(mismatches, ["iq_impulse.hex"])

    def test_rounding_cases_present(self):
        with open(os.path.join(self.folder, "iq_impulse.hex")) as handle:
            lines = handle.read().split("\n")
        self.assertTrue(lines[0].startswith("// written by model/make_cases.py"))
        self.assertEqual(lines[1 + 40], "%08x" % ((1 << 31) | ((-16) & 0x3FFF) << 16 | ((-3) & 0x3FFF)))
        self.assertEqual(lines[1 + 1010], "%08x" % ((1 << 31) | (16 << 16) | 3))


if __name__ == "__main__":
    unittest.main(verbosity=2)
