#!/usr/bin/env python3
# Ludlow-DST reference model

import argparse
import math
import operator
import os
import sys
from dataclasses import dataclass, field

import numpy as np

SAMPLES = 37632
MAX_CHANNELS = 6
MAX_ORDER = 128
MAX_TABLE = 64
MAX_LENGTH = 28224
MAX_HEADER_BYTES = 4544
MAX_RICE = 511
TABLE_START = 128
A_START = 4095
A_HALF = 2048
REGISTER_MASK = 0xFFF
SILENCE = 0x69
BANK_SLOTS = 7
LINE_MAP_RESET = (0x10, 0x32, 0x54)


class HeaderError(Exception):
    pass


@dataclass
class Channel:
    order: int
    coef_k: int
    coefficients: list
    table_k: int
    table: list

    @property
    def coef_sum(self):
        return sum(self.coefficients)

    @property
    def table_length(self):
        return len(self.table)


@dataclass
class Header:
    length: int = 0
    channels_m1: int = 0
    channels: list = field(default_factory=list)
    header_bits: int = 0
    header_bytes: int = 0
    error: str = ""

    @property
    def channel_count(self):
        return self.channels_m1 + 1


@dataclass
class TraceRecord:
    channel: int
    sample: int
    pred: int
    q: int
    idx: int
    t: int
    a_before: int
    c_before: int
    ap: int
    r: int
    bit: int
    a_after: int
    c_after: int
    bits_read: int


@dataclass
class DecodedFrame:
    header: Header
    bits: np.ndarray
    decode_error_count: int = 0
    coded_bits_read: int = 0
    trace: list = None

    @property
    def length(self):
        return self.header.length

    @property
    def channels(self):
        return self.header.channel_count

    @property
    def channel(self):
        return self.header.channels

    @property
    def header_bits(self):
        return self.header.header_bits

    @property
    def header_bytes(self):
        return self.header.header_bytes

    @property
    def stream_start(self):
        return self.header.header_bytes

    @property
    def header_error(self):
        return bool(self.header.error)


# Bit access, most significant bit of each byte first

class BitReader:
    def __init__(self, data, limit_bits=None):
        self.data = bytes(data)
        self.size = len(self.data) * 8
        self.limit = limit_bits
        self.pos = 0

    def bit(self):
        if self.limit is not None and self.pos >= self.limit:
            raise HeaderError("header longer than %d bytes" % MAX_HEADER_BYTES)
        value = 0
        if self.pos < self.size:
            value = (self.data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1
        self.pos += 1
        return value

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value


class BitWriter:
    def __init__(self):
        self.parts = []
        self.count = 0

    def bits(self, value, count):
        if count:
            self.parts.append(format(value & ((1 << count) - 1), "0%db" % count))
            self.count += count

    @property
    def value(self):
        return int("".join(self.parts) or "0", 2)

    def to_bytes(self):
        pad = -self.count % 8
        return (self.value << pad).to_bytes((self.count + pad) // 8, "big")


# Signed Rice codes

def zigzag(value):
    return 2 * value if value >= 0 else -2 * value - 1


def unzigzag(code):
    return code >> 1 if code % 2 == 0 else -((code + 1) >> 1)


def rice_length(value, k):
    return (zigzag(value) >> k) + 1 + k


def rice_write(writer, value, k):
    code = zigzag(value)
    writer.bits((1 << (code >> k)) - 1, code >> k)
    writer.bits(0, 1)
    writer.bits(code, k)


def rice_read(reader, k):
    # Stop as soon as the ones alone exceed 511, so a long run of ones is never read to its end.
    ones = 0
    while reader.bit():
        ones += 1
        if ones << k > MAX_RICE:
            raise HeaderError("Rice code above %d" % MAX_RICE)
    return unzigzag((ones << k) | reader.bits(k))


def best_rice_k(values):
    codes = np.array([zigzag(int(v)) for v in values], dtype=np.int64)
    costs = [int(np.sum(codes >> k)) + len(codes) * (1 + k) for k in range(8)]
    return int(np.argmin(costs))


def table_differences(table):
    previous = TABLE_START
    differences = []
    for entry in table:
        step = (entry - previous) % 256
        differences.append(step - 256 if step >= 128 else step)
        previous = entry
    return differences


def table_from_differences(differences):
    previous = TABLE_START
    table = []
    for step in differences:
        previous = (previous + step) % 256
        table.append(previous)
    return table


# Header

def write_header(length, channels):
    writer = BitWriter()
    writer.bits(length, 16)
    writer.bits(len(channels) - 1, 3)
    for channel in channels:
        writer.bits(channel.order - 1, 7)
        writer.bits(channel.coef_k, 3)
        for coefficient in channel.coefficients[:channel.order]:
            rice_write(writer, coefficient, channel.coef_k)
        writer.bits(len(channel.table) - 1, 6)
        writer.bits(channel.table_k, 3)
        for step in table_differences(channel.table):
            rice_write(writer, step, channel.table_k)
    return writer.to_bytes()


def read_header(data):
    header = Header()
    reader = BitReader(data, MAX_HEADER_BYTES * 8)
    try:
        header.length = reader.bits(16)
        header.channels_m1 = reader.bits(3)
        if header.channels_m1 >= MAX_CHANNELS:
            raise HeaderError("CHANNELS_M1 = %d" % header.channels_m1)
        for _ in range(header.channel_count):
            order = reader.bits(7) + 1
            coef_k = reader.bits(3)
            coefficients = [rice_read(reader, coef_k) for _ in range(order)]
            table_length = reader.bits(6) + 1
            table_k = reader.bits(3)
            differences = [rice_read(reader, table_k) for _ in range(table_length)]
            channel = Channel(order, coef_k, coefficients, table_k, table_from_differences(differences))
            header.channels.append(channel)
    except HeaderError as error:
        header.error = str(error)
    header.header_bits = reader.pos
    header.header_bytes = (reader.pos + 7) // 8
    if header.error:
        return header

    # Check LENGTH and where the header ends
    if header.length > MAX_LENGTH:
        header.error = "LENGTH = %d" % header.length
    elif header.header_bytes > header.length:
        header.error = "header of %d bytes ends past LENGTH = %d" % (header.header_bytes, header.length)
    return header


# Decoder

def byte_tables(coefficients):
    # Sum the coefficients selected by each value of each history byte
    order = len(coefficients)
    padded = np.zeros(8 * ((order + 7) // 8), dtype=np.int64)
    padded[:order] = coefficients
    values = np.arange(256, dtype=np.int64)
    selected = (values[:, None] >> np.arange(8)) & 1
    return [(selected @ padded[8 * j:8 * j + 8]).tolist() for j in range(len(padded) // 8)]


def coded_stream(data, header):
    end = min(header.length, len(data))
    coded = np.frombuffer(bytes(data[header.header_bytes:end]), dtype=np.uint8)
    return np.unpackbits(coded).tolist()


def decode_frame(frame_bytes, trace=False):
    header = read_header(frame_bytes)
    if header.error:
        return DecodedFrame(header, np.zeros((0, SAMPLES), dtype=np.uint8))

    count = header.channel_count
    tables = [byte_tables(channel.coefficients) for channel in header.channels]
    sums = [channel.coef_sum for channel in header.channels]
    probabilities = [channel.table for channel in header.channels]
    last_index = [len(channel.table) - 1 for channel in header.channels]
    history_bytes = [len(table) for table in tables]
    history_mask = [(1 << channel.order) - 1 for channel in header.channels]
    history = [0] * count
    output = [bytearray(SAMPLES) for _ in range(count)]
    records = [] if trace else None

    # Load C with the first 12 coded bits
    stream = coded_stream(frame_bytes, header)
    stream_bits = len(stream)
    a_reg = A_START
    c_reg = 0
    for position in range(12):
        c_reg = (c_reg << 1) | (stream[position] if position < stream_bits else 0)
    position = 12
    errors = 0

    getitem = operator.getitem
    for sample in range(SAMPLES):
        for channel in range(count):
            h = history[channel]

            # Predict the bit and look up its probability
            p1 = sum(map(getitem, tables[channel], h.to_bytes(history_bytes[channel], "little")))
            pred = 2 * p1 - sums[channel]
            if pred >= 0:
                q = 1
                index = pred >> 3
            else:
                q = 0
                index = -pred >> 3
            if index > last_index[channel]:
                index = last_index[channel]
            t = probabilities[channel][index]

            # Decode one symbol
            a_before = a_reg
            c_before = c_reg
            if c_reg >= a_reg:
                errors += 1
            ap = (a_reg * (2 * t + 1)) >> 9
            if c_reg < ap:
                r = 0
                a_reg = ap
            else:
                r = 1
                c_reg -= ap
                a_reg -= ap

            # Renormalize, reading zeros past the end of the stream
            while a_reg < A_HALF:
                a_reg <<= 1
                next_bit = stream[position] if position < stream_bits else 0
                c_reg = ((c_reg << 1) | next_bit) & REGISTER_MASK
                position += 1

            bit = q ^ r
            history[channel] = ((h << 1) | bit) & history_mask[channel]
            output[channel][sample] = bit
            if trace:
                records.append(TraceRecord(channel, sample, pred, q, index, t, a_before, c_before,
                                           ap, r, bit, a_reg, c_reg, position))

    bits = np.array([np.frombuffer(bytes(line), dtype=np.uint8) for line in output])
    return DecodedFrame(header, bits, errors, position, records)


# Encoder

def predictions(bits, coefficients):
    # Take the history before the frame as all zeros, that is -1 in the +-1 domain
    order = len(coefficients)
    signs = 2 * np.asarray(bits, dtype=np.int64) - 1
    extended = np.concatenate([-np.ones(order, dtype=np.int64), signs])
    full = np.convolve(extended, np.asarray(coefficients, dtype=np.int64))
    return full[order - 1:order - 1 + len(signs)]


def least_squares_filter(bits, order):
    signs = 2 * np.asarray(bits, dtype=np.float64) - 1
    extended = np.concatenate([-np.ones(order), signs])
    history = np.lib.stride_tricks.sliding_window_view(extended[:-1], order)[:, ::-1]

    # Products of +-1 values are small integers, so these sums are exact in any order
    normal = history.T @ history
    target = history.T @ signs
    normal += np.eye(order) * (1e-6 * np.trace(normal) / order + 1e-9)
    return np.linalg.solve(normal, target)


def table_statistics(bits, pred, table_length):
    q = (pred >= 0).astype(np.int64)
    index = np.minimum(np.abs(pred) >> 3, table_length - 1)
    right = (np.asarray(bits, dtype=np.int64) == q).astype(np.int64)
    total = np.bincount(index, minlength=table_length)
    hits = np.bincount(index, weights=right, minlength=table_length).astype(np.int64)
    return total, hits


def design_table(total, hits):
    # Round t = 256 x rate - 1/2 so that (2t + 1) / 512 matches the rate of right predictions
    table = []
    previous = TABLE_START
    for count, right in zip(total.tolist(), hits.tolist()):
        if count:
            rate = (right + 0.5) / (count + 1)
            previous = min(255, int(math.floor(256 * rate)))
        table.append(previous)
    return table


def coding_cost(total, hits, table):
    p = (2 * np.asarray(table, dtype=np.float64) + 1) / 512
    misses = total - hits
    return float(np.sum(-hits * np.log2(p) - misses * np.log2(1 - p)))


def natural_table_length(pred):
    return int(min(MAX_TABLE, int(np.max(np.abs(pred)) >> 3) + 1))


def design_channel(bits, order=MAX_ORDER, table_length=None, coef_k=None, table_k=None,
                   coefficients=None, table=None):
    bits = np.asarray(bits, dtype=np.uint8)
    if coefficients is None:
        weights = least_squares_filter(bits, order)
        peak = float(np.max(np.abs(weights)))
        full_scale = 255.0 / peak if peak > 0 else 1.0

        # Try scales down from full scale and keep the cheapest
        best = None
        for step in range(16):
            scale = full_scale * 2.0 ** (-step / 2)
            candidate = np.clip(np.round(weights * scale), -256, 255).astype(np.int64)
            pred = predictions(bits, candidate)
            length = table_length or natural_table_length(pred)
            total, hits = table_statistics(bits, pred, length)
            cost = coding_cost(total, hits, design_table(total, hits))
            if best is None or cost < best[0]:
                best = (cost, candidate)
        coefficients = best[1].tolist()
    coefficients = [int(value) for value in coefficients]
    order = len(coefficients)
    assert 1 <= order <= MAX_ORDER
    assert all(-256 <= value <= 255 for value in coefficients)

    pred = predictions(bits, coefficients)
    if table is None:
        length = table_length or natural_table_length(pred)
        total, hits = table_statistics(bits, pred, length)
        table = design_table(total, hits)
    table = [int(entry) for entry in table]
    assert 1 <= len(table) <= MAX_TABLE
    assert all(0 <= entry <= 255 for entry in table)

    if coef_k is None:
        coef_k = best_rice_k(coefficients)
    if table_k is None:
        table_k = best_rice_k(table_differences(table))
    return Channel(order, coef_k, coefficients, table_k, table)


def channel_symbols(bits, channel):
    # Give the probability and the symbol r for every bit of one channel
    pred = predictions(bits, channel.coefficients)
    q = (pred >= 0).astype(np.int64)
    index = np.minimum(np.abs(pred) >> 3, len(channel.table) - 1)
    p = 2 * np.asarray(channel.table, dtype=np.int64)[index] + 1
    r = np.asarray(bits, dtype=np.int64) ^ q
    return p, r


def arithmetic_encode(probabilities, symbols):
    # Keep the low register exact. It is gathered in blocks so that no step shifts the whole stream.
    a_reg = A_START
    low = 0
    shifts = 0
    blocks = []
    for number, (p, r) in enumerate(zip(probabilities, symbols)):
        ap = (a_reg * p) >> 9
        if r:
            low += ap
            a_reg -= ap
        else:
            a_reg = ap
        while a_reg < A_HALF:
            a_reg <<= 1
            low <<= 1
            shifts += 1
        if number % 4096 == 4095:
            blocks.append((low, shifts))
            low = 0
    blocks.append((low, shifts))

    # End the stream with the whole low register
    value = 0
    previous = 0
    for block_low, block_shifts in blocks:
        value = (value << (block_shifts - previous)) + block_low
        previous = block_shifts
    count = 12 + shifts
    pad = -count % 8
    return (value << pad).to_bytes((count + pad) // 8, "big")


def encode_frame(channel_bits, settings=None, pad_to_length=None):
    channel_bits = [np.asarray(bits, dtype=np.uint8) for bits in channel_bits]
    count = len(channel_bits)
    assert 1 <= count <= MAX_CHANNELS
    assert all(len(bits) == SAMPLES for bits in channel_bits)
    settings = settings or [{}] * count
    channels = [design_channel(bits, **options) for bits, options in zip(channel_bits, settings)]

    # Interleave the channels, channel 0 first in each sample
    symbols = [channel_symbols(bits, channel) for bits, channel in zip(channel_bits, channels)]
    probabilities = np.stack([p for p, _ in symbols], axis=1).ravel().tolist()
    flips = np.stack([r for _, r in symbols], axis=1).ravel().tolist()
    coded = arithmetic_encode(probabilities, flips)

    header_bytes = len(write_header(0, channels))
    assert header_bytes <= MAX_HEADER_BYTES, "header of %d bytes" % header_bytes
    frame = write_header(header_bytes + len(coded), channels) + coded
    if pad_to_length is not None:
        frame = pad_frame(frame, pad_to_length)
    assert len(frame) <= MAX_LENGTH, "LENGTH = %d" % len(frame)
    return frame


def pad_frame(frame, length):
    # Append zero bytes and rewrite LENGTH, which reads the same as the zeros past the end
    assert length >= len(frame)
    return length.to_bytes(2, "big") + bytes(frame[2:]) + bytes(length - len(frame))


# Views of a frame as the hardware holds it

def bank_words(header, taps=35, half=0):
    chunks = -(-MAX_ORDER // taps)
    banks = -(-taps // BANK_SLOTS)
    words = []
    for channel_number, channel in enumerate(header.channels):
        taps_padded = channel.coefficients + [0] * (chunks * taps - channel.order)
        for chunk in range(chunks):
            row = 32 * half + 4 * channel_number + chunk
            for bank in range(banks):
                word = 0
                for slot in range(BANK_SLOTS):
                    position = BANK_SLOTS * bank + slot
                    if position < taps:
                        word |= (taps_padded[chunk * taps + position] & 0x1FF) << (9 * slot)
                words.append((row, bank, word))
    return words


def table_words(header, half=0):
    words = []
    for channel_number, channel in enumerate(header.channels):
        entries = channel.table + [0] * (len(channel.table) % 2)
        for pair in range(len(entries) // 2):
            address = 256 * half + 32 * channel_number + pair
            words.append((address, entries[2 * pair] | (entries[2 * pair + 1] << 8)))
    return words


def coded_words(frame_bytes, header, count=None):
    end = min(header.length, len(frame_bytes))
    coded = bytes(frame_bytes[header.header_bytes:end])
    coded += bytes(-len(coded) % 8)
    words = [int.from_bytes(coded[start:start + 8], "big") for start in range(0, len(coded), 8)]
    if count is not None:
        words = (words + [0] * count)[:count]
    return words


# Stream framing and DSD output

def split_stream(entries):
    # Follow the frame ring: a frame ends at byte LENGTH or at the next SFRAME, and bytes outside a frame are dropped
    frames = []
    stray = 0
    current = None
    open_frame = False
    for sframe, value in entries:
        if sframe:
            current = bytearray()
            frames.append(current)
            open_frame = True
        if not open_frame:
            if frames:
                stray += 1
            continue
        current.append(value)
        if len(current) >= 2:
            length = min(MAX_LENGTH, max(2, (current[0] << 8) | current[1]))
            if len(current) >= length:
                open_frame = False
    return [bytes(frame) for frame in frames], stray


def silence_bits(first, count):
    samples = np.arange(first, first + count)
    return ((SILENCE >> (7 - (samples % 8))) & 1).astype(np.uint8)


def line_map_fields(registers):
    # Channel of each DSD line from LINE_MAP0 to LINE_MAP2, two 3-bit fields a register
    fields = []
    for value in registers:
        fields.append(value & 7)
        fields.append((value >> 4) & 7)
    return fields


def map_lines(channel_bits, registers=LINE_MAP_RESET, period=0):
    # Give each line its channel, or for 6 and 7 the silence pattern in the phase of the DSDCLK
    # period counted from the start. period is the first sample's period, or one period a sample.
    channel_bits = np.asarray(channel_bits, dtype=np.uint8)
    assert channel_bits.shape[0] == MAX_CHANNELS
    count = channel_bits.shape[1]
    periods = np.asarray(period, dtype=np.int64)
    if periods.ndim == 0:
        periods = np.arange(int(periods), int(periods) + count)
    assert periods.shape == (count,)
    silence = ((SILENCE >> (7 - (periods % 8))) & 1).astype(np.uint8)
    lines = np.zeros((MAX_CHANNELS, count), dtype=np.uint8)
    for line, field in enumerate(line_map_fields(registers)):
        lines[line] = channel_bits[field] if field < MAX_CHANNELS else silence
    return lines


def pack_samples(lines):
    # One value a sample, bit c for DSD[c], as in a case's .dsd.hex
    lines = np.asarray(lines, dtype=np.uint8)
    return np.bitwise_or.reduce(lines << np.arange(len(lines), dtype=np.uint8)[:, None], axis=0)


def unpack_samples(samples):
    samples = np.asarray(samples, dtype=np.uint8)
    return ((samples[None, :] >> np.arange(MAX_CHANNELS, dtype=np.uint8)[:, None]) & 1).astype(np.uint8)


def dsd_samples(frames, registers=LINE_MAP_RESET):
    # Accept decoded frames or channel-by-sample bit arrays. The period count is taken to follow the
    # sample count, as it does from the first start until the first underflow or stop.
    arrays = [frame.bits if isinstance(frame, DecodedFrame) else np.asarray(frame, dtype=np.uint8)
              for frame in frames]
    output = np.zeros(SAMPLES * len(arrays), dtype=np.uint8)
    for number, bits in enumerate(arrays):
        first = number * SAMPLES
        silence = silence_bits(first, SAMPLES)
        channels = np.stack([bits[line] if line < len(bits) else silence for line in range(MAX_CHANNELS)])
        output[first:first + SAMPLES] = pack_samples(map_lines(channels, registers, first))
    return output


def read_stream_hex(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                value = int(text, 16)
                entries.append(((value >> 8) & 1, value & 0xFF))
    return entries


# Command line

def describe(number, decoded):
    header = decoded.header
    if header.error:
        return "frame %d: header error (%s)" % (number, header.error)
    orders = " ".join(str(channel.order) for channel in header.channels)
    tables = " ".join(str(channel.table_length) for channel in header.channels)
    return ("frame %d: LENGTH %d, %d channels, header %d bits (%d bytes), orders %s, tables %s, "
            "%d coded bits read, %d decode errors"
            % (number, header.length, header.channel_count, header.header_bits, header.header_bytes,
               orders, tables, decoded.coded_bits_read, decoded.decode_error_count))


def write_hex(path, lines, digits):
    with open(path, "w") as handle:
        handle.write("// Generated by model/dst_model.py; do not edit.\n")
        for line in lines:
            handle.write("%0*x\n" % (digits, line))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Ludlow-DST reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    info = commands.add_parser("info", help="decode every frame of a stream file and summarize it")
    info.add_argument("stream")
    trace = commands.add_parser("trace", help="print the decoder state for the first bits of a frame")
    trace.add_argument("stream")
    trace.add_argument("--frame", type=int, default=0)
    trace.add_argument("--bits", type=int, default=32)
    words = commands.add_parser("words", help="write the bank, table and coded words of a frame")
    words.add_argument("stream")
    words.add_argument("--frame", type=int, default=0)
    words.add_argument("--taps", type=int, default=35)
    words.add_argument("--half", type=int, default=0)
    words.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    frames, stray = split_stream(read_stream_hex(options.stream))
    if options.command == "info":
        for number, data in enumerate(frames):
            print(describe(number, decode_frame(data)))
        print("%d frames, %d stray bytes" % (len(frames), stray))
        return 0

    data = frames[options.frame]
    if options.command == "trace":
        decoded = decode_frame(data, trace=True)
        print(describe(options.frame, decoded))
        print("ch sample   pred q idx   t    A    C   ap r b    A'   C' read")
        for record in decoded.trace[:options.bits]:
            print("%2d %6d %6d %d %3d %3d %4d %4d %4d %d %d %5d %4d %4d"
                  % (record.channel, record.sample, record.pred, record.q, record.idx, record.t,
                     record.a_before, record.c_before, record.ap, record.r, record.bit,
                     record.a_after, record.c_after, record.bits_read))
        return 0

    decoded = decode_frame(data)
    print(describe(options.frame, decoded))
    if decoded.header_error:
        return 1
    os.makedirs(options.out, exist_ok=True)

    # Write one word a line: row, bank and word in 20 digits, address and word in 8, coded words in 16
    banks = bank_words(decoded.header, options.taps, options.half)
    write_hex(os.path.join(options.out, "bank.hex"),
              [(row << 72) | (bank << 64) | word for row, bank, word in banks], 20)
    tables = table_words(decoded.header, options.half)
    write_hex(os.path.join(options.out, "table.hex"), [(address << 16) | word for address, word in tables], 8)
    count = -(-decoded.coded_bits_read // 64)
    write_hex(os.path.join(options.out, "coded.hex"), coded_words(data, decoded.header, count), 16)
    print("wrote %d bank words, %d table words and %d coded words to %s"
          % (len(banks), len(tables), count, options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
