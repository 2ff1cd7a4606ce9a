import random
import struct
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

import zpe_model as zpe
from zpe_model import FMT_D16, FMT_D24, FMT_D32

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"

ONE = 1 << 32
Z0_MAX = (1 << 39) - 1
Z0_MIN = -(1 << 39)


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def flat(z, fmt, zmin=0, zmax=0x8000_0000):
    return zpe.lane(z, 0, 0, 0, 0, 0, 0, zmin, zmax, fmt)


# FP32 DECODING

def test_decode_specials():
    assert zpe.decode_fp32(0x0000_0000) == zpe.Float32(False, "finite", Fraction(0))
    assert zpe.decode_fp32(0x8000_0000).negative and zpe.decode_fp32(0x8000_0000).is_zero
    assert zpe.decode_fp32(0x7F80_0000) == zpe.Float32(False, "inf")
    assert zpe.decode_fp32(0xFF80_0000) == zpe.Float32(True, "inf")
    assert zpe.decode_fp32(0x7FC0_0000).is_nan
    assert zpe.decode_fp32(0x7F80_0001).is_nan
    assert zpe.decode_fp32(0xFFFF_FFFF).is_nan


def test_decode_values():
    # smallest subnormal 2^-149, largest subnormal (2^23 - 1) 2^-149
    assert zpe.decode_fp32(0x0000_0001).value == Fraction(1, 2**149)
    assert zpe.decode_fp32(0x807F_FFFF).value == -Fraction(2**23 - 1, 2**149)
    # smallest normal 2^-126, 1.0, largest finite (2 - 2^-23) 2^127
    assert zpe.decode_fp32(0x0080_0000).value == Fraction(1, 2**126)
    assert zpe.decode_fp32(0x3F80_0000).value == 1
    assert zpe.decode_fp32(0x7F7F_FFFF).value == (2 - Fraction(1, 2**23)) * 2**127


def test_decode_matches_struct():
    generator = random.Random(7)
    for _ in range(2000):
        bits = generator.getrandbits(32)
        number = struct.unpack("<f", struct.pack("<I", bits))[0]
        decoded = zpe.decode_fp32(bits)
        if number != number:
            assert decoded.is_nan
        elif number in (float("inf"), float("-inf")):
            assert decoded.is_inf and decoded.negative == (number < 0)
        else:
            assert decoded.value == Fraction(number)


# LANE ROUNDING

@pytest.mark.parametrize("z, fmt, expected", [
    # 2^31 65535 / 2^32 = 32767.5, the only D16 tie, goes to even 32768
    (1 << 31, FMT_D16, 0x8000),
    # 32767.5 - 65535 / 2^32 rounds down to 32767
    ((1 << 31) - 1, FMT_D16, 0x7FFF),
    # 32767.5 + 65535 / 2^32 rounds up to 32768
    ((1 << 31) + 1, FMT_D16, 0x8000),
    # 2^31 (2^24 - 1) / 2^32 = 8388607.5, the only D24 tie, goes to even 8388608
    (1 << 31, FMT_D24, 0x80_0000),
    # 8388607.5 - (2^24 - 1) / 2^32 rounds down to 8388607
    ((1 << 31) - 1, FMT_D24, 0x7F_FFFF),
    # 65535 / 2^32 < 0.5 gives 0, and 2^32 gives 65535
    (1, FMT_D16, 0),
    (ONE, FMT_D16, 0xFFFF),
    # (2^24 - 1) / 2^32 < 0.5 gives 0, and 2^32 gives 2^24 - 1
    (1, FMT_D24, 0),
    (ONE, FMT_D24, 0xFF_FFFF),
    # (2^24 + 1) 2^-32: significand 2^23 + 0.5 ties to even 2^23, so 2^-8
    ((1 << 24) + 1, FMT_D32, 0x3B80_0000),
    # (2^24 + 3) 2^-32: significand 2^23 + 1.5 ties to even 2^23 + 2
    ((1 << 24) + 3, FMT_D32, 0x3B80_0002),
    # (2^31 + 2^7) 2^-32: significand 2^23 + 0.5 ties to even, so 0.5
    ((1 << 31) + (1 << 7), FMT_D32, 0x3F00_0000),
    # (2^31 + 3 2^7) 2^-32: significand 2^23 + 1.5 ties to even 2^23 + 2
    ((1 << 31) + 3 * (1 << 7), FMT_D32, 0x3F00_0002),
    # 1 - 2^-25: significand 2^24 - 0.5 ties to even 2^24, so exactly 1.0
    (ONE - (1 << 7), FMT_D32, 0x3F80_0000),
    # 1 - 2^-25 - 2^-32 rounds down to 1 - 2^-24
    (ONE - (1 << 7) - 1, FMT_D32, 0x3F7F_FFFF),
    # 1 - 2^-32 rounds up to 1.0
    (ONE - 1, FMT_D32, 0x3F80_0000),
    # 2^-7 - 2^-32: significand 2^24 - 0.5 ties up to 2^-7
    ((1 << 25) - 1, FMT_D32, 0x3C00_0000),
    # 1.0 is 0x3F80_0000
    (ONE, FMT_D32, 0x3F80_0000),
    # 2^-32 is a normal number, exponent 95
    (1, FMT_D32, 0x2F80_0000),
    # (2^24 - 1) 2^-32 = (1 - 2^-24) 2^-8 has 24 bits and is exact
    ((1 << 24) - 1, FMT_D32, 0x3B7F_FFFF),
    # zero is +0
    (0, FMT_D32, 0),
    # format 3 acts as D32
    (ONE, 3, 0x3F80_0000),
])
def test_lane_rounding(z, fmt, expected):
    assert flat(z, fmt) == expected


def test_fp32_matches_struct():
    generator = random.Random(11)
    for _ in range(5000):
        zc = generator.randint(0, ONE) >> generator.randint(0, 32)
        assert flat(zc, FMT_D32) == f32(zc / ONE)


# CLAMP

@pytest.mark.parametrize("z, zmin, zmax, fmt, expected", [
    # z exactly 2 zmin = 2^31 stays 0.5
    (1 << 31, 0x4000_0000, 0x8000_0000, FMT_D32, 0x3F00_0000),
    # one unit below 2 zmin is lifted to 0.5
    ((1 << 31) - 1, 0x4000_0000, 0x8000_0000, FMT_D32, 0x3F00_0000),
    # z exactly 2 zmax = 2^30 stays 0.25
    (1 << 30, 0, 0x2000_0000, FMT_D32, 0x3E80_0000),
    # 0.25 + 2^-24 would be 0x3E80_0002 but is cut to 0.25
    ((1 << 30) + (1 << 8), 0, 0x2000_0000, FMT_D32, 0x3E80_0000),
    # below zero gives 0
    (-1, 0, 0x8000_0000, FMT_D16, 0),
    (Z0_MIN, 0, 0x8000_0000, FMT_D32, 0),
    # above one gives 1.0
    (ONE + 1, 0, 0x8000_0000, FMT_D16, 0xFFFF),
    (Z0_MAX, 0, 0x8000_0000, FMT_D24, 0xFF_FFFF),
    # zmin > zmax gives 2 zmax = 2^30: D16 16383.75 rounds to 16384
    (0, 0x6000_0000, 0x2000_0000, FMT_D16, 0x4000),
    (1 << 31, 0x6000_0000, 0x2000_0000, FMT_D32, 0x3E80_0000),
    (ONE, 0x6000_0000, 0x2000_0000, FMT_D32, 0x3E80_0000),
    # zmin = zmax = 0 gives 0 everywhere
    (1 << 31, 0, 0, FMT_D24, 0),
])
def test_clamp(z, zmin, zmax, fmt, expected):
    assert flat(z, fmt, zmin, zmax) == expected


# POSITIONS AND PRODUCTS

@pytest.mark.parametrize("args, expected", [
    # sx = (250 + 10) mod 256 = 4, z = 2^28 4 = 0.25
    ((0, 1 << 28, 0, 250, 0, 10, 0), 0x3E80_0000),
    # sx = (255 + 31) mod 256 = 30, z = 2^24 30 = 30 2^-8
    ((0, 1 << 24, 0, 255, 0, 31, 0), f32(30 / 256)),
    # sy = (255 + 1) mod 256 = 0, so z = z0 = 0.5
    ((1 << 31, 0, 1 << 28, 0, 255, 0, 1), 0x3F00_0000),
    # 2^39 - 1 - 2^31 255 = 2^31 - 1: FP32 rounds up to 0.5
    ((Z0_MAX, -(1 << 31), 0, 255, 0, 0, 0), 0x3F00_0000),
    # 2^39 - 1 + 2 (-2^31) 255 = -545460846593, far below zero
    ((Z0_MAX, -(1 << 31), -(1 << 31), 255, 255, 0, 0), 0),
    # -2^39 + 2 (2^31 - 1) 255 = 545460847102, far above one
    ((Z0_MIN, (1 << 31) - 1, (1 << 31) - 1, 255, 255, 0, 0), 0x3F80_0000),
])
def test_positions(args, expected):
    assert zpe.lane(*args, 0, 0x8000_0000, FMT_D32) == expected


def test_extreme_product_d16():
    # 2^39 - 1 - 2^31 255 = 2^31 - 1: D16 32767.5 - 65535 / 2^32 gives 32767
    assert zpe.lane(Z0_MAX, -(1 << 31), 0, 255, 0, 0, 0, 0, 0x8000_0000, FMT_D16) == 0x7FFF


def test_lane_rejects_bad_fields():
    with pytest.raises(zpe.ModelError):
        zpe.lane(1 << 39, 0, 0, 0, 0, 0, 0, 0, 0x8000_0000, FMT_D16)
    with pytest.raises(zpe.ModelError):
        zpe.lane(0, 0, 0, 0, 0, 0, 0, 0, 0x8000_0001, FMT_D16)


# BIAS

def run_bias(z0=0, dzdx=0, dzdy=0, slope=0.0, const=0.0, clamp=0.0, fmt=FMT_D16, zexp=0):
    def bits(value):
        return value if isinstance(value, int) else f32(value)
    return zpe.bias(z0, dzdx, dzdy, bits(slope), bits(const), bits(clamp), fmt, zexp)


POS_ZERO = 0x0000_0000
NEG_ZERO = 0x8000_0000
POS_INF = 0x7F80_0000
NEG_INF = 0xFF80_0000
QUIET_NAN = 0x7FC0_0000
SIGNAL_NAN = 0xFF80_0001
TINY = 0x0000_0001
NEG_TINY = 0x8000_0001


@pytest.mark.parametrize("kwargs, expected", [
    # design review R2: 600 2^16 + 0.5 ties to even 39321600
    (dict(dzdx=1, slope=2.0**-5, const=600.0), 39321600),
    # design review R2: 600 2^16 + 0.75 rounds up to 39321601
    (dict(dzdx=3, slope=2.0**-6, const=600.0), 39321601),
    # the same with the slope on dzdy and a negative dzdx of smaller size
    (dict(dzdx=-1, dzdy=3, slope=2.0**-6, const=600.0), 39321601),
    # -600 2^16 - 0.5 ties to even -39321600
    (dict(dzdx=-1, slope=-(2.0**-5), const=-600.0), -39321600),
])
def test_bias_r2(kwargs, expected):
    assert run_bias(**kwargs) == expected


@pytest.mark.parametrize("kwargs, expected", [
    # |-2^31| = 2^31: 2^31 2^-28 1.0 = 8 = 2^35 units
    (dict(dzdx=-(1 << 31), dzdy=5, slope=1.0), 1 << 35),
    # m = max(3, 7) = 7: 7 2^-28 2^-4 = 7 units
    (dict(dzdx=3, dzdy=-7, slope=2.0**-4), 7),
    # D24 r = 2^-24: 3 2^-24 = 3 2^8 units
    (dict(const=3.0, fmt=FMT_D24), 768),
    # D32 zexp 0, r = 2^-23: 1.0 2^-23 = 2^9 units
    (dict(const=1.0, fmt=FMT_D32, zexp=0), 512),
    # D32 zexp 31, r = 2^-54: 2^22 2^-54 = 1 unit
    (dict(const=2.0**22, fmt=FMT_D32, zexp=31), 1),
    # D32 zexp 31: 2^21 2^-54 = 0.5 unit ties to 0
    (dict(const=2.0**21, fmt=FMT_D32, zexp=31), 0),
    # D32 zexp 31: 3 2^21 2^-54 = 1.5 units ties to 2
    (dict(const=3 * 2.0**21, fmt=FMT_D32, zexp=31), 2),
    # format 3 acts as D32, zexp 31: 1.0 2^-54 rounds to 0
    (dict(const=1.0, fmt=3, zexp=31), 0),
    # format 3 acts as D32, zexp 0: 1.0 2^-23 = 512 units
    (dict(const=1.0, fmt=3, zexp=0), 512),
    # zexp only matters for D32: D16 1.0 2^-16 = 2^16 units
    (dict(const=1.0, fmt=FMT_D16, zexp=31), 1 << 16),
])
def test_bias_terms(kwargs, expected):
    assert run_bias(**kwargs) == expected


@pytest.mark.parametrize("kwargs, expected", [
    # clamp at 2.5 units: 600 2^16 is cut, and 2.5 ties to 2
    (dict(const=600.0, clamp=5 * 2.0**-33), 2),
    # clamp at 3.5 units ties to 4
    (dict(const=600.0, clamp=7 * 2.0**-33), 4),
    # clamp at -2.5 units with -600 2^16 gives -2
    (dict(const=-600.0, clamp=-5 * 2.0**-33), -2),
    # the sum 2^16 units exactly at the clamp 2^-16 is kept
    (dict(const=1.0, clamp=2.0**-16), 1 << 16),
    # positive clamp 2^-16 cuts +600 2^-16
    (dict(const=600.0, clamp=2.0**-16), 1 << 16),
    # positive clamp leaves a negative sum
    (dict(const=-600.0, clamp=2.0**-16), -39321600),
    # negative clamp -2^-16 cuts -600 2^-16
    (dict(const=-600.0, clamp=-(2.0**-16)), -(1 << 16)),
    # negative clamp leaves a positive sum
    (dict(const=600.0, clamp=-(2.0**-16)), 39321600),
    # +0 and -0 do not clamp
    (dict(const=600.0, clamp=POS_ZERO), 39321600),
    (dict(const=-600.0, clamp=NEG_ZERO), -39321600),
    # +inf and -inf clamps change nothing
    (dict(const=600.0, clamp=POS_INF), 39321600),
    (dict(const=-600.0, clamp=NEG_INF), -39321600),
    # a NaN clamp changes nothing
    (dict(const=600.0, clamp=QUIET_NAN), 39321600),
    (dict(const=-600.0, clamp=SIGNAL_NAN), -39321600),
])
def test_bias_clamp(kwargs, expected):
    assert run_bias(**kwargs) == expected


@pytest.mark.parametrize("kwargs, expected", [
    # 2^39 - 3 + round(2.5) = 2^39 - 1, not saturated
    (dict(z0=Z0_MAX - 2, const=5 * 2.0**-17), Z0_MAX),
    # 2^39 - 3 + round(3.5) = 2^39 + 1 saturates
    (dict(z0=Z0_MAX - 2, const=7 * 2.0**-17), Z0_MAX),
    # 2^39 - 1 + round(0.5) = 2^39 - 1
    (dict(z0=Z0_MAX, const=2.0**-17), Z0_MAX),
    # 2^39 - 2 + round(1.5) = 2^39 saturates
    (dict(z0=Z0_MAX - 1, const=3 * 2.0**-17), Z0_MAX),
    # -2^39 + 2 + round(-2.5) = -2^39, not saturated
    (dict(z0=Z0_MIN + 2, const=-5 * 2.0**-17), Z0_MIN),
    # -2^39 + 2 + round(-3.5) = -2^39 - 2 saturates
    (dict(z0=Z0_MIN + 2, const=-7 * 2.0**-17), Z0_MIN),
    # -2^39 + round(-0.5) = -2^39
    (dict(z0=Z0_MIN, const=-(2.0**-17)), Z0_MIN),
    # largest finite const 2^128 - 2^104 saturates
    (dict(z0=0, const=0x7F7F_FFFF), Z0_MAX),
])
def test_bias_saturation(kwargs, expected):
    assert run_bias(**kwargs) == expected


@pytest.mark.parametrize("kwargs, expected", [
    # 2.5 units ties to 2, and a 2^-177 slope term lifts it to 3
    (dict(const=5 * 2.0**-17), 2),
    (dict(dzdx=1, slope=TINY, const=5 * 2.0**-17), 3),
    # 2.5 - 2^-177 rounds to 2
    (dict(dzdx=1, slope=NEG_TINY, const=5 * 2.0**-17), 2),
    # slope term 0.5 unit ties to 0, a const of 2^-149 2^-16 lifts it to 1
    (dict(dzdx=1, slope=2.0**-5, const=TINY), 1),
    # 0.5 - 2^-165 rounds to 0
    (dict(dzdx=1, slope=2.0**-5, const=NEG_TINY), 0),
    # the largest subnormal slope scale gives at most 2^31 2^-28 2^-126, far below a unit
    (dict(z0=5, dzdx=-(1 << 31), slope=0x007F_FFFF), 5),
    # a positive subnormal clamp cuts 600 2^16 to nearly 0
    (dict(const=600.0, clamp=TINY), 0),
    # a negative subnormal clamp cuts -600 2^16 to nearly 0
    (dict(const=-600.0, clamp=NEG_TINY), 0),
    # the largest subnormal clamp 2^-126 is still below half a unit
    (dict(const=600.0, clamp=0x007F_FFFF), 0),
])
def test_bias_subnormals(kwargs, expected):
    assert run_bias(**kwargs) == expected


@pytest.mark.parametrize("kwargs, expected", [
    # SLOPE_SCALE +0 and -0: only the const term, 2^16 units
    (dict(z0=100, dzdx=5, slope=POS_ZERO, const=1.0), 100 + (1 << 16)),
    (dict(z0=100, dzdx=5, slope=NEG_ZERO, const=1.0), 100 + (1 << 16)),
    # SLOPE_SCALE +inf and -inf with m > 0 saturate
    (dict(z0=100, dzdx=5, slope=POS_INF, const=1.0), Z0_MAX),
    (dict(z0=100, dzdx=5, slope=NEG_INF, const=1.0), Z0_MIN),
    # SLOPE_SCALE inf with m = 0: 0 inf gives o = 0
    (dict(z0=100, slope=POS_INF, const=1.0), 100),
    (dict(z0=100, slope=NEG_INF, const=-1.0), 100),
    # SLOPE_SCALE NaN gives o = 0
    (dict(z0=100, dzdx=5, slope=QUIET_NAN, const=1.0), 100),
    (dict(z0=100, dzdx=5, slope=SIGNAL_NAN, const=1.0), 100),
    # CONST_BIAS +0 and -0: only the slope term, 5 2^-28 2^-4 = 5 units
    (dict(z0=100, dzdx=5, slope=2.0**-4, const=POS_ZERO), 105),
    (dict(z0=100, dzdx=5, slope=2.0**-4, const=NEG_ZERO), 105),
    # CONST_BIAS +inf and -inf saturate
    (dict(z0=100, dzdx=5, slope=1.0, const=POS_INF), Z0_MAX),
    (dict(z0=100, dzdx=5, slope=1.0, const=NEG_INF), Z0_MIN),
    # CONST_BIAS NaN gives o = 0
    (dict(z0=100, dzdx=5, slope=1.0, const=QUIET_NAN), 100),
    (dict(z0=100, dzdx=5, slope=1.0, const=SIGNAL_NAN), 100),
    # inf - inf gives o = 0
    (dict(z0=100, dzdx=5, slope=POS_INF, const=NEG_INF), 100),
    (dict(z0=100, dzdx=5, slope=NEG_INF, const=POS_INF), 100),
    # inf + inf of one sign saturates
    (dict(z0=100, dzdx=5, slope=POS_INF, const=POS_INF), Z0_MAX),
    # 0 inf and a NaN const still give o = 0
    (dict(z0=100, slope=POS_INF, const=QUIET_NAN), 100),
    # +inf against a positive clamp 2^-16 is cut to 2^16 units
    (dict(z0=100, dzdx=5, slope=POS_INF, clamp=2.0**-16), 100 + (1 << 16)),
    # -inf is below a positive clamp and saturates
    (dict(z0=100, dzdx=5, slope=NEG_INF, clamp=2.0**-16), Z0_MIN),
    # -inf against a negative clamp -2^-16 is cut to -2^16 units
    (dict(z0=100, dzdx=5, const=NEG_INF, clamp=-(2.0**-16)), 100 - (1 << 16)),
    # +inf against a +inf clamp stays infinite
    (dict(z0=100, const=POS_INF, clamp=POS_INF), Z0_MAX),
    # o = 0 from a NaN is not moved by a clamp
    (dict(z0=100, const=QUIET_NAN, clamp=-(2.0**-16)), 100),
])
def test_bias_specials(kwargs, expected):
    assert run_bias(**kwargs) == expected


def test_bias_separate_rounding():
    # round(min(o, K)) = min(round(o), round(K)) on finite values
    generator = random.Random(3)
    for _ in range(2000):
        slope = f32(generator.uniform(-4, 4) * 2.0 ** generator.randint(-40, 10))
        const = f32(generator.uniform(-4, 4) * 2.0 ** generator.randint(-20, 30))
        clamp = f32(generator.uniform(-4, 4) * 2.0 ** generator.randint(-40, 10))
        dzdx = generator.randint(-(1 << 31), (1 << 31) - 1)
        fmt = generator.randint(0, 3)
        zexp = generator.randint(0, 31)
        steepest = Fraction(abs(dzdx), 1 << 28)
        offset = steepest * zpe.decode_fp32(slope).value
        offset += zpe.depth_unit(fmt, zexp) * zpe.decode_fp32(const).value
        rounded = zpe.round_even(offset * ONE)
        limit = zpe.decode_fp32(clamp).value
        if limit > 0:
            rounded = min(rounded, zpe.round_even(limit * ONE))
        elif limit < 0:
            rounded = max(rounded, zpe.round_even(limit * ONE))
        expected = min(max(rounded, Z0_MIN), Z0_MAX)
        assert zpe.bias(0, dzdx, 0, slope, const, clamp, fmt, zexp) == expected


# PACKING

def test_prim_fields():
    prim = zpe.Prim(dzdx=-1, dzdy=2, z0=-(1 << 39), end_of_bin=True, marker=False,
                    bias_en=True, attr=0xBEEF, zexp=31)
    word = prim.pack()
    assert word & 0xFFFF_FFFF == 0xFFFF_FFFF
    assert (word >> 32) & 0xFFFF_FFFF == 2
    assert (word >> 64) & (2**40 - 1) == 1 << 39
    assert (word >> 104) & 7 == 0b101
    assert (word >> 107) & 0xFFFF == 0xBEEF
    assert word >> 123 == 31
    assert zpe.Prim.unpack(word) == prim


def test_record_word():
    record = zpe.Record(dzdx=-5, dzdy=7, z0=-3, attr=0xFFFF)
    word = record.pack()
    assert word >> 120 == 0
    assert (word >> 104) & 0xFFFF == 0xFFFF
    assert (word >> 64) & (2**40 - 1) == 2**40 - 3
    assert zpe.Record.unpack(word) == record


def test_quad_fields():
    assert zpe.QUAD_BITS == 371
    slots = [zpe.Slot(x=k, y=255 - k, cover=k % 64) for k in range(16)]
    quad = zpe.Quad(index=511, last=True, mode=1, tag=0xA5, slots=slots)
    word = quad.pack()
    assert word & 0x7FF == 511 | 1 << 9 | 1 << 10
    assert (word >> 11) & 0xFF == 0xA5
    # slot 15 at 19 + 15 22 = 349: x = 15, y = 240, cover = 15
    assert word >> 349 == 15 | 240 << 8 | 15 << 16
    assert zpe.Quad.unpack(word) == quad


def test_beat_ports():
    depth = list(range(96))
    beat = zpe.Beat(tag=1, attr=2, depth=depth, mask=0)
    word = beat.res_depth
    assert word.bit_length() <= 3072
    # slot 3 sample 2 at bits 32 20 + 31 : 32 20
    assert (word >> (32 * 20)) & 0xFFFF_FFFF == 20
    assert zpe.Beat.from_ports(1, 2, word, 0) == beat


def test_offset_defaults():
    config = zpe.Config()
    assert config.offsets == [0x0008_0826, 0x0008_186E, 0x0018_08A2, 0x0018_18EA, 0x0008_1054, 0x0018_10BC]
    assert [config.sample_offset(0, s) for s in range(6)] == [(6, 2), (14, 6), (2, 10), (10, 14), (4, 5), (12, 11)]
    assert [config.sample_offset(1, s) for s in range(6)] == [(8, 8), (24, 8), (8, 24), (24, 24), (16, 8), (16, 24)]


def test_register_writes():
    config = zpe.Config()
    config.write(zpe.REG_ZMIN, 0xFFFF_FFFF)
    config.write(zpe.REG_ZMAX, 0x8000_0001)
    config.write(zpe.REG_FORMAT, 0xFFFF_FFFF)
    config.write(zpe.REG_OFFSET + 4, 0xFFFF_FFFF)
    assert config.read(zpe.REG_ZMIN) == 0x8000_0000
    assert config.read(zpe.REG_ZMAX) == 0x8000_0000
    assert config.read(zpe.REG_FORMAT) == 3
    assert config.read(zpe.REG_OFFSET + 4) == 0x001F_1FFF
    config.write(zpe.REG_ZMIN, 0x7FFF_FFFF)
    assert config.read(zpe.REG_ZMIN) == 0x7FFF_FFFF


# BYTE LANES

@pytest.mark.parametrize("size, low, lanes", [
    (0, 0, 0b0001), (0, 1, 0b0010), (0, 2, 0b0100), (0, 3, 0b1000),
    # a halfword at an odd address drops bit 0
    (1, 0, 0b0011), (1, 1, 0b0011), (1, 2, 0b1100), (1, 3, 0b1100),
    (2, 0, 0b1111), (2, 3, 0b1111),
    # sizes wider than the bus write the whole word
    (3, 1, 0b1111), (4, 2, 0b1111), (5, 3, 0b1111), (6, 0, 0b1111), (7, 1, 0b1111),
])
def test_write_lanes(size, low, lanes):
    assert zpe.write_lanes(0x040 | low, size) == lanes


def test_write_lanes_rejects_bad_size():
    with pytest.raises(zpe.ModelError):
        zpe.write_lanes(0, 8)


def test_byte_writes_keep_other_bytes():
    config = zpe.Config()
    for address in (zpe.REG_SLOPE_SCALE, zpe.REG_CONST_BIAS, zpe.REG_BIAS_CLAMP):
        config.write(address, 0x1122_3344)
        config.write(address + 2, 0xA55A_A5A5, size=0)
        assert config.read(address) == 0x115A_3344
        config.write(address + 1, 0xDEAD_BEEF, size=1)
        assert config.read(address) == 0x115A_BEEF
        config.write(address + 3, 0x0F00_0000, size=1)
        assert config.read(address) == 0x0F00_BEEF
        config.write(address + 3, 0xCAFE_F00D, size=7)
        assert config.read(address) == 0xCAFE_F00D


def test_range_bound_on_the_merged_word():
    config = zpe.Config()
    # 0x8000_0000 with 0x01 in lane 0 is above the bound
    config.write(zpe.REG_ZMAX, 0xFFFF_FF01, size=0)
    assert config.zmax == 0x8000_0000
    # the upper halfword alone brings it down, and lane 0 alone then keeps it there
    config.write(zpe.REG_ZMAX + 2, 0x7FFF_0000, size=1)
    assert config.zmax == 0x7FFF_0000
    config.write(zpe.REG_ZMAX, 0x0000_00FF, size=0)
    assert config.zmax == 0x7FFF_00FF
    # 0x80 in lane 3 over low bytes of 0 is exactly the bound, over 0x01 it is above
    config.write(zpe.REG_ZMIN + 3, 0x8000_0000, size=0)
    assert config.zmin == 0x8000_0000
    config.write(zpe.REG_ZMIN, 0x0000_0001, size=0)
    assert config.zmin == 0x8000_0000
    config.write(zpe.REG_ZMIN, 0x0000_0001, size=2)
    config.write(zpe.REG_ZMIN + 3, 0x8000_0000, size=0)
    assert config.zmin == 0x8000_0000
    # the stored value, not the written data, gives the other bytes
    config.write(zpe.REG_ZMIN + 1, 0x0000_0000, size=1)
    assert config.zmin == 0x8000_0000
    config.write(zpe.REG_ZMIN + 2, 0x0000_0000, size=1)
    assert config.zmin == 0


# from 1.0, a write that leaves 0x80 in lane 3 and anything above it in the lower lanes is lost
@pytest.mark.parametrize("address", [zpe.REG_ZMIN, zpe.REG_ZMAX])
@pytest.mark.parametrize("writes, expected", [
    ([(0, 0x1234_FFFF, 1), (2, 0x7FFF_5678, 1)], 0x7FFF_0000),
    ([(2, 0x7FFF_5678, 1), (0, 0x1234_FFFF, 1)], 0x7FFF_FFFF),
    ([(low, 0x7FFF_FFFF, 0) for low in range(4)], 0x7F00_0000),
])
def test_bound_lowered_from_one(address, writes, expected):
    config = zpe.Config()
    config.write(address, 0x8000_0000)
    for low, data, size in writes:
        config.write(address + low, data, size=size)
    assert config.read(address) == expected


def test_format_takes_lane_zero_only():
    config = zpe.Config()
    for low in (1, 2, 3):
        config.write(zpe.REG_FORMAT + low, 0xFFFF_FFFF, size=0)
        assert config.format == 0
    config.write(zpe.REG_FORMAT + 2, 0xFFFF_FFFF, size=1)
    assert config.format == 0
    config.write(zpe.REG_FORMAT + 1, 0xFFFF_FF02, size=1)
    assert config.format == 2
    config.write(zpe.REG_FORMAT, 0x0000_00FF, size=0)
    assert config.format == 3


def test_offset_lanes():
    config = zpe.Config()
    address = zpe.REG_OFFSET + 8
    default = zpe.offset_reset(2)
    config.write(address + 3, 0xFFFF_FFFF, size=0)
    assert config.read(address) == default
    config.write(address + 1, 0xFFFF_FFFF, size=0)
    assert config.read(address) == (default & ~0x1F00) | 0x1F00
    assert config.sample_offset(1, 2) == (31, 24)
    config.write(address + 2, 0x0003_0000, size=0)
    assert config.sample_offset(1, 2) == (31, 3)
    config.write(address, 0x0000_0071, size=0)
    assert config.sample_offset(0, 2) == (1, 7)
    assert config.read(address) == 0x0003_1F71
    config.write(address + 2, 0xFFFF_FFFF, size=1)
    assert config.read(address) == 0x001F_1F71


def test_commit_lanes():
    registers = zpe.Registers()
    assert registers.write(zpe.REG_COMMIT, 0xFFFF_FF01, size=0) == 1
    assert registers.write(zpe.REG_COMMIT + 1, 0x0000_0003, size=1) == 3
    assert registers.write(zpe.REG_COMMIT + 3, 0x0000_0002, size=4) == 2
    assert registers.write(zpe.REG_COMMIT, 0xFFFF_FF00, size=0) == 0
    for low, size in ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1)):
        assert registers.write(zpe.REG_COMMIT + low, 0xFFFF_FFFF, size=size) == 0
    assert registers.staging == zpe.Config()


def test_read_only_and_unmapped_writes():
    registers = zpe.Registers()
    for address in (zpe.REG_ID, zpe.REG_STATUS, zpe.REG_PRIM_COUNT, zpe.REG_QUAD_COUNT, 0x004, 0x03C, 0x058, 0xFFC):
        for low, size in ((0, 0), (3, 0), (1, 1), (2, 1), (0, 2), (1, 6)):
            assert registers.write(address + low, 0xFFFF_FFFF, size=size) == 0
    assert registers.staging == zpe.Config()
    assert registers.read(zpe.REG_ID + 3) == zpe.ID_VALUE
    assert registers.read(0x05B) == 0
    assert registers.read(zpe.REG_STATUS) is None


def test_writes_in_bus_order():
    registers = zpe.Registers()
    for low, data in ((0, 0x11), (1, 0x2200), (2, 0x33_0000), (3, 0x4400_0000)):
        registers.write(zpe.REG_CONST_BIAS + low, data | 0x5A5A_5A5A & ~(0xFF << 8 * low), size=0)
    assert registers.read(zpe.REG_CONST_BIAS) == 0x4433_2211


def test_config_beat():
    beat = zpe.Config().beat()
    assert beat & 0xF == 0b0100
    assert (beat >> 38) & 0xFFFF_FFFF == 0x8000_0000
    # pixel table sample 1 at 78: off_x 14, off_y 6
    assert (beat >> 78) & 0xFF == 14 | 6 << 4
    # quad table at 70 + 8 6 = 118, sample 3 at 118 + 30: off_x 24, off_y 24
    assert (beat >> 148) & 0x3FF == 24 | 24 << 5
    # sample 5 at 118 + 50: off_x 16, off_y 24, the last field
    assert (beat >> 168) & 0x3FF == 16 | 24 << 5
    assert beat >> 178 == 0


# BINS

def record_word(attr=0, end_of_bin=False, marker=False, **fields):
    return zpe.Prim(attr=attr, end_of_bin=end_of_bin, marker=marker, **fields).pack()


def request_word(index=0, last=False, tag=0, mode=0, cover=2**zpe.SAMPLES - 1):
    slots = [zpe.Slot(x=8 * k, y=4 * k, cover=cover) for k in range(16)]
    return zpe.Quad(index=index, last=last, mode=mode, tag=tag, slots=slots).pack()


def bin_states(model):
    return (model.status() >> 4) & 3, (model.status() >> 6) & 3


def test_after_reset():
    model = zpe.ZpeModel()
    assert model.status() == 1
    assert model.can_accept_prim()
    assert not model.can_accept_quad()


def test_overflow_at_513():
    model = zpe.ZpeModel()
    for index in range(512):
        model.prim(record_word(attr=index))
    assert not model.prim_overflow
    assert bin_states(model) == (zpe.FILLING, zpe.EMPTY)

    # the 513th is dropped, and its end_of_bin still closes the bin
    model.prim(record_word(attr=512, end_of_bin=True))
    assert model.prim_overflow
    assert model.prim_count == 512
    assert bin_states(model) == (zpe.READING, zpe.EMPTY)
    assert model.quad(request_word(index=511)).attr == 511
    assert not model.quad_range


def test_marker_after_full_bin():
    model = zpe.ZpeModel()
    for index in range(512):
        model.prim(record_word(attr=index))
    model.prim(record_word(marker=True))
    assert not model.prim_overflow
    assert model.prim_count == 512
    assert bin_states(model) == (zpe.READING, zpe.EMPTY)


def test_empty_bins_between_full_ones():
    model = zpe.ZpeModel()
    model.prim(record_word(attr=1, end_of_bin=True))
    assert model.fill_bin == 1

    # lone markers close bin 1 with no record, and the fill side stays on it
    model.prim(record_word(marker=True))
    assert model.fill_bin == 1
    assert bin_states(model) == (zpe.READING, zpe.EMPTY)
    model.prim(record_word(marker=True))
    model.prim(record_word(attr=2, end_of_bin=True))
    assert bin_states(model) == (zpe.READING, zpe.FULL)
    assert model.fill_bin == 0

    # both bins taken, so no primitive is accepted
    assert not model.can_accept_prim()

    # reads follow the fill order, and the last request releases the bin
    assert model.quad(request_word(last=True)).attr == 1
    assert bin_states(model) == (zpe.EMPTY, zpe.READING)
    assert model.can_accept_prim()
    assert model.quad(request_word(last=True)).attr == 2
    assert bin_states(model) == (zpe.EMPTY, zpe.EMPTY)
    assert not model.can_accept_quad()


def test_fill_waits_for_release():
    model = zpe.ZpeModel()
    model.prim(record_word(attr=1, end_of_bin=True))
    model.prim(record_word(attr=2, end_of_bin=True))
    assert not model.can_accept_prim()
    with pytest.raises(zpe.ModelError):
        model.prim(record_word(attr=3))
    model.quad(request_word(index=0))
    assert not model.can_accept_prim()
    model.quad(request_word(index=0, last=True))
    model.prim(record_word(attr=3, end_of_bin=True))
    assert bin_states(model) == (zpe.FULL, zpe.READING)


def test_request_beyond_count():
    model = zpe.ZpeModel()
    config = zpe.Config(format=FMT_D32, zmin=0x2000_0000)
    model.commit(config)
    for index in range(3):
        model.prim(record_word(attr=7, z0=1 << 31, end_of_bin=index == 2))

    # index 3 reads zeros: mask 0, attr 0, and z0 = 0 clamped up to 0.25
    beat = model.quad(request_word(index=3, tag=9))
    assert (beat.tag, beat.attr, beat.mask) == (9, 0, 0)
    assert beat.depth == [0x3E80_0000] * 96
    assert model.quad_range

    # index 2 is in range and gives 0.5
    beat = model.quad(request_word(index=2, tag=10))
    assert (beat.tag, beat.attr, beat.mask) == (10, 7, 2**96 - 1)
    assert beat.depth == [0x3F00_0000] * 96

    model.clear_errors()
    model.quad(request_word(index=511, last=True))
    assert model.quad_range


def test_config_binding():
    model = zpe.ZpeModel()
    first = zpe.Config(format=FMT_D16, const_bias=f32(1.0))
    second = zpe.Config(format=FMT_D32, const_bias=f32(1.0))
    model.commit(first)
    assert not model.config_lost

    # the bin binds D16 at its first record, so the later commit waits for the next bin
    model.prim(record_word(attr=1, bias_en=True))
    model.commit(second)
    model.prim(record_word(attr=2, bias_en=True, end_of_bin=True))
    model.prim(record_word(attr=3, bias_en=True, zexp=0, end_of_bin=True))

    # bias 1.0 2^-16 in D16 is 2^16 units, and 1.0 2^-23 in D32 is 2^9 units
    assert [record.z0 for record in model.bins[0].records] == [1 << 16, 1 << 16]
    assert [record.z0 for record in model.bins[1].records] == [1 << 9]

    # D16 of 2^16 units is round(65535 2^-16) = 1; D32 of 2^9 units is 2^-23
    assert model.quad(request_word(last=True)).depth[0] == 1
    assert model.quad(request_word(last=True)).depth[0] == 0x3400_0000


def test_marker_binds_and_releases_config():
    model = zpe.ZpeModel()
    model.prim(record_word(marker=True))
    model.commit(zpe.Config(format=FMT_D24))
    model.prim(record_word(z0=1 << 31, end_of_bin=True))
    # D24 of 0.5 is the tie 8388607.5, even 8388608
    assert model.quad(request_word(last=True)).depth[0] == 0x80_0000


def test_offsets_and_mask():
    model = zpe.ZpeModel()
    config = zpe.Config(format=FMT_D32)
    config.write(zpe.REG_OFFSET, 0x0000_0000)
    model.commit(config)
    model.prim(record_word(dzdx=1 << 24, end_of_bin=True))
    slots = [zpe.Slot(x=16 * k, y=0, cover=1 << (k % 6)) for k in range(16)]
    beat = model.quad(zpe.Quad(mode=0, slots=slots).pack())

    # slot k sample 0 at sx = 16 k: k 2^-4; sample 1 at 16 k + 14
    assert beat.depth[6 * 3] == f32(3 / 16)
    assert beat.depth[6 * 3 + 1] == f32((48 + 14) / 256)
    assert beat.mask == sum(1 << (6 * k + k % 6) for k in range(16))

    # quad mode, sample 3 of slot 15 at (240 + 24) mod 256 = 8; sample 5 at 240 + 16 = 0
    beat = model.quad(zpe.Quad(mode=1, slots=slots, last=True).pack())
    assert beat.depth[6 * 15 + 3] == f32(8 / 256)
    assert beat.depth[6 * 15 + 5] == 0


def test_compute_reset():
    model = zpe.ZpeModel()
    model.commit(zpe.Config(format=FMT_D24))
    model.prim(record_word(end_of_bin=True))
    model.prim(record_word())
    model.quad(request_word(index=5))
    assert model.status() == 0b0111_0100
    model.compute_reset()
    assert model.status() == 1
    assert (model.prim_count, model.quad_count) == (0, 0)
    assert model.applied == zpe.Config()
    assert model.fill_bin == 0
    assert not model.can_accept_quad()


def test_counters_wrap():
    model = zpe.ZpeModel()
    model.prim_count = 0xFFFF_FFFF
    model.prim(record_word(end_of_bin=True))
    assert model.prim_count == 0


# VECTORS

def test_vectors_match_files(tmp_path):
    subprocess.run([sys.executable, str(HERE / "vectors.py"), str(tmp_path)], check=True)
    for name in ("lane_vectors.hex", "bias_vectors.hex"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text()


def test_byte_lane_vectors_match_file():
    sys.path.insert(0, str(CASES))
    import gen_cases
    lines = gen_cases.byte_lane_cases(random.Random(gen_cases.LANE_SEED))
    text = (CASES / "bench_byte_lanes.hex").read_text().splitlines()
    assert text[1:-1] == lines
    assert text[-1] == "F" * (gen_cases.LANE_BITS // 4)
