import math
import random
import struct
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rsv_model as model

ONE = 1 << 31


def grey(code, alpha=0x3C00):
    return model.join_channels([code, code, code, alpha])


def uniform_region(mask, fragments):
    masks = [mask] * model.REGION * model.REGION
    planes = [[fragments[k] if k < len(fragments) else 0] * model.REGION * model.REGION for k in range(model.PLANES)]
    return masks, planes


def half_code(value):
    try:
        return struct.unpack("<H", struct.pack("<e", value))[0]
    except OverflowError:
        return 0xFBFF if value < 0 else 0x7BFF


def reference_code(accumulator):
    return half_code(accumulator * 2.0 ** -31)


def half_value(code):
    value = struct.unpack("<e", struct.pack("<H", code))[0]
    if math.isinf(value) or math.isnan(value):
        return -65504.0 if code & 0x8000 else 65504.0
    return value


# FP16 FIELDS

class DecodeTest(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(model.decode_channel(0x3C00), (1024, 15, 0))
        self.assertEqual(model.decode_channel(0x0001), (1, 1, 0))
        self.assertEqual(model.decode_channel(0x8000), (0, 1, 1))
        self.assertEqual(model.decode_channel(0x7BFF), (2047, 30, 0))
        self.assertEqual(model.decode_channel(0x7C00), (2047, 30, 0))
        self.assertEqual(model.decode_channel(0xFE01), (2047, 30, 1))

    def test_every_finite_code(self):
        for code in range(0x10000):
            if code >> 10 & 0x1F == 0x1F:
                continue
            mantissa, exponent, sign = model.decode_channel(code)
            value = (-1) ** sign * mantissa * 2.0 ** (exponent - 25)
            self.assertEqual(value, struct.unpack("<e", struct.pack("<H", code))[0], hex(code))


# CONVERSION TO FP16

class ConversionTest(unittest.TestCase):
    def test_hand_values(self):
        cases = {
            ONE: 0x3C00,
            -ONE: 0xBC00,
            2047 << 36: 0x7BFF,
            1 << 7: 0x0001,
            1023 << 7: 0x03FF,
            0: 0x0000,
            -1: 0x8000,
            -(1 << 6): 0x8000,
            1 << 6: 0x0000,
            3 << 6: 0x0002,
            (1 << 6) + 1: 0x0001,
            (2047 << 6): 0x0400,
            ONE + (1 << 20): 0x3C00,
            ONE + (3 << 20): 0x3C02,
            ONE + (1 << 20) + 1: 0x3C01,
            65519 << 31: 0x7BFF,
            65520 << 31: 0x7BFF,
            -(65520 << 31): 0xFBFF,
            (1 << 47) - 1: 0x7BFF,
            -(1 << 47): 0xFBFF,
        }
        for accumulator, code in cases.items():
            self.assertEqual(model.to_fp16(accumulator), code, hex(accumulator))

    def test_against_struct(self):
        generator = random.Random(7)
        for _ in range(20000):
            bits = generator.randrange(1, 48)
            accumulator = generator.randrange(1 << bits) * generator.choice((1, -1))
            if generator.random() < 0.3:
                accumulator &= ~((1 << max(bits - 12, 0)) - 1)
                accumulator |= 1 << max(bits - 13, 0)
            accumulator = model.wrap_accumulator(accumulator)
            self.assertEqual(model.to_fp16(accumulator), reference_code(accumulator), hex(accumulator))

    def test_wrap(self):
        terms = [(0x7BFF, -128)] * 36
        self.assertEqual(model.accumulate(terms), 36 << 36)
        self.assertEqual(model.to_fp16(model.accumulate(terms)), 0x6480)


# LUMA EDGE TEST

class EdgeTest(unittest.TestCase):
    def test_codes(self):
        self.assertEqual(model.luma_code(0x3C00), 1023)
        self.assertEqual(model.luma_code(0x3800), 512)
        self.assertEqual(model.luma_code(0x3BFF), 1023)
        self.assertEqual(model.luma_code(0x1C00), 4)
        self.assertEqual(model.luma_code(0x0200), 0)
        self.assertEqual(model.luma_code(0x7E00), 1023)
        self.assertEqual(model.luma_code(0xBC00), 0)
        self.assertEqual(model.luma_code(0x8000), 0)
        self.assertEqual(model.luma(model.join_channels([0x3800, 0x3800, 0x3800, 0])), 2048)

    def test_threshold(self):
        fragments = [0, grey(0x3800), 0, 0]
        self.assertTrue(model.is_edge(0x04, fragments, 2047))
        self.assertFalse(model.is_edge(0x04, fragments, 2048))
        self.assertTrue(model.is_edge(0x04, fragments, 0x1000 | 2047))
        self.assertFalse(model.is_edge(0x55, fragments, 0))
        self.assertFalse(model.is_edge(0x00, fragments, 0))


# BOX

class BoxTest(unittest.TestCase):
    def test_one_fragment_returns_fragment(self):
        generator = random.Random(11)
        for _ in range(2000):
            codes = [generator.randrange(1, 31) << 10 | generator.randrange(1024) | generator.choice((0, 0x8000))
                     for _ in range(4)]
            pixel = model.join_channels(codes)
            masks, planes = uniform_region(0xFF, [0, 0, 0, pixel])
            value, queued, edge = model.resolve_pixel(masks, planes, 0, [0] * 9, 0, 3, 4)
            self.assertEqual((value, queued, edge), (pixel, True, False))

    def test_special_values(self):
        pixel = model.join_channels([0x7C00, 0xFE00, 0x8000, 0x0001])
        masks, planes = uniform_region(0xAA, [0, 0, pixel])
        value = model.resolve_pixel(masks, planes, 0, [0] * 9, 0, 0, 0)[0]
        self.assertEqual(model.channels(value), [0x7C00, 0xFE00, 0x8000, 0x0001])

    def test_two_fragments(self):
        masks, planes = uniform_region(0x05, [grey(0x3C00, 0x3C00), grey(0x4000, 0x3C00)])
        value, queued, edge = model.resolve_pixel(masks, planes, 0, [0] * 9, 4092, 5, 5)
        self.assertEqual(model.channels(value), [0x3E00, 0x3E00, 0x3E00, 0x3C00])

    def test_mask_zero_is_copied(self):
        masks, planes = uniform_region(0x00, [0xFFFF7C01FE00FFFF])
        self.assertEqual(model.resolve_pixel(masks, planes, 0, [0] * 9, 0, 7, 7), (0xFFFF7C01FE00FFFF, False, False))


# CLAMPING

class ClampTest(unittest.TestCase):
    def setUp(self):
        self.masks = [0x04] * model.REGION * model.REGION
        self.planes = [[0] * model.REGION * model.REGION for _ in range(model.PLANES)]
        for y in range(-1, 9):
            for x in range(-1, 9):
                self.planes[0][model.region_word(x, y)] = grey(self.code(x, y))

    @staticmethod
    def code(x, y):
        integer = 16 * (y + 2) + x + 2
        point = integer.bit_length() - 1
        return (15 + point) << 10 | (integer << (10 - point)) & 0x3FF

    def tap_output(self, flags, n, x, y):
        weights = [0] * 9
        weights[n] = 0x00400040
        value, _, edge = model.resolve_pixel(self.masks, self.planes, flags, weights, 0, x, y)
        self.assertTrue(edge)
        return model.channels(value)[0]

    def test_hand_cases(self):
        cases = [
            (model.WEST, 3, 0, 5, (0, 5)),
            (model.WEST, 0, 0, 0, (0, -1)),
            (model.NORTH, 0, 0, 0, (-1, 0)),
            (model.NORTH | model.WEST, 0, 0, 0, (0, 0)),
            (model.EAST, 5, 7, 2, (7, 2)),
            (model.SOUTH, 7, 4, 7, (4, 7)),
            (model.SOUTH, 8, 7, 7, (8, 7)),
            (model.SOUTH | model.EAST, 8, 7, 7, (7, 7)),
            (model.NORTH | model.SOUTH | model.WEST | model.EAST, 6, 0, 7, (0, 7)),
            (0, 2, 7, 0, (8, -1)),
        ]
        for flags, n, x, y, source in cases:
            self.assertEqual(self.tap_output(flags, n, x, y), self.code(*source), (flags, n, x, y))

    def test_every_tap(self):
        for flags in range(16):
            for p in range(64):
                x, y = p % 8, p // 8
                for n in range(9):
                    qx, qy = x + n % 3 - 1, y + n // 3 - 1
                    qx = max(qx, 0) if flags & model.WEST else qx
                    qx = min(qx, 7) if flags & model.EAST else qx
                    qy = max(qy, 0) if flags & model.NORTH else qy
                    qy = min(qy, 7) if flags & model.SOUTH else qy
                    self.assertEqual(self.tap_output(flags, n, x, y), self.code(qx, qy), (flags, n, x, y))


# SEGMENTS AND TILE FRAME

class SegmentTest(unittest.TestCase):
    def test_mask_aa(self):
        masks, _ = uniform_region(0xAA, [])
        self.assertEqual(model.plane_counts(masks, 0), [3] * 13)
        self.assertEqual(model.plane_counts(masks, model.NORTH | model.WEST), [3] * 8 + [0, 3, 0, 3, 3])
        self.assertEqual(model.plane_counts(masks, 15), [3] * 8 + [0] * 5)

    def test_one_pixel(self):
        masks, _ = uniform_region(0x00, [])
        masks[model.region_word(5, 2)] = 0xAA
        self.assertEqual(model.plane_counts(masks, 0), [1, 1, 3] + [1] * 10)
        masks[model.region_word(8, -1)] = 0xC0
        self.assertEqual(model.plane_counts(masks, 0)[12], 4)
        self.assertEqual(model.plane_counts(masks, model.NORTH)[12], 1)
        self.assertEqual(model.plane_counts(masks, model.NORTH | model.SOUTH)[12], 0)

    def test_frame_layout(self):
        masks, planes = uniform_region(0x00, [0x1111])
        masks[model.region_word(0, 0)] = 0x5A
        masks[model.region_word(7, 7)] = 0x01
        masks[model.region_word(-1, -1)] = 0x0C
        planes[1][model.region_word(-1, -1)] = 0x2222
        flags = model.SOUTH | model.EAST
        beats = model.tile_frame(masks, planes, flags, 1, 1)
        counts = model.plane_counts(masks, flags)
        self.assertEqual(counts, [3] + [1] * 6 + [2] + [1, 0, 1, 0, 4])
        self.assertEqual(len(beats), 4 + 2 * sum(counts))
        self.assertEqual(beats[0] & 0xFF, 0x5A)
        self.assertEqual(beats[1] >> 248, 0x01)
        self.assertEqual(beats[3], 0x0C | 1 << 32 | 1 << 33 | 0b1010 << 34)
        corners = beats[-8:]
        self.assertEqual(corners[0], 0x1111)
        self.assertEqual(corners[2], 0x2222)
        self.assertEqual(corners[1] | corners[3] | corners[4] | corners[5] | corners[6] | corners[7], 0)



# COPIED TILES

class CopyTest(unittest.TestCase):
    def surface(self, masks):
        surface = model.Surface(16, 8)
        for p, mask in enumerate(masks):
            surface.set_pixel(8 + p % 8, p // 8, mask, [0x1000 + p, 0x2000 + p, 0x3000 + p, 0x4000 + p])
        return surface

    def test_one_fragment_tile_is_copied(self):
        masks = [(0x00, 0x55, 0xAA, 0xFF)[p % 4] for p in range(64)]
        surface = self.surface(masks)
        self.assertTrue(surface.is_single(1))
        self.assertEqual(surface.copy_planes(1), [0, 1, 2, 3])
        result = model.resolve_surface(surface, [0] * 9, 0)
        self.assertEqual(result.pixels[1], [0x1000 * (1 + p % 4) + p for p in range(64)])
        self.assertEqual(sum(result.queued[1]), 0)
        self.assertEqual(model.read_return_beats(surface), (1 + 8) + (1 + 1 + 4 * 8))

    def test_one_plane_reads_no_mask_block_again(self):
        surface = self.surface([0xAA] * 64)
        self.assertEqual(surface.copy_planes(1), [2])
        self.assertEqual(model.read_return_beats(surface), 2 * (1 + 8))

    def test_two_fragments_make_a_mixed_tile(self):
        masks = [0x55] * 64
        masks[9] = 0x54
        surface = self.surface(masks)
        self.assertFalse(surface.is_single(1))
        self.assertTrue(surface.is_single(0))


# FLOAT REFERENCE

class FloatReferenceTest(unittest.TestCase):
    @staticmethod
    def luma(pixel):
        codes = [pixel >> 16 * c & 0xFFFF for c in range(3)]
        units = [0 if code & 0x8000 else min(math.floor(half_value(code) * 1024), 1023) for code in codes]
        return units[0] + 2 * units[1] + units[2]

    @staticmethod
    def weighted(terms):
        codes = []
        for c in range(4):
            total = sum(Fraction(half_value(pixel >> 16 * c & 0xFFFF)) * weight / 128 for pixel, weight in terms)
            codes.append(half_code(float(total)))
        return sum(code << 16 * c for c, code in enumerate(codes))

    def expected(self, masks, planes, flags, weights, threshold, x, y):
        word = 10 * (y + 1) + x + 1
        mask = masks[word]
        if len({mask >> 2 * s & 3 for s in range(4)}) == 1:
            return planes[mask & 3][word]
        lumas = [self.luma(planes[mask >> 2 * s & 3][word]) for s in range(4)]
        if max(lumas) - min(lumas) <= threshold % 4096:
            return self.weighted([(planes[mask >> 2 * s & 3][word], 32) for s in range(4)])
        terms = []
        for n in range(9):
            qx, qy = x + n % 3 - 1, y + n // 3 - 1
            qx = min(max(qx, 0 if flags & model.WEST else -1), 7 if flags & model.EAST else 8)
            qy = min(max(qy, 0 if flags & model.NORTH else -1), 7 if flags & model.SOUTH else 8)
            neighbour = 10 * (qy + 1) + qx + 1
            for s in range(4):
                byte = weights[n] >> 8 * s & 0xFF
                terms.append((planes[masks[neighbour] >> 2 * s & 3][neighbour], byte - (byte >> 7 << 8)))
        return self.weighted(terms)

    def test_random_tiles(self):
        generator = random.Random(5)
        for _ in range(12):
            flags = generator.randrange(16)
            masks = [generator.choice((0, generator.randrange(256))) for _ in range(100)]
            planes = [[generator.randrange(1 << 64) for _ in range(100)] for _ in range(4)]
            budget = 128
            taps = []
            for _ in range(36):
                weight = generator.randrange(-min(budget, 128), min(budget, 127) + 1) if generator.random() < 0.4 else 0
                budget -= abs(weight)
                taps.append(weight & 0xFF)
            weights = [sum(taps[4 * n + s] << 8 * s for s in range(4)) for n in range(9)]
            threshold = generator.randrange(1 << 16)
            result = model.resolve_tile(masks, planes, flags, weights, threshold)
            for p in range(64):
                want = self.expected(masks, planes, flags, weights, threshold, p % 8, p // 8)
                self.assertEqual(result.pixels[p], want, (flags, p))


if __name__ == "__main__":
    unittest.main()
