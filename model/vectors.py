import argparse
import random
from fractions import Fraction
from pathlib import Path

import zpe_model as zpe

SEED = 1
RANDOM_CASES = 4000

ONE = zpe.ONE
LIMIT = zpe.RANGE_LIMIT
GRADIENT_MIN = -(1 << 31)
GRADIENT_MAX = (1 << 31) - 1

POS_ZERO = 0x0000_0000
NEG_ZERO = 0x8000_0000
POS_INF = 0x7F80_0000
NEG_INF = 0xFF80_0000
SPECIAL_FLOATS = [
    POS_ZERO, NEG_ZERO, POS_INF, NEG_INF,
    0x7FC0_0000, 0xFFC0_0000, 0x7F80_0001, 0xFFBF_FFFF,
    0x0000_0001, 0x8000_0001, 0x007F_FFFF, 0x807F_FFFF,
    0x0080_0000, 0x8080_0000, 0x7F7F_FFFF, 0xFF7F_FFFF,
    0x3F80_0000, 0xBF80_0000,
]

LANE_HEADER = """\
// python3 model/vectors.py tests/cases
// Lane cases, one a line, hexadecimal, signed fields in two's complement:
// z0[39:0] dzdx[31:0] dzdy[31:0] x[7:0] y[7:0] off_x[4:0] off_y[4:0] zmin[31:0] zmax[31:0] format[1:0] result[31:0]
"""

BIAS_HEADER = """\
// python3 model/vectors.py tests/cases
// Bias cases, one a line, hexadecimal, signed fields in two's complement:
// dzdx[31:0] dzdy[31:0] z0[39:0] slope_scale[31:0] const_bias[31:0] bias_clamp[31:0] format[1:0] zexp[4:0] new_z0[39:0]
"""


# LANE CASES

def lane_edge_cases():
    cases = []

    # conversion and rounding ties
    depths = [0, 1, (1 << 24) - 1, (1 << 24) + 1, (1 << 24) + 3, (1 << 25) - 1,
              (1 << 31) - 1, 1 << 31, (1 << 31) + 1, (1 << 31) + (1 << 7),
              (1 << 31) + 3 * (1 << 7), ONE - (1 << 7) - 1, ONE - (1 << 7), ONE - 1,
              ONE, ONE + 1, -1, zpe.Z0_MIN, zpe.Z0_MAX]
    for fmt in range(4):
        for z in depths:
            cases.append((z, 0, 0, 0, 0, 0, 0, 0, LIMIT, fmt))

    # clamp edges
    ranges = [(0x4000_0000, LIMIT), (0, 0x2000_0000), (0x6000_0000, 0x2000_0000),
              (0, 0), (LIMIT, LIMIT), (1, 1)]
    for fmt in range(4):
        for zmin, zmax in ranges:
            for z in (2 * zmin - 1, 2 * zmin, 2 * zmin + 1, 2 * zmax - 1, 2 * zmax, 2 * zmax + 1):
                cases.append((z, 0, 0, 0, 0, 0, 0, zmin, zmax, fmt))

    # position wrap and extreme products
    for fmt in (zpe.FMT_D16, zpe.FMT_D32):
        for z0 in (zpe.Z0_MIN, zpe.Z0_MAX, 0, 1 << 31):
            for gradient in (GRADIENT_MIN, GRADIENT_MAX, 1 << 28, -(1 << 24)):
                for x, offset in ((255, 0), (250, 10), (255, 31), (0, 31), (255, 1)):
                    cases.append((z0, gradient, 0, x, 0, offset, 0, 0, LIMIT, fmt))
                    cases.append((z0, 0, gradient, 0, x, 0, offset, 0, LIMIT, fmt))
                    cases.append((z0, gradient, gradient, x, x, offset, offset, 0, LIMIT, fmt))
    return cases


def random_gradient(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0, 1, -1, GRADIENT_MIN, GRADIENT_MAX, 1 << 28, -(1 << 28)])
    if choice < 0.2:
        return rng.randint(GRADIENT_MIN, GRADIENT_MAX)
    magnitude = rng.getrandbits(rng.randint(0, 31))
    return -magnitude if rng.random() < 0.5 else magnitude


def random_range(rng):
    choice = rng.random()
    if choice < 0.6:
        return 0, LIMIT
    if choice < 0.75:
        return rng.choice([(0, 0), (LIMIT, LIMIT), (LIMIT, 0), (0x4000_0000, 0x4000_0000)])
    return rng.randint(0, LIMIT), rng.randint(0, LIMIT)


def tie_depth(rng, fmt):
    # A depth on or next to a rounding tie of the format.
    if fmt >= zpe.FMT_D32:
        length = rng.randint(25, 32)
        shift = length - 24
        significand = (1 << 23) | rng.getrandbits(23)
        depth = (significand << shift) | (1 << (shift - 1))
    else:
        scale = 0xFFFF if fmt == zpe.FMT_D16 else 0xFF_FFFF
        step = rng.randint(0, scale - 1)
        depth = ((2 * step + 1) << 31) // scale
    return min(max(depth + rng.choice([0, 0, 0, -1, 1]), 0), ONE)


def random_lane_case(rng):
    fmt = rng.randint(0, 3)
    x = rng.randint(0, 255)
    y = rng.randint(0, 255)
    off_x = rng.randint(0, 31)
    off_y = rng.randint(0, 31)
    zmin, zmax = random_range(rng)
    choice = rng.random()

    # fields uniform over their whole range
    if choice < 0.15:
        z0 = rng.randint(zpe.Z0_MIN, zpe.Z0_MAX)
        return (z0, rng.randint(GRADIENT_MIN, GRADIENT_MAX), rng.randint(GRADIENT_MIN, GRADIENT_MAX),
                x, y, off_x, off_y, zmin, zmax, fmt)

    # planes that cross the depth range
    dzdx = random_gradient(rng)
    dzdy = random_gradient(rng)
    if choice < 0.6:
        z0 = rng.randint(-(1 << 33), 1 << 33)
        return (z0, dzdx, dzdy, x, y, off_x, off_y, zmin, zmax, fmt)

    # planes through a rounding tie at the sample of offset (off_x, off_y)
    target = tie_depth(rng, fmt)
    sx = (x + off_x) % 256
    sy = (y + off_y) % 256
    z0 = target - dzdx * sx - dzdy * sy
    if not zpe.Z0_MIN <= z0 <= zpe.Z0_MAX:
        dzdx = 0
        dzdy = 0
        z0 = target
    return (z0, dzdx, dzdy, x, y, off_x, off_y, 0, LIMIT, fmt)


def lane_line(case):
    z0, dzdx, dzdy, x, y, off_x, off_y, zmin, zmax, fmt = case
    result = zpe.lane(*case)
    return (f"{zpe.to_unsigned(z0, 40):010x} {zpe.to_unsigned(dzdx, 32):08x} "
            f"{zpe.to_unsigned(dzdy, 32):08x} {x:02x} {y:02x} {off_x:02x} {off_y:02x} "
            f"{zmin:08x} {zmax:08x} {fmt:x} {result:08x}")


# BIAS CASES

def exact_float(value):
    return zpe.fp32_bits(Fraction(value))


def bias_edge_cases():
    cases = []
    half = exact_float(Fraction(1, 2**33))

    # design review R2, and ties at the clamp and at saturation
    for fmt in range(4):
        unit = zpe.depth_unit(fmt, 0)
        for steepest, slope in ((1, 2**-5), (3, 2**-6), (1, 2**-6), (5, 2**-7)):
            for const in (600, -600, 1, 0):
                cases.append((steepest, 0, 0, exact_float(slope), exact_float(const), 0, fmt, 0))
        for numerator in (1, 3, 5, 7):
            clamp = Fraction(numerator, 2**33)
            for sign in (1, -1):
                const = exact_float(sign * 600)
                cases.append((0, 0, 0, 0, const, exact_float(sign * clamp), fmt, 0))
                offset = exact_float(sign * clamp / unit)
                for z0 in (zpe.Z0_MAX - 2, zpe.Z0_MAX - 1, zpe.Z0_MAX,
                           zpe.Z0_MIN, zpe.Z0_MIN + 1, zpe.Z0_MIN + 2):
                    cases.append((0, 0, z0, 0, offset, 0, fmt, 0))

    # each special value in each register
    bases = [(1, 0, 100, exact_float(2**-5), exact_float(600), exact_float(2**-16)),
             (-5, 3, -100, exact_float(-1), exact_float(-1), exact_float(-(2**-16))),
             (0, 0, 7, exact_float(1), exact_float(1), 0)]
    for dzdx, dzdy, z0, slope, const, clamp in bases:
        for special in SPECIAL_FLOATS:
            for fmt, zexp in ((zpe.FMT_D16, 0), (zpe.FMT_D24, 0), (zpe.FMT_D32, 0), (3, 31)):
                cases.append((dzdx, dzdy, z0, special, const, clamp, fmt, zexp))
                cases.append((dzdx, dzdy, z0, slope, special, clamp, fmt, zexp))
                cases.append((dzdx, dzdy, z0, slope, const, special, fmt, zexp))
                cases.append((dzdx, dzdy, z0, special, special, clamp, fmt, zexp))

    # opposite infinities
    for first, second in ((POS_INF, NEG_INF), (NEG_INF, POS_INF), (POS_INF, POS_INF)):
        for clamp in (0, exact_float(2**-16), exact_float(-(2**-16))):
            cases.append((GRADIENT_MIN, 0, 0, first, second, clamp, zpe.FMT_D16, 0))

    # D32 exponents
    for zexp in (0, 1, 30, 31):
        for const in (1, 2**21, 3 * 2**21, 2**22, -(2**21)):
            cases.append((0, 0, 0, 0, exact_float(const), 0, zpe.FMT_D32, zexp))
            cases.append((0, 0, 0, half, exact_float(const), 0, 3, zexp))
    return cases


def random_float(rng):
    if rng.random() < 0.1:
        return rng.choice(SPECIAL_FLOATS)
    sign = rng.getrandbits(1) << 31
    exponent = rng.randint(0, 254)
    mantissa = 0 if rng.random() < 0.2 else rng.getrandbits(23)
    return sign | exponent << 23 | mantissa


def float_near(rng, exponent):
    # Random significand at the given unbiased exponent, subnormal below 2^-126.
    sign = rng.getrandbits(1) << 31
    mantissa = rng.getrandbits(23)
    biased = exponent + 127
    if biased > 254:
        return sign | POS_INF
    if biased < 1:
        return sign | (((1 << 23) | mantissa) >> min(1 - biased, 24))
    return sign | biased << 23 | mantissa


def random_z0(rng):
    choice = rng.random()
    if choice < 0.2:
        return zpe.Z0_MAX - rng.randint(0, 8)
    if choice < 0.4:
        return zpe.Z0_MIN + rng.randint(0, 8)
    return rng.randint(zpe.Z0_MIN, zpe.Z0_MAX)


def steepest_of(dzdx, dzdy):
    return max(abs(dzdx), abs(dzdy))


def random_bias_case(rng):
    fmt = rng.randint(0, 3)
    zexp = rng.randint(0, 31)
    unit = zpe.depth_unit(fmt, zexp)
    choice = rng.random()

    # registers over the whole FP32 range
    if choice < 0.3:
        return (random_gradient(rng), random_gradient(rng), random_z0(rng),
                random_float(rng), random_float(rng), random_float(rng), fmt, zexp)

    # terms of similar size near the 2^-32 grid
    dzdx = random_gradient(rng)
    dzdy = random_gradient(rng)
    if choice < 0.55:
        size = rng.randint(-40, 10)
        steepest = steepest_of(dzdx, dzdy)
        slope_exponent = size + 28 - max(steepest.bit_length() - 1, 0)
        const_exponent = size + unit.denominator.bit_length() - 1
        slope = float_near(rng, slope_exponent)
        const = float_near(rng, const_exponent + rng.randint(-2, 2))
        clamp = rng.choice([0, NEG_ZERO, 0x7FC0_0000, float_near(rng, size + rng.randint(-3, 3))])
        return (dzdx, dzdy, random_z0(rng), slope, const, clamp, fmt, zexp)

    # a slope term of a 2^-j units fraction beside a whole const term: ties for j = 1
    power = rng.randint(0, 31)
    dzdx = -(1 << power) if power == 31 or rng.random() < 0.5 else 1 << power
    dzdy = rng.randint(-(1 << max(power - 1, 0)), 1 << max(power - 1, 0))
    steepest = Fraction(steepest_of(dzdx, dzdy), 1 << 28)
    fraction_bits = rng.choice([1, 1, 1, 2, 3, rng.randint(4, 40)])
    numerator = rng.getrandbits(rng.randint(0, 20)) * 2 + 1
    slope_units = Fraction(numerator, 1 << fraction_bits) * rng.choice([1, -1])
    whole = rng.getrandbits(rng.randint(0, 23)) * rng.choice([1, -1])
    slope = exact_float(slope_units / ONE / steepest)
    const = exact_float(whole / ONE / unit)
    z0 = random_z0(rng) if choice < 0.7 else rng.randint(-(1 << 33), 1 << 33)

    # sometimes a clamp on a tie, on the side that cuts the sum
    clamp = 0
    if choice > 0.85:
        limit = Fraction(rng.getrandbits(rng.randint(0, 22)) * 2 + 1, 2**33)
        clamp = exact_float(limit if whole + slope_units > 0 else -limit)
    return (dzdx, dzdy, z0, slope, const, clamp, fmt, zexp)


def bias_line(case):
    dzdx, dzdy, z0, slope, const, clamp, fmt, zexp = case
    result = zpe.bias(z0, dzdx, dzdy, slope, const, clamp, fmt, zexp)
    return (f"{zpe.to_unsigned(dzdx, 32):08x} {zpe.to_unsigned(dzdy, 32):08x} "
            f"{zpe.to_unsigned(z0, 40):010x} {slope:08x} {const:08x} {clamp:08x} "
            f"{fmt:x} {zexp:02x} {zpe.to_unsigned(result, 40):010x}")


# OUTPUT

def write(path, header, lines):
    path.write_text(header + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write lane and bias test vectors.")
    parser.add_argument("outdir", type=Path)
    arguments = parser.parse_args()
    arguments.outdir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    lane_cases = lane_edge_cases()
    lane_edges = len(lane_cases)
    lane_cases += [random_lane_case(rng) for _ in range(RANDOM_CASES)]
    write(arguments.outdir / "lane_vectors.hex", LANE_HEADER, [lane_line(case) for case in lane_cases])

    bias_cases = bias_edge_cases()
    bias_edges = len(bias_cases)
    bias_cases += [random_bias_case(rng) for _ in range(RANDOM_CASES)]
    write(arguments.outdir / "bias_vectors.hex", BIAS_HEADER, [bias_line(case) for case in bias_cases])

    print(f"lane_vectors.hex: {lane_edges} edge and {RANDOM_CASES} random cases")
    print(f"bias_vectors.hex: {bias_edges} edge and {RANDOM_CASES} random cases")


if __name__ == "__main__":
    main()
