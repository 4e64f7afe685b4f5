#!/usr/bin/env python3
"""Prints the constant tables of rtl/transform_engine.sv, after proving on random
columns that its radix-5 factoring gives exactly the sums of the specification."""
import argparse
import math
import random
import sys


def quantize(value, fraction_bits):
    return math.floor(value * (1 << fraction_bits) + 0.5)


def unit_root(turns, scale, fraction_bits):
    angle = 2 * math.pi * turns
    return (quantize(scale * math.cos(angle), fraction_bits), quantize(scale * math.sin(angle), fraction_bits))


# exponents n2 k1 (forward) and n1 k2 (inverse) that need a twiddle
EXPONENTS = (1, 2, 3, 4, 6, 8, 9, 12)


def direction_constants(inverse, replaced=None):
    sign = 1 if inverse else -1
    if inverse:
        radix5 = [unit_root(i / 5, 1.0, 14) for i in range(5)]
    else:
        radix5 = [unit_root(-i / 5, 0.2, 15) for i in range(5)]
    twiddles = {e: unit_root(sign * e / 20, 1.0, 15) for e in EXPONENTS}
    c0 = radix5[0][0]
    c1, c2 = radix5[1][0], radix5[2][0]
    s1, s2 = abs(radix5[1][1]), abs(radix5[2][1])
    assert radix5[0][1] == 0
    assert radix5[4] == (c1, -radix5[1][1]) and radix5[3] == (c2, -radix5[2][1])
    # the doubled base is Q (4 b0 - S) + P (s1 - s2) only because c1 + c2 = -c0 / 2
    assert c0 % 2 == 0 and 2 * (c1 + c2) == -c0
    q = c0 // 2
    p = c1 - c2
    products = {
        "E": c0,
        "Q": q,
        "P": p,
        "M1": s2,
        "M2": s1 - s2,
        "M3": s1 + s2,
    }
    for key, value in (replaced or {}).items():
        products[key] = value
    for value in products.values():
        assert -32768 <= value <= 32767
    return twiddles, radix5, products


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def scale(value, a):
    return (value * a[0], value * a[1])


def add(*terms):
    return (sum(t[0] for t in terms), sum(t[1] for t in terms))


def times_j(a, sign):
    # sign * j * a
    return (-sign * a[1], sign * a[0])


def doubled_outputs(b, products, inverse):
    """The column's five outputs at twice the scale, as the engine forms them."""
    s1 = add(b[1], b[4])
    s2 = add(b[2], b[3])
    d1 = add(b[1], scale(-1, b[4]))
    d2 = add(b[2], scale(-1, b[3]))
    f = add(b[0], s1, s2)
    g = add(scale(4, b[0]), scale(-1, s1), scale(-1, s2))
    d = add(s1, scale(-1, s2))
    d12 = add(d1, d2)
    e = scale(2 * products["E"], f)
    q = scale(products["Q"], g)
    p = scale(products["P"], d)
    m1 = scale(2 * products["M1"], d12)
    m2 = scale(2 * products["M2"], d1)
    m3 = scale(2 * products["M3"], d2)
    rotation = 1 if inverse else -1
    i1 = add(m1, m2)
    i2 = add(m1, scale(-1, m3))
    base1 = add(q, p)
    base2 = add(q, scale(-1, p))
    return [
        e,
        add(base1, times_j(i1, rotation)),
        add(base2, times_j(i2, rotation)),
        add(base2, times_j(i2, -rotation)),
        add(base1, times_j(i1, -rotation)),
    ]


def check(inverse, generator, columns, replaced=None):
    _, radix5, products = direction_constants(inverse, replaced)
    for _ in range(columns):
        b = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(5)]
        if generator.random() < 0.1:
            b = [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767))) for _ in range(5)]
        formed = doubled_outputs(b, products, inverse)
        for row in range(5):
            direct = add(*[multiply(b[n], radix5[(n * row) % 5]) for n in range(5)])
            assert formed[row] == scale(2, direct), (inverse, row, b)


def table_lines(inverse):
    twiddles, _, products = direction_constants(inverse)
    name = "INVERSE" if inverse else "FORWARD"
    lines = []
    real = ", ".join("16'sd%d" % twiddles[e][0] if twiddles[e][0] >= 0 else "-16'sd%d" % -twiddles[e][0]
                     for e in reversed(EXPONENTS))
    imag = ", ".join("16'sd%d" % twiddles[e][1] if twiddles[e][1] >= 0 else "-16'sd%d" % -twiddles[e][1]
                     for e in reversed(EXPONENTS))
    lines.append("  localparam logic signed [7:0][15:0] %s_TWIDDLE_REAL = {%s};" % (name, real))
    lines.append("  localparam logic signed [7:0][15:0] %s_TWIDDLE_IMAG = {%s};" % (name, imag))
    for key in ("E", "Q", "P", "M1", "M2", "M3"):
        lines.append("  localparam logic signed [15:0] %s_%s = 16'sd%d;" % (name, key, products[key]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="constant tables of the transform engine")
    parser.add_argument("--check", metavar="FILE", help="fail unless FILE holds every table line as printed")
    parser.add_argument("--product", metavar="DIRECTION:KEY=VALUE",
                        help="replace one product constant (forward:P=7328), so that the proof must fail")
    arguments = parser.parse_args()

    replaced = {False: {}, True: {}}
    if arguments.product:
        direction, assignment = arguments.product.split(":")
        key, value = assignment.split("=")
        replaced[direction == "inverse"][key] = int(value)

    generator = random.Random(20)
    for inverse in (False, True):
        try:
            check(inverse, generator, 20000, replaced[inverse])
        except AssertionError:
            print("gen_constants: the products do not give the sums of the specification (%s)" %
                  ("inverse" if inverse else "forward"), file=sys.stderr)
            return 1

    lines = ["  // exponents, entry 0 first: %s" % ", ".join(str(e) for e in EXPONENTS)]
    for inverse in (False, True):
        lines.extend(table_lines(inverse))

    if arguments.check:
        with open(arguments.check) as handle:
            held = set(line.rstrip("\n") for line in handle)
        missing = [line for line in lines if line not in held]
        for line in missing:
            print("gen_constants: %s lacks: %s" % (arguments.check, line.strip()), file=sys.stderr)
        if missing:
            return 1
        print("gen_constants: %s holds all %d table lines" % (arguments.check, len(lines)))
        return 0

    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
