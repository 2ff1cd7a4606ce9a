import copy
import math
import struct
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

# SIZING
SAMPLES = 6
TILE_ROWS = 2
TILE_COLS = 8
SLOTS = TILE_ROWS * TILE_COLS
BIN_RECORDS = 512

# FIELD WIDTHS
Z0_BITS = 40
GRADIENT_BITS = 32
POSITION_BITS = 8
DEPTH_BITS = 32
ATTR_BITS = 16
ZEXP_BITS = 5
TAG_BITS = 8
SLOT_BITS = 2 * POSITION_BITS + SAMPLES
PRIM_BITS = 128
WORD_BITS = 128
QUAD_BITS = 19 + SLOTS * SLOT_BITS
RES_DEPTH_BITS = SLOTS * SAMPLES * DEPTH_BITS
RES_MASK_BITS = SLOTS * SAMPLES

Z0_MIN = -(1 << (Z0_BITS - 1))
Z0_MAX = (1 << (Z0_BITS - 1)) - 1
ONE = 1 << 32                                   # 1.0 in units of 2^-32

# DEPTH FORMATS
FMT_D16 = 0
FMT_D24 = 1
FMT_D32 = 2

# REGISTERS
REG_ID = 0x000
REG_FORMAT = 0x010
REG_ZMIN = 0x014
REG_ZMAX = 0x018
REG_SLOPE_SCALE = 0x01C
REG_CONST_BIAS = 0x020
REG_BIAS_CLAMP = 0x024
REG_OFFSET = 0x040
REG_COMMIT = 0x080
REG_STATUS = 0x084
REG_PRIM_COUNT = 0x088
REG_QUAD_COUNT = 0x08C

ID_VALUE = 0x5A50_0000 | SAMPLES
RANGE_LIMIT = 0x8000_0000                       # 1.0 with 31 fraction bits
OFFSET_MASK = 0x001F_1FFF

# BIN STATES
EMPTY = 0
FILLING = 1
FULL = 2
READING = 3


class ModelError(Exception):
    pass


# BIT FIELDS

def get_bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def put_bits(value, lsb, width):
    if not 0 <= value < (1 << width):
        raise ModelError(f"{value:#x} does not fit in {width} bits")
    return value << lsb


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    check_signed(value, width, "value")
    return value & ((1 << width) - 1)


def check_signed(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ModelError(f"{name} = {value} is not a signed {width}-bit value")


def check_range(value, low, high, name):
    if not low <= value <= high:
        raise ModelError(f"{name} = {value} is outside {low} to {high}")


# ROUNDING

def round_even(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2):
        return floor + 1
    if rest == Fraction(1, 2) and floor % 2 == 1:
        return floor + 1
    return floor


# FP32

@dataclass(frozen=True)
class Float32:
    negative: bool
    kind: str                                   # "finite", "inf" or "nan"
    value: Fraction = Fraction(0)

    @property
    def is_nan(self):
        return self.kind == "nan"

    @property
    def is_inf(self):
        return self.kind == "inf"

    @property
    def is_zero(self):
        return self.kind == "finite" and self.value == 0

    def extended(self):
        if self.is_inf:
            return -math.inf if self.negative else math.inf
        return self.value


def decode_fp32(bits):
    check_range(bits, 0, 0xFFFF_FFFF, "FP32 pattern")
    negative = bool(bits >> 31)
    exponent = get_bits(bits, 23, 8)
    mantissa = get_bits(bits, 0, 23)

    if exponent == 0xFF:
        return Float32(negative, "nan" if mantissa else "inf")

    # Subnormals keep their value.
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)
    return Float32(negative, "finite", -magnitude if negative else magnitude)


def fp32_bits(value):
    """FP32 pattern of a value that binary32 holds exactly."""
    bits = struct.unpack("<I", struct.pack("<f", float(value)))[0]
    if decode_fp32(bits).value != Fraction(value):
        raise ModelError(f"{value} is not exact in FP32")
    return bits


def depth_to_fp32(zc):
    if zc == 0:
        return 0

    # Keep 24 significant bits, then renormalize a carry out of the top.
    exponent = zc.bit_length() - 33
    shift = zc.bit_length() - 24
    if shift > 0:
        significand = round_even(Fraction(zc, 1 << shift))
    else:
        significand = zc << -shift
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    return ((exponent + 127) << 23) | (significand - (1 << 23))


# LANE

def convert_depth(zc, fmt):
    check_range(zc, 0, ONE, "clamped depth")
    if fmt == FMT_D16:
        return round_even(Fraction(zc * 0xFFFF, ONE))
    if fmt == FMT_D24:
        return round_even(Fraction(zc * 0xFF_FFFF, ONE))
    return depth_to_fp32(zc)


def lane(z0, dzdx, dzdy, x, y, off_x, off_y, zmin, zmax, fmt):
    check_signed(z0, Z0_BITS, "z0")
    check_signed(dzdx, GRADIENT_BITS, "dzdx")
    check_signed(dzdy, GRADIENT_BITS, "dzdy")
    check_range(x, 0, 255, "x")
    check_range(y, 0, 255, "y")
    check_range(off_x, 0, 31, "off_x")
    check_range(off_y, 0, 31, "off_y")
    check_range(zmin, 0, RANGE_LIMIT, "zmin")
    check_range(zmax, 0, RANGE_LIMIT, "zmax")
    check_range(fmt, 0, 3, "format")

    # sample position
    sx = (x + off_x) % 256
    sy = (y + off_y) % 256

    # exact plane value, units of 2^-32
    z = z0 + dzdx * sx + dzdy * sy

    # clamp to the depth range
    zc = min(max(z, 2 * zmin), 2 * zmax)

    return convert_depth(zc, fmt)


# BIAS UNIT

def depth_unit(fmt, zexp):
    if fmt == FMT_D16:
        return Fraction(1, 1 << 16)
    if fmt == FMT_D24:
        return Fraction(1, 1 << 24)
    return Fraction(1, 1 << (zexp + 23))


def _times(exact, operand):
    # exact is finite and not negative; None stands for NaN
    if operand.is_nan:
        return None
    if operand.is_inf:
        if exact == 0:
            return None
        return operand.extended()
    return exact * operand.value


def _plus(first, second):
    infinities = (math.inf, -math.inf)
    if first is None or second is None:
        return None
    if first in infinities and second in infinities and first != second:
        return None
    if first in infinities:
        return first
    if second in infinities:
        return second
    return first + second


def bias(z0, dzdx, dzdy, slope_scale_bits, const_bias_bits, bias_clamp_bits, fmt, zexp):
    check_signed(z0, Z0_BITS, "z0")
    check_signed(dzdx, GRADIENT_BITS, "dzdx")
    check_signed(dzdy, GRADIENT_BITS, "dzdy")
    check_range(fmt, 0, 3, "format")
    check_range(zexp, 0, 31, "zexp")
    slope_scale = decode_fp32(slope_scale_bits)
    const_bias = decode_fp32(const_bias_bits)
    bias_clamp = decode_fp32(bias_clamp_bits)

    # exact offset
    steepest = Fraction(max(abs(dzdx), abs(dzdy)), 1 << 28)
    slope_term = _times(steepest, slope_scale)
    const_term = _times(depth_unit(fmt, zexp), const_bias)
    offset = _plus(slope_term, const_term)
    if offset is None:
        offset = Fraction(0)

    # clamp
    if not bias_clamp.is_nan and not bias_clamp.is_zero:
        limit = bias_clamp.extended()
        if limit > 0:
            offset = min(offset, limit)
        else:
            offset = max(offset, limit)

    # round once and saturate
    if offset == math.inf:
        return Z0_MAX
    if offset == -math.inf:
        return Z0_MIN
    return min(max(z0 + round_even(offset * ONE), Z0_MIN), Z0_MAX)


# RECORDS

@dataclass
class Prim:
    dzdx: int = 0
    dzdy: int = 0
    z0: int = 0
    end_of_bin: bool = False
    marker: bool = False
    bias_en: bool = False
    attr: int = 0
    zexp: int = 0

    def pack(self):
        return (put_bits(to_unsigned(self.dzdx, GRADIENT_BITS), 0, 32)
                | put_bits(to_unsigned(self.dzdy, GRADIENT_BITS), 32, 32)
                | put_bits(to_unsigned(self.z0, Z0_BITS), 64, 40)
                | put_bits(int(self.end_of_bin), 104, 1)
                | put_bits(int(self.marker), 105, 1)
                | put_bits(int(self.bias_en), 106, 1)
                | put_bits(self.attr, 107, ATTR_BITS)
                | put_bits(self.zexp, 123, ZEXP_BITS))

    @classmethod
    def unpack(cls, word):
        check_range(word, 0, (1 << PRIM_BITS) - 1, "prim_data")
        return cls(dzdx=to_signed(get_bits(word, 0, 32), GRADIENT_BITS),
                   dzdy=to_signed(get_bits(word, 32, 32), GRADIENT_BITS),
                   z0=to_signed(get_bits(word, 64, 40), Z0_BITS),
                   end_of_bin=bool(get_bits(word, 104, 1)),
                   marker=bool(get_bits(word, 105, 1)),
                   bias_en=bool(get_bits(word, 106, 1)),
                   attr=get_bits(word, 107, ATTR_BITS),
                   zexp=get_bits(word, 123, ZEXP_BITS))


@dataclass
class Record:
    dzdx: int = 0
    dzdy: int = 0
    z0: int = 0
    attr: int = 0

    def pack(self):
        return (put_bits(to_unsigned(self.dzdx, GRADIENT_BITS), 0, 32)
                | put_bits(to_unsigned(self.dzdy, GRADIENT_BITS), 32, 32)
                | put_bits(to_unsigned(self.z0, Z0_BITS), 64, 40)
                | put_bits(self.attr, 104, ATTR_BITS))

    @classmethod
    def unpack(cls, word):
        check_range(word, 0, (1 << WORD_BITS) - 1, "stored word")
        if get_bits(word, 120, 8):
            raise ModelError("stored word bits 127:120 must be zero")
        return cls(dzdx=to_signed(get_bits(word, 0, 32), GRADIENT_BITS),
                   dzdy=to_signed(get_bits(word, 32, 32), GRADIENT_BITS),
                   z0=to_signed(get_bits(word, 64, 40), Z0_BITS),
                   attr=get_bits(word, 104, ATTR_BITS))


@dataclass
class Slot:
    x: int = 0
    y: int = 0
    cover: int = 0


@dataclass
class Quad:
    index: int = 0
    last: bool = False
    mode: int = 0
    tag: int = 0
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])

    def pack(self):
        if len(self.slots) != SLOTS:
            raise ModelError(f"a request has {SLOTS} slots")
        word = (put_bits(self.index, 0, 9)
                | put_bits(int(self.last), 9, 1)
                | put_bits(self.mode, 10, 1)
                | put_bits(self.tag, 11, TAG_BITS))
        for number, slot in enumerate(self.slots):
            lsb = 19 + number * SLOT_BITS
            word |= put_bits(slot.x, lsb, POSITION_BITS)
            word |= put_bits(slot.y, lsb + POSITION_BITS, POSITION_BITS)
            word |= put_bits(slot.cover, lsb + 2 * POSITION_BITS, SAMPLES)
        return word

    @classmethod
    def unpack(cls, word):
        check_range(word, 0, (1 << QUAD_BITS) - 1, "quad_data")
        slots = []
        for number in range(SLOTS):
            lsb = 19 + number * SLOT_BITS
            slots.append(Slot(x=get_bits(word, lsb, POSITION_BITS),
                              y=get_bits(word, lsb + POSITION_BITS, POSITION_BITS),
                              cover=get_bits(word, lsb + 2 * POSITION_BITS, SAMPLES)))
        return cls(index=get_bits(word, 0, 9),
                   last=bool(get_bits(word, 9, 1)),
                   mode=get_bits(word, 10, 1),
                   tag=get_bits(word, 11, TAG_BITS),
                   slots=slots)


@dataclass
class Beat:
    tag: int
    attr: int
    depth: list                                 # index SAMPLES * slot + sample
    mask: int

    @property
    def res_depth(self):
        word = 0
        for number, value in enumerate(self.depth):
            word |= put_bits(value, DEPTH_BITS * number, DEPTH_BITS)
        return word

    @classmethod
    def from_ports(cls, res_tag, res_attr, res_depth, res_mask):
        depth = [get_bits(res_depth, DEPTH_BITS * number, DEPTH_BITS)
                 for number in range(SLOTS * SAMPLES)]
        return cls(tag=res_tag, attr=res_attr, depth=depth, mask=res_mask)


# CONFIGURATION

def pixel_offset_reset(sample):
    return [(6, 2), (14, 6), (2, 10), (10, 14), (4, 5), (12, 11)][sample]


def quad_offset_reset(sample):
    return [(8, 8), (24, 8), (8, 24), (24, 24), (16, 8), (16, 24)][sample]


def offset_register(pixel, quad):
    return pixel[0] | pixel[1] << 4 | quad[0] << 8 | quad[1] << 16


def offset_reset(sample):
    return offset_register(pixel_offset_reset(sample), quad_offset_reset(sample))


# BYTE LANES

def write_lanes(address, size):
    """Lanes that a write of ahb_hsize = size takes, bit n for lane n."""
    check_range(size, 0, 7, "ahb_hsize")
    low = address & 3
    if size == 0:
        return 1 << low
    if size == 1:
        return 0b0011 if low < 2 else 0b1100
    return 0b1111


def lane_mask(lanes):
    return sum(0xFF << (8 * lane) for lane in range(4) if lanes >> lane & 1)


def merge_lanes(old, value, address, size):
    mask = lane_mask(write_lanes(address, size))
    return (old & ~mask) | (value & mask)


def is_staging(address):
    address &= 0xFFC
    return REG_FORMAT <= address <= REG_BIAS_CLAMP or REG_OFFSET <= address < REG_OFFSET + 4 * SAMPLES


@dataclass
class Config:
    format: int = FMT_D16
    zmin: int = 0
    zmax: int = RANGE_LIMIT
    slope_scale: int = 0
    const_bias: int = 0
    bias_clamp: int = 0
    offsets: list = field(default_factory=lambda: [offset_reset(s) for s in range(SAMPLES)])

    def copy(self):
        return copy.deepcopy(self)

    def write(self, address, value, size=2):
        value = merge_lanes(self.read(address), value & 0xFFFF_FFFF, address, size)
        address &= 0xFFC
        if address == REG_FORMAT:
            self.format = value & 3
        elif address == REG_ZMIN:
            self.zmin = min(value, RANGE_LIMIT)
        elif address == REG_ZMAX:
            self.zmax = min(value, RANGE_LIMIT)
        elif address == REG_SLOPE_SCALE:
            self.slope_scale = value
        elif address == REG_CONST_BIAS:
            self.const_bias = value
        elif address == REG_BIAS_CLAMP:
            self.bias_clamp = value
        elif REG_OFFSET <= address < REG_OFFSET + 4 * SAMPLES:
            self.offsets[(address - REG_OFFSET) // 4] = value & OFFSET_MASK
        else:
            raise ModelError(f"{address:#05x} is not a staging register")

    def read(self, address):
        address &= 0xFFC
        if address == REG_FORMAT:
            return self.format
        if address == REG_ZMIN:
            return self.zmin
        if address == REG_ZMAX:
            return self.zmax
        if address == REG_SLOPE_SCALE:
            return self.slope_scale
        if address == REG_CONST_BIAS:
            return self.const_bias
        if address == REG_BIAS_CLAMP:
            return self.bias_clamp
        if REG_OFFSET <= address < REG_OFFSET + 4 * SAMPLES:
            return self.offsets[(address - REG_OFFSET) // 4]
        raise ModelError(f"{address:#05x} is not a staging register")

    def sample_offset(self, mode, sample):
        value = self.offsets[sample]
        if mode == 0:
            return get_bits(value, 0, 4), get_bits(value, 4, 4)
        return get_bits(value, 8, 5), get_bits(value, 16, 5)

    def beat(self):
        """Chain word of the configuration beat."""
        word = put_bits(1, 2, 1)
        word |= put_bits(self.format, 4, 2)
        word |= put_bits(self.zmin, 6, 32)
        word |= put_bits(self.zmax, 38, 32)
        quad_lsb = 70 + 8 * SAMPLES
        for sample in range(SAMPLES):
            pixel_x, pixel_y = self.sample_offset(0, sample)
            quad_x, quad_y = self.sample_offset(1, sample)
            word |= put_bits(pixel_x | pixel_y << 4, 70 + 8 * sample, 8)
            word |= put_bits(quad_x | quad_y << 5, quad_lsb + 10 * sample, 10)
        return word


class Registers:
    """Fabric side of the register slave: the staging registers and the commits that writes start."""

    def __init__(self):
        self.staging = Config()

    def write(self, address, value, size=2):
        """Bits 1:0 of the commit that the write starts, 0 for none."""
        if is_staging(address):
            self.staging.write(address, value, size)
            return 0

        # COMMIT acts on lane 0 alone, and read-only or unmapped addresses ignore the write
        if address & 0xFFC == REG_COMMIT and write_lanes(address, size) & 1:
            return value & 3
        return 0

    def read(self, address):
        """Value of a fabric register, None for COMMIT and the compute registers."""
        address &= 0xFFC
        if is_staging(address):
            return self.staging.read(address)
        if address == REG_ID:
            return ID_VALUE
        if REG_COMMIT <= address <= REG_QUAD_COUNT:
            return None
        return 0


# BLOCK

@dataclass
class Bin:
    state: int = EMPTY
    config: Config = None
    records: list = field(default_factory=list)


class ZpeModel:
    """Transaction-level model of the bins, the bias unit and the tiles.

    Feed commits, primitives and requests in the order in which the block
    accepts them. Where a commit lands or a request is accepted on the edge
    that accepts a primitive, feed the primitive first. Cycles are not
    modelled, so a bin released here takes primitives in the block only one
    cycle after its last request.
    """

    def __init__(self):
        self.compute_reset()

    def compute_reset(self):
        self.applied = Config()
        self.bins = [Bin(), Bin()]
        self.fill_bin = 0
        self.read_order = deque()
        self.config_lost = True
        self.prim_overflow = False
        self.quad_range = False
        self.prim_count = 0
        self.quad_count = 0

    # CONFIGURATION

    def commit(self, config):
        self.applied = config.copy()
        self.config_lost = False

    def clear_errors(self):
        self.prim_overflow = False
        self.quad_range = False

    # STATUS

    def status(self):
        return (int(self.config_lost)
                | int(self.prim_overflow) << 1
                | int(self.quad_range) << 2
                | self.bins[0].state << 4
                | self.bins[1].state << 6)

    def read_bin(self):
        return self.read_order[0] if self.read_order else None

    # PRIMITIVES

    def can_accept_prim(self):
        return self.bins[self.fill_bin].state in (EMPTY, FILLING)

    def prim(self, word):
        if not self.can_accept_prim():
            raise ModelError("no bin is free for a primitive")
        prim = Prim.unpack(word)
        current = self.bins[self.fill_bin]

        # bind the applied configuration
        if current.state == EMPTY:
            current.state = FILLING
            current.config = self.applied.copy()

        # store, bias or drop
        if not prim.marker:
            if len(current.records) < BIN_RECORDS:
                z0 = prim.z0
                if prim.bias_en:
                    config = current.config
                    z0 = bias(prim.z0, prim.dzdx, prim.dzdy, config.slope_scale,
                              config.const_bias, config.bias_clamp, config.format,
                              prim.zexp)
                current.records.append(Record(prim.dzdx, prim.dzdy, z0, prim.attr))
                self.prim_count = (self.prim_count + 1) & 0xFFFF_FFFF
            else:
                self.prim_overflow = True

        # close
        if prim.marker or prim.end_of_bin:
            if current.records:
                current.state = FULL
                self.read_order.append(self.fill_bin)
                self.fill_bin ^= 1
                self._start_read()
            else:
                self.bins[self.fill_bin] = Bin()

    # REQUESTS

    def can_accept_quad(self):
        return bool(self.read_order)

    def quad(self, word):
        if not self.can_accept_quad():
            raise ModelError("no bin is full or being read")
        request = Quad.unpack(word)
        current = self.bins[self.read_order[0]]
        config = current.config
        self.quad_count = (self.quad_count + 1) & 0xFFFF_FFFF

        # record, or zeros beyond the count
        if request.index < len(current.records):
            record = current.records[request.index]
            covers = [slot.cover for slot in request.slots]
        else:
            record = Record()
            covers = [0] * SLOTS
            self.quad_range = True

        # evaluate every sample
        depth = []
        mask = 0
        for number, slot in enumerate(request.slots):
            for sample in range(SAMPLES):
                off_x, off_y = config.sample_offset(request.mode, sample)
                depth.append(lane(record.z0, record.dzdx, record.dzdy, slot.x, slot.y,
                                  off_x, off_y, config.zmin, config.zmax, config.format))
            mask |= covers[number] << (SAMPLES * number)

        # release
        if request.last:
            self.bins[self.read_order.popleft()] = Bin()
            self._start_read()

        return Beat(tag=request.tag, attr=record.attr, depth=depth, mask=mask)

    def _start_read(self):
        if self.read_order:
            self.bins[self.read_order[0]].state = READING
