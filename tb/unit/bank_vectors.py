#!/usr/bin/env python3
"""Write the vectors of the bank unit tests from the reference model.

Usage: bank_vectors.py TAPS OUTDIR [SEED]
       bank_vectors.py --crowd OUTDIR

The files in OUTDIR are generated and are not edited by hand. --crowd rewrites the synthesis frames of
OUTDIR into a bad input, on which the synthesis bank must report a staging hazard.
"""

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import ffbr_model as model

FRAME = 80
# frames read in each analysis run, the last of them sent after the stop
ANALYSIS_FRAMES = (31, 15)
SYNTHESIS_PERIODS = (30, 16)
WORD_SPAN = 10
TAKE_LAST_DONE = 64
BUSY_PERIOD = 12
DROP_PERIOD = 14
DROP_DONE = 40


def full_range(generator):
    return generator.randint(-32768, 32767)


def stress_samples(generator, count):
    """Random samples with stretches at both ends of the range."""
    samples = []
    while len(samples) < count:
        kind = generator.randrange(4)
        for _ in range(generator.randint(5, 40)):
            if kind == 0:
                samples.append((-32768, -32768))
            elif kind == 1:
                samples.append((32767, -32768))
            else:
                samples.append((full_range(generator), full_range(generator)))
    return samples[:count]


def tone_samples(count, step, amplitude):
    samples = []
    for n in range(count):
        angle = 2 * math.pi * step * n
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def random_prototype(generator, taps):
    values = [full_range(generator) for _ in range(20 * taps)]
    values[generator.randrange(len(values))] = -32768
    return values


def coefficient_events(generator, words, frames):
    """In-run writes: a replaced request, then rewrites of correct words at scattered cycles."""
    events = []
    garbage = generator.getrandbits(64)
    events.append((3 * FRAME + 10, 5, garbage))
    events.append((3 * FRAME + 12, 6, words[6]))
    for frame, cycle in ((5, 54), (6, 55), (7, 72), (8, 73), (9, 0), (10, 75)):
        if frame < frames - 1:
            address = generator.randrange(len(words))
            events.append((frame * FRAME + cycle, address, words[address]))
    return events


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def event_lines(events):
    lines = []
    for time, address, data in events:
        lines.append((time << 8) | address)
        lines.append(data)
    lines.append(0xFFFFFFFF << 8)
    lines.append(0)
    return lines


def analysis_vectors(taps, directory, generator):
    prototype = model.read_prototype(ROOT / "tests" / "cases" / ("prototype_taps%d.hex" % taps))
    stress = random_prototype(generator, taps)
    coefficient_sets = [prototype, stress]

    runs = []
    first = [(full_range(generator), full_range(generator)) for _ in range(100)]
    first += tone_samples(100, 0.0375, 30000)
    first += stress_samples(generator, 10 * ANALYSIS_FRAMES[0] - len(first))
    runs.append(first)
    runs.append(stress_samples(generator, 10 * ANALYSIS_FRAMES[1]))

    coefficients = []
    samples = []
    expected = []
    for run, (x, h) in enumerate(zip(runs, coefficient_sets)):
        coefficients += model.coefficient_words(h, taps)
        samples += [model.pack_sample(value) for value in x]
        frames = model.analysis(x, h, taps, transform=lambda v: v)
        assert len(frames) == ANALYSIS_FRAMES[run]
        for m, (v, parity) in enumerate(frames):
            assert parity == m % 2
            expected += [model.pack_sample(value) for value in v]

    words = model.coefficient_words(prototype, taps)
    write_hex(directory / "analysis_plan.hex", [ANALYSIS_FRAMES[0], ANALYSIS_FRAMES[1], len(words)], 8)
    write_hex(directory / "analysis_coef.hex", coefficients, 16)
    write_hex(directory / "analysis_in.hex", samples, 8)
    write_hex(directory / "analysis_out.hex", expected, 8)
    write_hex(directory / "analysis_events.hex", event_lines(coefficient_events(generator, words, ANALYSIS_FRAMES[0])), 16)


def done_times(generator, periods, fixed):
    """Cycle of each frame's done pulse, or None; period m takes frames done by cycle 80 m + 64."""
    times = []
    previous = None
    for m in range(periods):
        if m in fixed:
            times.append(fixed[m])
            if fixed[m] is not None:
                previous = fixed[m]
            continue
        if m >= periods - 2 or generator.random() < 0.2:
            times.append(None)
            continue
        earliest = WORD_SPAN + 2 if m == 0 else FRAME * (m - 1) + TAKE_LAST_DONE + 1
        if previous is not None:
            earliest = max(earliest, previous + FRAME)
        latest = FRAME * m + TAKE_LAST_DONE
        choice = generator.random()
        if choice < 0.25:
            time = earliest
        elif choice < 0.5:
            time = latest
        else:
            time = generator.randint(earliest, latest)
        times.append(time)
        previous = time
    return times


def staging_events(times, words):
    """A ring write that waits behind a burst of transform words, and one aimed at a staged word.

    In period BUSY_PERIOD the frame's words reach the store in cycles 55 to 64, the whole first half of the
    write window, so the pending coefficient write must go in a later cycle of that window. In DROP_PERIOD
    the write targets word 9 of the staging area that is read at cycle 74 and must be dropped, or the
    output of that period changes.
    """
    area = sum(1 for time in times[:DROP_PERIOD] if time is not None) % 2
    busy_address = len(words) - 1
    return [
        (BUSY_PERIOD * FRAME + TAKE_LAST_DONE - WORD_SPAN - 2, busy_address, words[busy_address]),
        (DROP_PERIOD * FRAME + 50, 32 + 16 * area + 9, 0x7FFF7FFF7FFF7FFF),
    ]


def synthesis_vectors(taps, directory, generator):
    prototype = model.read_prototype(ROOT / "tests" / "cases" / ("prototype_taps%d.hex" % taps))
    stress = random_prototype(generator, taps)
    words = model.coefficient_words(prototype, taps)

    coefficients = []
    frame_lines = []
    expected = []
    events = []
    for run, h in enumerate((prototype, stress)):
        periods = SYNTHESIS_PERIODS[run]
        coefficients += model.coefficient_words(h, taps)
        fixed = {}
        if run == 0:
            fixed = {
                BUSY_PERIOD: BUSY_PERIOD * FRAME + TAKE_LAST_DONE,
                DROP_PERIOD - 1: None,
                DROP_PERIOD: DROP_PERIOD * FRAME + DROP_DONE,
            }
        times = done_times(generator, periods, fixed)
        if run == 0:
            events = staging_events(times, words)
        spectra = []
        for m, time in enumerate(times):
            if time is None:
                spectra.append([(0, 0)] * model.POINTS)
                frame_lines += [0] * 12
                continue
            # the bank takes z as it comes, so the parity it is given must make no difference
            parity = generator.randrange(2)
            if run == 0 and m % 3 == 0:
                spectrum = [(0, 0)] * model.POINTS
                spectrum[generator.randrange(model.POINTS)] = (full_range(generator), full_range(generator))
            else:
                spectrum = [(full_range(generator), full_range(generator)) for _ in range(model.POINTS)]
            spectra.append(spectrum)
            order = list(range(10))
            generator.shuffle(order)
            packed_order = 0
            for position, word in enumerate(order):
                packed_order |= word << (4 * position)
            frame_lines.append((1 << 63) | (parity << 62) | time)
            frame_lines.append(packed_order)
            frame_lines += model.pack_frame_words(model.ifft20(spectrum))
        y = model.synthesis(spectra, h, taps)
        expected += [model.pack_sample(value) for value in y]

    events = sorted(events + coefficient_events(generator, words, SYNTHESIS_PERIODS[0]))
    write_hex(directory / "synthesis_plan.hex", [SYNTHESIS_PERIODS[0], SYNTHESIS_PERIODS[1], len(words)], 8)
    write_hex(directory / "synthesis_coef.hex", coefficients, 16)
    write_hex(directory / "synthesis_frames.hex", frame_lines, 16)
    write_hex(directory / "synthesis_out.hex", expected, 8)
    write_hex(directory / "synthesis_events.hex", event_lines(events), 16)


def crowd_frames(directory):
    """Three frames in run 0 whose last one comes 11 cycles after the one before, against one per 80 cycles.

    The frame done at cycle 65 of period 19 is read from its staging area in cycles 65 to 74 of period 20.
    The next frame is done at cycle 65 of period 20, so the third one's words land in the area being read.
    """
    path = directory / "synthesis_frames.hex"
    lines = path.read_text().split()
    times = {19: None, 20: 19 * FRAME + 65, 21: 20 * FRAME + 65, 22: 20 * FRAME + 76}
    for period, time in times.items():
        header = 12 * period
        lines[header] = "%016x" % (0 if time is None else (1 << 63) | time)
        lines[header + 1] = "%016x" % 0x9876543210
    path.write_text("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "--crowd":
        crowd_frames(Path(arguments[1]))
        print("frames in %s rewritten to crowd the staging areas" % arguments[1])
        return 0
    if len(arguments) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    taps = int(arguments[0])
    directory = Path(arguments[1])
    seed = int(arguments[2]) if len(arguments) == 3 else 1
    directory.mkdir(parents=True, exist_ok=True)
    analysis_vectors(taps, directory, random.Random(seed))
    synthesis_vectors(taps, directory, random.Random(seed + 1000))
    print("bank vectors for TAPS = %d written to %s" % (taps, directory))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
