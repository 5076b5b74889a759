#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import hrc_model
import hrc_signal

GENERATOR = "model/make_cases.py"
DEFAULT_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def twos(value, width):
    return int(value) & ((1 << width) - 1)


def impulse_streams():
    samples = 1024
    adc = np.zeros((samples, hrc_model.LANES), dtype=np.int64)
    angle = 2 * np.pi * np.arange(hrc_model.LANES) / hrc_model.LANES

    # rotator output I = -20 alone in the half-band window gives -2.5 LSB at iq_i, and Q = -124 gives -15.5
    adc[40, 0:2] = [-9, 11]
    adc[1010, 0:2] = [9, -11]

    # single-lane impulses reach I only (lane 0) and Q only (lane 2)
    adc[64, 0] = 256
    adc[160, 2] = -200

    # phase-pattern impulse and a complex step
    adc[256] = np.round(300 * np.cos(angle))
    adc[384:640] = np.round(400 * np.cos(angle + 0.5))

    # full scale with the sign of the in-phase weights saturates the rotator and then the half-band
    pattern = np.sign(hrc_model.NOMINAL_WEIGHT_I)
    adc[672:736] = np.where(pattern > 0, 511, np.where(pattern < 0, -512, 0))
    adc[736:800] = np.where(pattern > 0, -512, np.where(pattern < 0, 511, 0))

    generator = np.random.default_rng(11)
    adc[832:1000] = generator.integers(-512, 512, size=(168, hrc_model.LANES))
    return adc


def multitone_streams():
    return hrc_signal.workload_streams(2048)


def trimmed_set():
    gain, delay = hrc_signal.expected_estimates(hrc_signal.WORKLOAD_GAINS, hrc_signal.WORKLOAD_SKEWS)
    taps = hrc_model.taps_from_estimates(np.round(gain).astype(np.int64), np.round(delay).astype(np.int64))
    weights = hrc_model.nominal_weights()
    weights[0] += np.array([1, -2, 0, 3, -1, 0, 2, -3])
    weights[1] += np.array([0, 2, -1, -3, 0, 1, 1, -2])
    return hrc_model.CoefficientSet(hrc_signal.WORKLOAD_OFFSETS, taps, weights)


def trimmed_streams():
    adc = hrc_signal.workload_streams(1024, start=512)
    generator = np.random.default_rng(13)
    adc[800:960] = generator.choice([-512, -511, 510, 511], size=(160, hrc_model.LANES))
    return adc


def coefficient_words(coefficients):
    words = []
    for p in range(hrc_model.LANES):
        words.append(("OFFSET", p, twos(coefficients.offsets[p], 10)))
    for p in range(hrc_model.LANES):
        word = twos(coefficients.weights[0, p], 10) | (twos(coefficients.weights[1, p], 10) << 16)
        words.append(("WEIGHT", p, word))
    for p in range(hrc_model.LANES):
        for k in range(hrc_model.TAPS):
            words.append(("TAP", p, twos(coefficients.taps[p, k], 12)))
    return words


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// written by %s\n" % GENERATOR)
        handle.write("".join(line + "\n" for line in lines))


def write_set(folder, name, adc, coefficients):
    result = hrc_model.run_datapath(adc, [(0, coefficients)])

    adc_lines = []
    for row in adc:
        word = 0
        for p in range(hrc_model.LANES):
            word |= twos(row[p], 10) << (10 * p)
        adc_lines.append("%020x" % word)
    write_lines(os.path.join(folder, "adc_%s.hex" % name), adc_lines)

    rotator_lines = []
    for n in range(adc.shape[0]):
        word = twos(result["i"][n], 16) | (twos(result["q"][n], 16) << 16)
        if result["y_valid"][n]:
            word |= 1 << 32
        else:
            word = 0
        rotator_lines.append("%09x" % word)
    write_lines(os.path.join(folder, "rotator_%s.hex" % name), rotator_lines)

    output_lines = []
    for n in range(adc.shape[0]):
        if result["output_valid"][n]:
            word = (1 << 31) | twos(result["output_i"][n], 14) | (twos(result["output_q"][n], 14) << 16)
        else:
            word = 0
        output_lines.append("%08x" % word)
    write_lines(os.path.join(folder, "iq_%s.hex" % name), output_lines)
    return result


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    results = {
        "impulse": write_set(folder, "impulse", impulse_streams(), hrc_model.CoefficientSet()),
        "multitone": write_set(folder, "multitone", multitone_streams(), hrc_model.CoefficientSet()),
        "trimmed": write_set(folder, "trimmed", trimmed_streams(), trimmed_set()),
    }

    lines = ["%08x" % word for _, _, word in coefficient_words(trimmed_set())]
    write_lines(os.path.join(folder, "coefficients_trimmed.hex"), lines)
    return results


def main():
    parser = argparse.ArgumentParser(description="write the bit-true vectors of the reference model")
    parser.add_argument("--folder", default=DEFAULT_FOLDER)
    arguments = parser.parse_args()
    write_cases(os.path.normpath(arguments.folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
