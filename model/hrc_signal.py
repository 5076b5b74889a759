import numpy as np

import hrc_model

FUNDAMENTAL = 1.023e6
SAMPLE_RATE = 75 * FUNDAMENTAL
PERIOD = 4096


class Tone:
    # complex baseband tone seen through one LO harmonic, with a signed frequency in hertz
    def __init__(self, harmonic, frequency, amplitude, phase=0.0):
        self.harmonic = harmonic
        self.frequency = frequency
        self.amplitude = amplitude
        self.phase = phase


def bin_frequency(bin_index, period=PERIOD):
    return bin_index * SAMPLE_RATE / period


def mixer_streams(samples, tones, offsets=None, gains=None, skews=None, noise=0.0, seed=1, start=0):
    # lane p = gains[p] * s_p(t + skews[p] * Ts) + offsets[p], with s_p the sum over tones of
    # amplitude * cos(2 pi f t + phase + harmonic * 2 pi p / 8), rounded and clipped to 10 bits
    offsets = np.zeros(hrc_model.LANES) if offsets is None else np.asarray(offsets, dtype=float)
    gains = np.ones(hrc_model.LANES) if gains is None else np.asarray(gains, dtype=float)
    skews = np.zeros(hrc_model.LANES) if skews is None else np.asarray(skews, dtype=float)

    index = np.arange(start, start + samples, dtype=float)
    analog = np.zeros((samples, hrc_model.LANES))
    for p in range(hrc_model.LANES):
        time = (index + skews[p]) / SAMPLE_RATE
        lane = np.zeros(samples)
        for tone in tones:
            lane_phase = tone.harmonic * 2 * np.pi * p / hrc_model.LANES
            lane += tone.amplitude * np.cos(2 * np.pi * tone.frequency * time + tone.phase + lane_phase)
        analog[:, p] = gains[p] * lane + offsets[p]

    if noise:
        # the dither repeats with PERIOD so that a record of whole periods stays periodic
        generator = np.random.default_rng(seed)
        pattern = generator.standard_normal((PERIOD, hrc_model.LANES))
        analog += noise * pattern[(index.astype(np.int64)) % PERIOD]

    limit = 1 << (hrc_model.ADC_BITS - 1)
    return np.clip(np.floor(analog + 0.5), -limit, limit - 1).astype(np.int64)


def workload_tones():
    return [
        Tone(1, bin_frequency(87), 62.0, 0.3),
        Tone(1, bin_frequency(-151), 58.0, 1.9),
        Tone(1, bin_frequency(219), 66.0, 4.1),
        Tone(1, bin_frequency(-283), 60.0, 2.6),
        Tone(1, bin_frequency(397), 54.0, 5.5),
        Tone(1, bin_frequency(-461), 56.0, 0.8),
        Tone(3, bin_frequency(173), 24.0, 1.2),
        Tone(5, bin_frequency(-331), 16.0, 3.7),
    ]


WORKLOAD_OFFSETS = np.array([12, -7, 3, -15, 9, 0, -4, 17], dtype=np.int64)
WORKLOAD_GAINS = np.array([1.000, 1.025, 0.980, 1.012, 0.970, 1.030, 0.990, 1.005])
WORKLOAD_SKEWS = np.array([0.000, 0.040, -0.030, 0.020, -0.045, 0.010, 0.035, -0.025])
WORKLOAD_NOISE = 0.5


def workload_streams(samples, start=0):
    return mixer_streams(samples, workload_tones(), WORKLOAD_OFFSETS, WORKLOAD_GAINS, WORKLOAD_SKEWS,
                         WORKLOAD_NOISE, seed=7, start=start)


def expected_estimates(gains, skews):
    # the loop settles where every lane has the same corrected gain and delay, and the estimates keep
    # their reset mean because the update removes the common part
    gains = np.asarray(gains, dtype=float)
    skews = np.asarray(skews, dtype=float)
    common = hrc_model.LANES * hrc_model.NOMINAL_GAIN / np.sum(1.0 / gains)
    gain = common / gains
    delay = (skews - np.mean(skews)) * hrc_model.DELAY_UNIT
    return gain, delay
