import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import zpe_model as zpe  # noqa: E402

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/cases/gen_cases.py"

# Vector widths, rounded up to whole hex digits
QUAD_HEX_BITS = (zpe.QUAD_BITS + 3) // 4 * 4
BEAT_BITS = 16 + 8 + zpe.RES_MASK_BITS + zpe.RES_DEPTH_BITS
HEADER_BITS = 48 + 32 * (6 + zpe.SAMPLES)

Z0_MAX = (1 << 39) - 1
Z0_MIN = -(1 << 39)
GRADIENT_MAX = (1 << 31) - 1
GRADIENT_MIN = -(1 << 31)

PLUS_INFINITY = 0x7F80_0000
MINUS_INFINITY = 0xFF80_0000
QUIET_NAN = 0x7FC0_0000
NEGATIVE_NAN = 0xFFFF_FFFF
SIGNALING_NAN = 0x7F80_0001
MINUS_ZERO = 0x8000_0000
SMALLEST_SUBNORMAL = 0x0000_0001
LARGEST_SUBNORMAL = 0x007F_FFFF
LARGEST_FINITE = 0x7F7F_FFFF


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def power(exponent):
    """FP32 pattern of 2^exponent, normal or subnormal."""
    if exponent >= -126:
        return (exponent + 127) << 23
    return 1 << (exponent + 149)


def hex_field(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}X}"


def write(name, lines, bits):
    # A line of ones ends every file, so a short or missing file is told apart from a complete one.
    lines = lines + [hex_field(-1, bits)]
    text = f"// {COMMAND}\n" + "".join(line + "\n" for line in lines)
    (CASES / name).write_text(text)


# BIAS VECTORS
# One line: format (8 bits), zexp (8), SLOPE_SCALE, CONST_BIAS, BIAS_CLAMP, dzdx, dzdy (32 each), z0 and the
# biased z0 (40 each).

def bias_line(fmt, zexp, slope, const, clamp, dzdx, dzdy, z0):
    biased = zpe.bias(z0, dzdx, dzdy, slope, const, clamp, fmt, zexp)
    return "".join([hex_field(fmt, 8), hex_field(zexp, 8), hex_field(slope, 32), hex_field(const, 32),
                    hex_field(clamp, 32), hex_field(dzdx, 32), hex_field(dzdy, 32), hex_field(z0, 40),
                    hex_field(biased, 40)])


def random_fp32(generator, low=-60, high=20):
    pick = generator.random()
    if pick < 0.04:
        return generator.choice([PLUS_INFINITY, MINUS_INFINITY, QUIET_NAN, NEGATIVE_NAN, SIGNALING_NAN])
    if pick < 0.10:
        return generator.choice([0, MINUS_ZERO, SMALLEST_SUBNORMAL, LARGEST_SUBNORMAL, LARGEST_FINITE,
                                 LARGEST_FINITE | 1 << 31, generator.getrandbits(23)])
    exponent = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | ((exponent + 127) << 23) | generator.getrandbits(23)


def bias_cases():
    cases = []

    # R2 in D16 with CONST_BIAS 600. A slope term of half a unit ties to even, three quarters rounds up.
    for z0 in (0, 12345, -(1 << 20)):
        cases.append((zpe.FMT_D16, 0, power(-5), f32(600.0), 0, 1, 0, z0))
        cases.append((zpe.FMT_D16, 0, power(-6), f32(600.0), 0, 3, 0, z0))
        cases.append((zpe.FMT_D16, 0, power(-5), f32(600.0), 0, 0, -1, z0))
        cases.append((zpe.FMT_D16, 0, f32(3 * 2.0 ** -6), f32(600.0), 0, 1, 0, z0))
        cases.append((zpe.FMT_D16, 0, power(-5) | 1 << 31, f32(600.0), 0, 1, 0, z0))
        cases.append((zpe.FMT_D16, 0, f32(-3 * 2.0 ** -6), f32(600.0), 0, -1, 1, z0))
        cases.append((zpe.FMT_D16, 0, power(-5), f32(601.0), 0, 1, 0, z0))
        cases.append((zpe.FMT_D16, 0, power(-6), f32(601.0), 0, 2, 0, z0))

    # the larger term alone decides neither rounding nor sticky
    for shift in range(1, 40, 3):
        cases.append((zpe.FMT_D16, 0, power(-4 - shift), f32(600.0), 0, 1, 1, 0))
        cases.append((zpe.FMT_D16, 0, power(-4 - shift) | 1 << 31, f32(600.0), 0, 1, 1, 0))
        cases.append((zpe.FMT_D24, 0, f32(1.0e6), power(-shift), 0, 1, 0, 0))
        cases.append((zpe.FMT_D32, 31, f32(3.0), f32(-1.5), 0, 1 << (shift % 31), 7, 0))

    # ties in the constant term alone (2^-54 times 2^21 is half a unit)
    for zexp in (0, 9, 30, 31):
        for const in (power(21), power(22), power(21) | 1 << 31, f32(3 * 2.0 ** 21), f32(5 * 2.0 ** 20)):
            cases.append((zpe.FMT_D32, zexp, 0, const, 0, 0, 0, 0))
            cases.append((3, zexp, 0, const, 0, 0, 0, 1))

    # saturation of z0 + b
    for z0 in (Z0_MAX, Z0_MAX - 1, Z0_MIN, Z0_MIN + 1, 0):
        cases.append((zpe.FMT_D16, 0, 0, f32(1.0), 0, 0, 0, z0))
        cases.append((zpe.FMT_D16, 0, 0, f32(-1.0), 0, 0, 0, z0))
        cases.append((zpe.FMT_D24, 0, LARGEST_FINITE, 0, 0, GRADIENT_MIN, 0, z0))
        cases.append((zpe.FMT_D24, 0, LARGEST_FINITE | 1 << 31, 0, 0, 0, GRADIENT_MIN, z0))
        cases.append((zpe.FMT_D32, 31, 0, LARGEST_FINITE, 0, 0, 0, z0))
        cases.append((zpe.FMT_D16, 0, f32(2.0 ** 20), 0, 0, GRADIENT_MAX, GRADIENT_MIN, z0))
        cases.append((zpe.FMT_D16, 0, f32(-(2.0 ** 8)), f32(2.0 ** 10), 0, 1 << 28, 0, z0))

    # subnormals at their value
    for value in (SMALLEST_SUBNORMAL, LARGEST_SUBNORMAL, SMALLEST_SUBNORMAL | 1 << 31, 0x0040_0000):
        cases.append((zpe.FMT_D16, 0, value, 0, 0, GRADIENT_MIN, 0, 0))
        cases.append((zpe.FMT_D32, 31, 0, value, 0, 0, 0, 0))
        cases.append((zpe.FMT_D16, 0, f32(1.0), 0, value, 1 << 20, 0, 5))
        cases.append((zpe.FMT_D16, 0, f32(-1.0), 0, value | 1 << 31, 1 << 20, 0, 5))

    # infinities and NaNs
    specials = (PLUS_INFINITY, MINUS_INFINITY, QUIET_NAN, NEGATIVE_NAN, SIGNALING_NAN, 0, MINUS_ZERO, f32(2.5))
    for slope in specials:
        for const in specials:
            for dzdx in (0, 1 << 27):
                cases.append((zpe.FMT_D24, 0, slope, const, 0, dzdx, 0, 1 << 30))
                cases.append((zpe.FMT_D24, 0, slope, const, f32(2.0 ** -8), dzdx, 0, 1 << 30))
                cases.append((zpe.FMT_D24, 0, slope, const, f32(-(2.0 ** -8)), dzdx, 0, 1 << 30))

    # clamps, including zeros, NaNs and infinities
    for clamp in (0, MINUS_ZERO, QUIET_NAN, NEGATIVE_NAN, PLUS_INFINITY, MINUS_INFINITY, f32(2.0 ** -20),
                  f32(-(2.0 ** -20)), f32(2.0 ** -33), f32(-(2.0 ** -33)), f32(3 * 2.0 ** -34), power(-140)):
        for slope, const in ((f32(1.0), f32(100.0)), (f32(-1.0), f32(-100.0)), (PLUS_INFINITY, 0),
                             (MINUS_INFINITY, 0), (f32(1.0), f32(-100.0)), (f32(2.0 ** -40), 0)):
            cases.append((zpe.FMT_D16, 0, slope, const, clamp, 1 << 22, -(1 << 24), 1 << 31))

    # gradient magnitudes, |-2^31| included
    for dzdx, dzdy in ((GRADIENT_MIN, 0), (0, GRADIENT_MIN), (GRADIENT_MAX, GRADIENT_MIN), (-5, 4), (4, -5),
                       (GRADIENT_MIN, GRADIENT_MIN), (-1, 0)):
        cases.append((zpe.FMT_D16, 0, f32(1.0), 0, 0, dzdx, dzdy, 0))
        cases.append((zpe.FMT_D16, 0, f32(1.0 + 2.0 ** -23), 0, 0, dzdx, dzdy, 0))

    # random
    generator = random.Random(4021)
    for _ in range(700):
        fmt = generator.randrange(4)
        zexp = generator.randrange(32)
        slope = random_fp32(generator, -40, 8)
        const = random_fp32(generator, -8, 30)
        clamp = random_fp32(generator, -40, 2) if generator.random() < 0.6 else 0
        dzdx = generator.randint(GRADIENT_MIN, GRADIENT_MAX) >> generator.randrange(32)
        dzdy = generator.randint(GRADIENT_MIN, GRADIENT_MAX) >> generator.randrange(32)
        z0 = generator.randint(Z0_MIN, Z0_MAX) >> generator.randrange(40)
        cases.append((fmt, zexp, slope, const, clamp, dzdx, dzdy, z0))

    return [bias_line(*case) for case in cases]


# LANE VECTORS
# One line: format (8 bits), zmin, zmax (32 each), z0 (40), dzdx, dzdy (32 each), sx, sy (8 each) and the depth
# (32).

def lane_line(fmt, zmin, zmax, z0, dzdx, dzdy, sx, sy):
    depth = zpe.lane(z0, dzdx, dzdy, sx, sy, 0, 0, zmin, zmax, fmt)
    return "".join([hex_field(fmt, 8), hex_field(zmin, 32), hex_field(zmax, 32), hex_field(z0, 40),
                    hex_field(dzdx, 32), hex_field(dzdy, 32), hex_field(sx, 8), hex_field(sy, 8),
                    hex_field(depth, 32)])


def lane_cases():
    cases = []
    one = 1 << 32
    full = zpe.RANGE_LIMIT

    # rounding edges of every format at flat depths
    flat = [0, 1, 2, 3, (1 << 31) - 1, 1 << 31, (1 << 31) + 1, one - 1, one, one + 1, -1, Z0_MAX, Z0_MIN,
            (1 << 8) - 1, 1 << 8, (1 << 8) + 1, 0x8080, 0x17F, 0x180, 0x181, one - (1 << 8), one - (1 << 7),
            one - (3 << 7), 0xFFFF_FF7F, 0xFFFF_FF80, 0xFFFF_FF81, 65537 * 32768, 0x1_0000 * 0x7FFF]
    for fmt in range(4):
        for z0 in flat:
            cases.append((fmt, 0, full, z0, 0, 0, 0, 0))

    # the D16 and D24 conversion near every half step
    generator = random.Random(817)
    for _ in range(120):
        for fmt, scale in ((zpe.FMT_D16, 0xFFFF), (zpe.FMT_D24, 0xFF_FFFF)):
            step = generator.randrange(scale)
            z = ((2 * step + 1) << 31) // scale + generator.randint(-2, 2)
            cases.append((fmt, 0, full, max(0, min(z, one)), 0, 0, 0, 0))

    # FP32 ties at 25 significant bits
    for top in range(24, 33):
        for low in (1, 3, 5):
            z = (1 << top) | (low << (top - 24))
            cases.append((zpe.FMT_D32, 0, full, min(z, one), 0, 0, 0, 0))
            cases.append((zpe.FMT_D32, 0, full, min(z - 1, one), 0, 0, 0, 0))
            cases.append((zpe.FMT_D32, 0, full, min(z + 1, one), 0, 0, 0, 0))

    # depth range edges
    for zmin, zmax in ((0, 0), (full, full), (full, 0), (0x4000_0000, 0x3FFF_FFFF), (0x1234_5678, 0x1234_5678),
                       (1, 2), (0x7FFF_FFFF, full), (0, 1)):
        for z0 in (Z0_MIN, -1, 0, 1, 2 * zmin - 1, 2 * zmin, 2 * zmin + 1, 2 * zmax - 1, 2 * zmax, 2 * zmax + 1,
                   Z0_MAX):
            for fmt in range(3):
                cases.append((fmt, zmin, zmax, z0, 0, 0, 0, 0))

    # extreme planes and the exact 42-bit sum
    for z0 in (Z0_MIN, Z0_MAX, 0):
        for dzdx in (GRADIENT_MIN, GRADIENT_MAX, -1, 1):
            for dzdy in (GRADIENT_MIN, GRADIENT_MAX):
                for sx, sy in ((255, 255), (0, 255), (255, 0), (1, 1)):
                    cases.append((zpe.FMT_D32, 0, full, z0, dzdx, dzdy, sx, sy))
                    cases.append((zpe.FMT_D24, 0x100, 0x7FFF_0000, z0, dzdx, dzdy, sx, sy))

    # random
    for _ in range(500):
        fmt = generator.randrange(4)
        zmin = generator.choice([0, 0, generator.randrange(full + 1)])
        zmax = generator.choice([full, full, generator.randrange(full + 1)])
        z0 = generator.randint(-(1 << 33), 1 << 33) if generator.random() < 0.8 else generator.randint(Z0_MIN, Z0_MAX)
        dzdx = generator.randint(GRADIENT_MIN, GRADIENT_MAX) >> generator.randrange(4, 32)
        dzdy = generator.randint(GRADIENT_MIN, GRADIENT_MAX) >> generator.randrange(4, 32)
        cases.append((fmt, zmin, zmax, z0, dzdx, dzdy, generator.randrange(256), generator.randrange(256)))

    return [lane_line(*case) for case in cases]


# END-TO-END VECTORS
# bench_bins.hex has a line for each bin with the group (0 formats and ranges, 1 bias), the record count and the
# request count (16 bits each), followed by the register values from FORMAT to OFFSET[SAMPLES-1] in address order.
# bench_prim.hex, bench_quad.hex and bench_beats.hex hold the records, the requests and the model's result beats
# (attr, tag, mask, depth) in order.

FORMATS = 0
BIAS = 1

# Request style of a bin of flat planes, which needs one request for each record, in alternate modes
ONE_EACH = 1

REGISTERS = [zpe.REG_FORMAT, zpe.REG_ZMIN, zpe.REG_ZMAX, zpe.REG_SLOPE_SCALE, zpe.REG_CONST_BIAS,
             zpe.REG_BIAS_CLAMP] + [zpe.REG_OFFSET + 4 * s for s in range(zpe.SAMPLES)]


def make_config(values):
    config = zpe.Config()
    for address, value in zip(REGISTERS, values):
        config.write(address, value)
    return config


def default_values():
    return [zpe.Config().read(address) for address in REGISTERS]


def end_to_end_bins(generator):
    """Each bin: group, register values, a list of (dzdx, dzdy, z0, bias_en, zexp) records, and optionally the
    request style."""
    bins = []

    def config(fmt=0, zmin=0, zmax=zpe.RANGE_LIMIT, slope=0, const=0, clamp=0, offsets=None):
        values = [fmt, zmin, zmax, slope, const, clamp]
        values += offsets[:zpe.SAMPLES] if offsets else [zpe.offset_reset(s) for s in range(zpe.SAMPLES)]
        if len(values) != 6 + zpe.SAMPLES:
            raise ValueError(f"a configuration needs {zpe.SAMPLES} offsets")
        return values

    def plane(steep=False):
        z0 = generator.randint(0, 1 << 32)
        shift = generator.randrange(0, 6) if steep else generator.randrange(8, 24)
        dzdx = generator.randint(GRADIENT_MIN, GRADIENT_MAX) >> shift
        dzdy = generator.randint(GRADIENT_MIN, GRADIENT_MAX) >> shift
        return [dzdx, dzdy, z0, generator.random() < 0.7, generator.randrange(32)]

    # A flat plane gives every sample of every slot the same depth.
    def flat(z0):
        return [0, 0, z0, False, 0]

    def table(pixel, quad):
        return [zpe.offset_register(pixel[s], quad[s]) for s in range(zpe.SAMPLES)]

    # formats with the default range, then odd offsets
    for fmt in range(4):
        bins.append((FORMATS, config(fmt=fmt, const=f32(64.0), slope=f32(0.5)), [plane() for _ in range(10)]))
    bins.append((FORMATS, config(fmt=2, offsets=[0x000A_1F0F, 0x001F_00F0, 0x0011_0E5A, 0x0003_1D01, 0x0015_0C37, 0x0009_17A4]),
                 [plane(True) for _ in range(10)]))

    # range edges, including writes above 1.0 that saturate
    bins.append((FORMATS, config(fmt=0, zmin=0x4000_0000, zmax=0x6000_0000), [plane(True) for _ in range(10)]))
    bins.append((FORMATS, config(fmt=1, zmin=0x6000_0000, zmax=0x2000_0000), [plane() for _ in range(6)]))
    bins.append((FORMATS, config(fmt=2, zmin=0xFFFF_FFFF, zmax=0xC000_0000), [plane() for _ in range(6)]))
    bins.append((FORMATS, config(fmt=2, zmin=0x1234_5678, zmax=0x1234_5678), [plane() for _ in range(6)]))

    # R2 in the datapath, slope terms of 2^-33 and 3 x 2^-34
    r2 = config(fmt=0, slope=power(-5), const=f32(600.0))
    bins.append((BIAS, r2, [[1, 0, 0, True, 0], [0, -1, 1 << 20, True, 0], [2, 1, 0, True, 0], [3, 0, 0, True, 0],
                      [1, 0, 0, False, 0], [GRADIENT_MIN, 0, 1 << 31, True, 0]]))
    r2_three = config(fmt=0, slope=power(-6), const=f32(600.0))
    bins.append((BIAS, r2_three, [[3, 0, 0, True, 0], [0, 3, 7, True, 0], [-3, 1, 0, True, 0], [2, 0, 0, True, 0]]))

    # D32 bias with zexp from 0 to 31
    c3 = config(fmt=2, slope=f32(0.25), const=f32(1000.0))
    bins.append((BIAS, c3, [[1 << 20, -(1 << 19), 1 << 31, True, zexp] for zexp in (0, 31, 0, 31, 17, 1, 30)]))

    # bias extremes
    extreme = [[GRADIENT_MIN, GRADIENT_MAX, Z0_MAX, True, 31], [0, 0, Z0_MIN, True, 0],
               [1 << 27, -(1 << 27), 1 << 31, True, 5], [0, 0, 1 << 31, True, 31], [-1, 0, 0, True, 0]]
    for slope, const, clamp, fmt in ((LARGEST_FINITE, 0, 0, 0), (0, LARGEST_FINITE | 1 << 31, 0, 1),
                                     (SMALLEST_SUBNORMAL, LARGEST_SUBNORMAL, 0, 2),
                                     (PLUS_INFINITY, f32(1.0), 0, 0), (PLUS_INFINITY, MINUS_INFINITY, 0, 0),
                                     (QUIET_NAN, f32(100.0), 0, 1), (f32(1.0), PLUS_INFINITY, f32(2.0 ** -10), 2),
                                     (f32(-1.0), f32(-8.0), f32(-(2.0 ** -12)), 0),
                                     (f32(1.0), f32(8.0), QUIET_NAN, 3), (f32(1.0), f32(8.0), MINUS_ZERO, 1)):
        bins.append((BIAS, config(fmt=fmt, slope=slope, const=const, clamp=clamp), [list(r) for r in extreme]))

    # FP32 at every exponent from 2^-32 to 1.0, each power of two and the value just below the next
    fp32_depths = [0, 1 << 32] + [1 << k for k in range(32)] + [(2 << k) - 1 for k in range(1, 32)]
    bins.append((FORMATS, config(fmt=2), [flat(z0) for z0 in fp32_depths], ONE_EACH))

    # Small ZMIN in FP32, where one unit of 2^-32 is still resolved, with depths around the lower bound
    for zmin in list(range(1, 16)) + [0x55, 0xAA, 0x5555, 0xAAAA, 0x2A_AAAA, 0x55_5555]:
        records = [flat(2 * zmin + step) for step in (-8, -3, -1, 0, 1, 3, 8)]
        bins.append((FORMATS, config(fmt=2, zmin=zmin), records, ONE_EACH))

    # Depth ranges whose bounds together set and clear every fraction bit, each range in both bins, with depths
    # clamped at both bounds and one plane that crosses them
    ranges = [(0x5555_5555, 0x7FFF_FFFF, (0, 1, 2)), (0x2AAA_AAAA, 0x5555_5555, (0, 1, 2)),
              (0x1555_5555, 0x2AAA_AAAA, (0, 1, 2)), (0x15_5555, 0x2A_AAAA, (2,)), (0x2A_AAAA, 0x55_5555, (2,)),
              (0, 0x7F_FFFF, (2,))]
    for zmin, zmax, fmts in ranges:
        records = [flat(2 * zmin - 1), flat(-1), flat(2 * zmin + 1), flat(zmin + zmax), flat(2 * zmax - 1),
                   flat(2 * zmax + 1), flat(2 * zmax + (1 << 21)), flat(Z0_MAX),
                   [1 << 24, 1 << 26, 2 * zmin - (1 << 32), False, 0]]
        for fmt in fmts:
            for _ in range(2):
                bins.append((FORMATS, config(fmt=fmt, zmin=zmin, zmax=zmax), records, ONE_EACH))

    # Pixel and quad tables whose entries differ per sample and, with the second table, set and clear every bit,
    # each table in both bins, on planes steep enough to resolve a sixteenth of a pixel in x and in y
    pixel = [(0, 15), (15, 0), (5, 10), (10, 5), (3, 12), (12, 3)]
    quad = [(0, 31), (31, 0), (10, 21), (21, 10), (3, 28), (28, 3)]
    swapped_pixel = [(y, x) for x, y in pixel]
    swapped_quad = [(y, x) for x, y in quad]
    steep = [[(1 << 20) + 1, (1 << 22) + 3, 1 << 30, False, 0], [-(1 << 20) - 5, (1 << 22) + 7, 1 << 31, False, 0],
             [(1 << 22) + 9, -(1 << 20) - 1, 1 << 30, False, 0], [-(1 << 22) - 3, -(1 << 20) - 3, 3 << 30, False, 0]]
    for offsets in (table(pixel, quad), table(swapped_pixel, swapped_quad)):
        for fmt in (2, 1):
            bins.append((FORMATS, config(fmt=fmt, offsets=offsets), steep))

    return bins


def end_to_end(generator):
    model = zpe.ZpeModel()
    bin_lines = []
    prim_lines = []
    quad_lines = []
    beat_lines = []
    tag = 0
    for group, values, records, *style in end_to_end_bins(generator):
        model.commit(make_config(values))

        # records, the last one closing the bin
        for number, (dzdx, dzdy, z0, bias_en, zexp) in enumerate(records):
            prim = zpe.Prim(dzdx=dzdx, dzdy=dzdy, z0=z0, bias_en=bias_en, zexp=zexp,
                            attr=generator.getrandbits(16), end_of_bin=number == len(records) - 1)
            model.prim(prim.pack())
            prim_lines.append(hex_field(prim.pack(), 128))

        # one request for each flat plane, or every record in both modes, one index past the count, then a last request
        requests = []
        if style == [ONE_EACH]:
            requests = [(index, index % 2) for index in range(len(records))]
        else:
            for index in range(len(records)):
                for mode in (0, 1):
                    requests.append((index, mode))
            requests.append((len(records) + generator.randrange(512 - len(records)), 0))
            requests.append((generator.randrange(len(records)), 1))
        for number, (index, mode) in enumerate(requests):
            slots = [zpe.Slot(x=generator.randrange(256), y=generator.randrange(256), cover=generator.randrange(2**zpe.SAMPLES))
                     for _ in range(zpe.SLOTS)]
            quad = zpe.Quad(index=index, last=number == len(requests) - 1, mode=mode, tag=tag & 0xFF, slots=slots)
            tag += 1
            beat = model.quad(quad.pack())
            quad_lines.append(hex_field(quad.pack(), QUAD_HEX_BITS))
            word = (beat.attr << (BEAT_BITS - 16)) | (beat.tag << (BEAT_BITS - 24)) \
                | (beat.mask << zpe.RES_DEPTH_BITS) | beat.res_depth
            beat_lines.append(hex_field(word, BEAT_BITS))

        header = (group << (HEADER_BITS - 16)) | (len(records) << (HEADER_BITS - 32)) \
            | (len(requests) << (HEADER_BITS - 48))
        for number, value in enumerate(values):
            header |= value << (32 * (len(values) - 1 - number))
        bin_lines.append(hex_field(header, HEADER_BITS))

    return bin_lines, prim_lines, quad_lines, beat_lines


# BYTE LANE VECTORS
# One line for each write, in bus order from the reset values: ahb_hsize (4 bits), the byte address (12), the write
# data (32) and the outcome (32). The outcome is the register's value after the write, or for COMMIT bits 1:0 of the
# commit that the write starts. STATUS, PRIM_COUNT and QUAD_COUNT have 0 there and are not read back.

LANE_BITS = 80
LANE_SEED = 3115

READ_ONLY = [zpe.REG_ID, zpe.REG_STATUS, zpe.REG_PRIM_COUNT, zpe.REG_QUAD_COUNT]
UNMAPPED = [0x004, 0x00C, 0x028, 0x03C, zpe.REG_OFFSET + 4 * zpe.SAMPLES, 0x07C, 0x090, 0x800, 0xFFC]


# Ways to lower a bound from 1.0 with narrow writes, as (size, address bits 1:0, value on the active lanes). From
# 0x8000_0000 they leave 0x7FFF_0000, 0x7FFF_FFFF and 0x7F00_0000.
LOWERING = {
    "halfwords, low address first": [(1, 0, 0x0000_FFFF), (1, 2, 0x7FFF_0000)],
    "halfwords, high address first": [(1, 2, 0x7FFF_0000), (1, 0, 0x0000_FFFF)],
    "bytes upwards": [(0, low, 0x7FFF_FFFF & (0xFF << 8 * low)) for low in range(4)],
}


def byte_lane_writes(generator):
    """(size, address, data) of every write, in bus order."""
    writes = []

    def word():
        return generator.getrandbits(32)

    # random data on the inactive lanes
    def lanes(size, low, active):
        mask = zpe.lane_mask(zpe.write_lanes(low, size))
        return (active & mask) | (word() & ~mask & 0xFFFF_FFFF)

    # a bound lowered from 1.0, from the word 0x8000_0000 unless the register already holds it, and committed
    def lowered(address, order, from_reset=False):
        steps = [] if from_reset else [(2, address, zpe.RANGE_LIMIT)]
        steps += [(size, address + low, lanes(size, low, value)) for size, low, value in LOWERING[order]]
        steps.append((0, zpe.REG_COMMIT, (word() & ~3) | 1))
        return steps

    # visible merges first: a halfword at an odd address of OFFSET[0], ZMAX lowered from its reset value, then a
    # byte of its upper lane
    writes.append((1, zpe.REG_OFFSET + 1, word()))
    writes += lowered(zpe.REG_ZMAX, "halfwords, low address first", from_reset=True)
    writes.append((0, zpe.REG_ZMAX + 3, 0x1200_0000 | generator.getrandbits(24)))

    # every byte and halfword of every staging register, odd halfwords and one wider size, in random order
    for address in REGISTERS:
        group = [(0, address + low, word()) for low in range(4)]
        group += [(1, address + low, word()) for low in range(4)]
        group.append((generator.randint(3, 7), address + generator.randrange(4), word()))
        generator.shuffle(group)
        writes += group

    # the bound on the merged word, crossed in both directions
    for address in (zpe.REG_ZMIN, zpe.REG_ZMAX):
        writes.append((2, address, 0x7FFF_FFFF))
        writes.append((0, address + 3, lanes(0, 3, 0x8000_0000)))
        writes.append((0, address, lanes(0, 0, 0x0000_0000)))
        writes.append((0, address, lanes(0, 0, 0x0000_0001)))
        writes.append((1, address + 3, lanes(1, 3, 0x7FFF_0000)))
        writes.append((1, address + 1, lanes(1, 1, 0x0000_FFFF)))
        writes.append((1, address + 3, lanes(1, 2, 0x8000_0000)))
        writes.append((0, address + 2, lanes(0, 2, 0x0000_0000)))
        writes.append((0, address + 3, lanes(0, 3, 0x8000_0000)))
        writes.append((0, address + 3, lanes(0, 3, 0x0000_0000)))

    # COMMIT without lane 0 and all ones on it, then with lane 0 and each value of bits 1:0
    for size, low in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3)):
        writes.append((size, zpe.REG_COMMIT + low, lanes(size, low, 0xFFFF_FFFF)))
    for size, low, bits in ((0, 0, 1), (1, 1, 3), (generator.randint(3, 7), 2, 2), (0, 0, 0), (1, 0, 1)):
        writes.append((size, zpe.REG_COMMIT + low, (word() & ~3) | bits))

    # read-only and unmapped addresses
    for address in READ_ONLY + UNMAPPED:
        writes.append((0, address + generator.randrange(4), word()))
        writes.append((1, address + generator.randrange(4), word()))

    # every way of lowering each bound. ZMAX goes first and ends at 0x7FFF_FFFF, so that no ZMIN below lies above it
    # and each applied ZMIN still shows in the depths.
    for order in ("halfwords, low address first", "bytes upwards", "halfwords, high address first"):
        writes += lowered(zpe.REG_ZMAX, order)
    for order in LOWERING:
        writes += lowered(zpe.REG_ZMIN, order)
    return writes


def byte_lane_cases(generator):
    registers = zpe.Registers()
    lines = []
    for size, address, data in byte_lane_writes(generator):
        started = registers.write(address, data, size)
        outcome = registers.read(address)
        if address & 0xFFC == zpe.REG_COMMIT:
            outcome = started
        elif outcome is None:
            outcome = 0
        lines.append("".join([hex_field(size, 4), hex_field(address, 12), hex_field(data, 32),
                              hex_field(outcome, 32)]))
    return lines


def main():
    write("bench_bias.hex", bias_cases(), 256)
    write("bench_lane.hex", lane_cases(), 224)
    bin_lines, prim_lines, quad_lines, beat_lines = end_to_end(random.Random(2606))
    write("bench_bins.hex", bin_lines, HEADER_BITS)
    write("bench_prim.hex", prim_lines, 128)
    write("bench_quad.hex", quad_lines, QUAD_HEX_BITS)
    write("bench_beats.hex", beat_lines, BEAT_BITS)
    write("bench_byte_lanes.hex", byte_lane_cases(random.Random(LANE_SEED)), LANE_BITS)


if __name__ == "__main__":
    main()
