import filecmp
import math
import random
import shutil
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL))

# prototype pins numpy to one thread, so it is imported before numpy
import prototype
import ffbr_model as model
import numpy as np

TAPS = 6
SAMPLE_RATE_MHZ = 150.0
AMPLITUDE = 16384
LENGTH = 600
SETTLED = 300
DELAY = 20 * TAPS - 1 - 9
VECTOR_FRAMES = 64
VECTOR_SEED = 7


# test signals

def tone(frequency, amplitude=AMPLITUDE, length=LENGTH, phase=0.0):
    samples = []
    for n in range(length):
        angle = 2 * math.pi * frequency * n + phase
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def as_complex(samples):
    return np.array([i + 1j * q for i, q in samples])


def decibels(ratio):
    return 20 * math.log10(ratio)


def delayed_gain(y, x, delay, start=SETTLED):
    output = as_complex(y)[start:]
    reference = as_complex(x)[start - delay:len(y) - delay]
    gain = np.vdot(reference, output) / np.vdot(reference, reference)
    return gain, np.abs(output - gain * reference).max()


def tone_fit(y, frequencies, start=SETTLED):
    output = as_complex(y)[start:]
    n = np.arange(start, start + len(output))
    basis = np.array([np.exp(2j * np.pi * f * n) for f in frequencies]).T
    amplitudes = np.linalg.lstsq(basis, output, rcond=None)[0]
    return np.abs(amplitudes), np.abs(output - basis @ amplitudes).max()


def prototype_taps(taps=TAPS):
    return model.read_prototype(CASES / ("prototype_taps%d.hex" % taps))


def windowed_sinc(taps, passband, stopband):
    length = 20 * taps
    t = np.arange(length) - (length - 1) / 2
    cutoff = (passband + stopband) / 2
    return prototype.quantize(2 * cutoff * np.sinc(2 * cutoff * t) * np.kaiser(length, 5.0))


def conjugated(table):
    if isinstance(table, dict):
        return {key: (value[0], -value[1]) for key, value in table.items()}
    return [(value[0], -value[1]) for value in table]


def corrupted(table, key, delta):
    table = dict(table) if isinstance(table, dict) else list(table)
    table[key] = (table[key][0] + delta, table[key][1])
    return table


def random_frames(count, limit, seed):
    generator = random.Random(seed)
    return [[(generator.randint(-limit, limit - 1), generator.randint(-limit, limit - 1)) for _ in range(20)] for _ in range(count)]


# transform checks

def transform_constants():
    values = []
    for e in range(1, 13):
        angle = 2 * math.pi * e / 20
        values += [32768 * math.cos(angle), 32768 * math.sin(angle)]
    for i in range(5):
        angle = 2 * math.pi * i / 5
        values += [0.2 * 32768 * math.cos(angle), 0.2 * 32768 * math.sin(angle)]
        values += [16384 * math.cos(angle), 16384 * math.sin(angle)]
    return values


def check_constants_off_half(values):
    margin = min(abs(v - math.floor(v) - 0.5) for v in values)
    assert margin > 0.01, "a constant lies %.4f LSB from a half" % margin
    return "nearest constant %.3f LSB from a half" % margin


def check_fft20(transform=model.fft20):
    worst = 0.0
    for frame in random_frames(200, 32768, 11):
        reference = np.fft.fft(as_complex(frame)) / 20
        worst = max(worst, np.abs(as_complex(transform(frame)) - reference).max())
    assert worst <= 3.0, "fft20 is %.2f LSB from the exact transform" % worst
    return "worst error %.2f LSB over 200 full-range frames" % worst


def check_ifft20(transform=model.ifft20):
    worst = 0.0
    for frame in random_frames(200, 2048, 12):
        reference = np.fft.ifft(as_complex(frame)) * 20 / 4
        worst = max(worst, np.abs(as_complex(transform(frame)) - reference).max())
    assert worst <= 5.0, "ifft20 is %.2f LSB from the exact transform" % worst
    return "worst error %.2f LSB over 200 frames at -24 dBFS" % worst


def check_inverse_headroom(radix5=model.IFFT_RADIX5):
    clipped = {}
    for level in (6500, 6600):
        model.saturation_events.clear()
        z = model.ifft20([(level, 0)] * 20, radix5=radix5)
        clipped[level] = model.saturation_events["ifft_radix5"]
    assert clipped[6500] == 0, "ifft20 saturates below four times full scale"
    assert clipped[6600] > 0, "ifft20 does not saturate above four times full scale (z[0] = %d)" % z[0][0]
    return "20 equal subbands: clean at a sum of 3.97 FS, saturated at 4.03 FS"


TRANSFORM_STAGES = ("fft_radix4", "fft_twiddle", "fft_radix5", "ifft_radix4", "ifft_twiddle", "ifft_radix5")


def check_edge_vectors(frames):
    model.saturation_events.clear()
    for frame in frames:
        model.fft20(frame)
        model.ifft20(frame)
    missed = [stage for stage in TRANSFORM_STAGES if model.saturation_events[stage] == 0]
    assert not missed, "edge frames never saturate %s" % ", ".join(missed)
    return "%d edge frames saturate all six transform stages" % len(frames)


# filter bank checks

def check_unity_gain(h, rotation=model.ANALYSIS_ROTATION, taps=TAPS):
    figures = []
    for name, frequency in (("channel 3 centre", 3 / 20), ("33.75 MHz edge", 33.75 / SAMPLE_RATE_MHZ)):
        x = tone(frequency)
        y = model.channelizer([x], model.identity_map(1), h, taps, rotation=rotation)[0]
        gain, residual = delayed_gain(y, x, 20 * taps - 10)
        magnitude = decibels(abs(gain))
        phase = math.degrees(np.angle(gain))
        assert abs(magnitude) <= 0.5, "%s: gain %.2f dB" % (name, magnitude)
        assert abs(phase) <= 1.0, "%s: phase %.1f degrees" % (name, phase)
        figures.append("%s %+.3f dB %+.2f deg, residual %.0f LSB" % (name, magnitude, phase, residual))
    return "; ".join(figures)


def check_channel_direction(transform=model.fft20):
    h = prototype_taps()
    worst_leak = -200.0
    for channel in (0, 3, 7, 10, 13, 19):
        frames = model.analysis(tone(channel / 20), h, TAPS, transform=transform)
        levels = np.mean([np.abs(as_complex(spectrum)) for spectrum, _ in frames[12:]], axis=0)
        strongest = int(np.argmax(levels))
        assert strongest == channel, "a tone at %d/20 lands in subband %d" % (channel, strongest)
        own = decibels(levels[channel] / AMPLITUDE)
        assert abs(own) <= 0.5, "subband %d at %.2f dB" % (channel, own)
        leak = decibels(max(np.delete(levels, channel)) / AMPLITUDE)
        assert leak <= -40, "subband %d leaks %.1f dB into another subband" % (channel, leak)
        worst_leak = max(worst_leak, leak)
    return "channels 0 3 7 10 13 19 in place within 0.5 dB, worst other subband %.1f dB" % worst_leak


def cross_beam_map(source=(2, 5)):
    route_map = model.identity_map()
    route_map[6][9] = source
    return route_map


def check_cross_beam(route_map):
    h = prototype_taps()
    streams = [[(0, 0)] * LENGTH for _ in range(8)]
    streams[2] = tone(5 / 20)
    streams[6] = tone(12 / 20, phase=1.0)
    outputs = model.channelizer(streams, route_map, h, TAPS)

    amplitudes, residual = tone_fit(outputs[6], [9 / 20, 12 / 20])
    moved = decibels(amplitudes[0] / AMPLITUDE)
    own = decibels(amplitudes[1] / AMPLITUDE)
    assert abs(moved) <= 0.5, "routed tone at 9/20 on output 6 at %.2f dB" % moved
    assert abs(own) <= 0.5, "beam 6 tone at 12/20 on output 6 at %.2f dB" % own
    assert residual <= AMPLITUDE / 100, "output 6 residual %.0f LSB" % residual

    kept, _ = tone_fit(outputs[2], [5 / 20])
    assert abs(decibels(kept[0] / AMPLITUDE)) <= 0.5, "identity slot of output 2 lost its tone"
    return "output 6: routed tone at 9/20 %+.3f dB, own tone %+.3f dB, residual %.0f LSB" % (moved, own, residual)


def parity_map():
    route_map = model.identity_map(2) + [[(0, 20)] * 20]
    route_map[0][9] = (1, 7)
    route_map[2][4] = (1, 7)
    return route_map


def largest_difference(first, second, sign=1):
    return max(max(abs(a[0] - sign * b[0]), abs(a[1] - sign * b[1])) for a, b in zip(first, second))


def source_negation_only(channel, slot, source_parity, output_parity):
    return channel % 2 == 1 and source_parity != output_parity


def rotated_after_transform(streams, lag):
    h = prototype_taps()
    frames_by_beam = [model.analysis(x, h, TAPS) for x in streams]
    outputs = []
    for spectra in model.switch(frames_by_beam, parity_map(), lag, source_negation_only):
        history = []
        y = []
        for j, spectrum in enumerate(spectra):
            z = model.ifft20(spectrum)
            history.insert(0, [z[(p + 10 * (j % 2)) % 20] for p in range(20)])
            y += model.output_samples(history[:2 * TAPS], h, TAPS)
        outputs.append(y)
    return outputs


def parity_chain(negation=model.realigned):
    return lambda streams, lag: model.channelizer(streams, parity_map(), prototype_taps(), TAPS, lag=lag, negation=negation)


def check_parity_compensation(chain):
    streams = [tone(33.75 / SAMPLE_RATE_MHZ), tone(7 / 20, phase=0.5)]
    equal = chain(streams, 0)
    shifted = chain(streams, 1)

    gain, _ = delayed_gain(equal[0], streams[0], DELAY)
    assert abs(decibels(abs(gain))) <= 0.5, "edge tone at %.2f dB on output 0" % decibels(abs(gain))
    for output in (0, 1):
        differences = sum(1 for n in range(LENGTH - 10) if shifted[output][n + 10] != equal[output][n])
        assert differences == 0, "output %d differs in %d samples from the equal-parity case" % (output, differences)

    # an odd shift turns the frame delay into a sign, which the fixed-point inverse transform rounds differently
    odd = largest_difference(shifted[2][10:], equal[2][:-10], -1)
    assert odd <= 10, "odd-shift route is %d LSB from the negated equal-parity case" % odd
    return "even-shift routes identical one frame later in all %d samples, odd-shift route negated within %d LSB" % (2 * (LENGTH - 10), odd)


# frame strobe supervision: the cases of the interface manual, strobes counted from the first after a core reset,
# with the switch taking strobes throughout unless a case closes it
SUPERVISION_END = 1000
ALWAYS = [(0, SUPERVISION_END)]


def every_frame(first, last):
    return list(range(first, last + 1, 80))


def supervision_cases():
    cases = [
        ("every 80", every_frame(0, 960), ALWAYS, [], []),
        ("0, 79", [0] + every_frame(79, 959), ALWAYS, [], [80]),
        ("0, 80", every_frame(0, 960), ALWAYS, [], []),
        ("0, 81", [0] + every_frame(81, 961), ALWAYS, [81], []),
        ("held 0 to 9", list(range(10)) + every_frame(89, 969), ALWAYS, [], list(range(2, 11))),
        ("0, 79, 80, 160", [0, 79] + every_frame(80, 960), ALWAYS, [], [80, 81]),
        ("0, 80, then none", [0, 80], ALWAYS, [161], []),
    ]
    # every beam disabled from edge 205, the switch closed from 12 edges on, and enabled again at each phase
    for phase in (0, 1, 2, 40, 78, 79):
        cases.append(("enabled again %d edges after a strobe" % phase, every_frame(0, 960),
                      [(0, 216), (400 + phase, SUPERVISION_END)], [], []))
    # a swap armed at edge 350 with every beam disabled opens the switch until the strobe that takes it
    swap_strobe = min(n for n in every_frame(0, 960) if n >= 350)
    cases.append(("swap armed with every beam disabled", every_frame(0, 960),
                  [(0, 216), (350, swap_strobe), (700, SUPERVISION_END)], [], []))
    # the count is cleared while the switch is closed, so neither an early nor a late strobe after it is flagged
    cases.append(("0, 75, closed between them", [0, 75] + every_frame(155, 955), [(0, 30), (60, SUPERVISION_END)], [], []))
    cases.append(("0, 150, closed between them", [0] + every_frame(150, 950), [(0, 30), (60, SUPERVISION_END)], [], []))
    return cases


def check_supervision(supervision=model.strobe_supervision):
    for name, strobes, taking, missing, early in supervision_cases():
        bits = supervision(strobes, taking, SUPERVISION_END)
        assert bits["missing"] == missing, "%s: STROBE_MISSING at %s, expected %s" % (name, bits["missing"], missing)
        assert bits["early"] == early, "%s: STROBE_EARLY at %s, expected %s" % (name, bits["early"], early)
    swap = model.strobes_taken(every_frame(0, 960), [(0, 216), (350, 400)])
    assert [n for n in swap if n > 216][0] == 401, "the swap armed at edge 350 is taken at edge %d" % [n for n in swap if n > 216][0]
    return "%d cases" % len(supervision_cases())


def full_band_chirp(level_db, length=800):
    n = np.arange(length)
    signal = sum(np.exp(1j * (2 * np.pi * (k / 20 + 0.004) * n + np.pi * k * k / 20)) for k in range(20))
    scale = 32767 * 10 ** (level_db / 20) / max(np.abs(signal.real).max(), np.abs(signal.imag).max())
    return [(int(round(scale * s.real)), int(round(scale * s.imag))) for s in signal]


def check_saturation_onset(h):
    onset = None
    worst_clean = 0.0
    for step in range(24, -1, -1):
        level = -0.25 * step
        x = full_band_chirp(level)
        model.saturation_events.clear()
        y = model.channelizer([x], model.identity_map(1), h, TAPS)[0]
        events = dict(model.saturation_events)
        if events:
            onset = (level, events)
            break
        error = np.abs(as_complex(y)[SETTLED:] - as_complex(x)[SETTLED - DELAY:len(y) - DELAY]).max()
        worst_clean = max(worst_clean, error / (32767 * 10 ** (level / 20)))
    assert worst_clean <= 0.01, "below saturation the output is %.1f dB off the input" % decibels(worst_clean)
    assert onset is not None, "a full-band signal at full scale does not saturate"
    assert onset[0] >= -1.5, "saturation starts at %.2f dBFS (%s)" % onset
    stages = ", ".join("%s %d" % item for item in sorted(onset[1].items()))
    return "full-band chirp: first saturation at %.2f dBFS peak (%s), error below it at most %.1f dB" % (onset[0], stages, decibels(worst_clean))


def check_impulse_response(h):
    x = [(0, 0)] * 400
    x[0] = (AMPLITUDE, 0)
    y = model.channelizer([x], model.identity_map(1), h, TAPS)[0]
    magnitude = np.abs(as_complex(y))
    peak = int(np.argmax(magnitude))
    rest = np.delete(magnitude, peak).max()
    assert peak == DELAY, "impulse response peaks at %d samples, not %d" % (peak, DELAY)
    assert abs(magnitude[peak] / AMPLITUDE - 1) <= 0.01, "impulse peak %d" % magnitude[peak]
    assert rest <= AMPLITUDE / 100, "impulse response has %d LSB away from the peak" % rest
    return "peak at %d samples, %d of %d, largest other sample %d" % (peak, magnitude[peak], AMPLITUDE, rest)


# prototype and file checks

def response(h, frequencies):
    n = np.arange(len(h))
    return np.exp(-2j * np.pi * np.outer(frequencies, n)) @ np.asarray(h, dtype=float)


def check_prototype(h, taps, stop_limit_db):
    assert len(h) == 20 * taps, "length %d" % len(h)
    assert sum(h) == prototype.COEFFICIENT_SUM, "coefficients sum to %d" % sum(h)
    assert h == h[::-1], "prototype is not symmetric"
    assert all(-32768 <= value <= 32767 for value in h), "coefficient out of 16 bits"
    branch_gains = [sum(h[p + 20 * t] for t in range(taps)) / 16384 for p in range(20)]
    assert max(abs(g - 1) for g in branch_gains) <= 0.03, "branch gain off one by more than 3%"

    edge = np.linspace(0, 1 / 40, 201)
    power = sum(np.abs(response(h, edge - k / 20)) ** 2 for k in range(-3, 4)) / prototype.COEFFICIENT_SUM ** 2
    ripple = 10 * np.log10(power)
    stop = decibels(np.abs(response(h, np.linspace(prototype.STOPBAND_EDGE, 0.5, 4000))).max() / prototype.COEFFICIENT_SUM)
    beyond = decibels(np.abs(response(h, np.linspace(1 / 20, 0.5, 4000))).max() / prototype.COEFFICIENT_SUM)
    assert np.abs(ripple).max() <= 0.1, "channel power sum ripple %.3f dB" % np.abs(ripple).max()
    assert stop <= stop_limit_db, "stopband %.1f dB" % stop
    return "power sum %+.3f to %+.3f dB, stopband %.1f dB from 3/80 and %.1f dB from 1/20" % (ripple.min(), ripple.max(), stop, beyond)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_coefficient_words(words, h, taps):
    per_pair = (taps + 1) // 2
    assert len(words) == 10 * per_pair, "%d words" % len(words)
    for q in range(10):
        for c in range(per_pair):
            word = words[per_pair * q + c]
            fields = [model.signed16((word >> (16 * position)) & 0xFFFF) for position in range(4)]
            expected = []
            for offset, tap in ((0, 2 * c), (1, 2 * c), (20, 2 * c + 1), (21, 2 * c + 1)):
                expected.append(h[2 * q + offset + 40 * c] if tap < taps else 0)
            assert fields == expected, "word %d holds %s, not %s" % (per_pair * q + c, fields, expected)
    return "%d words in the store layout" % len(words)


def generate_files(directory):
    prototype.write_files(directory)
    model.write_transform_vectors(directory / "fft20", VECTOR_FRAMES, VECTOR_SEED)


def generated_names():
    names = []
    for taps in prototype.SUPPORTED_TAPS:
        names += ["prototype_taps%d.hex" % taps, "coef_words_taps%d.hex" % taps]
    return names + ["fft20/%s.hex" % name for name in ("fft20_in", "fft20_out", "ifft20_in", "ifft20_out")]


def check_files_current(generated, committed):
    stale = [name for name in generated_names() if not filecmp.cmp(generated / name, committed / name, shallow=False)]
    assert not stale, "committed files differ from their generator: %s" % ", ".join(stale)
    return "%d generated files match their generators" % len(generated_names())


def check_packing(pack=model.pack_sample):
    assert pack((-1, 2)) == 0xFFFF0002, "sample (-1, 2) packs to %08x" % pack((-1, 2))
    frame = random_frames(1, 32768, 13)[0]
    assert model.unpack_frame_words(model.pack_frame_words(frame)) == frame, "frame words do not round-trip"
    assert model.pack_frame_words(frame)[0] & 0xFFFFFFFF == pack(frame[0]), "X[0] is not in bits 31:0 of word 0"
    assert model.map_entry(model.map_code((6, 19))) == (6, 19) and model.map_code((6, 19)) == 0xD3, "map code"
    return "sample, word and map codes"


# runner

results = {"passed": 0, "failed": 0}


def record(name, passed, text):
    results["passed" if passed else "failed"] += 1
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))


def run(name, check, *arguments):
    try:
        figure = check(*arguments)
    except Exception as error:
        record(name, False, "%s: %s" % (type(error).__name__, error))
    else:
        record(name, True, figure)


def run_flagged(name, check, *arguments):
    try:
        check(*arguments)
    except AssertionError as error:
        record(name, True, "flagged (%s)" % error)
    except Exception as error:
        record(name, False, "crashed instead of flagging: %s: %s" % (type(error).__name__, error))
    else:
        record(name, False, "a corrupted input passed")


def main():
    # every check is an assert, so an optimized interpreter would pass them all blindly
    if not __debug__:
        print("0 passed, 1 failed")
        print("assertions are off, run without -O")
        return 1

    h = prototype_taps()

    run("constants off a half", check_constants_off_half, transform_constants())
    run_flagged("constants check on a constant at a half", check_constants_off_half, transform_constants() + [6553.5])

    run("fft20 against numpy", check_fft20)
    bad_radix5 = corrupted(model.FFT_RADIX5, 1, 64)
    run_flagged("fft20 check on a wrong radix-5 constant", check_fft20, lambda v: model.fft20(v, radix5=bad_radix5))
    run("ifft20 against numpy", check_ifft20)
    bad_twiddles = corrupted(model.IFFT_TWIDDLES, 3, 300)
    run_flagged("ifft20 check on a wrong twiddle", check_ifft20, lambda y: model.ifft20(y, twiddles=bad_twiddles))
    run("ifft20 headroom", check_inverse_headroom)
    run_flagged("ifft20 headroom check on a wrong D[0]", check_inverse_headroom, corrupted(model.IFFT_RADIX5, 0, -8192))

    run("transform edge vectors", check_edge_vectors, model.edge_frames())
    run_flagged("edge vector check on random frames", check_edge_vectors, random_frames(12, 32768, 14))

    run("unity gain through the identity map", check_unity_gain, h)
    for taps in (4, 5):
        run("unity gain at taps %d" % taps, check_unity_gain, prototype_taps(taps), model.ANALYSIS_ROTATION, taps)
    run_flagged("gain check on a windowed sinc with edges 1/40 and 3/40", check_unity_gain, windowed_sinc(TAPS, 1 / 40, 3 / 40))
    run_flagged("gain check without the extra analysis rotation", check_unity_gain, h, 0)

    run("channel direction", check_channel_direction)
    conjugate_fft = lambda v: model.fft20(v, conjugated(model.FFT_TWIDDLES), conjugated(model.FFT_RADIX5))
    run_flagged("direction check on conjugated constants", check_channel_direction, conjugate_fft)

    run("cross-beam route", check_cross_beam, cross_beam_map())
    run_flagged("cross-beam check on a route from channel 4", check_cross_beam, cross_beam_map((2, 4)))

    run("parity compensation", check_parity_compensation, parity_chain())
    run_flagged("parity check on the rotation after the inverse transform", check_parity_compensation, rotated_after_transform)
    run_flagged("parity check on the source negation alone", check_parity_compensation, parity_chain(source_negation_only))
    run_flagged("parity check without any negation", check_parity_compensation, parity_chain(lambda *arguments: False))

    run("frame strobe supervision", check_supervision)
    run_flagged("supervision check on a count of 79", check_supervision,
                lambda strobes, taking, end: model.strobe_supervision(strobes, taking, end, frame=79))
    run_flagged("supervision check on a count that runs on while the switch is closed", check_supervision,
                lambda strobes, taking, end: model.strobe_supervision(strobes, [(0, end)], end))

    run("saturation onset", check_saturation_onset, h)
    run_flagged("saturation check on a prototype of twice the gain", check_saturation_onset, [2 * value for value in h])

    run("impulse response", check_impulse_response, h)
    run_flagged("impulse check on a prototype one sample early", check_impulse_response, h[1:] + [0])

    for taps, stop_limit in ((4, -18.0), (5, -24.0), (6, -30.0)):
        run("prototype taps %d" % taps, check_prototype, prototype_taps(taps), taps, stop_limit)
    broken = list(h)
    broken[0] += 1
    run_flagged("prototype check on a changed tap", check_prototype, broken, TAPS, -30.0)

    for taps in prototype.SUPPORTED_TAPS:
        words = read_words(CASES / ("coef_words_taps%d.hex" % taps))
        run("coefficient words taps %d" % taps, check_coefficient_words, words, prototype_taps(taps), taps)
    words = read_words(CASES / "coef_words_taps6.hex")
    swapped = [((w & 0xFFFF) << 16) | ((w >> 16) & 0xFFFF) | (w & ~0xFFFFFFFF) for w in words]
    run_flagged("coefficient word check on swapped fields", check_coefficient_words, swapped, h, TAPS)

    run("sample and word packing", check_packing)
    run_flagged("packing check on swapped I and Q", check_packing, lambda s: model.pack_sample((s[1], s[0])))

    with tempfile.TemporaryDirectory() as scratch:
        generated = Path(scratch) / "generated"
        generated.mkdir()
        generate_files(generated)
        run("generated files current", check_files_current, generated, CASES)
        stale = Path(scratch) / "stale"
        shutil.copytree(CASES, stale)
        with open(stale / "prototype_taps6.hex", "a") as handle:
            handle.write("0000\n")
        run_flagged("file check on a changed copy", check_files_current, generated, stale)

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
