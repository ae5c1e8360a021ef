#!/usr/bin/env python3
# Tapir-FBC reference model. Usage: python3 model/fbc_model.py --selftest

import random
import sys

COMPONENTS = 4
SUBBLOCK_PIXELS = 16
SUBBLOCKS = 16
MIN_CODE = 3
RAW_CODE = 32
MAX_PLANES = 8
BEAT_BYTES = 32
BEAT_BITS = 8 * BEAT_BYTES
HEADER_BYTES = 16
LINK_BEATS = 64
MAX_PAYLOAD_BEATS = 32


# Bit streams, least significant bit first

def join_fields(fields):
    bits = 0
    position = 0
    for value, width in fields:
        assert 0 <= value < 1 << width
        bits |= value << position
        position += width
    return bits


def take(bits, position, width):
    return (bits >> position) & ((1 << width) - 1)


# Subblocks

def plane_counts(pixels):
    counts = []
    for component in range(COMPONENTS):
        values = [pixel[component] for pixel in pixels]
        counts.append((max(values) - min(values)).bit_length())
    return counts


def raw_bits(pixels):
    fields = []
    for component in range(COMPONENTS):
        fields.extend((pixel[component], 8) for pixel in pixels)
    return join_fields(fields)


def encode_subblock(pixels):
    """Return (length_code, bits) for 16 RGBA pixels in raster order."""
    assert len(pixels) == SUBBLOCK_PIXELS
    counts = plane_counts(pixels)
    units = MIN_CODE + sum(counts)
    if units >= RAW_CODE:
        return RAW_CODE, raw_bits(pixels)

    minimums = []
    residuals = []
    for component in range(COMPONENTS):
        values = [pixel[component] for pixel in pixels]
        minimums.append(min(values))
        residuals.append([value - min(values) for value in values])
    return units, compressed_bits(counts, minimums, residuals)


def compressed_bits(counts, minimums, residuals):
    """Prefix, then each component's minimum and planes; counts are not checked."""
    fields = [(count, 4) for count in counts]
    for component, count in enumerate(counts):
        fields.append((minimums[component], 8))
        for plane in range(count):
            word = 0
            for index, residual in enumerate(residuals[component]):
                word |= (residual >> plane & 1) << index
            fields.append((word, 16))
    return join_fields(fields)


def prefix_counts(bits):
    return [take(bits, 4 * component, 4) for component in range(COMPONENTS)]


def decode_subblock(code, bits):
    """Return 16 RGBA pixels, or None for a malformed compressed subblock."""
    if code == RAW_CODE:
        return [tuple(take(bits, 8 * (SUBBLOCK_PIXELS * component + index), 8)
                      for component in range(COMPONENTS))
                for index in range(SUBBLOCK_PIXELS)]

    counts = prefix_counts(bits)
    if max(counts) > MAX_PLANES or MIN_CODE + sum(counts) != code:
        return None

    columns = []
    position = 16
    for count in counts:
        minimum = take(bits, position, 8)
        position += 8
        residuals = [0] * SUBBLOCK_PIXELS
        for plane in range(count):
            word = take(bits, position, 16)
            position += 16
            for index in range(SUBBLOCK_PIXELS):
                residuals[index] |= (word >> index & 1) << plane
        # An 8-bit add, so malformed data wraps instead of saturating
        columns.append([(minimum + residual) & 0xFF for residual in residuals])
    return [tuple(column[index] for column in columns) for index in range(SUBBLOCK_PIXELS)]


# Superblocks

def subblock_pixels(pixels256, subblock):
    """Pixels of 4x4 tile `subblock` of a 16x16 superblock given in raster order."""
    top = 4 * (subblock // 4)
    left = 4 * (subblock % 4)
    return [pixels256[16 * (top + index // 4) + left + index % 4]
            for index in range(SUBBLOCK_PIXELS)]


def pack_subblocks(subblocks):
    """Join 16 (length_code, bits) streams into (lengths, payload_bytes)."""
    assert len(subblocks) == SUBBLOCKS
    lengths = [code for code, _ in subblocks]
    stream = join_fields((bits, 16 * code) for code, bits in subblocks)
    return lengths, stream.to_bytes(BEAT_BYTES * payload_beats(lengths), 'little')


def encode_superblock(pixels256):
    """Return (header_lengths[16], payload_bytes) for 256 RGBA pixels in raster order."""
    assert len(pixels256) == 256
    return pack_subblocks([encode_subblock(subblock_pixels(pixels256, subblock))
                           for subblock in range(SUBBLOCKS)])


def payload_beats(lengths):
    return -(-2 * sum(lengths) // BEAT_BYTES)


def lengths_valid(lengths):
    return all(MIN_CODE <= code <= RAW_CODE for code in lengths)


def header_bytes(pointer, lengths):
    assert 0 <= pointer < 1 << 32 and len(lengths) == SUBBLOCKS
    fields = [(pointer, 32)]
    for code in lengths:
        assert 0 <= code < 64
        fields.append((code, 6))
    return join_fields(fields).to_bytes(HEADER_BYTES, 'little')


def parse_header(header16):
    value = int.from_bytes(header16, 'little')
    lengths = [take(value, 32 + 6 * subblock, 6) for subblock in range(SUBBLOCKS)]
    return take(value, 0, 32), lengths


# Pixel links

def pixel_word(pixel):
    red, green, blue, alpha = pixel
    return red | green << 8 | blue << 16 | alpha << 24


def subblock_beats(pixels16):
    """Four 128-bit link beats, one a row; zero pixels for None."""
    if pixels16 is None:
        return [0] * 4
    return [join_fields((pixel_word(pixels16[4 * row + column]), 32) for column in range(4))
            for row in range(4)]


def link_beats(pixels256):
    beats = []
    for subblock in range(SUBBLOCKS):
        beats.extend(subblock_beats(subblock_pixels(pixels256, subblock)))
    return beats


def subblock_starts(lengths):
    starts = []
    position = 0
    for code in lengths:
        starts.append(position)
        position += 16 * code
    return starts


def first_subblock_in_beat(lengths, beat):
    """First subblock with bits in payload beat `beat`, or None past the payload."""
    low = BEAT_BITS * beat
    high = low + BEAT_BITS
    for subblock, start in enumerate(subblock_starts(lengths)):
        end = start + 16 * lengths[subblock]
        if start < high and end > low:
            return subblock
    return None


def decode_superblock(header16, payload_bytes, beat_errors=frozenset(), header_error=False):
    """Return the 64 link beats (128-bit ints) that a superblock decodes to."""
    _, lengths = parse_header(header16)
    if header_error or not lengths_valid(lengths):
        return [0] * LINK_BEATS

    first_zeroed = SUBBLOCKS
    for beat in beat_errors:
        subblock = first_subblock_in_beat(lengths, beat)
        if subblock is not None:
            first_zeroed = min(first_zeroed, subblock)

    needed = BEAT_BYTES * payload_beats(lengths)
    if len(payload_bytes) < needed:
        raise ValueError('payload holds %d bytes, header needs %d' % (len(payload_bytes), needed))
    stream = int.from_bytes(payload_bytes[:needed], 'little')

    beats = []
    for subblock, start in enumerate(subblock_starts(lengths)):
        pixels = None
        if subblock < first_zeroed:
            code = lengths[subblock]
            pixels = decode_subblock(code, take(stream, start, 16 * code))
        beats.extend(subblock_beats(pixels))
    return beats


# Test content

def planes_tile(rng, counts):
    """A 4x4 tile whose components have exactly the given plane counts."""
    columns = []
    for count in counts:
        top = (1 << count) - 1
        minimum = rng.randrange(256 - top)
        residuals = [rng.randrange(top + 1) for _ in range(SUBBLOCK_PIXELS)]
        residuals[rng.randrange(SUBBLOCK_PIXELS)] = 0
        residuals[rng.randrange(SUBBLOCK_PIXELS)] = top
        if count and min(residuals) != 0:
            residuals[residuals.index(top) ^ 1] = 0
        columns.append([minimum + residual for residual in residuals])
    return [tuple(column[index] for column in columns) for index in range(SUBBLOCK_PIXELS)]


def superblock_from_tiles(tiles):
    """Place 16 tiles (each 16 pixels in raster order) into a 256-pixel superblock."""
    pixels = [None] * 256
    for subblock, tile in enumerate(tiles):
        top = 4 * (subblock // 4)
        left = 4 * (subblock % 4)
        for index, pixel in enumerate(tile):
            pixels[16 * (top + index // 4) + left + index % 4] = pixel
    return pixels


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, name):
        self.checks += 1
        if not condition:
            self.failures += 1
            print('FAIL', name)

    def round_trip(self, pixels, name, expected_lengths=None):
        lengths, payload = encode_superblock(pixels)
        header = header_bytes(0x89ABCDEF, lengths)
        self.expect(parse_header(header) == (0x89ABCDEF, lengths), name + ': header fields')
        self.expect(len(payload) % BEAT_BYTES == 0, name + ': payload padded')
        self.expect(len(payload) <= BEAT_BYTES * MAX_PAYLOAD_BEATS, name + ': payload size')
        self.expect(decode_superblock(header, payload) == link_beats(pixels), name + ': round trip')
        if expected_lengths is not None:
            self.expect(lengths == expected_lengths, name + ': lengths %s' % lengths)
        return lengths, payload


def known_answers(test):
    # Red counts 0..15 across the tile, the rest flat at zero
    tile = [(index, 0, 0, 0) for index in range(SUBBLOCK_PIXELS)]
    code, bits = encode_subblock(tile)
    expected = bytes.fromhex('040000aaaacccc f0f0 00ff 000000'.replace(' ', ''))
    test.expect(code == 7, 'known subblock code')
    test.expect(bits.to_bytes(14, 'little') == expected, 'known subblock bits')

    # Flat tile of (1, 2, 3, 4)
    code, bits = encode_subblock([(1, 2, 3, 4)] * SUBBLOCK_PIXELS)
    test.expect((code, bits.to_bytes(6, 'little')) == (3, bytes.fromhex('000001020304')),
                'known flat subblock')

    # Raw layout is component planar
    tile = [(index, 16 + index, 32 + index, 48 + index) for index in range(SUBBLOCK_PIXELS)]
    tile[0] = (255, 255, 255, 255)
    code, bits = encode_subblock(tile)
    raw = bits.to_bytes(64, 'little')
    test.expect(code == RAW_CODE, 'known raw code')
    test.expect(raw[:2] + raw[16:19] + raw[63:] == bytes([255, 1, 255, 17, 18, 63]), 'known raw layout')

    # Header: each 6-bit field counted out by hand
    lengths = list(range(MIN_CODE, MIN_CODE + SUBBLOCKS))
    text = ''.join(format(code, '06b')[::-1] for code in lengths)
    value = 0x12345678 | int(text[::-1], 2) << 32
    test.expect(header_bytes(0x12345678, lengths) == value.to_bytes(16, 'little'), 'known header')
    test.expect(header_bytes(0x12345678, lengths)[:4] == bytes.fromhex('78563412'), 'header pointer bytes')

    # Link beat: pixel 0 of row 0 in bits 31:0, R low
    pixels = [(0, 0, 0, 0)] * 256
    pixels[0] = (0x11, 0x22, 0x33, 0x44)
    pixels[16 * 5 + 7] = (1, 2, 3, 4)
    beats = link_beats(pixels)
    test.expect(beats[0] == 0x44332211, 'link beat pixel 0')
    test.expect(beats[4 * 5 + 1] == 0x04030201 << 96, 'link beat subblock 5 row 1 column 3')


def edge_superblocks(test, rng):
    flat = [(7, 130, 255, 0)] * 256
    test.round_trip(flat, 'flat', [3] * SUBBLOCKS)

    extremes = [(0, 0, 0, 0) if (index * 7) % 3 else (255, 255, 255, 255) for index in range(256)]
    test.round_trip(extremes, 'full range 0/255', [RAW_CODE] * SUBBLOCKS)

    tiles = [planes_tile(rng, (8, 8, 8, 4)) for _ in range(SUBBLOCKS)]
    test.round_trip(superblock_from_tiles(tiles), '28 planes', [31] * SUBBLOCKS)

    tiles = [planes_tile(rng, (8, 8, 8, 5)) for _ in range(SUBBLOCKS)]
    test.round_trip(superblock_from_tiles(tiles), '29 planes', [RAW_CODE] * SUBBLOCKS)

    noise = [tuple(rng.randrange(256) for _ in range(COMPONENTS)) for _ in range(256)]
    lengths, payload = test.round_trip(noise, 'all raw', [RAW_CODE] * SUBBLOCKS)
    test.expect(len(payload) == 1024, 'all raw is 32 beats')

    tiles = [[tuple(rng.randrange(256) for _ in range(COMPONENTS))] * SUBBLOCK_PIXELS
             for _ in range(SUBBLOCKS)]
    lengths, payload = test.round_trip(superblock_from_tiles(tiles), 'all 3-unit', [3] * SUBBLOCKS)
    test.expect(len(payload) == 96, 'all 3-unit is 3 beats')

    for counts in ((0, 0, 0, 1), (1, 0, 0, 0), (8, 0, 8, 0), (7, 6, 5, 4), (8, 8, 8, 8)):
        tiles = [planes_tile(rng, counts) for _ in range(SUBBLOCKS)]
        test.expect(all(plane_counts(tile) == list(counts) for tile in tiles),
                    'planes_tile %s' % (counts,))
        test.round_trip(superblock_from_tiles(tiles), 'planes %s' % (counts,))


def random_superblocks(test, rng):
    for trial in range(200):
        tiles = []
        for _ in range(SUBBLOCKS):
            counts = [rng.choice((0, 0, 1, 2, 3, 5, 8)) for _ in range(COMPONENTS)]
            tiles.append(planes_tile(rng, counts))
        test.round_trip(superblock_from_tiles(tiles), 'random tiles %d' % trial)
    for trial in range(20):
        pixels = [tuple(rng.randrange(256) for _ in range(COMPONENTS)) for _ in range(256)]
        test.round_trip(pixels, 'random noise %d' % trial)


def mixed_superblock(rng):
    tiles = []
    for subblock in range(SUBBLOCKS):
        counts = (8, 8, 8, 8) if subblock in (4, 9) else (rng.randrange(4), 1, 0, 2)
        tiles.append(planes_tile(rng, counts))
    return superblock_from_tiles(tiles)


def expect_zeroed(test, beats, reference, zeroed, name):
    for subblock in range(SUBBLOCKS):
        rows = slice(4 * subblock, 4 * subblock + 4)
        wanted = [0] * 4 if subblock in zeroed else reference[rows]
        test.expect(beats[rows] == wanted, '%s: subblock %d' % (name, subblock))


def error_rules(test, rng):
    pixels = mixed_superblock(rng)
    reference = link_beats(pixels)
    lengths, payload = encode_superblock(pixels)
    header = header_bytes(0, lengths)
    everything = set(range(SUBBLOCKS))

    # Length codes outside 3..32, and header errors
    for bad in (0, 2, 33, 63):
        changed = list(lengths)
        changed[6] = bad
        beats = decode_superblock(header_bytes(0, changed), payload)
        test.expect(beats == [0] * LINK_BEATS, 'length code %d zeroes all' % bad)
    beats = decode_superblock(header, payload, header_error=True)
    test.expect(beats == [0] * LINK_BEATS, 'header error zeroes all')

    # Payload beat errors: first beat, a shared beat, the last beat
    starts = subblock_starts(lengths)
    beat_count = payload_beats(lengths)
    for beat in (0, beat_count // 2, beat_count - 1):
        first = max(s for s in range(SUBBLOCKS) if starts[s] <= BEAT_BITS * beat)
        beats = decode_superblock(header, payload, beat_errors={beat})
        expect_zeroed(test, beats, reference, set(range(first, SUBBLOCKS)), 'payload beat %d' % beat)
    straddler = next(s for s in range(1, SUBBLOCKS)
                     if starts[s] // BEAT_BITS != (starts[s] + 16 * lengths[s] - 1) // BEAT_BITS)
    beat = (starts[straddler] + 16 * lengths[straddler] - 1) // BEAT_BITS
    beats = decode_superblock(header, payload, beat_errors={beat})
    expect_zeroed(test, beats, reference, set(range(straddler, SUBBLOCKS)),
                  'beat %d shared by subblock %d' % (beat, straddler))
    beats = decode_superblock(header, payload, beat_errors={beat_count + 3})
    test.expect(beats == reference, 'error past the payload changes nothing')

    raw = [tuple(rng.randrange(256) for _ in range(COMPONENTS)) for _ in range(256)]
    raw_lengths, raw_payload = encode_superblock(raw)
    raw_header = header_bytes(0, raw_lengths)
    for beat, first in ((0, 0), (16, 8), (17, 8), (31, 15)):
        beats = decode_superblock(raw_header, raw_payload, beat_errors={beat})
        expect_zeroed(test, beats, link_beats(raw), set(range(first, SUBBLOCKS)),
                      'raw payload beat %d' % beat)
    beats = decode_superblock(raw_header, raw_payload, beat_errors={31, 3})
    expect_zeroed(test, beats, link_beats(raw), set(range(1, SUBBLOCKS)), 'raw beats 3 and 31')

    # Malformed prefixes zero one subblock only
    subblocks = [encode_subblock(subblock_pixels(pixels, s)) for s in range(SUBBLOCKS)]
    nine = join_fields([(9, 4), (0, 4), (0, 4), (0, 4), (5, 8), (0xFFFF, 16 * 9),
                        (1, 8), (2, 8), (3, 8)])
    bad = list(subblocks)
    bad[3] = (12, nine)
    bad[10] = (3, join_fields([(0x8888, 16), (0x01020304, 32)]))
    bad_lengths, bad_payload = pack_subblocks(bad)
    beats = decode_superblock(header_bytes(0, bad_lengths), bad_payload)
    expect_zeroed(test, beats, reference, {3, 10}, 'plane count 9 and prefix 0x8888')

    mismatch = list(subblocks)
    mismatch[0] = (5, join_fields([(0x0001, 16), (0, 8), (0xFFFF, 16), (0, 8), (0, 8), (0, 8), (0, 16)]))
    bad_lengths, bad_payload = pack_subblocks(mismatch)
    beats = decode_superblock(header_bytes(0, bad_lengths), bad_payload)
    expect_zeroed(test, beats, reference, {0}, '3 + sum(n) below the length code')

    # Minimum plus residual wraps
    wrapped = list(subblocks)
    wrapped[15] = (11, join_fields([(0x0008, 16), (200, 8)] + [(0x0001, 16)] * 8 + [(9, 8), (8, 8), (7, 8)]))
    bad_lengths, bad_payload = pack_subblocks(wrapped)
    beats = decode_superblock(header_bytes(0, bad_lengths), bad_payload)
    tile = [(199, 9, 8, 7)] + [(200, 9, 8, 7)] * 15
    expected = reference[:60] + subblock_beats(tile)
    test.expect(beats == expected, 'minimum plus residual wraps')


def selftest():
    rng = random.Random(20240601)
    test = SelfTest()
    known_answers(test)
    edge_superblocks(test, rng)
    random_superblocks(test, rng)
    error_rules(test, rng)
    print('%d checks, %d failures' % (test.checks, test.failures))
    return 1 if test.failures else 0


if __name__ == '__main__':
    if sys.argv[1:] != ['--selftest']:
        sys.exit('usage: python3 model/fbc_model.py --selftest')
    sys.exit(selftest())
