#!/usr/bin/env python3
"""Bit-exact reference model of the Privas-SCC encoder, and a decoder for its stream.

The encoder codes a session of frames, as the core sees them after a reset, into the 64-bit words of the
stream port. Its per-tile steps are exposed so that RTL units can be compared one by one. The decoder
rebuilds the pixels from the words alone.
"""

import argparse
import random
import sys
import time
from dataclasses import dataclass, field
from typing import NamedTuple

TILE_SIZE = 16
TILE_PIXELS = 256
NUM_ENGINES = 4
NUM_ENGINES_MIN = 3
NUM_ENGINES_MAX = 5
THIS_FRAME_DX = 16
# Engine 4's group sits above COMMIT, STATUS and FRAMES
ENGINE_REGISTERS = (0x10, 0x14, 0x18, 0x1C, 0x24)
OFFSET_LIMIT = 16

KIND_RESIDUAL = 0
KIND_CACHE = 1
KIND_MATCH = 2
KIND_SYMBOLS = 8
CLASS_SYMBOLS = 9
HISTOGRAM_ENTRIES = KIND_SYMBOLS + 3 * CLASS_SYMBOLS
ALPHABETS = ((0, 8), (8, 17), (17, 26), (26, 35))
LENGTH_LIMIT = 7
RAW_PAYLOAD_BITS = TILE_PIXELS * 24

PALETTE_SIZE = 16
PALETTE_LENGTH_BITS = 3 * PALETTE_SIZE
NEW_COLOR_BITS = 24

SYNC = 0x5CC5
TILE_RAW = 0
TILE_CODED = 1
TILE_PALETTE = 2
TILE_HEADER_BITS = 18
WORD_BITS = 64
FLAG_PREV_VALID = 1 << 8
FLAG_PALETTE = 1 << 9


# Configuration and frames

@dataclass
class Config:
    enable: int = 0
    palette_en: int = 0
    width: int = 1
    height: int = 1
    base0: int = 0
    base1: int = 0
    engine_enable: list = field(default_factory=lambda: [0] * NUM_ENGINES_MAX)
    engine_this_frame: list = field(default_factory=lambda: [0] * NUM_ENGINES_MAX)
    engine_dx: list = field(default_factory=lambda: [0] * NUM_ENGINES_MAX)
    engine_dy: list = field(default_factory=lambda: [0] * NUM_ENGINES_MAX)

    def __post_init__(self):
        for name in ("engine_enable", "engine_this_frame", "engine_dx", "engine_dy"):
            values = list(getattr(self, name))
            setattr(self, name, values + [0] * (NUM_ENGINES_MAX - len(values)))

    def tiles_wide(self):
        return (self.width & 0xFF) or 1

    def tiles_high(self):
        return (self.height & 0xFF) or 1

    def base(self, buffer):
        return (self.base1 if buffer else self.base0) & 0xFFFFFFF

    def geometry(self):
        return (self.tiles_wide(), self.tiles_high(), self.base0 & 0xFFFFFFF, self.base1 & 0xFFFFFFF)

    def registers(self):
        """Register image as address -> byte, for the RW registers only."""
        image = {0x02: (self.enable & 1) | (self.palette_en & 1) << 1,
                 0x03: self.width & 0xFF,
                 0x04: self.height & 0xFF}
        for index in range(4):
            image[0x08 + index] = (self.base0 >> (8 * index)) & 0xFF
            image[0x0C + index] = (self.base1 >> (8 * index)) & 0xFF
        for engine in range(NUM_ENGINES_MAX):
            base = ENGINE_REGISTERS[engine]
            image[base] = (self.engine_enable[engine] & 1) | (self.engine_this_frame[engine] & 1) << 1
            image[base + 1] = self.engine_dx[engine] & 0xFF
            image[base + 2] = self.engine_dy[engine] & 0xFF
        return image


@dataclass
class Frame:
    pixels: list
    buffer: int = 0
    cfg: Config = field(default_factory=Config)
    cut: int = None


def frame_part(frame, name):
    if isinstance(frame, dict):
        return frame[name]
    return getattr(frame, name)


def frame_cut(frame):
    """Pixels taken before the next pix_sof cut the frame short, or None for a whole frame."""
    if isinstance(frame, dict):
        return frame.get("cut")
    return frame.cut


def as_config(value):
    if isinstance(value, Config):
        return value
    return Config(**value)


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


# Pixel helpers

def tile_pixels(pixels, tx, ty):
    """The 256 pixels of tile (tx, ty) in raster order."""
    result = []
    for row in range(TILE_SIZE):
        line = pixels[TILE_SIZE * ty + row]
        result.extend(line[TILE_SIZE * tx:TILE_SIZE * tx + TILE_SIZE])
    return result


def pixel_stream(pixels, width, height):
    """pix_data values of a frame in arrival order (tile by tile)."""
    stream = []
    for ty in range(height):
        for tx in range(width):
            for red, green, blue in tile_pixels(pixels, tx, ty):
                stream.append(red << 16 | green << 8 | blue)
    return stream


def frame_memory_words(pixels, width, height):
    """128-bit words of a frame as stored at its base, word k at offset k."""
    words = []
    for ty in range(height):
        for tx in range(width):
            tile = tile_pixels(pixels, tx, ty)
            for row in range(TILE_SIZE):
                vector = 0
                for column in range(TILE_SIZE):
                    red, green, blue = tile[TILE_SIZE * row + column]
                    vector |= (red << 16 | green << 8 | blue) << (24 * column)
                for part in range(3):
                    words.append((vector >> (128 * part)) & ((1 << 128) - 1))
    return words


# Transform and prediction

def color_transform(pixel):
    red, green, blue = pixel
    return ((red - green) & 0xFF, green, (blue - green) & 0xFF)


def predictor(planes, position, channel):
    row, column = divmod(position, TILE_SIZE)
    if row == 0 and column == 0:
        return 0
    if row == 0:
        return planes[position - 1][channel]
    if column == 0:
        return planes[position - TILE_SIZE][channel]
    left = planes[position - 1][channel]
    above = planes[position - TILE_SIZE][channel]
    corner = planes[position - TILE_SIZE - 1][channel]
    return min(max(left + above - corner, 0), 255)


def tile_residuals(tile):
    """Residual bytes (r0, r1, r2) of the 256 pixels of a tile."""
    planes = [color_transform(pixel) for pixel in tile]
    return [tuple((planes[position][channel] - predictor(planes, position, channel)) & 0xFF
                  for channel in range(3))
            for position in range(TILE_PIXELS)]


def residual_class(residual):
    signed = signed_byte(residual)
    return abs(signed).bit_length()


def extra_bits(residual):
    """(class, value of the extra bits) of a residual byte."""
    signed = signed_byte(residual)
    size = abs(signed).bit_length()
    if signed > 0:
        return size, signed
    return size, (signed + (1 << size) - 1) if size else 0


# Color cache

def color_hash(pixel):
    red, green, blue = pixel
    green_rotated = ((green << 1) | (green >> 7)) & 0xFF
    blue_rotated = ((blue << 2) | (blue >> 6)) & 0xFF
    return red ^ green_rotated ^ blue_rotated


def cache_lookups(pixels, width, height):
    """Per tile n = ty*W + tx, the 256 pairs (hit, index) of a frame that starts with an empty cache."""
    entries = [None] * 256
    result = []
    for ty in range(height):
        for tx in range(width):
            lookups = []
            for pixel in tile_pixels(pixels, tx, ty):
                index = color_hash(pixel)
                lookups.append((entries[index] == pixel, index))
                entries[index] = pixel
            result.append(lookups)
    return result


# Match engines

class EngineField(NamedTuple):
    offered: int
    this_frame: int
    dx: int
    dy: int


def offered_engines(cfg, tx, ty, prev_valid, num_engines):
    """Engine fields of a tile as sent in its header (all zero when not offered)."""
    width = cfg.tiles_wide()
    height = cfg.tiles_high()
    engines = []
    for engine in range(num_engines):
        entry = EngineField(0, 0, 0, 0)
        if cfg.engine_enable[engine] & 1:
            if cfg.engine_this_frame[engine] & 1:
                if tx >= 1:
                    entry = EngineField(1, 1, THIS_FRAME_DX, 0)
            else:
                dx = signed_byte(cfg.engine_dx[engine])
                dy = signed_byte(cfg.engine_dy[engine])
                left = TILE_SIZE * tx - dx
                top = TILE_SIZE * ty - dy
                inside = (0 <= left and left + TILE_SIZE <= TILE_SIZE * width
                          and 0 <= top and top + TILE_SIZE <= TILE_SIZE * height)
                if prev_valid and abs(dx) <= OFFSET_LIMIT and abs(dy) <= OFFSET_LIMIT and inside:
                    entry = EngineField(1, 0, dx, dy)
        engines.append(entry)
    return engines


def engine_hits(pixels, previous, tx, ty, engines):
    """Per pixel of tile (tx, ty), a bit mask of the engines whose reference equals the pixel."""
    hits = []
    for position in range(TILE_PIXELS):
        row, column = divmod(position, TILE_SIZE)
        x = TILE_SIZE * tx + column
        y = TILE_SIZE * ty + row
        pixel = pixels[y][x]
        mask = 0
        for engine, entry in enumerate(engines):
            if not entry.offered:
                continue
            source = pixels if entry.this_frame else previous
            if source[y - entry.dy][x - entry.dx] == pixel:
                mask |= 1 << engine
        hits.append(mask)
    return hits


# Token choice

def choose_kinds(hits, cache_hits):
    """Token kind of every pixel of a tile from engine hit masks and cache hit bits."""
    kinds = []
    last = None
    for mask, cache_hit in zip(hits, cache_hits):
        if last is not None and (mask >> last) & 1:
            kinds.append(KIND_MATCH + last)
        elif mask:
            last = (mask & -mask).bit_length() - 1
            kinds.append(KIND_MATCH + last)
        else:
            last = None
            kinds.append(KIND_CACHE if cache_hit else KIND_RESIDUAL)
    return kinds


class Palette(NamedTuple):
    indices: list
    new: list
    colors: list
    overflow: bool


def palette_gather(tile):
    """Palette index and new flag of every pixel of a tile, in order of first appearance.

    After an overflow (a 17th color) the pixel and every later one have no index (None).
    """
    colors = []
    indices = []
    new = []
    overflow = False
    for pixel in tile:
        if not overflow and pixel in colors:
            indices.append(colors.index(pixel))
            new.append(False)
        elif not overflow and len(colors) < PALETTE_SIZE:
            indices.append(len(colors))
            new.append(True)
            colors.append(pixel)
        else:
            overflow = True
            indices.append(None)
            new.append(False)
    return Palette(indices, new, colors, overflow)


def palette_counts(palette):
    counts = [0] * PALETTE_SIZE
    for index in palette.indices:
        if index is not None:
            counts[index] += 1
    return counts


def token_word(kind, cache_index, residual, palette_index=None, new=False):
    index = cache_index if kind == KIND_CACHE else 0
    word = kind << 45 | index << 37 | residual[0] << 29 | residual[1] << 21 | residual[2] << 13
    if palette_index is not None:
        word |= int(new) << 12 | palette_index << 8
    return word


def tile_histogram(kinds, residuals):
    """The 35 counts: KIND[0..7], then CLASS[0][0..8], CLASS[1][0..8], CLASS[2][0..8]."""
    histogram = [0] * HISTOGRAM_ENTRIES
    for kind, residual in zip(kinds, residuals):
        histogram[kind] += 1
        if kind == KIND_RESIDUAL:
            for channel in range(3):
                histogram[KIND_SYMBOLS + CLASS_SYMBOLS * channel + residual_class(residual[channel])] += 1
    return histogram


def pack_fields(values, width):
    packed = 0
    for index, value in enumerate(values):
        packed |= value << (width * index)
    return packed


def pack_histogram(histogram):
    """315-bit tile_hist vector, entry j at bits [9j+8:9j]."""
    return pack_fields(histogram, 9)


# Code construction

def huffman_lengths(counts):
    """Length-limited code lengths of one alphabet by slot merging."""
    lengths = [0] * len(counts)
    used = [symbol for symbol, count in enumerate(counts) if count > 0]
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths

    # merge slots
    weights = {symbol: counts[symbol] for symbol in used}
    members = {symbol: [symbol] for symbol in used}
    while len(weights) > 1:
        first = min(weights, key=lambda slot: (weights[slot], slot))
        second = min((slot for slot in weights if slot != first), key=lambda slot: (weights[slot], slot))
        for symbol in members[first] + members[second]:
            lengths[symbol] += 1
        keep, drop = min(first, second), max(first, second)
        weights[keep] = weights[first] + weights[second]
        members[keep] = members[first] + members[second]
        del weights[drop], members[drop]

    # limit to LENGTH_LIMIT
    lengths = [min(length, LENGTH_LIMIT) for length in lengths]
    while sum(1 << (LENGTH_LIMIT - lengths[symbol]) for symbol in used) > 1 << LENGTH_LIMIT:
        candidates = [symbol for symbol in used if lengths[symbol] < LENGTH_LIMIT]
        pick = max(candidates, key=lambda symbol: (lengths[symbol], symbol))
        lengths[pick] += 1
    return lengths


def canonical_codes(lengths):
    """Canonical code values (MSB first, right-aligned), 0 for unused symbols."""
    codes = [0] * len(lengths)
    order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length > 0)
    code = 0
    for index, (length, symbol) in enumerate(order):
        if index > 0:
            code = (code + 1) << (length - order[index - 1][0])
        codes[symbol] = code
    return codes


class CodeTables(NamedTuple):
    lengths: list
    codes: list
    coded: bool
    payload_bits: int


def build_codes(histogram):
    """Lengths and codes of all 35 entries, the coded flag and the payload size of a tile."""
    lengths = []
    codes = []
    for start, end in ALPHABETS:
        alphabet_lengths = huffman_lengths(histogram[start:end])
        lengths.extend(alphabet_lengths)
        codes.extend(canonical_codes(alphabet_lengths))

    payload = 8 * histogram[KIND_CACHE]
    payload += sum(histogram[kind] * lengths[kind] for kind in range(KIND_SYMBOLS))
    for entry in range(KIND_SYMBOLS, HISTOGRAM_ENTRIES):
        size = (entry - KIND_SYMBOLS) % CLASS_SYMBOLS
        payload += histogram[entry] * (lengths[entry] + size)
    return CodeTables(lengths, codes, payload < RAW_PAYLOAD_BITS, payload)


def coded_packet_bits(tables, num_engines):
    """Length before padding of the CODED or RAW packet that revision A sends."""
    if tables.coded:
        return TILE_HEADER_BITS + 14 * num_engines + 3 * HISTOGRAM_ENTRIES + tables.payload_bits
    return TILE_HEADER_BITS + RAW_PAYLOAD_BITS


def palette_packet_bits(counts, lengths, colors):
    return (TILE_HEADER_BITS + PALETTE_LENGTH_BITS + sum(count * length for count, length in zip(counts, lengths))
            + NEW_COLOR_BITS * colors)


def pack_lengths(lengths):
    """105-bit build_len vector."""
    return pack_fields(lengths, 3)


def pack_codes(codes):
    """245-bit build_code vector."""
    return pack_fields(codes, 7)


# Packets

class BitWriter:
    def __init__(self):
        self.parts = []

    def put(self, value, width):
        if width:
            self.parts.append(format(value & ((1 << width) - 1), "0%db" % width))

    def bits(self):
        return "".join(self.parts)


def frame_header_word(width, height, frame_number, prev_valid, num_engines, palette_en=0):
    flags = (FLAG_PREV_VALID if prev_valid else 0) | (FLAG_PALETTE if palette_en else 0) | num_engines << 10
    return SYNC << 48 | (width & 0xFF) << 40 | (height & 0xFF) << 32 | (frame_number & 0xFFFF) << 16 | flags


@dataclass
class TileTrace:
    tx: int
    ty: int
    sequence: int
    first: bool
    last: bool
    engines: list
    pixels: list
    residuals: list
    cache_hits: list
    cache_indices: list
    hits: list
    kinds: list
    tokens: list
    histogram: list
    lengths: list
    codes: list
    coded: bool
    payload_bits: int
    bits: str = ""
    words: list = field(default_factory=list)
    tile_type: int = TILE_RAW
    palette: Palette = None
    palette_counts: list = None
    palette_lengths: list = None
    palette_codes: list = None
    palette_bits: int = 0
    other_bits: int = 0

    @property
    def token_buffer(self):
        return self.sequence % 3


def tile_packet_bits(tile):
    """Bit string of a tile packet, before padding."""
    writer = BitWriter()
    writer.put(tile.tile_type, 2)
    writer.put(tile.tx, 8)
    writer.put(tile.ty, 8)

    # palette tile
    if tile.tile_type == TILE_PALETTE:
        for length in tile.palette_lengths:
            writer.put(length, 3)
        for index, new, residual in zip(tile.palette.indices, tile.palette.new, tile.residuals):
            writer.put(tile.palette_codes[index], tile.palette_lengths[index])
            if new:
                for channel in range(3):
                    writer.put(residual[channel], 8)
        return writer.bits()

    # raw tile
    if not tile.coded:
        for residual in tile.residuals:
            for channel in range(3):
                writer.put(residual[channel], 8)
        return writer.bits()

    # engine fields and code lengths
    for entry in tile.engines:
        writer.put(entry.offered, 1)
        writer.put(entry.this_frame, 1)
        writer.put(entry.dx, 6)
        writer.put(entry.dy, 6)
    for length in tile.lengths:
        writer.put(length, 3)

    # tokens
    for kind, index, residual in zip(tile.kinds, tile.cache_indices, tile.residuals):
        writer.put(tile.codes[kind], tile.lengths[kind])
        if kind == KIND_CACHE:
            writer.put(index, 8)
        elif kind == KIND_RESIDUAL:
            for channel in range(3):
                size, value = extra_bits(residual[channel])
                entry = KIND_SYMBOLS + CLASS_SYMBOLS * channel + size
                writer.put(tile.codes[entry], tile.lengths[entry])
                writer.put(value, size)
    return writer.bits()


def packet_words(bits, first=False):
    """(first, last, word) triples of one packet, zero padded to the word boundary."""
    padded = bits + "0" * (-len(bits) % WORD_BITS)
    count = len(padded) // WORD_BITS
    return [(int(first and index == 0), int(index == count - 1),
             int(padded[WORD_BITS * index:WORD_BITS * (index + 1)], 2))
            for index in range(count)]


# Encoder

@dataclass
class FrameTrace:
    index: int
    coded: bool
    frame_number: int = 0
    prev_valid: bool = False
    width: int = 0
    height: int = 0
    header: int = 0
    cfg: Config = None
    buffer: int = 0
    tiles: list = field(default_factory=list)
    words: list = field(default_factory=list)


def encode_tile(pixels, previous, cfg, tx, ty, prev_valid, lookups, num_engines, revision="A"):
    tile = tile_pixels(pixels, tx, ty)
    residuals = tile_residuals(tile)
    engines = offered_engines(cfg, tx, ty, prev_valid, num_engines)
    hits = engine_hits(pixels, previous, tx, ty, engines)
    cache_hits = [hit for hit, _ in lookups]
    cache_indices = [index for _, index in lookups]
    kinds = choose_kinds(hits, cache_hits)
    histogram = tile_histogram(kinds, residuals)
    tables = build_codes(histogram)
    other_bits = coded_packet_bits(tables, num_engines)
    tile_type = TILE_CODED if tables.coded else TILE_RAW
    if revision == "A":
        tokens = [token_word(kind, index, residual)
                  for kind, index, residual in zip(kinds, cache_indices, residuals)]
        trace = TileTrace(tx, ty, 0, False, False, engines, tile, residuals, cache_hits, cache_indices, hits, kinds,
                          tokens, histogram, tables.lengths, tables.codes, tables.coded, tables.payload_bits)
        trace.tile_type = tile_type
        trace.other_bits = other_bits
        return trace

    # palette beside the ordinary tokens
    palette = palette_gather(tile)
    counts = palette_counts(palette)
    lengths = huffman_lengths(counts)
    codes = canonical_codes(lengths)
    palette_bits = palette_packet_bits(counts, lengths, len(palette.colors))
    if cfg.palette_en & 1 and not palette.overflow and palette_bits < other_bits:
        tile_type = TILE_PALETTE
    tokens = [token_word(kind, index, residual, palette_index, new)
              for kind, index, residual, palette_index, new
              in zip(kinds, cache_indices, residuals, palette.indices, palette.new)]
    trace = TileTrace(tx, ty, 0, False, False, engines, tile, residuals, cache_hits, cache_indices, hits, kinds,
                      tokens, histogram, tables.lengths, tables.codes, tables.coded, tables.payload_bits)
    trace.tile_type = tile_type
    trace.palette = palette
    trace.palette_counts = counts
    trace.palette_lengths = lengths
    trace.palette_codes = codes
    trace.palette_bits = palette_bits
    trace.other_bits = other_bits
    return trace


def trace_session(frames, num_engines=NUM_ENGINES, revision="A"):
    """Code frames that follow a core reset, keeping every intermediate result."""
    if not NUM_ENGINES_MIN <= num_engines <= NUM_ENGINES_MAX:
        raise ValueError("num_engines must be 3..5")
    if revision not in ("A", "B"):
        raise ValueError("revision must be A or B")
    traces = []
    previous = None
    frame_number = 0
    sequence = 0
    for index, frame in enumerate(frames):
        cfg = as_config(frame_part(frame, "cfg"))
        buffer = frame_part(frame, "buffer") & 1
        pixels = frame_part(frame, "pixels")
        if not cfg.enable & 1:
            traces.append(FrameTrace(index, False, cfg=cfg, buffer=buffer))
            previous = None
            continue

        # frame header
        width = cfg.tiles_wide()
        height = cfg.tiles_high()
        if len(pixels) != TILE_SIZE * height or any(len(line) != TILE_SIZE * width for line in pixels):
            raise ValueError("frame %d: pixels do not match %dx%d tiles" % (index, width, height))
        cut = frame_cut(frame)
        if cut is not None and not 0 < cut < TILE_PIXELS * width * height:
            raise ValueError("frame %d: cut after %d of %d pixels" % (index, cut, TILE_PIXELS * width * height))
        tiles_sent = width * height if cut is None else cut // TILE_PIXELS
        prev_valid = (previous is not None and previous[0].geometry() == cfg.geometry()
                      and previous[1] != buffer)
        # revision A sends PALETTE_EN as 0 whatever the register holds
        palette_en = cfg.palette_en & 1 if revision == "B" else 0
        header = frame_header_word(width, height, frame_number, prev_valid, num_engines, palette_en)
        trace = FrameTrace(index, True, frame_number, prev_valid, width, height, header, cfg, buffer)

        # The header goes out ahead of tile 0, so a frame cut inside tile 0 sends nothing but still takes a number
        if tiles_sent:
            trace.words = packet_words(format(header, "064b"), first=True)

        # tiles
        lookups = cache_lookups(pixels, width, height)
        reference = previous[2] if prev_valid else None
        for ty in range(height):
            for tx in range(width):
                number = ty * width + tx
                if number >= tiles_sent:
                    break
                tile = encode_tile(pixels, reference, cfg, tx, ty, prev_valid, lookups[number], num_engines,
                                   revision)
                tile.sequence = sequence
                tile.first = number == 0
                tile.last = number == width * height - 1
                tile.bits = tile_packet_bits(tile)
                tile.words = packet_words(tile.bits)
                trace.tiles.append(tile)
                trace.words.extend(tile.words)
                sequence += 1

        traces.append(trace)
        previous = (cfg, buffer, pixels) if cut is None else None
        frame_number = (frame_number + 1) & 0xFFFF
    return traces


def encode_session(frames, num_engines=NUM_ENGINES, revision="A"):
    """Stream words (first, last, word) of frames coded in order right after a core reset."""
    words = []
    for trace in trace_session(frames, num_engines, revision):
        words.extend(trace.words)
    return words


# Decoder

class DecodeError(Exception):
    pass


@dataclass
class DecodedFrame:
    width: int
    height: int
    frame_number: int
    prev_valid: bool
    palette_en: bool
    num_engines: int
    pixels: list
    tiles: int = 0
    previous: list = None

    @property
    def complete(self):
        return self.tiles == self.width * self.height


class BitReader:
    def __init__(self, words):
        self.text = "".join(format(word, "064b") for word in words)
        self.position = 0

    def read(self, width):
        if self.position + width > len(self.text):
            raise DecodeError("packet ends inside a field")
        value = int(self.text[self.position:self.position + width], 2) if width else 0
        self.position += width
        return value

    def remainder(self):
        return self.text[self.position:]


class CanonicalDecoder:
    """Decodes one canonical code from its lengths by counting codes per length."""

    def __init__(self, lengths):
        self.counts = [0] * (LENGTH_LIMIT + 1)
        for length in lengths:
            self.counts[length] += 1
        self.symbols = [symbol for length in range(1, LENGTH_LIMIT + 1)
                        for symbol, size in enumerate(lengths) if size == length]

    def read(self, reader):
        code = 0
        first = 0
        index = 0
        for length in range(1, LENGTH_LIMIT + 1):
            code |= reader.read(1)
            count = self.counts[length]
            if code - first < count:
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise DecodeError("no code matches")


def split_packets(words):
    """Whole packets as (starts_frame, words); a packet cut short is dropped at the next first word."""
    packets = []
    pending = []
    starts_frame = False
    for first, last, word in words:
        if first:
            pending = []
            starts_frame = True
        elif not pending:
            starts_frame = False
        pending.append(word)
        if last:
            packets.append((starts_frame, pending))
            pending = []
    return packets


def decode_stream(words, num_engines=NUM_ENGINES):
    """Pixels of every frame in the stream, None where a tile never arrived."""
    return [frame.pixels for frame in decode_frames(words, num_engines)]


def decode_frames(words, num_engines=NUM_ENGINES):
    """Decoded frames with their header fields; raises DecodeError on a malformed packet."""
    frames = []
    current = None
    cache = None
    for starts_frame, packet in split_packets(words):
        if starts_frame:
            previous = current if current is not None and current.complete else None
            current = decode_header(packet, num_engines)
            if current.prev_valid and (previous is None or (previous.width, previous.height)
                                       != (current.width, current.height)):
                raise DecodeError("frame %d refers to a previous frame that is not whole" % current.frame_number)
            current.previous = previous.pixels if current.prev_valid else None
            cache = [None] * 256
            frames.append(current)
        elif current is not None:
            decode_tile(packet, current, cache)
    return frames


def decode_header(packet, num_engines):
    if len(packet) != 1:
        raise DecodeError("frame header is not one word")
    word = packet[0]
    if word >> 48 != SYNC:
        raise DecodeError("bad sync %04x" % (word >> 48))
    engines = (word >> 10) & 7
    if engines != num_engines:
        raise DecodeError("header gives %d engines, expected %d" % (engines, num_engines))
    if word & 0xE0FF:
        raise DecodeError("reserved header bits set")
    width = (word >> 40) & 0xFF
    height = (word >> 32) & 0xFF
    if width == 0 or height == 0:
        raise DecodeError("empty frame size")
    pixels = [[None] * (TILE_SIZE * width) for _ in range(TILE_SIZE * height)]
    return DecodedFrame(width, height, (word >> 16) & 0xFFFF, bool(word >> 8 & 1), bool(word >> 9 & 1),
                        engines, pixels)


def signed_field(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def inverse_transform(planes):
    green = planes[1]
    return ((planes[0] + green) & 0xFF, green, (planes[2] + green) & 0xFF)


def decode_tile(packet, frame, cache):
    reader = BitReader(packet)
    kind_of_tile = reader.read(2)
    tx = reader.read(8)
    ty = reader.read(8)
    if (tx, ty) != divmod(frame.tiles, frame.width)[::-1]:
        raise DecodeError("tile (%d, %d) out of order" % (tx, ty))
    planes = []

    def predicted(position, channel):
        row, column = divmod(position, TILE_SIZE)
        if row == 0:
            return planes[position - 1][channel] if column else 0
        if column == 0:
            return planes[position - TILE_SIZE][channel]
        gradient = (planes[position - 1][channel] + planes[position - TILE_SIZE][channel]
                    - planes[position - TILE_SIZE - 1][channel])
        return 0 if gradient < 0 else 255 if gradient > 255 else gradient

    def place(position, pixel):
        row, column = divmod(position, TILE_SIZE)
        frame.pixels[TILE_SIZE * ty + row][TILE_SIZE * tx + column] = pixel
        planes.append(((pixel[0] - pixel[1]) & 0xFF, pixel[1], (pixel[2] - pixel[1]) & 0xFF))
        red, green, blue = pixel
        cache[red ^ ((green << 1 | green >> 7) & 0xFF) ^ ((blue << 2 | blue >> 6) & 0xFF)] = pixel

    def from_residuals(position, residuals):
        place(position, inverse_transform([(predicted(position, channel) + residuals[channel]) & 0xFF
                                           for channel in range(3)]))

    # raw tile
    if kind_of_tile == TILE_RAW:
        for position in range(TILE_PIXELS):
            from_residuals(position, [reader.read(8) for _ in range(3)])

    # coded tile
    elif kind_of_tile == TILE_CODED:
        engines = []
        for _ in range(frame.num_engines):
            offered, this_frame = reader.read(1), reader.read(1)
            dx = signed_field(reader.read(6), 6)
            dy = signed_field(reader.read(6), 6)
            if not offered and (this_frame or dx or dy):
                raise DecodeError("fields of an engine not offered are not zero")
            if offered and this_frame and ((dx, dy) != (THIS_FRAME_DX, 0) or tx == 0):
                raise DecodeError("bad this-frame engine")
            if offered and not this_frame and not frame.prev_valid:
                raise DecodeError("previous-frame engine without PREV_VALID")
            engines.append((offered, this_frame, dx, dy))
        lengths = [reader.read(3) for _ in range(HISTOGRAM_ENTRIES)]
        for start, end in ALPHABETS:
            if sum(1 << (LENGTH_LIMIT - length) for length in lengths[start:end] if length) > 1 << LENGTH_LIMIT:
                raise DecodeError("code lengths over-subscribed")
        kind_code = CanonicalDecoder(lengths[0:8])
        class_codes = [CanonicalDecoder(lengths[start:end]) for start, end in ALPHABETS[1:]]
        for position in range(TILE_PIXELS):
            kind = kind_code.read(reader)
            if kind == KIND_RESIDUAL:
                residuals = []
                for channel in range(3):
                    size = class_codes[channel].read(reader)
                    value = reader.read(size)
                    if size and value < 1 << (size - 1):
                        value = value - (1 << size) + 1
                    residuals.append(value & 0xFF)
                from_residuals(position, residuals)
            elif kind == KIND_CACHE:
                pixel = cache[reader.read(8)]
                if pixel is None:
                    raise DecodeError("cache hit on an empty entry")
                place(position, pixel)
            elif kind - KIND_MATCH < frame.num_engines and engines[kind - KIND_MATCH][0]:
                _, this_frame, dx, dy = engines[kind - KIND_MATCH]
                row, column = divmod(position, TILE_SIZE)
                x = TILE_SIZE * tx + column - dx
                y = TILE_SIZE * ty + row - dy
                if not (0 <= x < TILE_SIZE * frame.width and 0 <= y < TILE_SIZE * frame.height):
                    raise DecodeError("match outside the frame")
                source = frame.pixels if this_frame else frame.previous
                place(position, source[y][x])
            else:
                raise DecodeError("token kind %d not allowed" % kind)
    # palette tile
    elif kind_of_tile == TILE_PALETTE:
        if not frame.palette_en:
            raise DecodeError("palette tile in a frame without PALETTE_EN")
        lengths = [reader.read(3) for _ in range(PALETTE_SIZE)]
        if sum(1 << (LENGTH_LIMIT - length) for length in lengths if length) > 1 << LENGTH_LIMIT:
            raise DecodeError("palette code lengths over-subscribed")
        index_code = CanonicalDecoder(lengths)
        colors = []
        for position in range(TILE_PIXELS):
            index = index_code.read(reader)
            if index < len(colors):
                place(position, colors[index])
            elif index == len(colors):
                from_residuals(position, [reader.read(8) for _ in range(3)])
                row, column = divmod(position, TILE_SIZE)
                color = frame.pixels[TILE_SIZE * ty + row][TILE_SIZE * tx + column]
                if color in colors:
                    raise DecodeError("new palette color already listed")
                colors.append(color)
            else:
                raise DecodeError("palette index %d beyond the %d colors listed" % (index, len(colors)))
    else:
        raise DecodeError("tile type %d" % kind_of_tile)

    rest = reader.remainder()
    if len(rest) >= WORD_BITS or rest.strip("0"):
        raise DecodeError("bad padding after tile (%d, %d)" % (tx, ty))
    frame.tiles += 1


# Self-test content

FONT_SIZE = (5, 7)


def make_font(rng, count=40):
    glyphs = []
    for _ in range(count):
        glyphs.append([[rng.random() < 0.45 for _ in range(FONT_SIZE[0])] for _ in range(FONT_SIZE[1])])
    return glyphs


def blank(width, height, color):
    return [[color] * (TILE_SIZE * width) for _ in range(TILE_SIZE * height)]


def fill_rectangle(pixels, left, top, right, bottom, color):
    for y in range(max(top, 0), min(bottom, len(pixels))):
        line = pixels[y]
        for x in range(max(left, 0), min(right, len(line))):
            line[x] = color


def draw_text(pixels, rng, font, left, top, right, bottom, ink, paper):
    for y in range(top, bottom - FONT_SIZE[1], FONT_SIZE[1] + 3):
        for x in range(left, right - FONT_SIZE[0], FONT_SIZE[0] + 1):
            if rng.random() < 0.15:
                continue
            glyph = font[rng.randrange(len(font))]
            for row in range(FONT_SIZE[1]):
                for column in range(FONT_SIZE[0]):
                    if y + row < len(pixels) and x + column < len(pixels[0]):
                        pixels[y + row][x + column] = ink if glyph[row][column] else paper


def random_color(rng):
    return (rng.randrange(256), rng.randrange(256), rng.randrange(256))


def noise(pixels, rng, left, top, right, bottom):
    for y in range(max(top, 0), min(bottom, len(pixels))):
        for x in range(max(left, 0), min(right, len(pixels[0]))):
            pixels[y][x] = random_color(rng)


def gradient(pixels, left, top, right, bottom):
    for y in range(max(top, 0), min(bottom, len(pixels))):
        for x in range(max(left, 0), min(right, len(pixels[0]))):
            pixels[y][x] = ((3 * x) & 0xFF, (2 * y + x) & 0xFF, (5 * y) & 0xFF)


def screen(rng, font, width, height):
    """Desktop-like picture: flat background, windows with title bars, text, a gradient and a photo."""
    pixels = blank(width, height, (0x20, 0x40, 0x80))
    full_width = TILE_SIZE * width
    full_height = TILE_SIZE * height
    for _ in range(max(2, width * height // 12)):
        left = rng.randrange(full_width - 20)
        top = rng.randrange(full_height - 20)
        right = min(full_width, left + rng.randrange(20, 90))
        bottom = min(full_height, top + rng.randrange(20, 70))
        fill_rectangle(pixels, left, top, right, bottom, (0x60, 0x60, 0x60))
        fill_rectangle(pixels, left + 1, top + 1, right - 1, bottom - 1, (0xF0, 0xF0, 0xF0))
        fill_rectangle(pixels, left + 1, top + 1, right - 1, top + 9, (0x10, 0x30, 0xA0))
        draw_text(pixels, rng, font, left + 3, top + 12, right - 2, bottom - 2, (0, 0, 0), (0xF0, 0xF0, 0xF0))
    gradient(pixels, 0, full_height - 12, full_width // 2, full_height)
    noise(pixels, rng, full_width - 24, 0, full_width, 24)
    return pixels


def shifted(pixels, dx, dy, rng):
    """Next frame whose pixel (X, Y) is pixel (X - dx, Y - dy) of this one, new content elsewhere."""
    height = len(pixels)
    width = len(pixels[0])
    result = []
    for y in range(height):
        line = []
        for x in range(width):
            if 0 <= x - dx < width and 0 <= y - dy < height:
                line.append(pixels[y - dy][x - dx])
            else:
                line.append((0x20, 0x40, 0x80) if rng.random() < 0.7 else random_color(rng))
        result.append(line)
    return result


def engines_config(width, height, engines, enable=1, base0=0x100, base1=0x9000):
    """Config with engines given as a list of None, 'this' or (dx, dy)."""
    cfg = Config(enable=enable, width=width, height=height, base0=base0, base1=base1)
    for engine, setting in enumerate(engines):
        if setting is None:
            continue
        cfg.engine_enable[engine] = 1
        if setting == "this":
            cfg.engine_this_frame[engine] = 1
        else:
            cfg.engine_dx[engine] = setting[0] & 0xFF
            cfg.engine_dy[engine] = setting[1] & 0xFF
    return cfg


def copy_pixels(pixels):
    return [list(line) for line in pixels]


def session_desktop(rng, font):
    """8x8 tiles, 4 engines: scrolling by unaligned and whole-tile offsets, buffer and enable rules."""
    engines = [(0, 0), "this", (3, -5), (-16, 16)]
    frames = []
    first = screen(rng, font, 8, 8)
    frames.append(Frame(first, 0, engines_config(8, 8, engines)))
    scrolled = shifted(first, 3, -5, rng)
    frames.append(Frame(scrolled, 1, engines_config(8, 8, engines)))
    edited = copy_pixels(scrolled)
    draw_text(edited, rng, font, 20, 30, 60, 50, (0xC0, 0, 0), (0xF0, 0xF0, 0xF0))
    frames.append(Frame(edited, 0, engines_config(8, 8, engines)))
    frames.append(Frame(shifted(edited, -16, 16, rng), 1, engines_config(8, 8, engines)))
    frames.append(Frame(shifted(frames[-1].pixels, 3, -5, rng), 1, engines_config(8, 8, engines)))
    frames.append(Frame(screen(rng, font, 8, 8), 0, engines_config(8, 8, engines, enable=0)))
    frames.append(Frame(copy_pixels(frames[-2].pixels), 0, engines_config(8, 8, engines)))
    frames.append(Frame(copy_pixels(frames[-1].pixels), 1, engines_config(8, 8, engines, base0=0x200)))
    out_of_range = [(20, 0), "this", (3, -5), None]
    frames.append(Frame(shifted(frames[-1].pixels, 3, -5, rng), 0, engines_config(8, 8, out_of_range, base0=0x200)))
    return frames


def session_small(rng, font):
    """3 engines: random pixels, a frame opening with black, one-tile frames, few colors, size changes."""
    frames = []
    random_frame = blank(2, 2, (0, 0, 0))
    noise(random_frame, rng, 0, 0, 32, 32)
    all_engines = [(0, 0), "this", (1, 0), (0, 0), "this"]
    frames.append(Frame(random_frame, 0, engines_config(2, 2, all_engines)))

    black = blank(3, 2, (0, 0, 0))
    fill_rectangle(black, 10, 5, 40, 20, (0, 0, 0xFF))
    draw_text(black, rng, font, 2, 20, 46, 31, (0xFF, 0xFF, 0xFF), (0, 0, 0))
    frames.append(Frame(black, 1, engines_config(3, 2, all_engines)))

    # one-tile frames, width and height registers 0 mean 1
    single = blank(1, 1, (0x11, 0x22, 0x33))
    draw_text(single, rng, font, 1, 1, 16, 16, (0, 0, 0), (0x11, 0x22, 0x33))
    for index in range(4):
        cfg = engines_config(0 if index % 2 else 1, 0 if index > 1 else 1, all_engines)
        picture = copy_pixels(single)
        picture[index][index] = (0, 0, 0)
        frames.append(Frame(picture, index % 2, cfg))

    palette = [(0, 0, 0), (0xFF, 0xFF, 0xFF), (0x80, 0x00, 0x80), (0x00, 0x80, 0x80)]
    few = [[palette[rng.randrange(4)] for _ in range(64)] for _ in range(48)]
    frames.append(Frame(few, 0, engines_config(4, 3, all_engines)))
    # next frame opens with the color that closed this one
    following = copy_pixels(few)
    following[0][0] = few[47][63]
    frames.append(Frame(following, 1, engines_config(4, 3, all_engines)))
    return frames


def session_five(rng, font):
    """5 engines of every kind on 5x4 tiles, including a frame equal to the one before."""
    engines = [(0, 0), (7, 2), "this", (-9, -13), (16, -16)]
    frames = []
    first = screen(rng, font, 5, 4)
    frames.append(Frame(first, 1, engines_config(5, 4, engines)))
    frames.append(Frame(shifted(first, 7, 2, rng), 0, engines_config(5, 4, engines)))
    frames.append(Frame(copy_pixels(frames[-1].pixels), 1, engines_config(5, 4, engines)))
    frames.append(Frame(shifted(frames[-1].pixels, -9, -13, rng), 0, engines_config(5, 4, engines)))
    frames.append(Frame(shifted(frames[-1].pixels, 16, -16, rng), 1, engines_config(5, 4, engines)))
    return frames


def colors_tile(colors, counts=None):
    """256 pixels that use the colors in order of first appearance, counts[k] pixels of color k."""
    counts = counts or [TILE_PIXELS // len(colors) + (k < TILE_PIXELS % len(colors)) for k in range(len(colors))]
    order = list(range(len(colors)))
    for k, count in enumerate(counts):
        order += [k] * (count - 1)
    return [colors[k] for k in order]


def tile_picture(tiles, width):
    """Pixels of a frame one tile row high from the 256-pixel lists of its tiles."""
    picture = [[None] * (TILE_SIZE * width) for _ in range(TILE_SIZE)]
    for tx, tile in enumerate(tiles):
        for position, pixel in enumerate(tile):
            picture[position // TILE_SIZE][TILE_SIZE * tx + position % TILE_SIZE] = pixel
    return picture


def session_palette(rng, font):
    """3 engines: tiles of 1 to 17 colors, two colors on one hash, a 17th color at pixel 255, a tie."""
    frames = []
    distinct = [((17 * k) & 0xFF, 255 - 13 * k, (29 * k) & 0xFF) for k in range(17)]
    hash_pair = [(0x12, 0x00, 0x00), (0x10, 0x01, 0x00)]
    late = colors_tile(distinct[:16], [16] * 15 + [15]) + [distinct[16]]
    late = late[:255] + [distinct[16]]
    noise_tile = [random_color(rng) for _ in range(TILE_PIXELS)]
    tiles = [colors_tile(distinct[:1]), colors_tile(distinct[:2]), colors_tile(distinct[:15]),
             colors_tile(distinct[:16]), colors_tile(distinct[:17]), late, colors_tile(hash_pair), noise_tile,
             colors_tile(hash_pair[:1] + distinct[2:4])]
    engines = ["this", (0, 0), (2, 0)]
    cfg = engines_config(len(tiles), 1, engines)
    cfg.palette_en = 1
    frames.append(Frame(tile_picture(tiles, len(tiles)), 0, cfg))
    screen_cfg = engines_config(4, 3, engines)
    screen_cfg.palette_en = 1
    picture = screen(rng, font, 4, 3)
    frames.append(Frame(picture, 1, screen_cfg))
    frames.append(Frame(shifted(picture, 2, 0, rng), 0, screen_cfg))
    return frames


# Self-test

def check(condition, message, failures):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def known_answers(failures):
    check(color_hash((0, 0, 0)) == 0, "hash of black", failures)
    check(color_hash((0x01, 0x80, 0x40)) == 0x01 ^ 0x01 ^ 0x01, "hash rotations", failures)
    check(extra_bits(0x80) == (8, 127), "class of -128", failures)
    check(extra_bits(0xFF) == (1, 0) and extra_bits(0x01) == (1, 1), "class of -1 and 1", failures)
    check(extra_bits(0xFE) == (2, 1), "extra bits of -2", failures)

    fibonacci = [1, 1, 2, 3, 5, 8, 13, 21, 34]
    check(huffman_lengths(fibonacci) == [7, 7, 7, 7, 5, 4, 3, 2, 1], "length limit", failures)
    check(canonical_codes([7, 7, 7, 7, 5, 4, 3, 2, 1]) == [124, 125, 126, 127, 30, 14, 6, 2, 0],
          "canonical codes", failures)
    check(huffman_lengths([0, 0, 5, 0, 0, 0, 0, 0]) == [0, 0, 1, 0, 0, 0, 0, 0], "single symbol", failures)
    check(huffman_lengths([3, 3, 3, 3, 0, 0, 0, 0]) == [2, 2, 2, 2, 0, 0, 0, 0], "equal weights", failures)
    check(huffman_lengths([2, 1, 1, 0, 0, 0, 0, 0, 0]) == [1, 2, 2, 0, 0, 0, 0, 0, 0], "three symbols", failures)

    # one black tile: pixel 0 residual, the rest cache hits on index 0
    cfg = Config(enable=1)
    traces = trace_session([Frame(blank(1, 1, (0, 0, 0)), 0, cfg)], 4)
    words = traces[0].words
    check(traces[0].tiles[0].kinds == [KIND_RESIDUAL] + [KIND_CACHE] * 255, "black tile kinds", failures)
    check(traces[0].tiles[0].payload_bits == 2299, "black tile payload", failures)
    check(words[0] == (1, 1, 0x5CC5010100001000), "frame header word", failures)
    check(len(words) == 40 and words[1] == (0, 0, 0x4000000000000000), "black tile packet", failures)
    check(words[-1][1] == 1 and all(not last for _, last, _ in words[1:-1]), "last flags", failures)
    expected = ("01" + "0" * 16 + "0" * 56 + "001001" + "000" * 6 + ("001" + "000" * 8) * 3
                + "0" + "000" + ("1" + "0" * 8) * 255)
    check(words[1:] == packet_words(expected), "black tile bits", failures)

    # west copy: the second tile is all MATCH on the this-frame engine
    picture = [[(x * 7 & 0xFF, y * 3, (x ^ y) & 0xFF) for x in range(16)] * 2 for y in range(16)]
    traces = trace_session([Frame(picture, 0, engines_config(2, 1, ["this"]))], 4)
    copy = traces[0].tiles[1]
    check(copy.engines[0] == (1, 1, 16, 0) and copy.kinds == [KIND_MATCH] * 256, "west copy kinds", failures)
    check(copy.payload_bits == 256 and len(copy.bits) == 18 + 56 + 105 + 256, "west copy size", failures)


def palette_answers(failures):
    check(huffman_lengths([229, 14, 13] + [0] * 13) == [1, 2, 2] + [0] * 13, "PAL lengths of 229, 14, 13", failures)
    check(canonical_codes([1, 2, 2] + [0] * 13)[:3] == [0, 2, 3], "PAL codes of 229, 14, 13", failures)
    check(palette_gather([(1, 1, 1), (0, 0, 0), (1, 1, 1), (9, 0, 0)])[:2] == ([0, 1, 0, 2], [True, True, False, True]),
          "gather order", failures)

    # all white under the (16, 0) engine: 421 bits coded, 346 palette
    white = blank(2, 1, (255, 255, 255))
    cfg = engines_config(2, 1, ["this"])
    cfg.palette_en = 1
    tile = trace_session([Frame(white, 0, cfg)], 3, "B")[0].tiles[1]
    check(tile.other_bits == 421 and tile.palette_bits == 346 and tile.tile_type == TILE_PALETTE,
          "all-white tile 421 coded, 346 palette", failures)
    check([word for _, _, word in tile.words] == [0x8040080000000000, 0x001FE00000000000, 0, 0, 0, 0],
          "all-white palette words", failures)

    # exact tie goes to CODED, one bit less goes to palette
    three = [(200, 10, 10), (10, 200, 10), (10, 10, 200)]
    for counts, expected in (([229, 14, 13], TILE_CODED), ([230, 13, 13], TILE_PALETTE)):
        picture = tile_picture([colors_tile(three, counts)] * 2, 2)
        tile = trace_session([Frame(picture, 0, cfg)], 3, "B")[0].tiles[1]
        check(tile.other_bits == 421 and tile.palette_bits == 421 - (counts[0] - 229)
              and tile.tile_type == expected, "tie rule with counts %s" % counts, failures)

    # a 17th color at pixel 255 leaves revision A's packet
    colors = [(k, 3 * k, 255 - k) for k in range(17)]
    late = colors_tile(colors[:16], [16] * 15 + [15]) + [colors[16]]
    picture = tile_picture([late], 1)
    single = engines_config(1, 1, [])
    single.palette_en = 1
    revision_b = trace_session([Frame(picture, 0, single)], 3, "B")[0].tiles[0]
    revision_a = trace_session([Frame(picture, 0, single)], 3, "A")[0].tiles[0]
    check(revision_b.palette.overflow and revision_b.palette.indices[255] is None
          and revision_b.tokens[255] & 0x1F00 == 0 and revision_b.bits == revision_a.bits,
          "17th color at pixel 255", failures)


def identical_rule(name, frames, num_engines, failures, totals):
    """Revision B against revision A: the same stream with PALETTE_EN low, the same packet for every tile not
    sent as type 10 with it set, and the tile-type rule on every tile."""
    low = [Frame(frame_part(f, "pixels"), frame_part(f, "buffer"), copy_config(frame_part(f, "cfg"), 0))
           for f in frames]
    high = [Frame(frame_part(f, "pixels"), frame_part(f, "buffer"), copy_config(frame_part(f, "cfg"), 1))
            for f in frames]
    reference = trace_session(low, num_engines, "A")
    check(encode_session(low, num_engines, "B") == [word for trace in reference for word in trace.words],
          "%s: PALETTE_EN low differs from revision A" % name, failures)

    traces = trace_session(high, num_engines, "B")
    for trace, base in zip(traces, reference):
        if not trace.coded:
            continue
        check(trace.header == base.header | FLAG_PALETTE, "%s frame %d header" % (name, trace.index), failures)
        for tile, tile_a in zip(trace.tiles, base.tiles):
            label = "%s frame %d tile (%d, %d)" % (name, trace.index, tile.tx, tile.ty)
            wanted = not tile.palette.overflow and tile.palette_bits < tile.other_bits
            check((tile.tile_type == TILE_PALETTE) == wanted, label + " breaks the type rule", failures)
            if tile.tile_type == TILE_PALETTE:
                check(len(tile.bits) == tile.palette_bits, label + " palette length", failures)
                totals["palette"] += 1
            else:
                check(tile.bits == tile_a.bits and len(tile.bits) == tile.other_bits,
                      label + " differs from revision A", failures)
                totals["other"] += 1
            totals["ties"] += tile.palette_bits == tile.other_bits and not tile.palette.overflow
            totals["overflow"] += tile.palette.overflow
    words = [word for trace in traces for word in trace.words]
    try:
        decoded = decode_frames(words, num_engines)
    except DecodeError as error:
        check(False, "%s with palette: %s" % (name, error), failures)
        return
    coded = [trace for trace in traces if trace.coded]
    for trace, frame in zip(coded, decoded):
        check(frame.pixels == [list(line) for line in high[trace.index].pixels],
              "%s frame %d with palette: pixels differ" % (name, trace.index), failures)


def copy_config(cfg, palette_en):
    cfg = as_config(cfg)
    values = {name: getattr(cfg, name) for name in cfg.__dataclass_fields__}
    values["palette_en"] = palette_en
    return Config(**values)


def run_session(name, frames, num_engines, failures, totals):
    start = time.perf_counter()
    traces = trace_session(frames, num_engines)
    elapsed = time.perf_counter() - start
    words = [word for trace in traces for word in trace.words]
    try:
        decoded = decode_frames(words, num_engines)
    except DecodeError as error:
        check(False, "%s: %s" % (name, error), failures)
        decoded = []
    coded = [trace for trace in traces if trace.coded]

    check(len(decoded) == len(coded), "%s: %d frames decoded, %d coded" % (name, len(decoded), len(coded)), failures)
    for trace, frame in zip(coded, decoded):
        label = "%s frame %d" % (name, trace.index)
        check(frame.complete, label + " incomplete", failures)
        check(frame.pixels == [list(line) for line in frames[trace.index].pixels], label + " pixels differ", failures)
        check((frame.frame_number, frame.prev_valid) == (trace.frame_number, trace.prev_valid),
              label + " header differs", failures)
        check(words.count((1, 1, trace.header)) >= 1, label + " header missing", failures)
        check(trace.tiles[0].kinds[0] != KIND_CACHE, label + " opens with a cache hit", failures)

    # summary
    kinds = [0] * KIND_SYMBOLS
    tiles = [tile for trace in coded for tile in trace.tiles]
    raw = sum(not tile.coded for tile in tiles)
    for trace in coded:
        enabled = as_config(frame_part(frames[trace.index], "cfg")).engine_enable
        for tile in trace.tiles:
            for kind in range(KIND_SYMBOLS):
                kinds[kind] += tile.histogram[kind]
            for engine, entry in enumerate(tile.engines):
                totals["offered"] += entry.offered
                totals["refused"] += enabled[engine] & 1 and not entry.offered
            if not tile.coded:
                check(tile.payload_bits >= RAW_PAYLOAD_BITS, "%s raw tile below limit" % name, failures)
            check(max(tile.lengths) <= LENGTH_LIMIT, "%s length over limit" % name, failures)
    for kind in range(KIND_SYMBOLS):
        totals["kinds"][kind] += kinds[kind]
    totals["raw"] += raw
    totals["coded"] += len(tiles) - raw
    totals["prev_valid"] += sum(trace.prev_valid for trace in coded)
    pixels = len(tiles) * TILE_PIXELS
    bits = WORD_BITS * len(words)
    print("%-8s engines %d frames %d/%d coded, tiles %d coded %d raw, kinds %s, %.3f bits/pixel, %.2f s"
          % (name, num_engines, len(coded), len(frames), len(tiles) - raw, raw,
             " ".join("%d:%d" % (kind, count) for kind, count in enumerate(kinds) if count),
             bits / pixels if pixels else 0.0, elapsed))
    return words


def cut_stream(words, failures):
    """A tile packet cut short and followed by a new session is dropped at its first word."""
    cut = next(index for index, (_, last, _) in enumerate(words) if index > 3 and not last)
    restart = encode_session([Frame(blank(1, 1, (9, 9, 9)), 0, Config(enable=1))], 4)
    try:
        decoded = decode_frames(words[:cut + 1] + restart, 4)
    except DecodeError as error:
        check(False, "cut stream: %s" % error, failures)
        return
    check(len(decoded) == 2 and not decoded[0].complete and decoded[1].complete, "cut packet not dropped", failures)
    check(decoded[1].pixels == blank(1, 1, (9, 9, 9)), "frame after cut differs", failures)
    check(decode_stream(restart, 4) == [blank(1, 1, (9, 9, 9))], "restart alone differs", failures)


def cut_frames(font, failures):
    """Frames cut short by the next pix_sof inside tile 2, on a tile boundary and inside tile 0."""
    rng = random.Random(6)
    cfg = engines_config(3, 2, ["this", (1, 0)])
    pictures = [screen(rng, font, 3, 2)]
    for _ in range(5):
        pictures.append(shifted(pictures[-1], 1, 0, rng))
    cuts = [None, 600, None, 512, 100, None]
    frames = [Frame(picture, index & 1, cfg, cut) for index, (picture, cut) in enumerate(zip(pictures, cuts))]
    traces = trace_session(frames, 3)
    check([trace.prev_valid for trace in traces] == [False, True, False, True, False, False],
          "PREV_VALID around cut frames", failures)
    check([len(trace.tiles) for trace in traces] == [6, 2, 6, 2, 0, 6] and not traces[4].words,
          "tiles sent of cut frames", failures)
    words = [word for trace in traces for word in trace.words]
    try:
        decoded = decode_frames(words, 3)
    except DecodeError as error:
        check(False, "cut frames: %s" % error, failures)
        return
    check([(frame.frame_number, frame.complete) for frame in decoded]
          == [(0, True), (1, False), (2, True), (3, False), (5, True)], "numbers of cut frames", failures)
    check(decoded[1].pixels[5][:32] == pictures[1][5][:32] and decoded[1].pixels[5][32] is None,
          "complete tiles of a cut frame", failures)


def self_test():
    failures = []
    rng = random.Random(5)
    font = make_font(rng)
    known_answers(failures)

    totals = {"kinds": [0] * KIND_SYMBOLS, "raw": 0, "coded": 0, "prev_valid": 0, "offered": 0, "refused": 0}
    desktop_frames = session_desktop(rng, font)
    small_frames = session_small(rng, font)
    five_frames = session_five(rng, font)
    desktop = run_session("desktop", desktop_frames, 4, failures, totals)
    run_session("small", small_frames, 3, failures, totals)
    run_session("five", five_frames, 5, failures, totals)
    cut_stream(desktop, failures)
    cut_frames(font, failures)

    # revision B
    palette_answers(failures)
    rule = {"palette": 0, "other": 0, "ties": 0, "overflow": 0}
    start = time.perf_counter()
    for name, frames, engines in (("desktop", desktop_frames, 4), ("small", small_frames, 3),
                                  ("five", five_frames, 5), ("palette", session_palette(rng, font), 3)):
        identical_rule(name, frames, engines, failures, rule)
    check(rule["palette"] > 0 and rule["other"] > 0 and rule["overflow"] > 0, "palette and other tiles", failures)
    print("revision B, PALETTE_EN set: tiles %d palette, %d as revision A (%d overflowed, %d ties), %.2f s"
          % (rule["palette"], rule["other"], rule["overflow"], rule["ties"], time.perf_counter() - start))

    # coverage of the sessions
    check(totals["raw"] > 0 and totals["coded"] > 0, "raw and coded tiles", failures)
    check(all(totals["kinds"][kind] > 0 for kind in range(7)), "every token kind used", failures)
    check(totals["prev_valid"] > 0 and totals["refused"] > 0, "offered and refused engines", failures)

    # speed of a 64-tile frame
    start = time.perf_counter()
    encode_session([Frame(screen(rng, font, 8, 8), 0, engines_config(8, 8, ["this"]))], 4)
    elapsed = time.perf_counter() - start
    check(elapsed < 2.0, "64-tile frame took %.2f s" % elapsed, failures)

    print("total    tiles %d coded %d raw, kinds %s, PREV_VALID frames %d, engines offered %d refused %d, "
          "64-tile frame %.2f s" % (totals["coded"], totals["raw"], totals["kinds"], totals["prev_valid"],
                                    totals["offered"], totals["refused"], elapsed))
    print("SELF-TEST %s" % ("FAIL (%d)" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Privas-SCC reference model")
    parser.add_argument("--self-test", action="store_true", help="encode and decode the built-in sessions")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
