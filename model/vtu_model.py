"""Kidlington-VTU reference model, bit-exact at the response and register ports."""

import copy
from dataclasses import dataclass, field

LINE_BITS = 34
LINE_MASK = (1 << LINE_BITS) - 1
MAX_LOG2 = 11
DESCRIPTORS = 8

# Register map
CTRL = 0x000
STATUS = 0x004
HIT_COUNT = 0x008
MISS_COUNT = 0x00C
DESC_BASE_LO = 0x100
DESC_BASE_HI = 0x104
DESC_FORMAT = 0x108
DESC_STRIDE = 16


def desc_register(index, register):
    return register + DESC_STRIDE * index


# Memory content

def texel_value(address, seed):
    x = ((address >> 2) & 0xFFFFFFFF) ^ seed
    h = (x * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 16
    h = (h * 0x85EBCA6B) & 0xFFFFFFFF
    h ^= h >> 13
    return h


def line_data(line, seed):
    data = 0
    for i in range(16):
        data |= texel_value(64 * line + 4 * i, seed) << (32 * i)
    return data


def seeded_memory(seed):
    return lambda address: texel_value(address, seed)


# Coordinates

def decode_fp32(bits):
    """Return (significand, exponent) with value significand * 2**exponent."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return 0, 0
    if exponent == 255 and fraction != 0:
        return 0, 0

    # An infinity falls through as 1.0 * 2^128.
    significand = (1 << 23) | fraction
    if sign:
        significand = -significand
    return significand, exponent - 150


def fixed_point(bits, log2_size):
    significand, exponent = decode_fp32(bits)
    shift = exponent + log2_size + 8
    if shift >= 0:
        scaled = significand << shift
    else:
        scaled = significand >> -shift
    return scaled - 128


@dataclass(frozen=True)
class AxisTaps:
    first: int
    second: int
    weight: int


def axis_taps(bits, log2_size, clamp):
    size = 1 << log2_size
    position = fixed_point(bits, log2_size)
    whole = position >> 8
    frac = position & 0xFF

    if clamp:
        if whole < 0:
            return AxisTaps(0, 0, 0)
        if whole >= size - 1:
            return AxisTaps(size - 1, size - 1, 0)
        return AxisTaps(whole, whole + 1, frac)

    if size == 1:
        return AxisTaps(0, 0, 0)
    return AxisTaps(whole % size, (whole + 1) % size, frac)


# Descriptors and layout

@dataclass
class Descriptor:
    base_lo: int = 0
    base_hi: int = 0
    format: int = 0

    def log2_sizes(self):
        return tuple(min((self.format >> shift) & 0xF, MAX_LOG2) for shift in (0, 4, 8))

    @property
    def last_level(self):
        return (self.format >> 12) & 0xF

    @property
    def clamps(self):
        return tuple(bool((self.format >> bit) & 1) for bit in (16, 17, 18))

    @property
    def base_line(self):
        return (self.base_hi << 26) | (self.base_lo >> 6)

    def level_log2_sizes(self, level):
        return tuple(max(0, n - level) for n in self.log2_sizes())

    def brick_shifts(self, level):
        nx, ny, nz = self.level_log2_sizes(level)
        return max(0, nx - 2), max(0, ny - 1), max(0, nz - 1)

    def level_lines(self, level):
        return 1 << sum(self.brick_shifts(level))

    def level_start(self, level):
        start = self.base_line + sum(self.level_lines(j) for j in range(level))
        return start & LINE_MASK

    def texel_address(self, level, x, y, z):
        ex, ey, _ = self.brick_shifts(level)
        return brick_texel_address(self.level_start(level), ex, ey, x, y, z)

    def end_line(self):
        """One past the last line of level 15, without the 34-bit wrap."""
        return self.base_line + sum(self.level_lines(j) for j in range(16))


def brick_texel_address(level_start, ex, ey, x, y, z):
    brick = (x >> 2) + ((y >> 1) << ex) + ((z >> 1) << (ex + ey))
    line = (level_start + brick) & LINE_MASK
    index = (x & 1) + 2 * (y & 1) + 4 * (z & 1) + 8 * ((x >> 1) & 1)
    return 64 * line + 4 * index


# Request and response words

@dataclass
class Pixel:
    u: int = 0
    v: int = 0
    w: int = 0
    level: int = 0


@dataclass
class Quad:
    pixels: list = field(default_factory=lambda: [Pixel() for _ in range(4)])
    desc: int = 0
    mask: int = 0xF
    tag: int = 0

    def pack(self):
        word = 0
        for p, pixel in enumerate(self.pixels):
            fields = pixel.u | (pixel.v << 32) | (pixel.w << 64) | ((pixel.level & 0xF) << 96)
            word |= fields << (100 * p)
        word |= (self.desc & 0x7) << 400
        word |= (self.mask & 0xF) << 403
        word |= (self.tag & 0x1FFF) << 407
        return word

    @classmethod
    def unpack(cls, word):
        pixels = []
        for p in range(4):
            fields = word >> (100 * p)
            pixels.append(Pixel(fields & 0xFFFFFFFF, (fields >> 32) & 0xFFFFFFFF,
                                (fields >> 64) & 0xFFFFFFFF, (fields >> 96) & 0xF))
        return cls(pixels, (word >> 400) & 0x7, (word >> 403) & 0xF, (word >> 407) & 0x1FFF)


def pack_response(colours, tag, mask):
    word = 0
    for p, colour in enumerate(colours):
        word |= (colour & 0xFFFFFFFF) << (32 * p)
    return word | ((tag & 0x1FFF) << 128) | ((mask & 0xF) << 141)


# Filter

@dataclass
class Footprint:
    level: int
    x: AxisTaps
    y: AxisTaps
    z: AxisTaps
    addresses: list

    def taps(self):
        """Yield (a, b, c, address) for the eight taps."""
        for c in range(2):
            for b in range(2):
                for a in range(2):
                    yield a, b, c, self.addresses[c][b][a]


def pixel_footprint(descriptor, pixel):
    level = min(pixel.level, descriptor.last_level)
    nx, ny, nz = descriptor.level_log2_sizes(level)
    clamp_u, clamp_v, clamp_w = descriptor.clamps
    x = axis_taps(pixel.u, nx, clamp_u)
    y = axis_taps(pixel.v, ny, clamp_v)
    z = axis_taps(pixel.w, nz, clamp_w)

    start = descriptor.level_start(level)
    ex, ey, _ = descriptor.brick_shifts(level)
    xs = (x.first, x.second)
    ys = (y.first, y.second)
    zs = (z.first, z.second)
    addresses = [[[brick_texel_address(start, ex, ey, xs[a], ys[b], zs[c]) for a in range(2)]
                  for b in range(2)] for c in range(2)]
    return Footprint(level, x, y, z, addresses)


def blend(a, b, weight):
    return (a * (256 - weight) + b * weight + 128) >> 8


def filter_footprint(footprint, memory):
    texels = [[[memory(footprint.addresses[c][b][a]) for a in range(2)]
               for b in range(2)] for c in range(2)]
    colour = 0
    for channel in range(4):
        shift = 8 * channel
        planes = []
        for c in range(2):
            rows = []
            for b in range(2):
                left = (texels[c][b][0] >> shift) & 0xFF
                right = (texels[c][b][1] >> shift) & 0xFF
                rows.append(blend(left, right, footprint.x.weight))
            planes.append(blend(rows[0], rows[1], footprint.y.weight))
        colour |= blend(planes[0], planes[1], footprint.z.weight) << shift
    return colour


# Register file

class Registers:
    def __init__(self):
        self.descriptors = [Descriptor() for _ in range(DESCRIPTORS)]
        self.hit_count = 0
        self.miss_count = 0

    def _descriptor_field(self, address):
        offset = address - DESC_BASE_LO
        if offset < 0 or offset >= DESC_STRIDE * DESCRIPTORS:
            return None
        register = offset % DESC_STRIDE
        if register == DESC_STRIDE - 4:
            return None
        name = {0: "base_lo", 4: "base_hi", 8: "format"}[register]
        return self.descriptors[offset // DESC_STRIDE], name

    def write(self, address, data):
        """Apply a register write; return True when it requests an invalidate."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == CTRL:
            return bool(data & 1)
        if address == HIT_COUNT:
            self.hit_count = data
        elif address == MISS_COUNT:
            self.miss_count = data
        else:
            target = self._descriptor_field(address)
            if target is not None:
                descriptor, name = target
                keep = {"base_lo": 0xFFFFFFC0, "base_hi": 0xFF, "format": 0x7FFFF}[name]
                setattr(descriptor, name, data & keep)
        return False

    def read(self, address, busy=False):
        address &= 0xFFC
        if address == STATUS:
            return 1 | (2 if busy else 0)
        if address == HIT_COUNT:
            return self.hit_count
        if address == MISS_COUNT:
            return self.miss_count
        target = self._descriptor_field(address)
        if target is None:
            return 0
        descriptor, name = target
        return getattr(descriptor, name)

    def count(self, hits, misses):
        self.hit_count = (self.hit_count + hits) & 0xFFFFFFFF
        self.miss_count = (self.miss_count + misses) & 0xFFFFFFFF


# Block

class Vtu:
    def __init__(self, seed=0):
        self.registers = Registers()
        self.seed = seed

    def core_reset(self):
        self.registers = Registers()

    def copy(self):
        return copy.deepcopy(self)

    def respond(self, quad, memory=None):
        if memory is None:
            memory = seeded_memory(self.seed)
        descriptor = self.registers.descriptors[quad.desc]
        colours = []
        for p, pixel in enumerate(quad.pixels):
            if quad.mask >> p & 1:
                colours.append(filter_footprint(pixel_footprint(descriptor, pixel), memory))
            else:
                colours.append(0)
        return pack_response(colours, quad.tag, quad.mask)

    def respond_word(self, request_word, memory=None):
        return self.respond(Quad.unpack(request_word), memory)
