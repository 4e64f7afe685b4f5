import collections
import math
import random
import sys
from pathlib import Path

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
POINTS = 20
FRAME_SAMPLES = 10

# clamped results per stage
saturation_events = collections.Counter()


# rounding and saturation

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, stage="other"):
    if value > SAMPLE_MAX:
        saturation_events[stage] += 1
        return SAMPLE_MAX
    if value < SAMPLE_MIN:
        saturation_events[stage] += 1
        return SAMPLE_MIN
    return value


def rnd_sat(pair, shift, stage):
    return (sat(rnd(pair[0], shift), stage), sat(rnd(pair[1], shift), stage))


def quantize(value, fraction_bits):
    return math.floor(value * (1 << fraction_bits) + 0.5)


# complex arithmetic

def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def rotate_by_minus_j(sample, power):
    i, q = sample
    power %= 4
    if power == 0:
        return (i, q)
    if power == 1:
        return (q, -i)
    if power == 2:
        return (-i, -q)
    return (-q, i)


def negate(sample, stage="switch"):
    return (sat(-sample[0], stage), sat(-sample[1], stage))


# transform constants

def unit_root(turns, scale, fraction_bits):
    angle = 2 * math.pi * turns
    return (quantize(scale * math.cos(angle), fraction_bits), quantize(scale * math.sin(angle), fraction_bits))


FFT_TWIDDLES = {e: unit_root(-e / 20, 1.0, 15) for e in range(1, 13)}
FFT_RADIX5 = [unit_root(-i / 5, 0.2, 15) for i in range(5)]
IFFT_TWIDDLES = {e: unit_root(e / 20, 1.0, 15) for e in range(1, 13)}
IFFT_RADIX5 = [unit_root(i / 5, 1.0, 14) for i in range(5)]


# forward transform

def fft20(v, twiddles=FFT_TWIDDLES, radix5=FFT_RADIX5):
    b = {}
    for n2 in range(5):
        for k1 in range(4):
            total = (0, 0)
            for n1 in range(4):
                total = add(total, rotate_by_minus_j(v[5 * n1 + n2], n1 * k1))
            a = rnd_sat(total, 2, "fft_radix4")
            if n2 * k1 == 0:
                b[n2, k1] = a
            else:
                b[n2, k1] = rnd_sat(multiply(a, twiddles[n2 * k1]), 15, "fft_twiddle")

    spectrum = [None] * POINTS
    for k1 in range(4):
        for k2 in range(5):
            total = (0, 0)
            for n2 in range(5):
                total = add(total, multiply(b[n2, k1], radix5[(n2 * k2) % 5]))
            spectrum[k1 + 4 * k2] = rnd_sat(total, 15, "fft_radix5")
    return spectrum


# inverse transform

def ifft20(spectrum, twiddles=IFFT_TWIDDLES, radix5=IFFT_RADIX5):
    b = {}
    for k2 in range(5):
        for n1 in range(4):
            total = (0, 0)
            for k1 in range(4):
                total = add(total, rotate_by_minus_j(spectrum[5 * k1 + k2], -k1 * n1))
            a = rnd_sat(total, 2, "ifft_radix4")
            if n1 * k2 == 0:
                b[k2, n1] = a
            else:
                b[k2, n1] = rnd_sat(multiply(a, twiddles[n1 * k2]), 15, "ifft_twiddle")

    z = [None] * POINTS
    for n1 in range(4):
        for n2 in range(5):
            total = (0, 0)
            for k2 in range(5):
                total = add(total, multiply(b[k2, n1], radix5[(n2 * k2) % 5]))
            z[n1 + 4 * n2] = rnd_sat(total, 14, "ifft_radix5")
    return z


# analysis bank

# rotate by one branch more than the parity needs, because the prototype's delay
# of 20 TAPS - 1 samples is one short of a multiple of 20 and would otherwise
# leave a phase step of 2 pi / 20 between neighbouring channels
ANALYSIS_ROTATION = 1


def branch_sums(x, h, taps, last):
    sums = []
    for p in range(POINTS):
        total_i = 0
        total_q = 0
        for t in range(taps):
            index = last - p - POINTS * t
            if index >= 0:
                total_i += h[p + POINTS * t] * x[index][0]
                total_q += h[p + POINTS * t] * x[index][1]
        sums.append((sat(rnd(total_i, 14), "analysis"), sat(rnd(total_q, 14), "analysis")))
    return sums


def transform_input(u, parity, rotation=ANALYSIS_ROTATION):
    return [u[(10 * parity - rotation - n) % POINTS] for n in range(POINTS)]


def analysis(x, h, taps, rotation=ANALYSIS_ROTATION, transform=fft20):
    frames = []
    for m in range(len(x) // FRAME_SAMPLES):
        parity = m % 2
        u = branch_sums(x, h, taps, FRAME_SAMPLES * m + FRAME_SAMPLES - 1)
        frames.append((transform(transform_input(u, parity, rotation)), parity))
    return frames


# subband switch

def identity_map(beams=8):
    return [[(beam, channel) for channel in range(POINTS)] for beam in range(beams)]


def map_code(entry):
    return (entry[0] << 5) | entry[1]


def map_entry(code):
    return ((code >> 5) & 7, code & 31)


def realigned(channel, slot, source_parity, output_parity):
    # apply the output frame's rotation by ten here, as a negation of odd slots,
    # because after the fixed-point inverse transform it is not exact and a route
    # would then differ by a few LSB between the two strobe phases
    realign_source = channel % 2 == 1 and source_parity != output_parity
    rotate_output = slot % 2 == 1 and output_parity == 1
    return realign_source != rotate_output


def output_parity(strobe):
    # Q is 0 after a core reset and toggles at every strobe that the switch takes, so strobe n opens a
    # frame of parity n mod 2
    return strobe % 2


def routed_sample(frames, index, channel, slot, output_parity, negation):
    if channel >= POINTS or index < 0 or index >= len(frames):
        return (0, 0)
    spectrum, source_parity = frames[index]
    sample = spectrum[channel]
    if negation(channel, slot, source_parity, output_parity):
        return negate(sample)
    return sample


def switch(frames_by_beam, route_map, lag=0, negation=realigned, first_strobe=None):
    # output frame j is opened by strobe j after the core reset, and takes frame j - first_strobe[b] of beam b
    if first_strobe is None:
        first_strobe = [lag] * len(frames_by_beam)
    frame_count = max(len(frames) + first for frames, first in zip(frames_by_beam, first_strobe))
    outputs = []
    for slots in route_map:
        spectra = []
        for j in range(frame_count):
            spectrum = []
            for slot, (beam, channel) in enumerate(slots):
                spectrum.append(routed_sample(frames_by_beam[beam], j - first_strobe[beam], channel, slot,
                                              output_parity(j), negation))
            spectra.append(spectrum)
        outputs.append(spectra)
    return outputs


# frame strobe supervision (release 1.1)

def strobes_taken(strobes, taking):
    # a strobe high at edge n is taken at edge n + 1 when the switch takes strobes at edge n; taking holds the
    # (first, last) edges of each interval in which it does
    return sorted({n + 1 for n in strobes if any(first <= n <= last for first, last in taking)})


def strobe_supervision(strobes, taking, end, frame=80):
    # the edges up to end at which STROBE_MISSING and STROBE_EARLY are set. The count restarts at 1 at each strobe
    # taken, counts on at every edge without one, is cleared while the switch takes no strobes and stops once a
    # missing strobe is flagged; 0 stands for a count that is cleared or stopped
    taken = set(strobes_taken(strobes, taking))
    missing = []
    early = []
    count = 0
    for n in range(min(strobes) + 1, end + 1):
        if n in taken:
            if 1 <= count < frame:
                early.append(n)
            count = 1
        elif not any(first <= n <= last for first, last in taking):
            count = 0
        elif count == frame:
            missing.append(n)
            count = 0
        elif count > 0:
            count += 1
    return {"missing": missing, "early": early}


# synthesis bank

def output_samples(history, h, taps):
    samples = []
    for r in range(FRAME_SAMPLES):
        total_i = 0
        total_q = 0
        for lag in range(min(len(history), 2 * taps)):
            index = r + FRAME_SAMPLES * lag
            total_i += h[index] * history[lag][index % POINTS][0]
            total_q += h[index] * history[lag][index % POINTS][1]
        samples.append((sat(rnd(total_i, 13), "synthesis"), sat(rnd(total_q, 13), "synthesis")))
    return samples


def synthesis(spectra, h, taps):
    history = []
    y = []
    for spectrum in spectra:
        history.insert(0, ifft20(spectrum))
        del history[2 * taps:]
        y += output_samples(history, h, taps)
    return y


def channelizer(x_streams, route_map, h, taps, lag=0, rotation=ANALYSIS_ROTATION, negation=realigned, first_strobe=None):
    frames_by_beam = [analysis(x, h, taps, rotation) for x in x_streams]
    routed = switch(frames_by_beam, route_map, lag, negation, first_strobe)
    return [synthesis(spectra, h, taps) for spectra in routed]


# coefficient store

def coefficient_words(h, taps):
    words_per_pair = (taps + 1) // 2
    words = []
    for q in range(10):
        for c in range(words_per_pair):
            fields = []
            for tap, branch in ((2 * c, 2 * q), (2 * c, 2 * q + 1), (2 * c + 1, 2 * q), (2 * c + 1, 2 * q + 1)):
                fields.append(h[branch + POINTS * tap] if tap < taps else 0)
            word = 0
            for position, value in enumerate(fields):
                word |= (value & 0xFFFF) << (16 * position)
            words.append(word)
    return words


def read_prototype(path):
    with open(path) as handle:
        return [signed16(int(line, 16)) for line in handle if line.strip()]


# word packing

def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def signed16(field):
    return field - 0x10000 if field & 0x8000 else field


def unpack_sample(word):
    return (signed16((word >> 16) & 0xFFFF), signed16(word & 0xFFFF))


def pack_pair(low, high):
    return (pack_sample(high) << 32) | pack_sample(low)


def pack_frame_words(frame):
    return [pack_pair(frame[2 * w], frame[2 * w + 1]) for w in range(len(frame) // 2)]


def unpack_frame_words(words):
    frame = []
    for word in words:
        frame.append(unpack_sample(word & 0xFFFFFFFF))
        frame.append(unpack_sample(word >> 32))
    return frame


# transform test vectors

def edge_frames():
    full = [(SAMPLE_MAX, SAMPLE_MAX)] * POINTS
    lowest = [(SAMPLE_MIN, SAMPLE_MIN)] * POINTS
    mixed = [(SAMPLE_MAX, SAMPLE_MIN)] * POINTS
    alternating = [(SAMPLE_MAX, SAMPLE_MAX) if n % 2 == 0 else (SAMPLE_MIN, SAMPLE_MIN) for n in range(POINTS)]
    frames = [[(0, 0)] * POINTS, full, lowest, mixed, alternating]
    for position, sample in ((0, (SAMPLE_MAX, 0)), (7, (0, SAMPLE_MIN)), (19, (SAMPLE_MIN, SAMPLE_MAX))):
        impulse = [(0, 0)] * POINTS
        impulse[position] = sample
        frames.append(impulse)
    for channel in (1, 5, 10, 13):
        frames.append(full_scale_tone(channel))
    return frames


def full_scale_tone(channel):
    tone = []
    for n in range(POINTS):
        angle = 2 * math.pi * channel * n / POINTS
        tone.append((sat(round(SAMPLE_MAX * math.cos(angle))), sat(round(SAMPLE_MAX * math.sin(angle)))))
    return tone


def random_frame(generator):
    return [(generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(POINTS)]


def write_sample_file(path, frames):
    with open(path, "w") as handle:
        for frame in frames:
            for sample in frame:
                handle.write("%08x\n" % pack_sample(sample))


def write_transform_vectors(directory, count, seed):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    generator = random.Random(seed)
    inputs = edge_frames() + [random_frame(generator) for _ in range(count)]
    write_sample_file(directory / "fft20_in.hex", inputs)
    write_sample_file(directory / "fft20_out.hex", [fft20(frame) for frame in inputs])
    write_sample_file(directory / "ifft20_in.hex", inputs)
    write_sample_file(directory / "ifft20_out.hex", [ifft20(frame) for frame in inputs])
    return len(inputs)


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "fft-vectors":
        frames = write_transform_vectors(arguments[1], int(arguments[2]), int(arguments[3]))
        print("wrote %d frames to %s" % (frames, arguments[1]))
        return 0
    print("usage: ffbr_model.py fft-vectors OUTDIR N SEED", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
