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
    half_texel, line_address, sample, set_index, texel_offset, texel_value, weights)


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

    def test_half_texel(self):
        self.assertEqual(half_texel(0), (-1, 128))
        self.assertEqual(half_texel(128), (0, 0))
        self.assertEqual(half_texel(0x140), (0, 0xC0))
        self.assertEqual(half_texel(-(1 << 23)), (-32769, 128))
        self.assertEqual(half_texel((1 << 23) - 1), (32767, 127))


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
        # width 4, height 1, x0 = 0, fx = 0x40: passes read columns (0, 0), (1, 2), (0, 0), (1, 2)
        descriptor, read = self.one_line(FORMAT_D16, fp32.LESS_EQUAL, {
            (0, 0): 0x8000, (1, 0): 0x9000, (2, 0): 0x1000, (3, 0): 0x0000}, width=4, height=1)
        pixel = Pixel(0x40 + 128, 0x500 + 128, 0, fp32.unorm_to_fp32(0x8000, 16), 0)
        self.assertEqual(footprint(MODE_PCF4, pixel, descriptor)[1],
                         [(1, 0), (2, 0), (1, 0), (2, 0)])
        self.assertEqual(sample(MODE_PCF4, pixel, descriptor, read), 0xE000)

    def test_3x3_weights(self):
        # fx = 0x40, fy = 0x80; only texel (1, 1) passes: it is position (1, 1) of pass 0,
        # (0, 1) of pass 1, (1, 0) of pass 2 and (0, 0) of pass 3
        descriptor, read = self.one_line(FORMAT_D32F, fp32.EQUAL, {(1, 1): f32(0.5)}, width=4)
        pixel = Pixel(0x40 + 128, 0x80 + 128, 0, f32(0.5), 0)
        expected = (64 * 128 + 192 * 128 + 64 * 128 + 192 * 128) // 4
        self.assertEqual(sample(MODE_PCF3, pixel, descriptor, read), expected)

    def test_average_rounds_down(self):
        # texel (3, 3) is only position (1, 1) of the last pass, weight 3 * 2
        descriptor, read = self.one_line(FORMAT_D32F, fp32.EQUAL, {(3, 3): f32(0.5)}, width=4)
        pixel = Pixel(0x100 + 3 + 128, 0x100 + 2 + 128, 0, f32(0.5), 0)
        self.assertEqual(sample(MODE_PCF4, pixel, descriptor, read), 1)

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
            responses = Sampler(case.memory).run(case.requests, case.events)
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
            weight = weights(pixel)
            for positions in footprint(packet.mode, pixel, descriptor):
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

    def test_distinct_fractions(self):
        rng = random.Random(3)
        for _ in range(50):
            fx, fy = gen_cases.distinct_fractions(rng)
            pixel = Pixel(fx + 128, fy + 128, 0, 0, 0)
            weight = weights(pixel)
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
