"""Hand-worked checks of the reference model."""

import unittest

from model import shs_model as m


def clear_tile(depth):
    return m.pack_metadata(m.Metadata(m.MODE_CLEAR, 0, (m.Plane(depth, 0, 0), m.Plane())))


def single_pixel_quad(function, ref, x=0, y=0, fx=0, fy=0, tile_x=0, tile_y=0):
    return m.Quad(tile_x=tile_x, tile_y=tile_y, func=function, mask=0x1,
                  origin_x=[x, 0, 0, 0], origin_y=[y, 0, 0, 0],
                  frac_x=[fx, 0, 0, 0], frac_y=[fy, 0, 0, 0], ref=[ref, 0, 0, 0])


class MetadataWord(unittest.TestCase):

    def test_field_positions(self):
        meta = m.Metadata(m.MODE_RAW, 0x8000000000000001,
                          (m.Plane(0x12345678, -1, 5), m.Plane(0x9ABCDEF0, 7, -2)), 2)
        word = m.pack_metadata(meta)
        self.assertEqual(word & ((1 << 64) - 1), 0x8000000000000001)
        self.assertEqual((word >> 64) & 0xFFFFFFFF, 0x12345678)
        self.assertEqual((word >> 96) & 0x7FFFFFFF, 0x7FFFFFFF)
        self.assertEqual((word >> 127) & 0x7FFFFFFF, 5)
        self.assertEqual((word >> 158) & 0xFFFFFFFF, 0x9ABCDEF0)
        self.assertEqual((word >> 221) & 0x7FFFFFFF, 0x7FFFFFFE)
        self.assertEqual((word >> 252) & 3, 3)
        self.assertEqual(word >> 254, 2)
        self.assertEqual(m.unpack_metadata(word), meta)


class PlaneEvaluation(unittest.TestCase):

    def test_slopes_and_clamp(self):
        plane = m.Plane(1000, 100, -10)
        self.assertEqual(m.plane_depth(plane, 3, 2, m.D24), 1280)
        self.assertEqual(m.plane_depth(m.Plane(50, -10, 0), 8, 0, m.D24), 0)
        self.assertEqual(m.plane_depth(m.Plane(0xFFFFFF00, 1, 0), 1, 0, m.D24), 0xFFFFFF00)
        self.assertEqual(m.plane_depth(m.Plane(0x7FFFFFFF, 2, 0), 1, 0, m.D32F), 0x80000000)

    def test_clear_tile_ignores_slopes(self):
        meta = m.Metadata(m.MODE_CLEAR, 0, (m.Plane(0xFFFFFFF0, 9, 9), m.Plane(7, 0, 0)))
        self.assertEqual(m.compressed_depth(meta, 5, 5, m.D24), 0xFFFFFF00)

    def test_extension_across_tile_edge(self):
        # Texel (7, 3) selects plane 1, so tap (8, 3) extends plane 1: 1000 + 800 - 30
        mask = 1 << (8 * 3 + 7)
        meta = m.Metadata(m.MODE_TWO_PLANE, mask, (m.Plane(5, 0, 0), m.Plane(1000, 100, -10)))
        self.assertEqual(m.compressed_depth(meta, 8, 3, m.D24), 1770)
        self.assertEqual(m.compressed_depth(meta, 8, 4, m.D24), 5)
        corner = m.Metadata(m.MODE_TWO_PLANE, 1 << 63, meta.planes)
        self.assertEqual(m.compressed_depth(corner, 8, 8, m.D24), 1720)


class ReferenceConversion(unittest.TestCase):

    def test_d32f_values(self):
        self.assertEqual(m.convert_reference(0x3F800000, m.D32F), (0x80000000, False))
        self.assertEqual(m.convert_reference(0x3F000000, m.D32F), (0x40000000, False))
        self.assertEqual(m.convert_reference(0x3FC00000, m.D32F), (0x80000000, True))
        self.assertEqual(m.convert_reference(0x7F800000, m.D32F), (0x80000000, True))
        self.assertEqual(m.convert_reference(0x7FC00000, m.D32F), (0x80000000, True))
        self.assertEqual(m.convert_reference(0xBF000000, m.D32F), (0, False))
        self.assertEqual(m.convert_reference(0x80000000, m.D32F), (0, False))
        self.assertEqual(m.convert_reference(0x00000000, m.D32F), (0, False))
        self.assertEqual(m.convert_reference(0x00000001, m.D32F), (0, True))

    def test_finer_than_grid(self):
        # 2^-31 is grid value 1, 1.25 x 2^-31 is above it and 1.25 x 2^-32 below it
        self.assertEqual(m.convert_reference(0x30000000, m.D32F), (1, False))
        self.assertEqual(m.convert_reference(0x30200000, m.D32F), (1, True))
        self.assertEqual(m.convert_reference(0x2FA00000, m.D32F), (0, True))

    def test_d24_is_exact(self):
        self.assertEqual(m.convert_reference(0xFFFFFFFF, m.D24), (0xFFFFFFFF, False))


class CompareFunctions(unittest.TestCase):

    def outcomes(self, grid, inexact, texel):
        return [m.compare(function, grid, inexact, texel) for function in range(8)]

    def test_one_against_one(self):
        grid, inexact = m.convert_reference(0x3F800000, m.D32F)
        self.assertEqual(self.outcomes(grid, inexact, 0x80000000),
                         [False, False, True, True, False, False, True, True])

    def test_above_one_against_one(self):
        grid, inexact = m.convert_reference(0x40000000, m.D32F)
        self.assertEqual(self.outcomes(grid, inexact, 0x80000000),
                         [False, False, False, False, True, True, True, True])

    def test_inexact_reference(self):
        self.assertEqual(self.outcomes(1, True, 1),
                         [False, False, False, False, True, True, True, True])
        self.assertEqual(self.outcomes(1, True, 2),
                         [False, True, False, True, False, True, False, True])
        self.assertEqual(self.outcomes(0, True, 0),
                         [False, False, False, False, True, True, True, True])

    def test_exact_reference(self):
        self.assertEqual(self.outcomes(1, False, 1),
                         [False, False, True, True, False, False, True, True])
        self.assertEqual(self.outcomes(1, False, 2),
                         [False, True, False, True, False, True, False, True])
        self.assertEqual(self.outcomes(2, False, 1),
                         [False, False, False, False, True, True, True, True])


class Filtering(unittest.TestCase):

    def test_weights_sum(self):
        self.assertEqual(m.tap_weights(64, 64), (36864, 12288, 12288, 4096))
        self.assertEqual(sum(m.tap_weights(201, 17)), 65536)

    def test_all_none_and_zero_fraction(self):
        self.assertEqual(m.filter_result([True] * 4, 77, 190), 65535)
        self.assertEqual(m.filter_result([False] * 4, 77, 190), 0)
        self.assertEqual(m.filter_result([True, False, False, False], 0, 0), 65535)
        self.assertEqual(m.filter_result([False, True, True, True], 0, 0), 0)
        self.assertEqual(m.filter_result([False, True, False, False], 128, 0), 32768)


class Addresses(unittest.TestCase):

    def test_metadata_address(self):
        desc = m.Descriptor(meta_base=0x10, meta_pitch=100)
        address = m.metadata_address(desc, 3, 2)
        self.assertEqual(address, 331)
        self.assertEqual((m.metadata_bank(address), m.metadata_set(address), m.metadata_tag(address)),
                         (1, 37, 2))

    def test_metadata_address_wraps(self):
        desc = m.Descriptor(meta_base=0xFFFFFFFF, meta_pitch=0)
        self.assertEqual(m.metadata_address(desc, 9, 0), 1)

    def test_raw_lines(self):
        desc = m.Descriptor(raw_base=1000, raw_pitch=16)
        raw_line = m.raw_tile_line(desc, 2, 3)
        self.assertEqual(raw_line, 1194)
        self.assertEqual(m.raw_texel_place(raw_line, 16, 8, 5), (1227, 8))
        self.assertEqual(m.raw_texel_place(raw_line, 16, 6, 0), (1194, 6))
        wrap = m.Descriptor(raw_base=0xFFFFFFFF, raw_pitch=1)
        self.assertEqual(m.raw_tile_line(wrap, 1, 0), 0)

    def test_partition(self):
        self.assertEqual(m.partition_of(5, 6), 3)
        self.assertEqual(m.partition_of(4, 4), 0)
        self.assertEqual(m.partition_of(1, 0), 1)

    def test_descriptor_registers(self):
        desc = m.Descriptor(0x12345678, 0xFFFF, 0xCAFEF00D, 0x12345, m.D32F)
        self.assertEqual(desc.registers(), (0x12345678, 0x7FF, 0xCAFEF00D, 0x12345))


class RawTexels(unittest.TestCase):

    def test_d24_uses_low_bits(self):
        self.assertTrue(m.raw_compare(m.EQUAL, 0x12345600, 0xAB123456, m.D24))
        self.assertFalse(m.raw_compare(m.EQUAL, 0x12345601, 0xAB123456, m.D24))

    def test_d32f_bit_patterns(self):
        self.assertTrue(m.raw_compare(m.EQUAL, 0x3F800000, 0xBF800000, m.D32F))
        self.assertTrue(m.raw_compare(m.LESS, 0x80001234, 0x00000001, m.D32F))
        self.assertTrue(m.raw_compare(m.GREATER, 0x40000000, 0x3F800000, m.D32F))


class Quads(unittest.TestCase):

    def test_one_against_one_all_functions(self):
        memory = {0: clear_tile(0x80000000)}
        desc = m.Descriptor(fmt=m.D32F)
        expected = [0, 0, 65535, 65535, 0, 0, 65535, 65535]
        for function in range(8):
            quad = m.Quad(func=function, mask=0xF, ref=[0x3F800000] * 4,
                          frac_x=[0, 10, 128, 255], frac_y=[0, 200, 128, 1])
            result, mask = m.quad_result(quad, desc, memory, {})
            value = expected[function]
            self.assertEqual(result, value * 0x0001000100010001, m.FUNCTION_NAMES[function])
            self.assertEqual(mask, 0xF)

    def test_inactive_pixel_is_zero(self):
        memory = {0: clear_tile(0)}
        quad = m.Quad(func=m.ALWAYS, mask=0x5)
        self.assertEqual(m.quad_result(quad, m.Descriptor(), memory, {}), (0x0000FFFF0000FFFF, 0x5))

    def test_tile_edge_compressed_against_raw(self):
        # Plane depth 0x100000 per texel in x; the pixel at x = 7 with fx = 0.5 and
        # reference 0x780000 fails at x = 7 and passes on the extended plane at x = 8.
        plane = m.Plane(0, 0x100000, 0)
        compressed = m.pack_metadata(m.Metadata(m.MODE_ONE_PLANE, 0, (plane, m.Plane())))
        raw = m.pack_metadata(m.Metadata(m.MODE_RAW, 0, (m.Plane(), m.Plane())))
        desc = m.Descriptor(meta_base=0, meta_pitch=16, raw_base=0, raw_pitch=4)
        memory = {0: compressed, 1: raw}
        # Raw tile (1, 0): texels of row 0 follow the plane, the neighbour at x = 8 is 0x10.
        line0 = sum(((0x1000 * x) & 0xFFFFFF) << (32 * x) for x in range(8))
        lines = {1: line0, 2: 0x10}
        quad = single_pixel_quad(m.LESS, 0x780000, x=7, fx=128, tile_x=0)
        self.assertEqual(m.quad_result(quad, desc, memory, lines), (32768, 1))
        raw_quad = single_pixel_quad(m.LESS, 0x780000, x=7, fx=128, tile_x=1)
        self.assertEqual(m.quad_result(raw_quad, desc, memory, lines), (0, 1))
        self.assertEqual(m.raw_lines_needed(raw_quad, desc), {1, 2})


    def test_cache_replacement(self):
        # Three tiles of bank 1, set 5: the third replaces the least recently used way.
        cache = m.MetadataCache()
        first, second, third = ((tag << 7) | (5 << 1) | 1 for tag in (0x100, 0x200, 0x300))
        self.assertFalse(cache.lookup(first))
        self.assertFalse(cache.lookup(second))
        self.assertTrue(cache.lookup(first))
        self.assertFalse(cache.lookup(third))
        self.assertTrue(cache.lookup(first))
        self.assertFalse(cache.lookup(second))
        self.assertEqual(cache.ways[(1, 5)], [first >> 7, second >> 7])
        cache.invalidate()
        self.assertFalse(cache.lookup(first))


class RevisionTwo(unittest.TestCase):
    """D32F NaN references compare unordered from revision 2 on; nothing else changes."""

    NANS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0xFFA5A5A5)
    NOT_NANS = (0x7F800000, 0xFF800000, 0x7F7FFFFF, 0x3F800000, 0x00000000, 0x80000001)

    def setUp(self):
        # Tiles 0 to 3 of one row in the four modes; the raw tile's lines start at 7.
        self.desc = m.Descriptor(meta_base=0, meta_pitch=16, raw_base=4, raw_pitch=4, fmt=m.D32F)
        self.d24 = m.Descriptor(meta_base=0, meta_pitch=16, raw_base=4, raw_pitch=4, fmt=m.D24)
        planes = (m.Plane(0x40000000, 0x100, 0x100), m.Plane(0x20000000, 0, 0))
        self.memory = {mode: m.pack_metadata(m.Metadata(mode, 0x00FF00FF00FF00FF, planes))
                       for mode in (m.MODE_CLEAR, m.MODE_ONE_PLANE, m.MODE_TWO_PLANE, m.MODE_RAW)}
        texels = [0x3F000000, 0x00000000, 0x7F800000, 0x80000005]
        line = sum(texels[index % 4] << (32 * index) for index in range(16))
        self.lines = {7 + 4 * row + column: line for row in range(5) for column in range(2)}

    def quad(self, mode, function, refs, mask=0xF):
        return m.Quad(tile_x=mode, func=function, mask=mask, origin_x=[0, 7, 3, 7], origin_y=[0, 1, 6, 7],
                      frac_x=[0, 64, 128, 255], frac_y=[0, 200, 128, 1], ref=list(refs))

    def results(self, desc, refs, revision, mask=0xF):
        return {(mode, function): m.quad_result(self.quad(mode, function, refs, mask), desc, self.memory,
                                                self.lines, revision)
                for mode in self.memory for function in range(8)}

    def test_nan_patterns(self):
        for ref in self.NANS:
            self.assertTrue(m.is_nan(ref), hex(ref))
        for ref in self.NOT_NANS:
            self.assertFalse(m.is_nan(ref), hex(ref))

    def test_nan_unordered_on_every_mode(self):
        for ref in self.NANS:
            for (mode, function), (result, mask) in self.results(self.desc, [ref] * 4, 2).items():
                every = 0xFFFF if function in (m.NOTEQUAL, m.ALWAYS) else 0
                self.assertEqual(result, every * 0x0001000100010001, (hex(ref), mode, m.FUNCTION_NAMES[function]))
                self.assertEqual(mask, 0xF)

    def test_nan_beside_ordinary_pixels(self):
        refs = [0x3F000000, 0xFFC00000, 0x3F000000, 0x7F800001]
        second = self.results(self.desc, refs, 2, mask=0xB)
        first = self.results(self.desc, refs, 1, mask=0xB)
        for key, (result, mask) in second.items():
            function = key[1]
            every = 0xFFFF if function in (m.NOTEQUAL, m.ALWAYS) else 0
            self.assertEqual(result & 0xFFFF, first[key][0] & 0xFFFF)
            self.assertEqual((result >> 16) & 0xFFFF, every)
            self.assertEqual((result >> 32) & 0xFFFF, 0)
            self.assertEqual(result >> 48, every)
            self.assertEqual(mask, 0xB)

    def test_revision_one_answers(self):
        # A positive NaN converts as above 1.0 and a negative one as 0, so on a clear tile
        # at 0.5 they pass GREATER, NOTEQUAL and GEQUAL, and LESS, LEQUAL and NOTEQUAL.
        quiet = self.results(self.desc, [0x7FC00000] * 4, 1)
        negative = self.results(self.desc, [0xFFC00000] * 4, 1)
        for function in range(8):
            above = 0xFFFF if function in (m.GREATER, m.NOTEQUAL, m.GEQUAL, m.ALWAYS) else 0
            below = 0xFFFF if function in (m.LESS, m.LEQUAL, m.NOTEQUAL, m.ALWAYS) else 0
            self.assertEqual(quiet[(m.MODE_CLEAR, function)][0], above * 0x0001000100010001)
            self.assertEqual(negative[(m.MODE_CLEAR, function)][0], below * 0x0001000100010001)
        self.assertEqual(m.quad_result(self.quad(m.MODE_CLEAR, m.GEQUAL, [0x7FC00000] * 4), self.desc,
                                       self.memory, self.lines), quiet[(m.MODE_CLEAR, m.GEQUAL)])

    def test_infinities_and_d24_keep_revision_one(self):
        for refs in ([0x7F800000] * 4, [0xFF800000] * 4, [0x7F800000, 0xFF800000, 0x7F7FFFFF, 0x3F800000]):
            self.assertEqual(self.results(self.desc, refs, 2), self.results(self.desc, refs, 1))
        for ref in self.NANS:
            self.assertEqual(self.results(self.d24, [ref] * 4, 2), self.results(self.d24, [ref] * 4, 1))
        # D24 reference 0x7FC00000 lies above the clear tile's 0x40000000
        self.assertEqual(m.quad_result(self.quad(m.MODE_CLEAR, m.GREATER, [0x7FC00000] * 4), self.d24,
                                       self.memory, self.lines, 2)[0], 0xFFFFFFFFFFFFFFFF)

    def test_raw_lines_unchanged(self):
        # A NaN pixel still needs its lines: pixel 3 at (7, 7) reads rows 3 and 4 of both columns.
        quad = self.quad(m.MODE_RAW, m.LESS, [0x7FC00000] * 4)
        self.assertEqual(m.raw_lines_needed(quad, self.desc), {7, 8, 11, 12, 19, 20, 23, 24})
        quad.mask = 0x8
        self.assertEqual(m.raw_lines_needed(quad, self.desc), {19, 20, 23, 24})

    def test_id(self):
        self.assertEqual(m.id_value(), 0x53485301)
        self.assertEqual(m.id_value(1), 0x53485301)
        self.assertEqual(m.id_value(2), 0x53485302)
        self.assertEqual(m.id_value(2) & 0xFF, 2)


if __name__ == "__main__":
    unittest.main()
