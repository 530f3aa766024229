# Bit-exact reference model of the sampler's results

from dataclasses import dataclass

from model import fp32

PACKET_BITS = 380
PIXEL_BITS = 94
LINE_BYTES = 64
LINE_ADDRESS_MASK = (1 << 34) - 1
DESCRIPTORS = 64

KIND_QUAD = 0
KIND_DESCRIPTOR = 1
KIND_INVALIDATE = 2
KIND_RESERVED = 3

MODE_PCF2 = 0
MODE_GATHER = 1
MODE_PCF3 = 2
MODE_PCF4 = 3

FORMAT_D16 = 0
FORMAT_D24 = 1
FORMAT_D32F = 2


class ModelError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


# descriptors
@dataclass(frozen=True)
class Descriptor:
    base: int
    pitch: int
    width_m1: int
    height_m1: int
    layer_stride: int
    format: int
    compare: int
    bias: int

    @classmethod
    def decode(cls, value):
        return cls(
            base=field(value, 0, 34),
            pitch=field(value, 48, 16),
            width_m1=field(value, 64, 15),
            height_m1=field(value, 80, 15),
            layer_stride=field(value, 96, 28),
            format=field(value, 128, 2),
            compare=field(value, 132, 3),
            bias=field(value, 160, 32),
        )

    def encode(self, reserved=0):
        """Pack the fields; reserved carries arbitrary bits for the reserved positions."""
        value = reserved & ~FIELD_MASK & ((1 << 256) - 1)
        value |= self.base << 0
        value |= self.pitch << 48
        value |= self.width_m1 << 64
        value |= self.height_m1 << 80
        value |= self.layer_stride << 96
        value |= self.format << 128
        value |= self.compare << 132
        value |= self.bias << 160
        return value

    @property
    def tile_width(self):
        return 8 if self.format == FORMAT_D16 else 4

    @property
    def texel_bytes(self):
        return 2 if self.format == FORMAT_D16 else 4


def _mask(low, width):
    return ((1 << width) - 1) << low


FIELD_MASK = (_mask(0, 34) | _mask(48, 16) | _mask(64, 15) | _mask(80, 15) | _mask(96, 28)
              | _mask(128, 2) | _mask(132, 3) | _mask(160, 32))


# packets
@dataclass(frozen=True)
class Pixel:
    u: int
    v: int
    layer: int
    ref: int
    desc: int

    @classmethod
    def decode(cls, value):
        return cls(
            u=signed(field(value, 0, 24), 24),
            v=signed(field(value, 24, 24), 24),
            layer=field(value, 48, 8),
            ref=field(value, 56, 32),
            desc=field(value, 88, 6),
        )

    def encode(self):
        value = self.u & 0xFFFFFF
        value |= (self.v & 0xFFFFFF) << 24
        value |= self.layer << 48
        value |= self.ref << 56
        value |= self.desc << 88
        return value


@dataclass(frozen=True)
class Packet:
    kind: int
    mode: int = 0
    pixels: tuple = ()
    index: int = 0
    descriptor: int = 0


def decode_packet(value):
    kind = field(value, 378, 2)
    if kind == KIND_QUAD:
        pixels = tuple(Pixel.decode(field(value, PIXEL_BITS * i, PIXEL_BITS)) for i in range(4))
        return Packet(kind, mode=field(value, 376, 2), pixels=pixels)
    if kind == KIND_DESCRIPTOR:
        return Packet(kind, index=field(value, 256, 6), descriptor=field(value, 0, 256))
    return Packet(kind)


def encode_quad(mode, pixels):
    value = (KIND_QUAD << 378) | (mode << 376)
    for i, pixel in enumerate(pixels):
        value |= pixel.encode() << (PIXEL_BITS * i)
    return value


def encode_descriptor_write(index, descriptor, filler=0):
    """filler supplies the unused bits [377:262]."""
    value = (KIND_DESCRIPTOR << 378) | (index << 256) | descriptor
    value |= filler & _mask(262, 116)
    return value


def encode_invalidate(filler=0):
    return (KIND_INVALIDATE << 378) | (filler & _mask(0, 378))


def encode_reserved(filler=0):
    return (KIND_RESERVED << 378) | (filler & _mask(0, 378))


# tiling
def line_address(descriptor, x, y, layer):
    address = (descriptor.base + layer * descriptor.layer_stride + (y // 4) * descriptor.pitch
               + x // descriptor.tile_width)
    return address & LINE_ADDRESS_MASK


def texel_offset(descriptor, x, y):
    half = descriptor.tile_width // 2
    quarter = (x % 2) + 2 * (y % 2)
    slot = ((y // 2) % 2) * half + (x // 2) % half
    return 16 * quarter + slot * descriptor.texel_bytes


def set_index(address):
    return (address & 63) ^ ((address >> 6) & 63)


def line_tag(address):
    return address >> 6


def texel_value(descriptor, line, x, y):
    """The texel's FP32 bits before bias."""
    offset = texel_offset(descriptor, x, y)
    if descriptor.format == FORMAT_D16:
        return fp32.unorm_to_fp32(int.from_bytes(line[offset:offset + 2], "little"), 16)
    word = int.from_bytes(line[offset:offset + 4], "little")
    if descriptor.format == FORMAT_D24:
        return fp32.unorm_to_fp32(word & 0xFFFFFF, 24)
    return word


# footprint
def offset(mode):
    """Subtracted from u and v before the split: a whole texel for 3x3, half a texel otherwise."""
    return 256 if mode == MODE_PCF3 else 128


def split(mode, coordinate):
    """Base texel and 8-bit fraction of an s15.8 coordinate after the mode's offset."""
    moved = coordinate - offset(mode)
    return moved >> 8, moved & 0xFF


def clamp(value, high):
    return min(max(value, 0), high)


def pass_bases(mode, x0, y0):
    if mode == MODE_PCF3:
        return [(x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1)]
    if mode == MODE_PCF4:
        return [(x0 - 1, y0 - 1), (x0 + 1, y0 - 1), (x0 - 1, y0 + 1), (x0 + 1, y0 + 1)]
    return [(x0, y0)]


def footprint(mode, pixel, descriptor):
    """Passes of clamped texel positions, each in position order (0,0), (1,0), (0,1), (1,1)."""
    x0, _ = split(mode, pixel.u)
    y0, _ = split(mode, pixel.v)
    passes = []
    for base_x, base_y in pass_bases(mode, x0, y0):
        positions = []
        for j in range(2):
            for i in range(2):
                positions.append((clamp(base_x + i, descriptor.width_m1),
                                  clamp(base_y + j, descriptor.height_m1)))
        passes.append(positions)
    return passes


def axis_weights(mode, side, fraction):
    """Weights of positions 0 and 1 on one axis. A 4x4 pass of side 0 is based at b - 1 and
    one of side 1 at b + 1."""
    if mode != MODE_PCF4:
        return 256 - fraction, fraction
    if side == 0:
        return 256 - fraction, 512 - fraction
    return 256 + fraction, fraction


def weights(mode, pixel):
    """Position weights of every pass, in pass order and position order."""
    _, fx = split(mode, pixel.u)
    _, fy = split(mode, pixel.v)
    found = []
    for number in range(len(pass_bases(mode, 0, 0))):
        wx = axis_weights(mode, number & 1, fx)
        wy = axis_weights(mode, number >> 1, fy)
        found.append([wx[i] * wy[j] for j in range(2) for i in range(2)])
    return found


def divisor(mode):
    """The four passes of 3x3 weigh 4 * 65536 in all and those of 4x4 16 * 65536."""
    return {MODE_PCF3: 4, MODE_PCF4: 16}.get(mode, 1)


def footprint_lines(mode, pixel, descriptor):
    """Line addresses of a footprint in order of first use, without repeats."""
    lines = []
    for positions in footprint(mode, pixel, descriptor):
        for x, y in positions:
            address = line_address(descriptor, x, y, pixel.layer)
            if address not in lines:
                lines.append(address)
    return lines


# one pixel
def sample(mode, pixel, descriptor, read_line):
    """16-bit result of a pixel; read_line(address) gives the 64 bytes of a line."""
    sums = []
    bits = []
    for positions, weight in zip(footprint(mode, pixel, descriptor), weights(mode, pixel)):
        total = 0
        bits = []
        for position, (x, y) in enumerate(positions):
            line = read_line(line_address(descriptor, x, y, pixel.layer))
            biased = fp32.bias_add(texel_value(descriptor, line, x, y), descriptor.bias)
            passed = fp32.compare(descriptor.compare, pixel.ref, biased)
            bits.append(passed)
            if passed:
                total += weight[position]
        sums.append(total)

    if mode == MODE_GATHER:
        return sum(1 << position for position, passed in enumerate(bits) if passed)
    return min(sum(sums) // divisor(mode), 65535)


# memory with epochs
class Memory:
    def __init__(self):
        self.versions = {}

    def write(self, address, data, epoch=0):
        if len(data) != LINE_BYTES:
            raise ModelError("line 0x%x is %d bytes" % (address, len(data)))
        entries = self.versions.setdefault(address, {})
        entries[epoch] = bytes(data)

    def read(self, address, epoch):
        entries = self.versions.get(address)
        if not entries:
            raise ModelError("line 0x%09x is not in the memory image" % address)
        known = [e for e in entries if e <= epoch]
        if not known:
            raise ModelError("line 0x%09x has no entry at epoch %d" % (address, epoch))
        return entries[max(known)]

    def items(self):
        for address in sorted(self.versions):
            for epoch in sorted(self.versions[address]):
                yield epoch, address, self.versions[address][epoch]


# packet stream
class Sampler:
    """Executes packets in channel order and returns one response per quad.

    Results do not depend on cache state, so only the lines that each slice may still hold are
    tracked: a line read with different contents since the last invalidate would make the result
    depend on eviction, which is reported as an error of the case.
    """

    def __init__(self, memory, kept=None):
        """kept gives descriptor values by index that an earlier case left in the table."""
        self.memory = memory
        self.descriptors = [None] * DESCRIPTORS
        for index, value in (kept or {}).items():
            self.write_descriptor(index, value)
        self.epoch = 0
        self.held = [dict() for _ in range(4)]
        self.lines_read = set()

    def write_descriptor(self, index, value):
        self.descriptors[index] = Descriptor.decode(value)

    def invalidate(self):
        for held in self.held:
            held.clear()

    def reset(self):
        """Either reset: tags cleared, descriptor table kept."""
        self.invalidate()

    def read_line(self, slice_index, address):
        data = self.memory.read(address, self.epoch)
        self.lines_read.add(address)
        held = self.held[slice_index]
        if held.setdefault(address, data) != data:
            raise ModelError("line 0x%09x changed at epoch %d without an invalidate"
                             % (address, self.epoch))
        return data

    def quad(self, mode, pixels):
        results = []
        for slice_index, pixel in enumerate(pixels):
            descriptor = self.descriptors[pixel.desc]
            if descriptor is None:
                raise ModelError("descriptor %d used before it was written" % pixel.desc)
            results.append(sample(mode, pixel, descriptor,
                                  lambda address, s=slice_index: self.read_line(s, address)))
        return results

    def execute(self, packet):
        """Response word of a quad, or None."""
        if packet.kind == KIND_QUAD:
            results = self.quad(packet.mode, packet.pixels)
            return sum(result << (16 * i) for i, result in enumerate(results))
        if packet.kind == KIND_DESCRIPTOR:
            self.write_descriptor(packet.index, packet.descriptor)
        elif packet.kind == KIND_INVALIDATE:
            self.invalidate()
        return None

    def run(self, packets, events=()):
        """Response words of a stream of packet words; events are packet indices."""
        events = sorted(events)
        responses = []
        for number, value in enumerate(packets):
            while events and events[0] <= number:
                events.pop(0)
                self.epoch += 1
            response = self.execute(decode_packet(value))
            if response is not None:
                responses.append(response)
        return responses
