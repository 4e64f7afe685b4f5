import os
import sys
from pathlib import Path

# one BLAS thread keeps the least-squares result, and so every rounded tap, repeatable
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ffbr_model

CHANNELS = 20
PASSBAND_EDGE = 1 / 80
CHANNEL_EDGE = 1 / 40
STOPBAND_EDGE = 3 / 80
COEFFICIENT_SUM = 20 << 14
SUPPORTED_TAPS = (4, 5, 6)
ITERATIONS = 30


def cosine_basis(length, frequencies):
    half = np.arange(length // 2) + 0.5
    return 2 * np.cos(2 * np.pi * np.outer(frequencies, half))


def starting_point(length):
    # root raised cosine with the same band edges
    t = (np.arange(length) - (length - 1) / 2) / CHANNELS
    rolloff = (STOPBAND_EDGE - PASSBAND_EDGE) / (STOPBAND_EDGE + PASSBAND_EDGE)
    numerator = np.sin(np.pi * t * (1 - rolloff)) + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff))
    denominator = np.pi * t * (1 - (4 * rolloff * t) ** 2)
    return (numerator / denominator)[length // 2:] / CHANNELS


def design(taps):
    # gauss-newton least squares on the channels' summed power near one channel
    # edge, which must be one, and on the response in the stopband
    length = CHANNELS * taps
    half = starting_point(length)

    edge_grid = np.linspace(0, CHANNEL_EDGE, 200)
    stop_grid = np.linspace(STOPBAND_EDGE, 0.5, 1500)
    shifted = [cosine_basis(length, edge_grid - k / CHANNELS) for k in range(-3, 4)]
    stop_scale = np.sqrt(len(edge_grid) / len(stop_grid))
    stop_basis = stop_scale * cosine_basis(length, stop_grid)

    for _ in range(ITERATIONS):
        responses = [basis @ half for basis in shifted]
        power = sum(response * response for response in responses)
        jacobian = np.vstack([sum(2 * r[:, None] * b for r, b in zip(responses, shifted)), stop_basis])
        residual = np.concatenate([power - 1, stop_basis @ half])
        half = half + np.linalg.lstsq(jacobian, -residual, rcond=None)[0]

    return np.concatenate([half[::-1], half])


def quantize(h):
    scaled = h * (COEFFICIENT_SUM / h.sum())
    coefficients = [int(value) for value in np.floor(scaled + 0.5)]

    # symmetric rounding leaves an even residue, so both centre taps take half
    residue = COEFFICIENT_SUM - sum(coefficients)
    centre = len(coefficients) // 2
    coefficients[centre - 1] += residue // 2
    coefficients[centre] += residue // 2
    return coefficients


def prototype(taps):
    return quantize(design(taps))


def write_lines(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & mask))


def write_files(cases):
    prototypes = {}
    for taps in SUPPORTED_TAPS:
        h = prototype(taps)
        assert sum(h) == COEFFICIENT_SUM
        assert all(-32768 <= value <= 32767 for value in h)
        write_lines(cases / ("prototype_taps%d.hex" % taps), h, 4)
        write_lines(cases / ("coef_words_taps%d.hex" % taps), ffbr_model.coefficient_words(h, taps), 16)
        prototypes[taps] = h
    return prototypes


def main(arguments):
    cases = Path(arguments[0]) if arguments else Path(__file__).resolve().parent.parent / "tests" / "cases"
    for taps, h in write_files(cases).items():
        print("taps %d: %d coefficients, largest %d, written to %s" % (taps, len(h), max(h), cases))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
