# Self-checks of the reference model (python3 -m unittest model.test_model)

import contextlib
import io
import os
import random
import tempfile
import unittest
from fractions import Fraction

import numpy

from model import fp32, gen_cases
from model.case_files import Case
from model.gen_cases import CASES, CASES_FOLDER, ordered, step
from model.tmu_model import (
    Descriptor, Memory, ModelError, Pixel, Sampler, FORMAT_D16, FORMAT_D24, FORMAT_D32F,
    KIND_DESCRIPTOR, KIND_QUAD, MODE_GATHER, MODE_PCF2, MODE_PCF3, MODE_PCF4, decode_packet,
    encode_descriptor_write, encode_invalidate, encode_quad, footprint, footprint_lines,
    line_address, sample, set_index, split, texel_offset, texel_value, weights)


def f32(value):
    return fp32.from_float(value)


def numpy_add(a, b):
    """Reference: IEEE add of numpy float32 with operands and tiny results flushed."""
    a = fp32.flush_denormal(a)
    b = fp32.flush_denormal(b)
    with numpy.errstate(all="ignore"):
        total = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)[0] \
            + numpy.array([b], dtype=numpy.uint32).view(numpy.float32)[0]
    bits = int(numpy.array([total], dtype=numpy.float32).view(numpy.uint32)[0])
    if fp32.is_denormal(bits):
        bits &= fp32.SIGN
    return bits


def operand_near_flush(rng):
    """Operands concentrated around the smallest normal, ties and overflow."""
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.25:
        exponent = rng.choice((0, 1, 2, 3, 24, 25))
    elif pick < 0.4:
        exponent = rng.choice((253, 254, 255))
    elif pick < 0.6:
        exponent = rng.randrange(100, 150)
    else:
        exponent = rng.randrange(256)
    mantissa = rng.choice((0, 1, 0x7FFFFF, 0x400000, 0x400001, rng.getrandbits(23)))
    return sign | (exponent << 23) | mantissa


def texture_line(format, texels):
    """A 64-byte line holding the given texel codes at their tiled places (tile (0, 0))."""
    descriptor = Descriptor(0, 1, 7, 3, 0, format, 0, 0)
    data = bytearray(64)
    width = 2 if format == FORMAT_D16 else 4
    for (x, y), code in texels.items():
        offset = texel_offset(descriptor, x, y)
        data[offset:offset + width] = code.to_bytes(width, "little")
    return bytes(data)


class BiasAddTest(unittest.TestCase):
    def check(self, a, b):
        expected = numpy_add(a, b)
        found = fp32.bias_add(a, b)
        if fp32.is_nan(expected):
            self.assertTrue(fp32.is_nan(found), "%08x + %08x gave %08x" % (a, b, found))
        else:
            self.assertEqual(found, expected, "%08x + %08x" % (a, b))

    def test_against_numpy_near_flush(self):
        rng = random.Random(7)
        for _ in range(20000):
            self.check(operand_near_flush(rng), operand_near_flush(rng))

    def test_against_numpy_cancellation(self):
        rng = random.Random(8)
        for _ in range(5000):
            a = rng.getrandbits(32)
            b = step(a ^ fp32.SIGN, rng.randint(-3, 3))
            self.check(a, b)
            self.check(a, (b & fp32.SIGN) | rng.randrange(0x00800000, 0x01800000))

    def test_against_numpy_random(self):
        rng = random.Random(9)
        for _ in range(20000):
            self.check(rng.getrandbits(32), rng.getrandbits(32))

    def test_documented_rules(self):
        cases = [
            (f32(1.0), f32(2.0 ** -24), f32(1.0)),
            (f32(1.0 + 2.0 ** -23), f32(2.0 ** -24), f32(1.0 + 2.0 ** -22)),
            (0x7F7FFFFF, f32(2.0 ** 103), 0x7F800000),
            (0x7F7FFFFF, f32(2.0 ** 102), 0x7F7FFFFF),
            (f32(1.5 * 2.0 ** -126), f32(-(2.0 ** -125)), 0x80000000),
            (f32(2.0 ** -125), f32(-1.5 * 2.0 ** -126), 0x00000000),
            (0x80000000, 0x80000000, 0x80000000),
            (0x80000000, 0x00000000, 0x00000000),
            (0x00000001, 0x80000000, 0x00000000),
            (0x80000001, 0x80000000, 0x80000000),
            (0x80000001, f32(1.0), f32(1.0)),
            (f32(3.0), f32(-3.0), 0x00000000),
            (0xFF800000, f32(5.0), 0xFF800000),
            (0x7F800000, 0x7F800000, 0x7F800000),
        ]
        for texel, bias, expected in cases:
            self.assertEqual(fp32.bias_add(texel, bias), expected, "%08x + %08x" % (texel, bias))
        self.assertTrue(fp32.is_nan(fp32.bias_add(0x7F800000, 0xFF800000)))
        self.assertTrue(fp32.is_nan(fp32.bias_add(0x7F800001, f32(1.0))))
        self.assertTrue(fp32.is_nan(fp32.bias_add(f32(1.0), 0xFFC00000)))


class ConversionTest(unittest.TestCase):
    def check_nearest(self, code, width):
        exact = Fraction(code, 2 ** width - 1)
        bits = fp32.unorm_to_fp32(code, width)
        error = abs(fp32.to_fraction(bits) - exact)
        for neighbour in (step(bits, -1), step(bits, 1)):
            if not fp32.is_infinity(neighbour):
                self.assertLess(error, abs(fp32.to_fraction(neighbour) - exact),
                                "code %x of %d bits gave %08x" % (code, width, bits))

    def test_d16_every_code(self):
        for code in range(1, 1 << 16):
            self.check_nearest(code, 16)

    def test_d24_codes(self):
        rng = random.Random(11)
        codes = list(range(1, 4096)) + list(range((1 << 24) - 4096, 1 << 24))
        codes += [rng.randrange(1 << 24) for _ in range(20000)]
        for code in codes:
            self.check_nearest(code, 24)

    def test_end_codes(self):
        self.assertEqual(fp32.unorm_to_fp32(0, 16), 0x00000000)
        self.assertEqual(fp32.unorm_to_fp32(0xFFFF, 16), 0x3F800000)
        self.assertEqual(fp32.unorm_to_fp32(0xFFFFFF, 24), 0x3F800000)
        self.assertEqual(fp32.unorm_to_fp32(0x8000, 16), f32(32768 / 65535))

    def test_d24_ignores_upper_byte(self):
        descriptor = Descriptor(0, 1, 3, 3, 0, FORMAT_D24, 0, 0)
        line = texture_line(FORMAT_D24, {(1, 1): 0xAB123456})
        self.assertEqual(texel_value(descriptor, line, 1, 1), fp32.unorm_to_fp32(0x123456, 24))


class CompareTest(unittest.TestCase):
    def test_functions(self):
        nan = 0x7FC00000
        rows = [
            # ref, biased, passes for codes 0 to 7
            (f32(0.5), f32(0.5), (0, 0, 1, 1, 0, 0, 1, 1)),
            (f32(0.25), f32(0.5), (0, 1, 0, 1, 0, 1, 0, 1)),
            (f32(0.75), f32(0.5), (0, 0, 0, 0, 1, 1, 1, 1)),
            (0x80000000, 0x00000000, (0, 0, 1, 1, 0, 0, 1, 1)),
            (0x00000005, 0x80000000, (0, 0, 1, 1, 0, 0, 1, 1)),
            (0x80000005, f32(-(2.0 ** -126)), (0, 0, 0, 0, 1, 1, 1, 1)),
            (nan, f32(1.0), (0, 0, 0, 0, 0, 1, 0, 1)),
            (f32(1.0), nan, (0, 0, 0, 0, 0, 1, 0, 1)),
            (0xFF800000, f32(-1e38), (0, 1, 0, 1, 0, 1, 0, 1)),
        ]
        for ref, biased, passes in rows:
            for function in range(8):
                self.assertEqual(fp32.compare(function, ref, biased), bool(passes[function]),
                                 "ref %08x biased %08x function %d" % (ref, biased, function))


class AddressingTest(unittest.TestCase):
    def test_documented_d32f_texel(self):
        descriptor = Descriptor(0x1000, 10, 15, 15, 0, FORMAT_D32F, 0, 0)
        self.assertEqual(texel_offset(descriptor, 5, 6), 24)
        self.assertEqual(line_address(descriptor, 5, 6, 0), 0x1000 + 10 + 1)

    def test_every_slot_once(self):
        for format, width in ((FORMAT_D16, 8), (FORMAT_D32F, 4)):
            descriptor = Descriptor(0, 1, 63, 63, 0, format, 0, 0)
            offsets = sorted(texel_offset(descriptor, x, y) for x in range(width) for y in range(4))
            self.assertEqual(offsets, list(range(0, 64, 64 // (width * 4))))

    def test_2x2_reads_each_quarter(self):
        descriptor = Descriptor(0, 1, 63, 63, 0, FORMAT_D16, 0, 0)
        for x in range(7):
            for y in range(3):
                quarters = {texel_offset(descriptor, x + i, y + j) // 16
                            for i in range(2) for j in range(2)}
                self.assertEqual(quarters, {0, 1, 2, 3})

    def test_line_address_wraps(self):
        descriptor = Descriptor((1 << 34) - 2, 3, 63, 63, (1 << 28) - 1, FORMAT_D32F, 0, 0)
        self.assertEqual(line_address(descriptor, 8, 4, 0), 3)
        self.assertEqual(line_address(descriptor, 0, 0, 255),
                         ((1 << 34) - 2 + 255 * ((1 << 28) - 1)) % (1 << 34))

    def test_set_index(self):
        self.assertEqual(set_index(0x3F), 0x3F)
        self.assertEqual(set_index(0xFC0), 0x3F)
        self.assertEqual(set_index(2047), set_index(2048))
        self.assertEqual(set_index(0x123456000), set_index(0x123457000))

    def test_split(self):
        for mode in (MODE_PCF2, MODE_GATHER, MODE_PCF4):
            self.assertEqual(split(mode, 0), (-1, 128))
            self.assertEqual(split(mode, 128), (0, 0))
            self.assertEqual(split(mode, 0x140), (0, 0xC0))
            self.assertEqual(split(mode, -(1 << 23)), (-32769, 128))
            self.assertEqual(split(mode, (1 << 23) - 1), (32767, 127))
        self.assertEqual(split(MODE_PCF3, 0), (-1, 0))
        self.assertEqual(split(MODE_PCF3, 0xA80), (9, 0x80))
        self.assertEqual(split(MODE_PCF3, -(1 << 23)), (-32769, 0))
        self.assertEqual(split(MODE_PCF3, (1 << 23) - 1), (32766, 255))


class PacketTest(unittest.TestCase):
    def test_field_positions(self):
        value = (0 << 378) | (2 << 376)
        value |= 0x7FFFFF << (94 * 3)
        value |= 0x800100 << (94 * 3 + 24)
        value |= 0xA5 << (94 * 3 + 48)
        value |= 0x3F800000 << (94 * 3 + 56)
        value |= 0x2A << (94 * 3 + 88)
        packet = decode_packet(value)
        self.assertEqual(packet.mode, MODE_PCF3)
        self.assertEqual(packet.pixels[3], Pixel(0x7FFFFF, -0x7FFF00, 0xA5, 0x3F800000, 0x2A))
        self.assertEqual(packet.pixels[0], Pixel(0, 0, 0, 0, 0))
        self.assertEqual(encode_quad(MODE_PCF3, packet.pixels), value)

    def test_descriptor_fields(self):
        descriptor = Descriptor(0x3_0000_0001, 0xFFFF, 0x7FFF, 0x1234, 0xFFFFFFF, 1, 6, 0xBF800000)
        reserved = (1 << 256) - 1
        value = encode_descriptor_write(9, descriptor.encode(reserved), (1 << 380) - 1)
        packet = decode_packet(value)
        self.assertEqual(packet.index, 9)
        self.assertEqual(Descriptor.decode(packet.descriptor), descriptor)
        self.assertEqual((packet.descriptor >> 34) & 0x3FFF, 0x3FFF)
        self.assertEqual(value >> 378, 1)


class SamplingTest(unittest.TestCase):
    def one_line(self, format, compare, texels, bias=0, width=8, height=4):
        descriptor = Descriptor(0x40, 1, width - 1, height - 1, 0, format, compare, bias)
        line = texture_line(format, texels)
        return descriptor, lambda address: line

    def test_documented_c000(self):
        # positions (0, 0) and (0, 1) pass: texels 0.25 under ref 0.5 with greater
        descriptor, read = self.one_line(FORMAT_D32F, fp32.GREATER, {
            (2, 1): f32(0.25), (3, 1): f32(0.75), (2, 2): f32(0.25), (3, 2): f32(0.75)}, width=4)
        pixel = Pixel(0x200 + 0x40 + 128, 0x100 + 128, 0, f32(0.5), 0)
        self.assertEqual(sample(MODE_PCF2, pixel, descriptor, read), 0xC000)
        self.assertEqual(sample(MODE_GATHER, pixel, descriptor, read), 0b0101)

    def test_full_pass_saturates(self):
        descriptor, read = self.one_line(FORMAT_D16, fp32.ALWAYS, {})
        pixel = Pixel(0x280 + 0x33, 0x180 + 0x99, 0, 0, 0)
        for mode in (MODE_PCF2, MODE_PCF3, MODE_PCF4):
            self.assertEqual(sample(mode, pixel, descriptor, read), 0xFFFF)
        self.assertEqual(sample(MODE_GATHER, pixel, descriptor, read), 0xF)

    def test_4x4_clamped_row(self):
        # width 4, height 1, x0 = 0, fx = 0x40: columns -1 to 2 weigh 192, 448, 320 and 64 and
        # clamp to 0, 0, 1, 2; columns 0 and 1 pass, so 960 of 1024
        descriptor, read = self.one_line(FORMAT_D16, fp32.LESS_EQUAL, {
            (0, 0): 0x8000, (1, 0): 0x9000, (2, 0): 0x1000, (3, 0): 0x0000}, width=4, height=1)
        pixel = Pixel(0x40 + 128, 0x500 + 128, 0, fp32.unorm_to_fp32(0x8000, 16), 0)
        self.assertEqual(footprint(MODE_PCF4, pixel, descriptor)[1],
                         [(1, 0), (2, 0), (1, 0), (2, 0)])
        self.assertEqual(sample(MODE_PCF4, pixel, descriptor, read), 0xF000)

    def test_3x3_weights(self):
        # u = 1.25, v = 1.5: bases (0, 0); only texel (1, 1) passes, as position (1, 1) of
        # pass 0, (0, 1) of pass 1, (1, 0) of pass 2 and (0, 0) of pass 3
        descriptor, read = self.one_line(FORMAT_D32F, fp32.EQUAL, {(1, 1): f32(0.5)}, width=4)
        pixel = Pixel(0x140, 0x180, 0, f32(0.5), 0)
        self.assertEqual(weights(MODE_PCF3, pixel)[0], [192 * 128, 64 * 128, 192 * 128, 64 * 128])
        expected = (64 * 128 + 192 * 128 + 64 * 128 + 192 * 128) // 4
        self.assertEqual(expected, 0x4000)
        self.assertEqual(sample(MODE_PCF3, pixel, descriptor, read), expected)

    def test_4x4_pass_weights(self):
        pixel = Pixel(0x100 + 0x30 + 128, 0x100 + 0xC0 + 128, 0, 0, 0)
        left = (256 - 0x30, 512 - 0x30)
        right = (256 + 0x30, 0x30)
        low = (256 - 0xC0, 512 - 0xC0)
        high = (256 + 0xC0, 0xC0)
        expected = [[wx[i] * wy[j] for j in range(2) for i in range(2)]
                    for wx, wy in ((left, low), (right, low), (left, high), (right, high))]
        self.assertEqual(weights(MODE_PCF4, pixel), expected)

    def test_average_rounds_down(self):
        # texel (3, 3) is only position (1, 1) of the last pass: 4x4 weight 7 * 4 = 28, and
        # 3x3 weight 3 * 2 = 6, so 28 / 16 and 6 / 4 both round down to 1
        descriptor, read = self.one_line(FORMAT_D32F, fp32.EQUAL, {(3, 3): f32(0.5)}, width=4)
        pixel = Pixel(0x100 + 7 + 128, 0x100 + 4 + 128, 0, f32(0.5), 0)
        self.assertEqual(sample(MODE_PCF4, pixel, descriptor, read), 1)
        pixel = Pixel(0x100 + 3 + 256, 0x100 + 2 + 256, 0, f32(0.5), 0)
        self.assertEqual(footprint(MODE_PCF3, pixel, descriptor)[3][3], (3, 3))
        self.assertEqual(sample(MODE_PCF3, pixel, descriptor, read), 1)

    def test_one_texel_texture(self):
        descriptor, read = self.one_line(FORMAT_D32F, fp32.LESS, {(0, 0): f32(0.5)},
                                         width=1, height=1)
        for u, v in ((-(1 << 23), -(1 << 23)), ((1 << 23) - 1, 0x155), (0x1FF, (1 << 23) - 1)):
            pixel = Pixel(u, v, 0, f32(0.25), 0)
            self.assertEqual(footprint_lines(MODE_PCF4, pixel, descriptor), [0x40])
            for mode in (MODE_PCF2, MODE_PCF3, MODE_PCF4):
                self.assertEqual(sample(mode, pixel, descriptor, read), 0xFFFF)
            self.assertEqual(sample(MODE_GATHER, pixel, descriptor, read), 0xF)

    def test_gather_bit_order(self):
        descriptor, read = self.one_line(FORMAT_D16, fp32.EQUAL, {(5, 2): 0x1234}, width=8)
        pixel = Pixel(0x400 + 128, 0x100 + 128, 0, fp32.unorm_to_fp32(0x1234, 16), 0)
        self.assertEqual(sample(MODE_GATHER, pixel, descriptor, read), 0b1000)

    def test_bias_applies(self):
        descriptor, read = self.one_line(FORMAT_D16, fp32.EQUAL, {}, bias=f32(-0.5), width=8)
        pixel = Pixel(0x100 + 128, 0x100 + 128, 0, f32(-0.5), 0)
        self.assertEqual(sample(MODE_PCF2, pixel, descriptor, read), 0xFFFF)

    def test_four_lines(self):
        descriptor = Descriptor(100, 7, 63, 63, 0, FORMAT_D32F, 0, 0)
        pixel = Pixel(0x300 + 128, 0x300 + 128, 0, 0, 0)
        self.assertEqual(footprint_lines(MODE_PCF2, pixel, descriptor), [100, 101, 107, 108])
        self.assertEqual(len(footprint_lines(MODE_PCF4, pixel, descriptor)), 4)


def pattern_texture(passing, width=64, height=64):
    """A D16 texture whose texel (x, y) passes a less compare against 0.5 when passing(x, y)."""
    descriptor = Descriptor(0, width // 8, width - 1, height - 1, 0, FORMAT_D16, fp32.LESS, 0)

    def read(address):
        tile_x = address % descriptor.pitch
        tile_y = address // descriptor.pitch
        data = bytearray(64)
        for y in range(4 * tile_y, 4 * tile_y + 4):
            for x in range(8 * tile_x, 8 * tile_x + 8):
                if passing(x, y):
                    offset = texel_offset(descriptor, x, y)
                    data[offset:offset + 2] = b"\xff\xff"
        return bytes(data)
    return descriptor, read


def texel_centre(texel, distance=0):
    """s15.8 coordinate of a texel's centre, moved by distance / 256."""
    return (texel << 8) + 128 + distance


def filtered(mode, pixel, passing):
    descriptor, read = pattern_texture(passing)
    return sample(mode, Pixel(pixel.u, pixel.v, 0, f32(0.5), 0), descriptor, read)


def axis_filter(mode, coordinate):
    """Texel weights on one axis, as fractions, from the per-axis form of the specification."""
    if mode == MODE_PCF3:
        first, fraction = coordinate >> 8, Fraction(coordinate & 0xFF, 256)
        return {first - 1: (1 - fraction) / 2, first: Fraction(1, 2), first + 1: fraction / 2}
    base, fraction = (coordinate - 128) >> 8, Fraction((coordinate - 128) & 0xFF, 256)
    if mode == MODE_PCF4:
        return {base - 1: (1 - fraction) / 4, base: (2 - fraction) / 4,
                base + 1: (1 + fraction) / 4, base + 2: fraction / 4}
    return {base: 1 - fraction, base + 1: fraction}


class FilterTest(unittest.TestCase):
    """3x3 and 4x4 weights against the per-axis filters, worked examples and mirroring."""

    def test_centre_of_texel_10(self):
        # u = v = 10.5: 4x4 weighs columns 9 to 12 as 1/4, 1/2, 1/4, 0 and 3x3 weighs 9 to 11
        # as 1/4, 1/2, 1/4, so an occluder on column 10 takes half and one on column 10 and
        # row 10 takes three quarters
        pixel = Pixel(texel_centre(10), texel_centre(10), 0, 0, 0)
        column = lambda x, y: x != 10
        cross = lambda x, y: x != 10 and y != 10
        for mode in (MODE_PCF3, MODE_PCF4):
            self.assertEqual(filtered(mode, pixel, column), 0x8000)
            self.assertEqual(filtered(mode, pixel, lambda x, y: y != 10), 0x8000)
            self.assertEqual(filtered(mode, pixel, cross), 0x4000)
            self.assertEqual(filtered(mode, pixel, lambda x, y: x != 9), 0xC000)
            self.assertEqual(filtered(mode, pixel, lambda x, y: x != 8 and x != 13), 0xFFFF)
        self.assertEqual(filtered(MODE_PCF4, pixel, lambda x, y: x != 12), 0xFFFF)
        self.assertEqual(filtered(MODE_PCF3, pixel, lambda x, y: x != 11), 0xC000)
        self.assertEqual(filtered(MODE_PCF2, pixel, column), 0)
        self.assertEqual(filtered(MODE_PCF2, pixel, lambda x, y: x != 11), 0xFFFF)

    def test_quarter_past_texel_10(self):
        # u = 10.75, v = 10.5: 4x4 weighs columns 9 to 12 as 192, 448, 320 and 64 of 1024;
        # 3x3 weighs columns 9 to 11 as 64, 256 and 192 of 512
        pixel = Pixel(texel_centre(10, 64), texel_centre(10), 0, 0, 0)
        self.assertEqual(filtered(MODE_PCF4, pixel, lambda x, y: x != 10), 576 * 64)
        self.assertEqual(filtered(MODE_PCF4, pixel, lambda x, y: x != 12), 960 * 64)
        self.assertEqual(filtered(MODE_PCF3, pixel, lambda x, y: x != 9), 448 * 128)
        self.assertEqual(filtered(MODE_PCF3, pixel, lambda x, y: x != 11), 320 * 128)

    def test_every_fraction_against_axis_filters(self):
        rng = random.Random(21)
        for mode in (MODE_PCF2, MODE_PCF3, MODE_PCF4):
            for fraction in range(256):
                u = texel_centre(rng.randrange(4, 40), fraction)
                v = texel_centre(rng.randrange(4, 40), rng.randrange(256))
                occluded = {(rng.randrange(64), rng.randrange(64)) for _ in range(1500)}
                passing = lambda x, y: (x, y) not in occluded
                share = sum(wx * wy for x, wx in axis_filter(mode, u).items()
                            for y, wy in axis_filter(mode, v).items() if passing(x, y))
                expected = min(int(share * 65536), 65535)
                self.assertEqual(filtered(mode, Pixel(u, v, 0, 0, 0), passing), expected,
                                 "mode %d u %x v %x" % (mode, u, v))

    def test_weights_add_up(self):
        for mode in (MODE_PCF2, MODE_PCF3, MODE_PCF4):
            total = 65536 * {MODE_PCF2: 1, MODE_PCF3: 4, MODE_PCF4: 16}[mode]
            for fx in range(256):
                for fy in (0, 1, 0x55, 0x80, 0xFE, 0xFF, fx):
                    pixel = Pixel(texel_centre(3, fx), texel_centre(3, fy), 0, 0, 0)
                    found = weights(mode, pixel)
                    self.assertEqual(sum(map(sum, found)), total)
                    self.assertLessEqual(max(map(max, found)), 512 * 512)
                if fx % 17 == 0:
                    self.assertEqual(filtered(mode, pixel, lambda x, y: True), 0xFFFF)

    def test_mirrored_about_a_texel_centre(self):
        # u = 20.5 + d and u = 20.5 - d on a texture mirrored about column 20 give one result
        rng = random.Random(22)
        occluded = {(rng.randrange(64), rng.randrange(64)) for _ in range(1200)}
        passing = lambda x, y: (x, y) not in occluded
        across = lambda x, y: (40 - x, y) not in occluded
        down = lambda x, y: (x, 40 - y) not in occluded
        for mode in (MODE_PCF2, MODE_PCF3, MODE_PCF4):
            for distance in range(0, 256, 5):
                v = texel_centre(20, rng.randrange(-255, 256))
                here = Pixel(texel_centre(20, distance), v, 0, 0, 0)
                there = Pixel(texel_centre(20, -distance), v, 0, 0, 0)
                self.assertEqual(filtered(mode, here, passing), filtered(mode, there, across),
                                 "mode %d, u 20.5 + %d / 256" % (mode, distance))
                here = Pixel(v, texel_centre(20, distance), 0, 0, 0)
                there = Pixel(v, texel_centre(20, -distance), 0, 0, 0)
                self.assertEqual(filtered(mode, here, passing), filtered(mode, there, down),
                                 "mode %d, v 20.5 + %d / 256" % (mode, distance))


class StreamTest(unittest.TestCase):
    def stream(self):
        memory = Memory()
        memory.write(0x40, texture_line(FORMAT_D32F, {(1, 1): f32(0.5)}), 0)
        memory.write(0x40, texture_line(FORMAT_D32F, {(1, 1): f32(0.75)}), 1)
        descriptor = Descriptor(0x40, 1, 3, 3, 0, FORMAT_D32F, fp32.EQUAL, 0)
        quad = encode_quad(MODE_GATHER, [Pixel(0x100, 0x100, 0, f32(0.75), 0)] * 4)
        return memory, encode_descriptor_write(0, descriptor.encode()), quad

    def test_epoch_after_invalidate(self):
        memory, write, quad = self.stream()
        responses = Sampler(memory).run([write, quad, encode_invalidate(), quad], events=[2])
        self.assertEqual(responses, [0, 0x0008000800080008])

    def test_stale_line_is_an_error(self):
        memory, write, quad = self.stream()
        with self.assertRaises(ModelError):
            Sampler(memory).run([write, quad, quad], events=[2])

    def test_unwritten_descriptor_is_an_error(self):
        memory, write, quad = self.stream()
        with self.assertRaises(ModelError):
            Sampler(memory).run([quad])

    def test_unknown_line_is_an_error(self):
        _, write, quad = self.stream()
        with self.assertRaises(ModelError):
            Sampler(Memory()).run([write, quad])

    def test_case_files_round_trip(self):
        memory, write, quad = self.stream()
        packets = [write, quad, encode_invalidate(), quad]
        responses = Sampler(memory).run(packets, events=[2])
        with tempfile.TemporaryDirectory() as folder:
            Case(packets, responses, memory, [2], 1).write(folder)
            case = Case.read(folder)
            with open(os.path.join(folder, "lines.hex")) as handle:
                first, second = handle.readline(), handle.readline()
        self.assertTrue(first.startswith("// generated by model/gen_cases.py"))
        self.assertEqual(len(second.strip()), 138)
        self.assertEqual((case.requests, case.responses, case.events, case.warmup),
                         (packets, responses, [2], 1))
        self.assertEqual(list(case.memory.items()), list(memory.items()))


class CaseFolderTest(unittest.TestCase):
    def test_cases_match_model(self):
        for name in CASES:
            folder = os.path.join(CASES_FOLDER, name)
            case = Case.read(folder)
            responses = Sampler(case.memory, case.kept).run(case.requests, case.events)
            self.assertEqual(responses, case.responses, name)

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--output", folder])
            for name in CASES:
                for file in ("counts", "requests", "responses", "lines", "events"):
                    with open(os.path.join(folder, name, file + ".hex")) as handle:
                        fresh = handle.read()
                    with open(os.path.join(CASES_FOLDER, name, file + ".hex")) as handle:
                        kept = handle.read()
                    self.assertTrue(fresh == kept, "%s/%s.hex differs from the generator's"
                                    % (name, file))


def case_positions(name):
    """(mode, slice, pixel, descriptor, weight, bank, texel, biased) of every quad's positions."""
    case = Case.read(os.path.join(CASES_FOLDER, name))
    table = [None] * 64
    for index, value in case.kept.items():
        table[index] = Descriptor.decode(value)
    epoch = 0
    events = list(case.events)
    for number, word in enumerate(case.requests):
        while events and events[0] <= number:
            events.pop(0)
            epoch += 1
        packet = decode_packet(word)
        if packet.kind == KIND_DESCRIPTOR:
            table[packet.index] = Descriptor.decode(packet.descriptor)
        if packet.kind != KIND_QUAD:
            continue
        for slice_index, pixel in enumerate(packet.pixels):
            descriptor = table[pixel.desc]
            for positions, weight in zip(footprint(packet.mode, pixel, descriptor),
                                         weights(packet.mode, pixel)):
                for position, (x, y) in enumerate(positions):
                    address = line_address(descriptor, x, y, pixel.layer)
                    texel = texel_value(descriptor, case.memory.read(address, epoch), x, y)
                    yield (packet.mode, slice_index, pixel, descriptor, weight[position],
                           (x % 2) + 2 * (y % 2), texel, fp32.bias_add(texel, descriptor.bias))


def visible(mode, weight):
    return mode == MODE_GATHER or weight > 0


class CaseContentTest(unittest.TestCase):
    def test_flush_shows_in_every_slice_and_bank(self):
        threshold = Fraction(1, 2 ** 126)
        seen = set()
        for mode, slice_index, pixel, descriptor, weight, bank, texel, biased in \
                case_positions("formats"):
            other = gen_cases.flush_alternative(texel, descriptor.bias)
            if other is None or not visible(mode, weight):
                continue
            if fp32.compare(descriptor.compare, pixel.ref, biased) \
                    == fp32.compare(descriptor.compare, pixel.ref, other):
                continue
            texel_part = fp32.to_fraction(fp32.flush_denormal(texel))
            bias_part = fp32.to_fraction(fp32.flush_denormal(descriptor.bias))
            exact = texel_part + bias_part
            if abs(exact) < threshold:
                place = "below"
            elif abs(exact) == threshold:
                place = "at"
            else:
                place = "above"
            kind = "float" if descriptor.format >= FORMAT_D32F else "unorm"
            seen.add((kind, place, exact < 0, texel_part * bias_part < 0, slice_index, bank))
        every = [(s, b) for s in range(4) for b in range(4)]
        wanted = set()
        for negative in (False, True):
            wanted |= {("float", place, negative, True) + sb for place in ("below", "at", "above")
                       for sb in every}
            wanted |= {("float", place, negative, False) + sb for place in ("at", "above")
                       for sb in every}
        wanted |= {("unorm", place, True, False) + sb for place in ("at", "above") for sb in every}
        self.assertEqual(wanted - seen, set())

    def test_references_one_ulp_from_every_bank(self):
        seen = set()
        for mode, slice_index, pixel, descriptor, weight, bank, texel, biased in \
                case_positions("formats"):
            if not visible(mode, weight):
                continue
            for delta in (-1, 0, 1):
                if pixel.ref == step(biased, delta):
                    seen.add((descriptor.compare, slice_index, bank, delta))
        wanted = {(compare, s, b, delta) for compare in range(1, 7) for s in range(4)
                  for b in range(4) for delta in (-1, 0, 1)}
        self.assertEqual(wanted - seen, set())

    def test_every_bit_of_both_line_address_products(self):
        layer_ones = layer_zeros = row_ones = row_zeros = 0
        wrapped = False
        for _, _, pixel, descriptor, _, _, _, _ in case_positions("misses"):
            layer_product = pixel.layer * descriptor.layer_stride
            _, y = footprint(MODE_PCF2, pixel, descriptor)[0][0]
            row_product = (y // 4) * descriptor.pitch
            layer_ones |= layer_product
            layer_zeros |= ~layer_product
            row_ones |= row_product
            row_zeros |= ~row_product
            total = descriptor.base + layer_product + row_product
            wrapped = wrapped or total >= 1 << 34
        self.assertEqual(layer_ones & layer_zeros & ((1 << 34) - 1), (1 << 34) - 1)
        self.assertEqual(row_ones & row_zeros & ((1 << 29) - 1), (1 << 29) - 1)
        self.assertTrue(wrapped)

    def test_corner_footprints_share_sets_in_pairs(self):
        case = Case.read(os.path.join(CASES_FOLDER, "same_set"))
        table = [None] * 64
        paired = 0
        for word in case.requests:
            packet = decode_packet(word)
            if packet.kind == KIND_DESCRIPTOR:
                table[packet.index] = Descriptor.decode(packet.descriptor)
            if packet.kind != KIND_QUAD:
                continue
            for pixel in packet.pixels:
                lines = footprint_lines(packet.mode, pixel, table[pixel.desc])
                sets = [set_index(address) for address in lines]
                if len(sets) == 4 and sets[0] == sets[2] != sets[1] == sets[3]:
                    paired += 1
        self.assertGreaterEqual(paired, 4 * 30)

    def test_workload_rotates_descriptors(self):
        # the throughput run must see several cached descriptors in most quads
        case = Case.read(os.path.join(CASES_FOLDER, "workload"))
        quads = [packet for packet in map(decode_packet, case.requests) if packet.kind == KIND_QUAD]
        measured = quads[case.warmup:]
        named = [{pixel.desc for pixel in packet.pixels} for packet in measured]
        self.assertGreaterEqual(len(measured), 2000)
        self.assertEqual(len(set().union(*named)), 8)
        self.assertGreaterEqual(sum(len(indices) >= 3 for indices in named), 0.8 * len(measured))

    def test_distinct_fractions(self):
        rng = random.Random(3)
        for _ in range(50):
            fx, fy = gen_cases.distinct_fractions(rng)
            pixel = Pixel(fx + 128, fy + 128, 0, 0, 0)
            weight = weights(MODE_PCF2, pixel)[0]
            sums = {sum(w for k, w in enumerate(weight) if mask >> k & 1) for mask in range(16)}
            self.assertEqual(len(sums), 16)


class OrderingHelperTest(unittest.TestCase):
    def test_step(self):
        self.assertEqual(step(0x00000000, -1), 0x80000000)
        self.assertEqual(step(0x80000000, 1), 0x00000000)
        self.assertEqual(step(0x3F800000, 1), 0x3F800001)
        self.assertLess(ordered(0xBF800000), ordered(0x80000000))


if __name__ == "__main__":
    unittest.main()
