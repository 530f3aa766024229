# Generator of the testbench's case folders

import argparse
import os
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from typing import Callable

from model import fp32
from model.case_files import Case
from model.tmu_model import (
    Descriptor, Memory, ModelError, Pixel, Sampler, FORMAT_D16, FORMAT_D24, FORMAT_D32F,
    MODE_GATHER, MODE_PCF2, MODE_PCF3, MODE_PCF4, encode_descriptor_write,
    encode_invalidate, encode_quad, encode_reserved, footprint, footprint_lines, line_address,
    offset, set_index, texel_offset, texel_value, weights)

MODES = (MODE_PCF2, MODE_GATHER, MODE_PCF3, MODE_PCF4)
CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "tests", "cases")

# binary32 values that the compare and bias add treat specially
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
SMALLEST_DENORMAL = 0x00000001
LARGEST_DENORMAL = 0x007FFFFF
SMALLEST_NORMAL = 0x00800000
ONE = 0x3F800000
LARGEST_FINITE = 0x7F7FFFFF
INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
SPECIALS = (POSITIVE_ZERO, NEGATIVE_ZERO, SMALLEST_DENORMAL, LARGEST_DENORMAL | fp32.SIGN,
            SMALLEST_NORMAL, SMALLEST_NORMAL | fp32.SIGN, INFINITY, INFINITY | fp32.SIGN,
            QUIET_NAN, SIGNALING_NAN | fp32.SIGN, LARGEST_FINITE, LARGEST_FINITE | fp32.SIGN)


# binary32 helpers
def ordered(bits):
    """Integer that orders binary32 values, -0 just below +0."""
    if bits & fp32.SIGN:
        return -(bits & 0x7FFFFFFF) - 1
    return bits


def from_ordered(key):
    if key < 0:
        return (-key - 1) | fp32.SIGN
    return key


def step(bits, count):
    key = ordered(bits) + count
    key = max(min(key, ordered(INFINITY)), ordered(INFINITY | fp32.SIGN))
    return from_ordered(key)


def binary32(value):
    return fp32.from_float(value)


# textures
@dataclass
class Texture:
    base: int
    pitch: int
    width_m1: int
    height_m1: int
    layer_stride: int
    format: int
    layers: int
    values: Callable

    @property
    def tile_width(self):
        return 8 if self.format == FORMAT_D16 else 4

    def descriptor(self, compare, bias):
        return Descriptor(self.base, self.pitch, self.width_m1, self.height_m1, self.layer_stride,
                          self.format, compare, bias)

    def make_line(self, rng):
        data = bytearray()
        if self.format == FORMAT_D16:
            for _ in range(32):
                data += self.values(rng).to_bytes(2, "little")
        else:
            for _ in range(16):
                data += self.values(rng).to_bytes(4, "little")
        return bytes(data)


def unorm_values(width, center=None, spread=None):
    """Codes clustered around a centre, with the end codes now and then."""
    largest = (1 << width) - 1

    def values(rng, center=center, spread=spread):
        pick = rng.random()
        if pick < 0.04:
            code = 0
        elif pick < 0.08:
            code = largest
        elif pick < 0.25:
            code = rng.randrange(largest + 1)
        else:
            middle = center if center is not None else largest // 2
            reach = spread if spread is not None else largest // 64
            code = min(max(middle + rng.randint(-reach, reach), 0), largest)
        if width == 24:
            code |= rng.randrange(256) << 24
        return code
    return values


def float_values(low, high, specials=0.0):
    def values(rng):
        if rng.random() < specials:
            return rng.choice(SPECIALS)
        return binary32(rng.uniform(low, high))
    return values


def palette_values(palette):
    def values(rng):
        return rng.choice(palette)
    return values


# case builder
class Builder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.memory = Memory()
        self.packets = []
        self.events = []
        self.epoch = 0
        self.warmup = 0
        self.table = [None] * 64
        self.textures = {}
        self.quads = 0
        self.owner = {}
        self.history = []
        self.quad_log = []
        self.kept = {}

    # textures and descriptors
    def texture(self, format, width, height, layers=1, values=None, base=None, pitch_pad=0,
                stride_pad=0, layer_stride=None):
        tile_width = 8 if format == FORMAT_D16 else 4
        pitch = -(-width // tile_width) + pitch_pad
        if layer_stride is None:
            layer_stride = pitch * -(-height // 4) + stride_pad
        if base is None:
            base = self.rng.randrange(1 << 34)
        if values is None:
            values = self.default_values(format)
        return Texture(base, pitch, width - 1, height - 1, layer_stride, format, layers, values)

    def default_values(self, format):
        if format == FORMAT_D16:
            return unorm_values(16, self.rng.randrange(1 << 16), self.rng.choice((8, 300, 4000)))
        if format == FORMAT_D24:
            spread = self.rng.choice((8, 3000, 1 << 18))
            return unorm_values(24, self.rng.randrange(1 << 24), spread)
        low = self.rng.uniform(-1.0, 1.0)
        return float_values(low, low + self.rng.choice((1e-6, 0.01, 0.5)), specials=0.02)

    def random_bias(self):
        pick = self.rng.random()
        if pick < 0.3:
            return POSITIVE_ZERO
        if pick < 0.4:
            return NEGATIVE_ZERO
        if pick < 0.8:
            return binary32(self.rng.uniform(-0.01, 0.01))
        return binary32(self.rng.choice((2.0 ** -24, -(2.0 ** -24), 2.0 ** -25, 0.5, -0.5)))

    def write(self, index, texture, compare, bias):
        descriptor = texture.descriptor(compare, bias)
        reserved = self.rng.getrandbits(256)
        filler = self.rng.getrandbits(380)
        self.packets.append(encode_descriptor_write(index, descriptor.encode(reserved), filler))
        self.table[index] = descriptor
        self.textures[index] = texture

    def keep(self, index, earlier):
        """Use a descriptor that an earlier case wrote, without writing it again."""
        self.table[index] = earlier.table[index]
        self.textures[index] = earlier.textures[index]
        self.kept[index] = earlier.table[index].encode()

    # other packets
    def invalidate(self):
        self.packets.append(encode_invalidate(self.rng.getrandbits(380)))

    def reserved(self):
        self.packets.append(encode_reserved(self.rng.getrandbits(380)))

    def event(self):
        """The next packet is sent in a new memory epoch."""
        self.events.append(len(self.packets))
        self.epoch += 1

    def change_line(self, address):
        texture = self.owner[address]
        self.memory.write(address, texture.make_line(self.rng), self.epoch)

    # lines and texels
    def lines_of(self, mode, pixel):
        descriptor = self.table[pixel.desc]
        texture = self.textures[pixel.desc]
        addresses = footprint_lines(mode, pixel, descriptor)
        for address in addresses:
            if address not in self.memory.versions:
                self.memory.write(address, texture.make_line(self.rng), 0)
                self.owner[address] = texture
        return addresses

    def biased_texels(self, mode, pixel):
        self.lines_of(mode, pixel)
        descriptor = self.table[pixel.desc]
        texels = []
        for positions in footprint(mode, pixel, descriptor):
            for x, y in positions:
                address = line_address(descriptor, x, y, pixel.layer)
                line = self.memory.read(address, self.epoch)
                texel = texel_value(descriptor, line, x, y)
                texels.append(fp32.bias_add(texel, descriptor.bias))
        return texels

    def positions(self, mode, pixel):
        """(weight, bank, texel, biased) of every footprint position, pass after pass."""
        self.lines_of(mode, pixel)
        descriptor = self.table[pixel.desc]
        found = []
        for places, weight in zip(footprint(mode, pixel, descriptor), weights(mode, pixel)):
            for number, (x, y) in enumerate(places):
                line = self.memory.read(line_address(descriptor, x, y, pixel.layer), self.epoch)
                texel = texel_value(descriptor, line, x, y)
                found.append((weight[number], (x % 2) + 2 * (y % 2), texel,
                              fp32.bias_add(texel, descriptor.bias)))
        return found

    def choose_ref(self, texels, specials=0.08):
        rng = self.rng
        numbers = [t for t in texels if not fp32.is_nan(t)] or [ONE]
        pick = rng.random()
        if pick < specials:
            return rng.choice(SPECIALS)
        pick = rng.random()
        if pick < 0.4:
            return rng.choice(numbers)
        if pick < 0.7:
            return step(rng.choice(numbers), rng.choice((-1, 1)))
        low = fp32.to_float(min(numbers, key=ordered))
        high = fp32.to_float(max(numbers, key=ordered))
        if low != low or high != high or abs(low) == float("inf") or abs(high) == float("inf"):
            return rng.choice(numbers)
        return binary32(rng.uniform(low, high))

    # pixels and quads
    def pixel(self, index, x0, y0, layer=0, fx=None, fy=None, mode=MODE_PCF2):
        """A pixel whose base texel in the given mode is (x0, y0)."""
        if fx is None:
            fx = self.fraction()
        if fy is None:
            fy = self.fraction()
        moved = offset(mode)
        return Pixel((x0 << 8) + fx + moved, (y0 << 8) + fy + moved, layer, 0, index)

    def fraction(self):
        pick = self.rng.random()
        if pick < 0.06:
            return 0
        if pick < 0.1:
            return 128
        if pick < 0.13:
            return 255
        return self.rng.randrange(1, 256)

    def random_pixel(self, index, margin=2):
        texture = self.textures[index]
        x0 = self.rng.randint(-margin, texture.width_m1 + margin)
        y0 = self.rng.randint(-margin, texture.height_m1 + margin)
        layer = self.rng.randrange(texture.layers)
        return self.pixel(index, x0, y0, layer)

    def quad(self, mode, pixels, specials=0.08, chooser=None):
        """Append a quad, each reference picked from the pixel's own biased texels.

        chooser(mode, pixel) replaces the usual pick where a section needs particular references.
        """
        finished = []
        for pixel in pixels:
            if self.table[pixel.desc] is None:
                raise ModelError("%s: descriptor %d used before written" % (self.name, pixel.desc))
            if chooser is None:
                ref = self.choose_ref(self.biased_texels(mode, pixel), specials)
            else:
                self.lines_of(mode, pixel)
                ref = chooser(mode, pixel)
            finished.append(Pixel(pixel.u, pixel.v, pixel.layer, ref, pixel.desc))
        self.packets.append(encode_quad(mode, finished))
        self.quads += 1
        self.history = (self.history + [(mode, pixels)])[-16:]
        self.quad_log.append((mode, pixels, [self.textures[p.desc] for p in pixels]))

    def change_recent(self, count):
        """New contents for the lines of the last quads; gives those quads for a replay."""
        quads = self.history[-count:]
        for mode, pixels in quads:
            for pixel in pixels:
                for address in self.lines_of(mode, pixel):
                    if self.epoch not in self.memory.versions[address]:
                        self.change_line(address)
        return quads

    # output
    def case(self):
        sampler = Sampler(self.memory, self.kept)
        responses = sampler.run(self.packets, self.events)
        return Case(self.packets, responses, self.memory, self.events, self.warmup, self.kept)

    def finish(self, folder):
        case = self.case()
        case.write(os.path.join(folder, self.name))
        return case


# mixed: random everything
def random_texture(builder):
    rng = builder.rng
    format = rng.choice((FORMAT_D16, FORMAT_D24, FORMAT_D32F, 3))
    width = rng.choice((1, 2, 3, 7, 16, 33, rng.randint(1, 300)))
    height = rng.choice((1, 2, 5, 16, 31, rng.randint(1, 300)))
    layers = rng.choice((1, 1, 2, 6))
    return builder.texture(format, width, height, layers, pitch_pad=rng.choice((0, 0, 3)))


def mixed_stream(builder, packets, indices, changes=0):
    """Random packets over the given descriptor indices, with memory changes at events."""
    rng = builder.rng
    for index in indices:
        builder.write(index, random_texture(builder), rng.randrange(8), builder.random_bias())
    change_points = sorted(rng.sample(range(packets // 4, packets), changes))

    while len(builder.packets) < packets:
        if change_points and len(builder.packets) >= change_points[0]:
            change_points.pop(0)
            builder.event()
            replay = builder.change_recent(6)
            builder.invalidate()
            for mode, pixels in replay:
                builder.quad(mode, pixels)
            continue

        pick = rng.random()
        if pick < 0.06:
            builder.write(rng.choice(indices), random_texture(builder), rng.randrange(8),
                          builder.random_bias())
        elif pick < 0.08:
            builder.invalidate()
        elif pick < 0.10:
            builder.reserved()
        else:
            mode = rng.choice(MODES)
            builder.quad(mode, [builder.random_pixel(rng.choice(indices)) for _ in range(4)])


def make_mixed(folder):
    builder = Builder("mixed", 1001)
    mixed_stream(builder, 400, list(range(0, 64, 5)), changes=2)
    return builder.finish(folder)


# workload: one-line hits after a warm-up
WORKLOAD_INDICES = (2, 11, 20, 29, 38, 47, 48, 57)


def texture_lines(texture):
    descriptor = texture.descriptor(0, 0)
    return sorted({line_address(descriptor, x, y, layer)
                   for layer in range(texture.layers)
                   for y in range(0, texture.height_m1 + 1, 4)
                   for x in range(0, texture.width_m1 + 1, texture.tile_width)})


def one_line_pixel(builder, index):
    """A pixel whose 2x2 footprint stays in one line, clamped at the texture edges."""
    rng = builder.rng
    texture = builder.textures[index]
    tile_width = texture.tile_width
    if rng.random() < 0.1:
        x0 = rng.choice((-1, texture.width_m1))
    else:
        x0 = rng.randrange(0, texture.width_m1 + 1)
        if x0 % tile_width == tile_width - 1 and x0 != texture.width_m1:
            x0 -= 1
    if rng.random() < 0.1:
        y0 = rng.choice((-1, texture.height_m1))
    else:
        y0 = rng.randrange(0, texture.height_m1 + 1)
        if y0 % 4 == 3 and y0 != texture.height_m1:
            y0 -= 1
    return builder.pixel(index, x0, y0, rng.randrange(texture.layers))


def make_workload(folder):
    builder = Builder("workload", 2002)
    rng = builder.rng
    shapes = [(FORMAT_D16, 16, 16), (FORMAT_D16, 13, 8), (FORMAT_D24, 8, 16), (FORMAT_D24, 7, 15),
              (FORMAT_D32F, 8, 16), (FORMAT_D32F, 8, 13), (3, 6, 16), (FORMAT_D16, 32, 8)]
    compares = [fp32.LESS, fp32.LESS_EQUAL, fp32.GREATER, fp32.GREATER_EQUAL, fp32.EQUAL,
                fp32.NOT_EQUAL, fp32.LESS_EQUAL, fp32.GREATER]

    # every line of all textures fits the 4-way sets of each slice twice over
    per_set = {}
    warm = []
    for index, (format, width, height) in zip(WORKLOAD_INDICES, shapes):
        while True:
            texture = builder.texture(format, width, height, pitch_pad=rng.randrange(3))
            lines = texture_lines(texture)
            sets = [set_index(address) for address in lines]
            if all(per_set.get(s, 0) + sets.count(s) <= 2 for s in set(sets)):
                break
        for s in sets:
            per_set[s] = per_set.get(s, 0) + 1
        builder.write(index, texture, compares.pop(0), builder.random_bias())
        warm += [(index, address) for address in lines]

    # warm-up: one quad per line, the same line in all four slices
    for index, address in warm:
        texture = builder.textures[index]
        descriptor = builder.table[index]
        for y in range(0, texture.height_m1 + 1, 4):
            for x in range(0, texture.width_m1 + 1, texture.tile_width):
                if line_address(descriptor, x, y, 0) == address:
                    spot = (x, y)
        pixels = [builder.pixel(index, spot[0], spot[1], 0, fx=rng.randrange(256),
                                fy=rng.randrange(256)) for _ in range(4)]
        builder.quad(rng.choice((MODE_PCF2, MODE_GATHER)), pixels)
    builder.warmup = builder.quads

    # measured quads start once the warm-up has drained
    builder.event()
    resident = {address for _, address in warm}
    for _ in range(2048):
        mode = rng.choice((MODE_PCF2, MODE_GATHER))
        pixels = [one_line_pixel(builder, rng.choice(WORKLOAD_INDICES)) for _ in range(4)]
        for pixel in pixels:
            lines = builder.lines_of(mode, pixel)
            if len(lines) != 1 or lines[0] not in resident:
                raise ModelError("workload: a measured pixel needs lines %s" % lines)
        builder.quad(mode, pixels, specials=0.02)
    return builder.finish(folder)


# drain: one pixel position misses while the other three run ahead
DRAIN_INDICES = (4, 9)
DRAIN_MISS_INDEX = 14
DRAIN_PHASES = 48
# must match DRAIN_PHASE_QUADS in tb/tmu_tb_pkg.sv
DRAIN_PHASE_QUADS = 32


def tile_pixel(builder, index, x, y):
    """A pixel whose 2x2 footprint lies inside the tile whose first texel is (x, y)."""
    rng = builder.rng
    tile_width = builder.textures[index].tile_width
    return builder.pixel(index, x + rng.randrange(tile_width - 1), y + rng.randrange(3), 0)


def texture_tiles(texture):
    """First texel of every tile of layer 0."""
    return [(x, y) for y in range(0, texture.height_m1 + 1, 4)
            for x in range(0, texture.width_m1 + 1, texture.tile_width)]


def make_drain(folder):
    builder = Builder("drain", 12012)
    rng = builder.rng

    # two small textures that stay resident in every slice
    builder.write(DRAIN_INDICES[0], builder.texture(FORMAT_D16, 16, 16), fp32.LESS_EQUAL,
                  builder.random_bias())
    builder.write(DRAIN_INDICES[1], builder.texture(FORMAT_D32F, 8, 8), fp32.GREATER,
                  builder.random_bias())
    resident = [(index, x, y) for index in DRAIN_INDICES
                for x, y in texture_tiles(builder.textures[index])]
    resident_lines = {line_address(builder.table[index], x, y, 0) for index, x, y in resident}
    taken = {set_index(address) for address in resident_lines}
    if len(taken) != len(resident):
        raise ModelError("drain: two resident lines share a set")

    # a large texture for the lines that miss, one new line in a new set per phase
    builder.write(DRAIN_MISS_INDEX, builder.texture(FORMAT_D32F, 1024, 1024), fp32.LESS,
                  builder.random_bias())
    miss_tiles = []
    while len(miss_tiles) < DRAIN_PHASES:
        x = 4 * rng.randrange(256)
        y = 4 * rng.randrange(256)
        address = line_address(builder.table[DRAIN_MISS_INDEX], x, y, 0)
        if set_index(address) not in taken:
            taken.add(set_index(address))
            miss_tiles.append((x, y, address))

    # warm-up: each resident line in all four slices
    for index, x, y in resident:
        builder.quad(MODE_PCF2, [tile_pixel(builder, index, x, y) for _ in range(4)])
    builder.warmup = builder.quads
    builder.event()

    # Each phase starts with a quad whose pixel at one position misses in its slice. Later pixels
    # at that position hit, some of them on the new line, and wait behind the miss.
    for phase in range(DRAIN_PHASES):
        position = phase % 4
        x, y, address = miss_tiles[phase]
        for number in range(DRAIN_PHASE_QUADS):
            mode = rng.choice((MODE_PCF2, MODE_GATHER))
            pixels = [one_line_pixel(builder, rng.choice(DRAIN_INDICES)) for _ in range(4)]
            if number == 0 or rng.random() < 0.3:
                pixels[position] = tile_pixel(builder, DRAIN_MISS_INDEX, x, y)
            for slot, pixel in enumerate(pixels):
                lines = builder.lines_of(mode, pixel)
                wanted = address if pixel.desc == DRAIN_MISS_INDEX else None
                if len(lines) != 1 or (lines[0] != wanted and lines[0] not in resident_lines):
                    raise ModelError("drain: pixel %d of a quad needs lines %s" % (slot, lines))
            builder.quad(mode, pixels, specials=0.02)
    return builder.finish(folder)


# misses: most pixels miss, all modes
def make_misses(folder):
    builder = Builder("misses", 3003)
    rng = builder.rng
    indices = list(range(3, 64, 5))
    for index in indices:
        format = rng.choice((FORMAT_D16, FORMAT_D24, FORMAT_D32F, 3))
        texture = builder.texture(format, rng.choice((512, 2048, 32768)),
                                  rng.choice((256, 4096, 32768)), layers=rng.choice((1, 6)))
        builder.write(index, texture, rng.choice((1, 3, 4, 5, 6)), builder.random_bias())

    recent = []
    for number in range(300):
        mode = MODES[number % 4]
        pixels = []
        for _ in range(4):
            if recent and rng.random() < 0.1:
                pixels.append(rng.choice(recent))
            else:
                pixels.append(builder.random_pixel(rng.choice(indices), margin=0))
        recent = (recent + pixels)[-16:]
        builder.quad(mode, pixels)

    add_wide_addresses(builder, rng.sample(range(64), 16), 120)
    return builder.finish(folder)


# wide line addresses: random pitches, layer strides, rows and layers
def wide_texture(builder):
    rng = builder.rng
    format = rng.choice((FORMAT_D16, FORMAT_D24, FORMAT_D32F, 3))
    width = rng.choice((32768, rng.randint(1, 32768)))
    height = rng.choice((32768, rng.randint(16384, 32768), rng.randint(1, 32768)))
    pitch = rng.getrandbits(16) | rng.choice((0, 0x8000))
    layer_stride = rng.getrandbits(28) | rng.choice((0, 0x8000000))
    return Texture(rng.getrandbits(34), pitch, width - 1, height - 1, layer_stride, format, 256,
                   builder.default_values(format))


def add_wide_addresses(builder, indices, quads):
    """Lines whose address uses every bit of both products and wraps at 2**34."""
    rng = builder.rng
    for index in indices:
        builder.write(index, wide_texture(builder), rng.choice(COMPARES), builder.random_bias())

    for number in range(quads):
        mode = MODES[number % 4]
        pixels = []
        for _ in range(4):
            index = rng.choice(indices)
            texture = builder.textures[index]
            x0 = min(rng.randint(-2, texture.width_m1 + 2), 32766)
            pick = rng.random()
            if pick < 0.35:
                y0 = rng.randint(texture.height_m1 - 2, min(texture.height_m1 + 3000, 32766))
            elif pick < 0.45:
                y0 = rng.randint(-3, 1)
            else:
                y0 = rng.randint(0, texture.height_m1)
            pixels.append(builder.pixel(index, x0, y0, rng.randrange(256)))
        builder.quad(mode, pixels)

        # the same base texels at once, so that a lookup meets the tag write of its own miss
        if mode in (MODE_PCF2, MODE_GATHER):
            again = [builder.pixel(p.desc, (p.u - 128) >> 8, (p.v - 128) >> 8, p.layer)
                     for p in pixels]
            builder.quad(rng.choice((MODE_PCF2, MODE_GATHER)), again)


# formats: every format and compare function against special values
FLOAT_PALETTE = (
    POSITIVE_ZERO, NEGATIVE_ZERO, SMALLEST_DENORMAL, SMALLEST_DENORMAL | fp32.SIGN,
    LARGEST_DENORMAL, LARGEST_DENORMAL | fp32.SIGN, SMALLEST_NORMAL, SMALLEST_NORMAL | fp32.SIGN,
    binary32(1.5 * 2.0 ** -126), binary32(2.0 ** -125), binary32(-(2.0 ** -125)),
    ONE, ONE | fp32.SIGN, binary32(0.5), 0x3F800001, 0x3F800002, 0x3F7FFFFF, 0x3FFFFFFF,
    LARGEST_FINITE, LARGEST_FINITE | fp32.SIGN, 0x7F000000, 0x7F7FFFFE, INFINITY,
    INFINITY | fp32.SIGN, QUIET_NAN, QUIET_NAN | fp32.SIGN, SIGNALING_NAN, 0xFFBFFFFF,
    binary32(3.0), binary32(2.0 ** -24), binary32(0.1), binary32(-0.1))


def tie_values(rng):
    """Floats in [0.5, 2) with random low mantissa bits, where the ties below fall."""
    return rng.choice((0x3F000000, 0x3F800000)) | rng.getrandbits(23)


def float_biases():
    return (
        POSITIVE_ZERO, NEGATIVE_ZERO, SMALLEST_DENORMAL, LARGEST_DENORMAL | fp32.SIGN,
        binary32(2.0 ** -24), binary32(-(2.0 ** -24)), binary32(2.0 ** -25),
        binary32(-(2.0 ** -25)), binary32(3 * 2.0 ** -25), binary32(3 * 2.0 ** -24),
        ONE, ONE | fp32.SIGN, binary32(-0.5), binary32(-(2.0 ** -125)),
        binary32(-1.5 * 2.0 ** -126), SMALLEST_NORMAL, 0xBF800001,
        LARGEST_FINITE, LARGEST_FINITE | fp32.SIGN, binary32(2.0 ** 103), binary32(2.0 ** 102),
        INFINITY, INFINITY | fp32.SIGN, QUIET_NAN, SIGNALING_NAN | fp32.SIGN)


# sums at the flush threshold
SMALLEST_NORMAL_VALUE = Fraction(1, 2 ** 126)
COMPARES = (fp32.LESS, fp32.EQUAL, fp32.LESS_EQUAL, fp32.GREATER, fp32.NOT_EQUAL,
            fp32.GREATER_EQUAL)


def exact_bits(value):
    """binary32 bits of a value that is exactly a normal binary32, else None."""
    if value == 0:
        return None
    bits = fp32.round_fraction(value)
    if fp32.to_fraction(bits) != value or fp32.is_denormal(bits) or fp32.is_infinity(bits):
        return None
    return bits


def flush_alternative(texel, bias):
    """The biased texel that the opposite flush decision gives, or None away from 2**-126."""
    if any(fp32.is_nan(v) or fp32.is_infinity(v) for v in (texel, bias)):
        return None
    exact = (fp32.to_fraction(fp32.flush_denormal(texel))
             + fp32.to_fraction(fp32.flush_denormal(bias)))
    if exact == 0:
        return None
    if abs(exact) < SMALLEST_NORMAL_VALUE:
        return fp32.round_fraction(exact)
    if abs(exact) < 4 * SMALLEST_NORMAL_VALUE:
        return fp32.SIGN if exact < 0 else 0
    return None


def visible(mode, weight):
    return mode == MODE_GATHER or weight > 0


def telling_ref(builder, mode, pixel):
    """The reference that tells the kept and the flushed sum apart at the most positions."""
    descriptor = builder.table[pixel.desc]
    pairs = []
    for weight, _, texel, biased in builder.positions(mode, pixel):
        other = flush_alternative(texel, descriptor.bias)
        if other is not None and visible(mode, weight):
            pairs.append((biased, other))
    candidates = {POSITIVE_ZERO, NEGATIVE_ZERO, SMALLEST_DENORMAL,
                  SMALLEST_DENORMAL | fp32.SIGN}
    for magnitude in (SMALLEST_NORMAL, step(SMALLEST_NORMAL, 1), step(SMALLEST_NORMAL, 2),
                      binary32(2.0 ** -125), step(binary32(2.0 ** -125), -1)):
        candidates |= {magnitude, magnitude | fp32.SIGN}
    for biased, other in pairs:
        candidates |= {biased, step(biased, 1), step(biased, -1), other}
    candidates = sorted(candidates)
    builder.rng.shuffle(candidates)

    def told(ref):
        return sum(fp32.compare(descriptor.compare, ref, biased)
                   != fp32.compare(descriptor.compare, ref, other) for biased, other in pairs)
    return max(candidates, key=told)


def distinct_fractions(rng):
    """Fractions whose four weights give sixteen different sums."""
    while True:
        fx = rng.randrange(1, 256)
        fy = rng.randrange(1, 256)
        weight = [wx * wy for wy in (256 - fy, fy) for wx in (256 - fx, fx)]
        sums = {sum(w for k, w in enumerate(weight) if mask >> k & 1) for mask in range(16)}
        if len(sums) == 16:
            return fx, fy


def threshold_texels(bias, negative):
    """D32F texels whose sums with the bias fall at, just above and just below 2**-126."""
    value = fp32.to_fraction(bias)
    unit = Fraction(2) ** (((bias & fp32.EXPONENT) >> 23) - 150)
    tiny = Fraction(1, 2 ** 149)
    magnitudes = [SMALLEST_NORMAL_VALUE + k * unit for k in (-2, -1, 0, 1, 2)]
    magnitudes += [k * unit for k in (1, 2, 3)]
    magnitudes += [2 * SMALLEST_NORMAL_VALUE + k * unit for k in (-1, 0, 1)]
    magnitudes += [SMALLEST_NORMAL_VALUE + k * tiny for k in (-1, 1)]
    texels = [POSITIVE_ZERO, NEGATIVE_ZERO]
    for magnitude in magnitudes:
        texel = exact_bits((-magnitude if negative else magnitude) - value)
        if texel is not None and texel not in texels:
            texels.append(texel)
    return texels


def threshold_biases(rng, exponents):
    biases = []
    for sign in (0, fp32.SIGN):
        for exponent in exponents:
            for mantissa in (0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23)):
                biases.append(sign | exponent << 23 | mantissa)
    return biases


def threshold_pixel(builder, index):
    rng = builder.rng
    fx, fy = distinct_fractions(rng)
    return builder.pixel(index, rng.randint(1, 5), rng.randint(1, 5), fx=fx, fy=fy)


def threshold_mode(rng):
    pick = rng.random()
    if pick < 0.6:
        return MODE_GATHER
    if pick < 0.85:
        return MODE_PCF2
    return rng.choice((MODE_PCF3, MODE_PCF4))


def add_threshold_sums(builder, index):
    """Bias adds whose exact sums lie near 2**-126, with and without cancellation, with
    references between zero and the sum."""
    rng = builder.rng

    # D32F: one texture for each bias and sign of the sum
    for bias in threshold_biases(rng, (1, 2, 3, 10, 23, 24, 25)):
        for negative in (False, True):
            texels = threshold_texels(bias, negative)
            if bias & ~fp32.SIGN == SMALLEST_NORMAL:
                texels += [POSITIVE_ZERO, NEGATIVE_ZERO] * 3
            texture = builder.texture(FORMAT_D32F, 8, 8, values=palette_values(texels))
            builder.write(index, texture, rng.choice(COMPARES), bias)

            # a zero texel with a bias of exactly 2**-126 is the only sum at the threshold
            # without cancellation, so that bias gets more zeros and more quads
            for _ in range(6 if bias & ~fp32.SIGN == SMALLEST_NORMAL else 1):
                mode = threshold_mode(rng)
                builder.quad(mode, [threshold_pixel(builder, index) for _ in range(4)],
                             chooser=lambda mode, pixel: telling_ref(builder, mode, pixel))
            index = (index + 1) % 64

    # D16 and D24: a code of zero leaves the bias alone
    biases = threshold_biases(rng, (1, 2, 3))
    biases = [b for b in biases if b & fp32.SIGN] + [0x80000001, 0x807FFFFF, 0x00800000,
                                                     0x00800001]
    for format in (FORMAT_D16, FORMAT_D24):
        width = 16 if format == FORMAT_D16 else 24
        largest = (1 << width) - 1

        def codes(r, width=width, largest=largest):
            code = 0 if r.random() < 0.7 else r.choice((1, 2, largest, r.randrange(largest)))
            if width == 24:
                code |= r.getrandbits(8) << 24
            return code
        for bias in biases:
            texture = builder.texture(format, 16, 8, values=codes)
            builder.write(index, texture, rng.choice(COMPARES), bias)
            for _ in range(6 if bias & ~fp32.SIGN == SMALLEST_NORMAL else 2):
                mode = threshold_mode(rng)
                builder.quad(mode, [threshold_pixel(builder, index) for _ in range(4)],
                             chooser=lambda mode, pixel: telling_ref(builder, mode, pixel))
            index = (index + 1) % 64
    return index


# references one ulp from a biased texel, in every bank
def add_ulp_references(builder, index):
    rng = builder.rng
    for compare in COMPARES:
        group = []
        for format in (FORMAT_D16, FORMAT_D24, FORMAT_D32F):
            values = float_values(-1.5, 1.5) if format == FORMAT_D32F else None
            texture = builder.texture(format, 16, 8, values=values)
            bias = rng.choice((POSITIVE_ZERO, NEGATIVE_ZERO, binary32(0.001), binary32(-0.25),
                               binary32(2.0 ** -24), binary32(-(2.0 ** -20))))
            builder.write(index, texture, compare, bias)
            group.append(index)
            index = (index + 1) % 64
        for bank in range(4):
            for delta in (-1, 0, 1):
                def chooser(mode, pixel, bank=bank, delta=delta):
                    found = builder.positions(mode, pixel)[:4]
                    return step([biased for _, b, _, biased in found if b == bank][0], delta)
                mode = MODE_GATHER if rng.random() < 0.75 else MODE_PCF2
                pixels = []
                for _ in range(4):
                    fx, fy = distinct_fractions(rng)
                    pixels.append(builder.pixel(rng.choice(group), rng.randint(0, 14),
                                                rng.randint(0, 6), fx=fx, fy=fy))
                builder.quad(mode, pixels, chooser=chooser)
    return index


# unorm codes with every count of leading zeros, each compared exactly in every lane
def add_leading_zeros(builder, index):
    """A D16 and a D24 texture for each position of a code's leading one.

    Pixel i of quad k compares, with EQUAL and a zero bias, against the converted texel of bank
    (i + k) % 4, so that four quads test each slice's four lanes.
    """
    rng = builder.rng
    for format, width in ((FORMAT_D16, 16), (FORMAT_D24, 24)):
        for top in range(width):
            def codes(r, top=top, width=width):
                code = 1 << top | r.getrandbits(top)
                if width == 24:
                    code |= r.getrandbits(8) << 24
                return code
            texture = builder.texture(format, 16, 8, values=codes)
            builder.write(index, texture, fp32.EQUAL, POSITIVE_ZERO)
            for turn in range(4):
                banks = iter([(turn + slot) % 4 for slot in range(4)])

                def chooser(mode, pixel):
                    bank = next(banks)
                    found = builder.positions(mode, pixel)[:4]
                    return [biased for _, b, _, biased in found if b == bank][0]
                pixels = [builder.pixel(index, rng.randint(0, 14), rng.randint(0, 6))
                          for _ in range(4)]
                builder.quad(MODE_GATHER, pixels, chooser=chooser)
            index = (index + 1) % 64
    return index


def make_formats(folder):
    builder = Builder("formats", 4004)
    rng = builder.rng

    # textures, two per format
    unorm16 = (0, 1, 2, 0x7FFF, 0x8000, 0x8001, 0xFFFE, 0xFFFF, 0x5555, 0xAAAA)
    unorm24 = (0, 1, 2, 0x7FFFFF, 0x800000, 0x800001, 0xFFFFFE, 0xFFFFFF, 0x555555, 0xAAAAAA)
    textures = {
        FORMAT_D16: [
            builder.texture(FORMAT_D16, 16, 8, values=palette_values(unorm16)),
            builder.texture(FORMAT_D16, 16, 8, values=unorm_values(16, 0xC000, 2))],
        FORMAT_D24: [
            builder.texture(FORMAT_D24, 8, 8, values=lambda r: rng.choice(unorm24)
                            | r.getrandbits(8) << 24),
            builder.texture(FORMAT_D24, 8, 8, values=unorm_values(24, 0xC00000, 2))],
        FORMAT_D32F: [
            builder.texture(FORMAT_D32F, 8, 8, values=palette_values(FLOAT_PALETTE)),
            builder.texture(FORMAT_D32F, 8, 8, values=tie_values)],
    }
    textures[3] = textures[FORMAT_D32F]

    # unorm biases also cancel a converted code exactly
    biases = {
        FORMAT_D16: float_biases() + (fp32.unorm_to_fp32(0x8000, 16) | fp32.SIGN,),
        FORMAT_D24: float_biases() + (fp32.unorm_to_fp32(0x800000, 24) | fp32.SIGN,),
        FORMAT_D32F: float_biases(),
        3: float_biases(),
    }

    # each combination once, four to a group of writes and quads
    combinations = [(format, compare, bias)
                    for format in (FORMAT_D16, FORMAT_D24, FORMAT_D32F, 3)
                    for compare in range(8)
                    for bias in biases[format]]
    rng.shuffle(combinations)
    index = 0
    for start in range(0, len(combinations), 4):
        group = []
        for format, compare, bias in combinations[start:start + 4]:
            builder.write(index, rng.choice(textures[format]), compare, bias)
            group.append(index)
            index = (index + 1) % 64
        for _ in range(2):
            pixels = [builder.random_pixel(rng.choice(group), margin=1) for _ in range(4)]
            builder.quad(rng.choice(MODES), pixels, specials=0.3)

    index = add_threshold_sums(builder, index)
    index = add_ulp_references(builder, index)
    add_leading_zeros(builder, index)
    return builder.finish(folder)


# clamp: edges, negative and far coordinates, thin and single-texel textures
def make_clamp(folder):
    builder = Builder("clamp", 5005)
    rng = builder.rng
    shapes = [(FORMAT_D32F, 1, 1), (FORMAT_D16, 1, 1), (FORMAT_D24, 1, 9), (FORMAT_D16, 1, 5),
              (FORMAT_D32F, 9, 1), (FORMAT_D16, 17, 1), (FORMAT_D24, 2, 2), (FORMAT_D32F, 5, 3),
              (FORMAT_D16, 9, 6), (FORMAT_D32F, 32768, 4), (FORMAT_D16, 3, 32768),
              (FORMAT_D24, 32768, 32768)]
    indices = []
    for number, (format, width, height) in enumerate(shapes):
        index = 63 - number
        texture = builder.texture(format, width, height, layers=rng.choice((1, 3)))
        builder.write(index, texture, rng.choice((1, 3, 4, 6)), builder.random_bias())
        indices.append(index)

    def coordinate(high):
        pick = rng.random()
        if pick < 0.15:
            return rng.choice((-(1 << 23), (1 << 23) - 1, -(1 << 23) + 255, (1 << 23) - 256))
        if pick < 0.3:
            return rng.choice((0, 127, 128, 129, 255, 256, -1, -128, -129))
        if pick < 0.6:
            texel = rng.choice((-3, -2, -1, 0, 1, high - 1, high, high + 1, high + 2, high + 9))
        else:
            texel = rng.randint(-40, high + 40)
        value = (texel << 8) + builder.fraction() + 128
        return min(max(value, -(1 << 23)), (1 << 23) - 1)

    for _ in range(220):
        mode = rng.choice(MODES)
        pixels = []
        for _ in range(4):
            index = rng.choice(indices)
            texture = builder.textures[index]
            pixels.append(Pixel(coordinate(texture.width_m1), coordinate(texture.height_m1),
                                rng.randrange(texture.layers), 0, index))
        builder.quad(mode, pixels)
    return builder.finish(folder)


# footprints: every base position within a tile, in every mode
def make_footprints(folder):
    builder = Builder("footprints", 6006)
    rng = builder.rng
    formats = {10: FORMAT_D16, 21: FORMAT_D24, 32: FORMAT_D32F, 43: 3}
    for index, format in formats.items():
        texture = builder.texture(format, 40, 20, layers=2, pitch_pad=rng.randrange(1, 4))
        builder.write(index, texture, rng.choice((1, 3, 4, 6, 2)), builder.random_bias())

    for mode in MODES:
        pixels = []
        for repeat in range(2):
            for index, format in formats.items():
                tile_width = builder.textures[index].tile_width
                for column in range(tile_width):
                    for row in range(4):
                        x0 = tile_width * rng.randrange(1, 3) + column
                        y0 = 4 * rng.randrange(1, 3) + row
                        pixels.append(builder.pixel(index, x0, y0, rng.randrange(2), mode=mode))
        rng.shuffle(pixels)
        for start in range(0, len(pixels) - 3, 4):
            builder.quad(mode, pixels[start:start + 4])

    add_saturation(builder, (54, 55, 56))
    return builder.finish(folder)


# 3x3 and 4x4 sums a few units short of 4 * 65536, where the floor and the limit both show
def write_texture_lines(builder, texture, value_at):
    """Writes every line of layer 0 with the texel codes that value_at(x, y) gives."""
    descriptor = texture.descriptor(0, 0)
    size = descriptor.texel_bytes
    lines = {}
    for y in range(texture.height_m1 + 1):
        for x in range(texture.width_m1 + 1):
            address = line_address(descriptor, x, y, 0)
            data = lines.setdefault(address, bytearray(64))
            offset = texel_offset(descriptor, x, y)
            data[offset:offset + size] = value_at(x, y).to_bytes(size, "little")
    for address, data in lines.items():
        builder.memory.write(address, bytes(data), builder.epoch)
        builder.owner[address] = texture


def add_saturation(builder, indices):
    rng = builder.rng
    passing = binary32(0.75)
    failing = binary32(0.25)
    texture = builder.texture(FORMAT_D32F, 32, 32, values=float_values(0.25, 0.75))

    # one failing texel every six columns and rows, so a footprint holds at most one
    def value_at(x, y):
        return failing if x % 6 == 2 and y % 6 == 2 else passing
    write_texture_lines(builder, texture, value_at)
    references = {fp32.LESS: binary32(0.5), fp32.LESS_EQUAL: binary32(0.5),
                  fp32.NOT_EQUAL: failing}
    for index, compare in zip(indices, references):
        builder.write(index, texture, compare, POSITIVE_ZERO)

    def chooser(mode, pixel):
        return references[builder.table[pixel.desc].compare]

    # small weights at every position, the failing texel at every footprint place or absent
    small = (0, 1, 2, 3, 253, 254, 255)
    for number in range(64):
        mode = (MODE_PCF3, MODE_PCF4)[number % 2]
        places = range(3) if mode == MODE_PCF3 else range(-1, 3)
        pixels = []
        for _ in range(4):
            column = 2 + 6 * rng.randrange(1, 4)
            row = 2 + 6 * rng.randrange(1, 4)
            if rng.random() < 0.2:
                column += 3
                row += 3
            x0 = column - rng.choice(places)
            y0 = row - rng.choice(places)
            pixels.append(builder.pixel(rng.choice(indices), x0, y0, fx=rng.choice(small),
                                        fy=rng.choice(small), mode=mode))
        builder.quad(mode, pixels, chooser=chooser)


# descriptors: writes, invalidates, reserved packets and memory changes between quads
def make_descriptors(folder):
    builder = Builder("descriptors", 7007)
    rng = builder.rng
    textures = [random_texture(builder) for _ in range(24)]

    def write(index):
        builder.write(index, rng.choice(textures), rng.randrange(1, 7), builder.random_bias())

    def quad(indices):
        builder.quad(rng.choice(MODES), [builder.random_pixel(rng.choice(indices))
                                         for _ in range(4)])

    # more than eight descriptors in rotation, each used at once
    rotation = rng.sample(range(64), 20)
    for index in rotation:
        write(index)
        quad([index])
    for _ in range(60):
        quad(rng.sample(rotation, 4))

    # old and new descriptor on one index back to back
    for _ in range(20):
        index = rng.choice(rotation)
        quad([index])
        write(index)
        quad([index])
        if rng.random() < 0.5:
            write(index)
            write(index)
            quad([index, rng.choice(rotation)])

    # reserved packets, some carrying a descriptor write or a quad
    for _ in range(20):
        index = rng.choice(rotation)
        pick = rng.random()
        if pick < 0.4:
            fake = Builder("scratch", rng.getrandbits(32))
            fake.write(index, rng.choice(textures), rng.randrange(8), builder.random_bias())
            builder.packets.append(fake.packets[0] | (3 << 378))
        elif pick < 0.7:
            pixels = [builder.random_pixel(rng.choice(rotation)) for _ in range(4)]
            builder.packets.append(encode_quad(rng.choice(MODES), pixels) | (3 << 378))
        else:
            builder.reserved()
        quad([index])

    # invalidates between quads
    for _ in range(20):
        builder.invalidate()
        quad(rng.sample(rotation, 2))
        quad(rng.sample(rotation, 3))

    # memory changes, made visible by an invalidate on either side of the event
    for number in range(8):
        for _ in range(6):
            quad(rng.sample(rotation, 4))
        if number % 2:
            builder.invalidate()
            builder.event()
        else:
            builder.event()
            builder.invalidate()
        for mode, pixels in builder.change_recent(6):
            builder.quad(mode, pixels)
    return builder.finish(folder)


# same_set: lookups of a set one, two and three lookup cycles after a miss in it
def same_set_base(rng, wanted):
    """A line address in set wanted; adding multiples of 4096 keeps the set."""
    while True:
        base = rng.randrange(1 << 34) & ~0xFFF
        base |= rng.randrange(64) << 6
        base |= wanted ^ ((base >> 6) & 63)
        if set_index(base) == wanted and base + (255 << 12) < (1 << 34):
            return base


def make_same_set(folder):
    builder = Builder("same_set", 8008)
    rng = builder.rng
    sets = rng.sample(range(64), 5)

    # One texture per slice, one line per layer, all layers in the slice's set. An odd multiple
    # of 4096 as layer stride keeps the set and gives the tags random carries in their high bits.
    for slice_index in range(4):
        texture = builder.texture(FORMAT_D32F, 4, 4, layers=256,
                                  base=same_set_base(rng, sets[slice_index]),
                                  layer_stride=(2 * rng.randrange(1 << 15) + 1) << 12,
                                  values=float_values(0.25, 0.75))
        builder.write(slice_index, texture, rng.choice((fp32.EQUAL, fp32.LESS_EQUAL,
                                                        fp32.GREATER)), POSITIVE_ZERO)

    # filler lookups in other sets
    while True:
        filler = builder.texture(FORMAT_D16, 16, 8, values=unorm_values(16, 0x4000, 50))
        if not {set_index(a) for a in texture_lines(filler)} & set(sets[:4]):
            break
    builder.write(4, filler, fp32.LESS, POSITIVE_ZERO)

    # all four lines of a tile-corner footprint in one set (2047 and 2048 share set 32)
    corner = builder.texture(FORMAT_D32F, 8, 8, layers=64,
                             base=(rng.randrange(1 << 20) << 12) | 2047, pitch_pad=4094,
                             layer_stride=1 << 13, values=float_values(0.25, 0.75))
    builder.write(5, corner, fp32.GREATER_EQUAL, POSITIVE_ZERO)
    corner_lines = footprint_lines(MODE_PCF2, builder.pixel(5, 3, 3, 0), builder.table[5])
    if len({set_index(a) for a in corner_lines}) != 1 or len(corner_lines) != 4:
        raise ModelError("same_set: corner lines %s are not four lines of one set" % corner_lines)

    def inner(index, layer):
        return builder.pixel(index, rng.randrange(3), rng.randrange(3), layer)

    # lookup sequences of each slice
    sequences = []
    for slice_index in range(4):
        sequence = [inner(slice_index, layer) for layer in range(4)]
        recent = [0, 1, 2, 3]
        corner_layer = 0
        for fresh in range(4, 4 + 44):
            sequence.append(inner(slice_index, fresh))
            recent = recent[-4:] + [fresh]
            for later in range(3):
                pick = rng.random()
                if later == 0 and pick < 0.4:
                    sequence.append(inner(slice_index, fresh))
                elif pick < 0.65:
                    sequence.append(inner(slice_index, rng.choice(recent)))
                elif pick < 0.85:
                    sequence.append(builder.pixel(4, rng.randrange(16), rng.randrange(8)))
                else:
                    corner_layer = rng.choice((corner_layer, corner_layer + 1))
                    sequence.append(builder.pixel(5, 3, 3, corner_layer))
        sequences.append(sequence)

    # the epoch count is four bits, so only some rounds start from a drained sampler
    drained = {4 + 4 * round for round in range(0, 44, 3)}
    for number, pixels in enumerate(zip(*sequences)):
        if number in drained:
            builder.event()
        builder.quad(MODE_PCF2 if rng.random() < 0.7 else MODE_GATHER, list(pixels))

    add_claimed_ways(builder, range(16, 31), 40)
    add_forward_matches(builder, 48)
    return builder.finish(folder)


def add_claimed_ways(builder, indices, rounds):
    """Tile-corner footprints whose first three lines hit and whose last line misses.

    Every texture has the same base and a pitch of a different multiple of 4096, so lines 0 and
    2 of a footprint share one set and lines 1 and 3 another. A two-line pixel first brings in
    line 2, and the corner pixel after it then misses only on line 3. Those misses turn the
    pointer of the second set, and whenever it reaches the way of line 1 the miss must pass
    over it. Line 1 fails the compare and every other line passes, so a line 1 that lost its
    way shows in the result.
    """
    rng = builder.rng
    while True:
        base = rng.randrange(1 << 34) & ~0xFFF | rng.randrange(4094)
        if len({set_index(base), set_index(base + 1), set_index(base + 2)}) == 3:
            break
    textures = [Texture(base, multiple << 12, 7, 7, 0, FORMAT_D32F, 1, None)
                for multiple in range(1, len(indices) + 1)]
    for texture, index in zip(textures, indices):
        builder.write(index, texture, rng.choice((fp32.LESS, fp32.LESS_EQUAL, fp32.GREATER,
                                                  fp32.GREATER_EQUAL)), POSITIVE_ZERO)

    # A hit in a third set between the two pixels takes the lookup stall that follows the miss
    # of line 2, so that the corner pixel's four lookups come in consecutive cycles.
    filler = indices[-1] + 1
    builder.write(filler, Texture(base + 2, 4096, 3, 3, 0, FORMAT_D32F, 1, None), fp32.LESS,
                  POSITIVE_ZERO)

    # line contents: 0.25 in line 1, 0.75 in every line 3, 0.5 elsewhere
    def fill(address, texture, value):
        builder.memory.write(address, binary32(value).to_bytes(4, "little") * 16, builder.epoch)
        builder.owner[address] = texture
    fill(base, textures[0], 0.5)
    fill(base + 1, textures[0], 0.25)
    fill(base + 2, textures[0], 0.5)
    for texture in textures:
        fill(base + texture.pitch, texture, 0.5)
        fill(base + texture.pitch + 1, texture, 0.75)

    # a line of the second set first, so that line 1 takes another way than line 0
    reference = binary32(0.4)
    builder.quad(MODE_GATHER, [builder.pixel(indices[0], 5, 7) for _ in range(4)],
                 chooser=lambda mode, pixel: reference)

    order = [list(indices[1:]) for _ in range(4)]
    for textures_now in order:
        rng.shuffle(textures_now)
    for number in range(rounds):
        chosen = [textures_now[number % len(textures_now)] for textures_now in order]
        steps = [(chosen, 1), ([filler] * 4, 1), (chosen, 3)]

        # another miss in the first set now and then keeps the two pointers apart
        if rng.random() < 0.5:
            other = [textures_now[(number + 7) % len(textures_now)] for textures_now in order]
            steps.insert(0, (other, 1))
        for indices_now, x0 in steps:
            pixels = []
            for index in indices_now:
                fx, fy = distinct_fractions(rng)
                pixels.append(builder.pixel(index, x0, 3, fx=fx, fy=fy))
            builder.quad(MODE_GATHER if rng.random() < 0.7 else MODE_PCF2, pixels,
                         chooser=lambda mode, pixel: reference)


# A lookup of the line that missed in the lookup just before it compares against the pending tag
# write, while its own tag is still in carry-save form. These helpers follow the slice's address
# stage and give that form for line 0 of a footprint with no clamp.
def reduce_rows(rows, width):
    """One carry-save level: each group of three rows gives a sum row and a carry row."""
    mask = (1 << width) - 1
    groups = len(rows) // 3
    out = []
    for group in range(groups):
        a, b, c = rows[3 * group:3 * group + 3]
        out.append((a ^ b ^ c) & mask)
        out.append((((a & b) | (a & c) | (b & c)) << 1) & mask)
    return out + rows[3 * groups:]


def reduce_to_two(rows, width):
    while len(rows) > 2:
        rows = reduce_rows(rows, width)
    return rows


def tag_carry_save(descriptor, column_tile, tile_row, layer, borrow):
    """(sum, carry, carry_in) of the tag of line 0. A 4x4 footprint whose first row lies in the
    tile row above takes the pitch off with borrow set."""
    mask = (1 << 34) - 1

    # base and layer products, then the first tile column
    rows = [descriptor.base] + [(descriptor.layer_stride << k) & mask if layer >> k & 1 else 0
                                for k in range(8)]
    for _ in range(3):
        rows = reduce_rows(rows, 34)
    base_sum, base_carry = reduce_to_two(rows + [column_tile], 34)

    # tile row times pitch
    products = [(descriptor.pitch << k) & ((1 << 29) - 1) if tile_row >> k & 1 else 0
                for k in range(13)]
    row_sum, row_carry = reduce_to_two(products, 29)

    # line address; the borrow adds the inverted pitch and its one as the carry row's bit 0
    adjust = ~descriptor.pitch & mask if borrow else 0
    total, carry = reduce_to_two([base_sum, base_carry, row_sum, row_carry, adjust], 34)
    carry |= int(borrow)
    low = (total + carry) & 0xFFF
    carry_in = (low >> 6 ^ total >> 6 ^ carry >> 6) & 1
    return total >> 6, carry >> 6, carry_in


def add_forward_matches(builder, first_index):
    """Lookups that meet the tag write of the miss just before them, on the same line.

    The forward compare's carry above each tag bit reads that bit's sum, carry and tag value.
    In every slice all eight combinations appear at each of the 27 bits that feed a carry, on
    lines of random wide textures. Where the form comes from a final half adder, a carry bit of
    one never meets an incoming carry, so half of the combinations need the full adder that a
    4x4 footprint's row borrow brings in.

    Each group starts from a drained sampler with a quad whose pixels read four resident lines,
    so that the next two quads wait in the slices' input buffers. The first of them misses on
    one line, and the second looks that line up first, in the next lookup cycle: the same pixel
    again, or a 4x4 pixel one row below it whose first row is borrowed. A compare that misses the
    pending tag asks L2 for the line a second time, which the L2 model reports.
    """
    rng = builder.rng
    corner_index = first_index
    corner = builder.texture(FORMAT_D32F, 8, 8, values=float_values(0.25, 0.75))
    builder.write(corner_index, corner, fp32.LESS_EQUAL, POSITIVE_ZERO)
    corner_pixel = builder.pixel(corner_index, 3, 3)
    corner_sets = {set_index(address) for address in
                   footprint_lines(MODE_PCF2, corner_pixel, builder.table[corner_index])}
    if len(corner_sets) != 4:
        raise ModelError("same_set: the corner pixel does not read four sets")
    builder.quad(MODE_PCF2, [corner_pixel] * 4)

    def candidate(borrow):
        format = rng.choice((FORMAT_D16, FORMAT_D24, FORMAT_D32F))
        texture = Texture(rng.getrandbits(34), rng.getrandbits(16), 32767, 32767,
                          rng.getrandbits(28), format, 256, builder.default_values(format))
        descriptor = texture.descriptor(0, 0)
        tile_width = texture.tile_width
        shift = 3 if format == FORMAT_D16 else 2
        layer = rng.randrange(256)

        # first texel of the second pixel's footprint
        x0 = rng.randrange(1, 32760)
        y0 = 4 * rng.randrange(1, 8190)
        texel = (x0 - 1, y0 - 1) if borrow else (x0, y0)
        address = line_address(descriptor, texel[0], texel[1], layer)
        total, carry, carry_in = tag_carry_save(descriptor, texel[0] >> shift, y0 >> 2, layer,
                                                borrow)

        # the missing pixel sits at the start of that texel's tile, so it reads one line
        start = (texel[0] - texel[0] % tile_width, texel[1] - texel[1] % 4)
        if (total + carry + carry_in) % (1 << 28) != address >> 6:
            raise ModelError("same_set: carry-save tag of line 0x%09x is wrong" % address)
        if set_index(address) in corner_sets or address in builder.memory.versions:
            return None
        value = address >> 6
        patterns = {(bit, total >> bit & 1, carry >> bit & 1, value >> bit & 1)
                    for bit in range(27)}
        return texture, start, (x0, y0), layer, patterns

    every = {(bit, total, carry, value) for bit in range(27)
             for total in (0, 1) for carry in (0, 1) for value in (0, 1)}
    missing = [set(every) for _ in range(4)]
    groups = 0
    while any(missing):
        borrow = groups % 2 == 1
        groups += 1
        if groups > 40:
            raise ModelError("same_set: forward patterns %s not reached" % missing)
        builder.event()
        pairs = []
        for slice_index in range(4):
            found = [c for c in (candidate(borrow) for _ in range(300)) if c is not None]
            texture, start, spot, layer, patterns = max(
                found, key=lambda c: len(c[4] & missing[slice_index]))
            missing[slice_index] -= patterns
            index = first_index + 1 + slice_index
            builder.write(index, texture, rng.choice(COMPARES), builder.random_bias())
            first = builder.pixel(index, start[0], start[1], layer)
            if borrow:
                second = builder.pixel(index, spot[0], spot[1], layer, mode=MODE_PCF4)
            else:
                second = builder.pixel(index, start[0], start[1], layer)
            pairs.append((first, second))
        builder.quad(MODE_PCF2, [corner_pixel] * 4)
        builder.quad(rng.choice((MODE_PCF2, MODE_GATHER)), [first for first, _ in pairs])
        builder.quad(MODE_PCF4 if borrow else rng.choice((MODE_PCF2, MODE_GATHER)),
                     [second for _, second in pairs])


# Reset runs: mixed traffic with misses, then a stream that starts with descriptor writes.
# Descriptor 0 is written once, ahead of the first stream's quads, and both streams use it, so a
# reset that lets a write land on index 0 shows. The second stream's first event drains the
# sampler ahead of a few quads that miss and a write of descriptor 37, at which the testbench
# aims shader resets while it holds the misses back.
RESET_INDICES = list(range(1, 64, 6))
KEPT_INDEX = 0
WATCHED_INDEX = 37
WATCHED_AFTER = 40
WATCHED_QUADS = 8
CORNER_INDEX = 62
CORNER_QUADS = 12


def reset_textures(seed):
    rng = random.Random(seed)
    builder = Builder("textures", seed)
    return [builder.texture(rng.choice((FORMAT_D16, FORMAT_D24, FORMAT_D32F)),
                            rng.choice((64, 1024, 8192)), rng.choice((64, 1024, 8192)),
                            layers=rng.choice((1, 4))) for _ in range(16)]


def reset_stream(builder, pool, first, packets, replay=()):
    """Mixed traffic over the pool's textures; replay gives earlier quads to repeat. first gives
    the textures to write ahead of the traffic, if any."""
    rng = builder.rng
    for index in first:
        builder.write(index, first[index], rng.randrange(1, 7), builder.random_bias())
    in_use = RESET_INDICES + [KEPT_INDEX]
    while len(builder.packets) < packets:
        pick = rng.random()
        if replay and pick < 0.5:
            mode, pixels = rng.choice(replay)
            builder.quad(mode, pixels)
        elif pick < 0.05:
            builder.write(rng.choice(RESET_INDICES), rng.choice(pool), rng.randrange(8),
                          builder.random_bias())
        elif pick < 0.07:
            builder.invalidate()
        else:
            builder.quad(rng.choice(MODES), [builder.random_pixel(rng.choice(in_use))
                                             for _ in range(4)])


def make_reset(folder):
    pool = reset_textures(9009)
    before = Builder("reset_before", 9010)
    first = {index: before.rng.choice(pool) for index in RESET_INDICES}
    before.write(KEPT_INDEX, before.rng.choice(pool), before.rng.randrange(1, 7),
                 before.random_bias())
    reset_stream(before, pool, first, 240)
    before.finish(folder)

    # every line of the first stream is kept with new contents, and half of the second
    # stream repeats its quads, so a line held across the reset gives a wrong result
    after = Builder("reset_after", 9011)
    for epoch, address, data in before.memory.items():
        texture = before.owner[address]
        after.memory.write(address, texture.make_line(after.rng), 0)
        after.owner[address] = texture
    after.keep(KEPT_INDEX, before)
    last = {index: before.textures[index] for index in RESET_INDICES + [KEPT_INDEX]}
    replay = [(mode, pixels) for mode, pixels, textures in before.quad_log
              if all(texture is last[p.desc] for p, texture in zip(pixels, textures))]
    corner_texture = after.texture(FORMAT_D32F, 1024, 1024)
    after.write(CORNER_INDEX, corner_texture, after.rng.randrange(1, 7), after.random_bias())
    first = {index: last[index] for index in RESET_INDICES}
    reset_stream(after, pool, first, WATCHED_AFTER, replay)
    after.event()
    for _ in range(WATCHED_QUADS):
        after.quad(after.rng.choice(MODES), [after.random_pixel(after.rng.choice(RESET_INDICES))
                                             for _ in range(4)])
    after.write(WATCHED_INDEX, after.rng.choice(pool), after.rng.randrange(1, 7),
                after.random_bias())
    reset_stream(after, pool, {}, 200, replay)
    after.event()
    add_corner_burst(after, corner_texture)
    return before.case(), after.finish(folder)


def add_corner_burst(builder, texture):
    """Quads whose pixels each read four new lines, so every slice needs more lines at once than
    it has staging entries. Each slice's lines fall in distinct sets."""
    rng = builder.rng
    descriptor = builder.table[CORNER_INDEX]
    used_tiles = set()
    used_sets = [set() for _ in range(4)]
    for _ in range(CORNER_QUADS):
        pixels = []
        for slice_index in range(4):
            while True:
                column = 2 * rng.randrange(texture.width_m1 // 8)
                row = 2 * rng.randrange(texture.height_m1 // 8)
                pixel = builder.pixel(CORNER_INDEX, 4 * column + 3, 4 * row + 3)
                sets = {set_index(address) for address in footprint_lines(MODE_PCF2, pixel, descriptor)}
                if (column, row) not in used_tiles and len(sets) == 4 and not sets & used_sets[slice_index]:
                    break
            used_tiles.add((column, row))
            used_sets[slice_index] |= sets
            pixels.append(pixel)
        builder.quad(rng.choice((MODE_PCF2, MODE_GATHER)), pixels)


def make_reset_before(folder):
    return make_reset(folder)[0]


def make_reset_after(folder):
    return make_reset(folder)[1]


CASES = {
    "workload": make_workload,
    "drain": make_drain,
    "misses": make_misses,
    "formats": make_formats,
    "clamp": make_clamp,
    "footprints": make_footprints,
    "descriptors": make_descriptors,
    "same_set": make_same_set,
    "mixed": make_mixed,
    "reset_before": make_reset_before,
    "reset_after": make_reset_after,
}


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the testbench's case folders.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder of the case folders")
    options = parser.parse_args(arguments)

    for name in options.names or CASES:
        case = CASES[name](options.output)
        print("%-13s %5d packets %5d responses %5d lines %2d events %4d warm-up"
              % (name, len(case.requests), len(case.responses),
                 sum(1 for _ in case.memory.items()), len(case.events), case.warmup))
    return 0


if __name__ == "__main__":
    sys.exit(main())
