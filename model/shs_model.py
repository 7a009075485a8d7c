"""Bit-exact reference model of the shadow sampler's results."""

from dataclasses import dataclass, field

# Tile modes and formats
MODE_CLEAR = 0
MODE_ONE_PLANE = 1
MODE_TWO_PLANE = 2
MODE_RAW = 3

D24 = 0
D32F = 1

LARGEST_DEPTH = {D24: 0xFFFFFF00, D32F: 0x80000000}

# Compare functions
NEVER = 0
LESS = 1
EQUAL = 2
LEQUAL = 3
GREATER = 4
NOTEQUAL = 5
GEQUAL = 6
ALWAYS = 7

FUNCTION_NAMES = ("NEVER", "LESS", "EQUAL", "LEQUAL", "GREATER", "NOTEQUAL", "GEQUAL", "ALWAYS")

TILE_SIZE = 8
ONE_POINT_ZERO = 0x3F800000
FULL_WEIGHT = 65536

# Revisions of the specification and the ID register of each
REVISIONS = (1, 2)
ID_VALUES = {1: 0x53485301, 2: 0x53485302}


def id_value(revision=1):
    return ID_VALUES[revision]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bits_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Metadata word

@dataclass
class Plane:
    z0: int = 0
    dzdx: int = 0
    dzdy: int = 0


@dataclass
class Metadata:
    mode: int = MODE_CLEAR
    mask: int = 0
    planes: tuple = (Plane(), Plane())
    reserved: int = 0


def pack_metadata(meta):
    plane0, plane1 = meta.planes
    word = meta.mask & ((1 << 64) - 1)
    word |= (plane0.z0 & 0xFFFFFFFF) << 64
    word |= (plane0.dzdx & 0x7FFFFFFF) << 96
    word |= (plane0.dzdy & 0x7FFFFFFF) << 127
    word |= (plane1.z0 & 0xFFFFFFFF) << 158
    word |= (plane1.dzdx & 0x7FFFFFFF) << 190
    word |= (plane1.dzdy & 0x7FFFFFFF) << 221
    word |= (meta.mode & 3) << 252
    word |= (meta.reserved & 3) << 254
    return word


def unpack_metadata(word):
    plane0 = Plane(bits_of(word, 64, 32),
                   to_signed(bits_of(word, 96, 31), 31),
                   to_signed(bits_of(word, 127, 31), 31))
    plane1 = Plane(bits_of(word, 158, 32),
                   to_signed(bits_of(word, 190, 31), 31),
                   to_signed(bits_of(word, 221, 31), 31))
    return Metadata(bits_of(word, 252, 2), bits_of(word, 0, 64), (plane0, plane1),
                    bits_of(word, 254, 2))


# Plane evaluation

def clamp_depth(depth, fmt):
    return min(max(depth, 0), LARGEST_DEPTH[fmt])


def plane_depth(plane, x, y, fmt):
    return clamp_depth(plane.z0 + x * plane.dzdx + y * plane.dzdy, fmt)


def select_plane(meta, x, y):
    """Plane index for tile texel (x, y), 0 to 8; taps in the next tile use the nearest mask bit."""
    if meta.mode != MODE_TWO_PLANE:
        return 0
    bit = TILE_SIZE * min(y, 7) + min(x, 7)
    return (meta.mask >> bit) & 1


def compressed_depth(meta, x, y, fmt):
    if meta.mode == MODE_CLEAR:
        return clamp_depth(meta.planes[0].z0, fmt)
    plane = meta.planes[select_plane(meta, x, y)]
    return plane_depth(plane, x, y, fmt)


# Reference conversion

def convert_reference(ref, fmt):
    """Grid value and inexact flag of a reference for a compressed tile or a raw D24 tile."""
    ref &= 0xFFFFFFFF
    if fmt == D24:
        return ref, False
    if ref >> 31:
        return 0, False
    exponent = (ref >> 23) & 0xFF
    fraction = ref & 0x7FFFFF
    if exponent >= 127:
        return 0x80000000, ref != ONE_POINT_ZERO
    if exponent == 0:
        mantissa = fraction
        shift = 1 - 127 - 23 + 31
    else:
        mantissa = fraction | (1 << 23)
        shift = exponent - 127 - 23 + 31
    if shift >= 0:
        return mantissa << shift, False
    grid = mantissa >> -shift
    inexact = (mantissa & ((1 << -shift) - 1)) != 0
    return grid, inexact


def is_nan(ref):
    return ((ref >> 23) & 0xFF) == 0xFF and (ref & 0x7FFFFF) != 0


def unordered(function, fmt, ref, revision):
    """From revision 2 on, a D32F NaN reference compares unordered: the pass bit of every
    tap, else None when the reference compares as in revision 1."""
    if revision < 2 or fmt != D32F or not is_nan(ref & 0xFFFFFFFF):
        return None
    return function in (NOTEQUAL, ALWAYS)


def compare(function, grid, inexact, texel):
    if function == NEVER:
        return False
    if function == LESS:
        return grid < texel
    if function == EQUAL:
        return grid == texel and not inexact
    if function == LEQUAL:
        return grid < texel if inexact else grid <= texel
    if function == GREATER:
        return grid >= texel if inexact else grid > texel
    if function == NOTEQUAL:
        return inexact or grid != texel
    if function == GEQUAL:
        return grid >= texel
    if function == ALWAYS:
        return True
    raise ValueError(f"compare function {function}")


# PCF weighting

def tap_offsets():
    return ((0, 0), (1, 0), (0, 1), (1, 1))


def tap_weights(fx, fy):
    return ((256 - fx) * (256 - fy), fx * (256 - fy), (256 - fx) * fy, fx * fy)


def filter_result(passes, fx, fy):
    total = sum(weight for weight, passed in zip(tap_weights(fx, fy), passes) if passed)
    return min(total, FULL_WEIGHT - 1)


# Descriptors and addresses

@dataclass
class Descriptor:
    meta_base: int = 0      # base bits 34:3, as in the register
    meta_pitch: int = 0
    raw_base: int = 0
    raw_pitch: int = 0
    fmt: int = D24

    def registers(self):
        """Values of META_BASE, META_PITCH, RAW_BASE and RAW_FMT."""
        return (self.meta_base & 0xFFFFFFFF,
                self.meta_pitch & 0x7FF,
                self.raw_base & 0xFFFFFFFF,
                (self.raw_pitch & 0xFFFF) | ((self.fmt & 1) << 16))


def partition_of(tile_x, tile_y):
    return (tile_x ^ tile_y) & 3


def metadata_address(desc, tile_x, tile_y):
    base = (desc.meta_base & 0xFFFFFFFF) << 3
    return (base + tile_y * (desc.meta_pitch & 0x7FF) + tile_x) & ((1 << 35) - 1)


def metadata_bank(address):
    return address & 1


def metadata_set(address):
    return (address >> 1) & 0x3F


def metadata_tag(address):
    return address >> 7


def raw_tile_line(desc, tile_x, tile_y):
    return (desc.raw_base + 4 * tile_y * (desc.raw_pitch & 0xFFFF) + tile_x) & 0xFFFFFFFF


def raw_texel_place(raw_line, raw_pitch, x, y):
    """Line address and texel index of tile texel (x, y), x and y from 0 to 8."""
    line = (raw_line + (y >> 1) * (raw_pitch & 0xFFFF) + (x >> 3)) & 0xFFFFFFFF
    return line, 8 * (y & 1) + (x & 7)


def line_texel(line_data, index):
    return (line_data >> (32 * index)) & 0xFFFFFFFF


def raw_compare(function, ref, texel, fmt):
    if fmt == D24:
        grid, inexact = convert_reference(ref, D24)
        return compare(function, grid, inexact, (texel & 0xFFFFFF) << 8)
    grid = 0 if (ref >> 31) & 1 else ref & 0x7FFFFFFF
    return compare(function, grid, False, texel & 0x7FFFFFFF)


# Quads

@dataclass
class Quad:
    surface: int = 0
    tile_x: int = 0
    tile_y: int = 0
    func: int = 0
    mask: int = 0xF
    origin_x: list = field(default_factory=lambda: [0, 0, 0, 0])
    origin_y: list = field(default_factory=lambda: [0, 0, 0, 0])
    frac_x: list = field(default_factory=lambda: [0, 0, 0, 0])
    frac_y: list = field(default_factory=lambda: [0, 0, 0, 0])
    ref: list = field(default_factory=lambda: [0, 0, 0, 0])
    tag: int = 0

    def packed(self):
        """Port values of qreq_origin_x, _origin_y, _frac_x, _frac_y and _ref."""
        def join(values, width):
            word = 0
            for pixel, value in enumerate(values):
                word |= (value & ((1 << width) - 1)) << (width * pixel)
            return word
        return (join(self.origin_x, 3), join(self.origin_y, 3),
                join(self.frac_x, 8), join(self.frac_y, 8), join(self.ref, 32))


def raw_lines_needed(quad, desc):
    raw_line = raw_tile_line(desc, quad.tile_x, quad.tile_y)
    lines = set()
    for pixel in range(4):
        if not (quad.mask >> pixel) & 1:
            continue
        for dx, dy in tap_offsets():
            x = quad.origin_x[pixel] + dx
            y = quad.origin_y[pixel] + dy
            lines.add(raw_texel_place(raw_line, desc.raw_pitch, x, y)[0])
    return lines


def pixel_passes(quad, pixel, desc, meta, raw_memory, revision=1):
    x0 = quad.origin_x[pixel]
    y0 = quad.origin_y[pixel]
    ref = quad.ref[pixel] & 0xFFFFFFFF
    nan_pass = unordered(quad.func, desc.fmt, ref, revision)
    if nan_pass is not None:
        return [nan_pass] * 4
    passes = []
    if meta.mode == MODE_RAW:
        raw_line = raw_tile_line(desc, quad.tile_x, quad.tile_y)
        for dx, dy in tap_offsets():
            line, index = raw_texel_place(raw_line, desc.raw_pitch, x0 + dx, y0 + dy)
            texel = line_texel(raw_memory[line], index)
            passes.append(raw_compare(quad.func, ref, texel, desc.fmt))
    else:
        grid, inexact = convert_reference(ref, desc.fmt)
        for dx, dy in tap_offsets():
            depth = compressed_depth(meta, x0 + dx, y0 + dy, desc.fmt)
            passes.append(compare(quad.func, grid, inexact, depth))
    return passes


def quad_result(quad, desc, meta_memory, raw_memory, revision=1):
    """Expected (qres_result, qres_mask) of a quad."""
    address = metadata_address(desc, quad.tile_x, quad.tile_y)
    meta = unpack_metadata(meta_memory[address])
    result = 0
    for pixel in range(4):
        if not (quad.mask >> pixel) & 1:
            continue
        passes = pixel_passes(quad, pixel, desc, meta, raw_memory, revision)
        value = filter_result(passes, quad.frac_x[pixel], quad.frac_y[pixel])
        result |= value << (16 * pixel)
    return result, quad.mask & 0xF


class MetadataCache:
    """Tags of the top's metadata cache, as a run that waits for each quad sees them."""

    def __init__(self):
        self.ways = {}
        self.lru = {}

    def invalidate(self):
        self.ways.clear()
        self.lru.clear()

    def lookup(self, address):
        """True on a hit. A miss is filled at once: the way that holds the tile, else an
        empty way (way 0 first), else the least recently used one."""
        key = (metadata_bank(address), metadata_set(address))
        ways = self.ways.setdefault(key, [None, None])
        tag = metadata_tag(address)
        hit = tag in ways
        if hit:
            way = ways.index(tag)
        elif None in ways:
            way = ways.index(None)
        else:
            way = self.lru.get(key, 0)
        ways[way] = tag
        self.lru[key] = 1 - way
        return hit
