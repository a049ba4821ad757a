#!/usr/bin/env python3
# Reference model checks

import functools
import os
import sys
import time
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dst_model as model
import signals

SAMPLES = model.SAMPLES


def make_channel(coefficients, table, coef_k=None, table_k=None):
    if coef_k is None:
        coef_k = model.best_rice_k(coefficients)
    if table_k is None:
        table_k = model.best_rice_k(model.table_differences(table))
    return model.Channel(len(coefficients), coef_k, list(coefficients), table_k, list(table))


def build_frame(channels, coded):
    return model.write_header(len(model.write_header(0, channels)) + len(coded), channels) + coded


def encode_with(bits, channels):
    # Encode bits with a filter and table given by hand
    symbols = [model.channel_symbols(line, channel) for line, channel in zip(bits, channels)]
    probabilities = np.stack([p for p, _ in symbols], axis=1).ravel().tolist()
    flips = np.stack([r for _, r in symbols], axis=1).ravel().tolist()
    return build_frame(channels, model.arithmetic_encode(probabilities, flips))


def reads_per_bit(trace):
    previous = 12
    counts = []
    for record in trace:
        counts.append(record.bits_read - previous)
        previous = record.bits_read
    return counts


@functools.lru_cache(maxsize=None)
def sigma_delta(seed, channels, random_channels=()):
    return signals.test_signal(seed, channels, SAMPLES, random_channels)


@functools.lru_cache(maxsize=None)
def two_channel_frame():
    bits = sigma_delta(11, 2)
    settings = [{"order": 128, "table_length": 64}, {"order": 128, "table_length": 64}]
    return bits, model.encode_frame(bits, settings)


def assert_round_trip(bits, data):
    decoded = model.decode_frame(data, trace=True)
    assert not decoded.header_error, decoded.header.error
    assert decoded.decode_error_count == 0
    assert np.array_equal(decoded.bits, bits), "decoded bits differ"
    assert max(reads_per_bit(decoded.trace)) <= 9
    assert all(-32768 <= record.pred <= 32768 for record in decoded.trace)
    return decoded


# Rice codes and tables

def test_zigzag_edges():
    assert model.zigzag(0) == 0
    assert model.zigzag(-1) == 1
    assert model.zigzag(1) == 2
    assert model.zigzag(255) == 510
    assert model.zigzag(-256) == 511
    for value in range(-256, 256):
        assert model.unzigzag(model.zigzag(value)) == value


def test_rice_round_trip():
    values = list(range(-256, 256))
    for k in range(8):
        writer = model.BitWriter()
        for value in values:
            model.rice_write(writer, value, k)
        assert writer.count == sum(model.rice_length(value, k) for value in values)
        reader = model.BitReader(writer.to_bytes())
        assert [model.rice_read(reader, k) for _ in values] == values
        assert reader.pos == writer.count


def test_rice_code_layout():
    # Write -3 with k = 2: u = 5, one one-bit, the zero, then 01
    writer = model.BitWriter()
    model.rice_write(writer, -3, 2)
    assert (writer.value, writer.count) == (0b1001, 4)


def test_table_modulo():
    assert model.table_from_differences([127, 1, -1, -128, 0]) == [255, 0, 255, 127, 127]
    assert model.table_from_differences([-256, 255]) == [128, 127]
    assert model.table_differences([0, 255, 128]) == [-128, -1, -127]
    generator = np.random.default_rng(3)
    for _ in range(50):
        table = generator.integers(0, 256, size=generator.integers(1, 65)).tolist()
        differences = model.table_differences(table)
        assert all(-128 <= step <= 127 for step in differences)
        assert model.table_from_differences(differences) == table


def test_header_round_trip():
    channels = [make_channel([-256, 255, 0, 7], [0, 255, 128]), make_channel([1], [200])]
    data = model.write_header(300, channels)
    header = model.read_header(data + bytes(300 - len(data)))
    assert not header.error
    assert (header.length, header.channel_count) == (300, 2)
    assert header.channels[0].coefficients == [-256, 255, 0, 7]
    assert header.channels[0].table == [0, 255, 128]
    assert header.channels[0].coef_sum == 6
    assert header.channels[1].table == [200]
    assert header.header_bytes == len(data)


# Frame round trips

def test_round_trip_one_channel_order_one_table_one():
    bits = sigma_delta(10, 1)
    data = model.encode_frame(bits, [{"order": 1, "table_length": 1}])
    decoded = assert_round_trip(bits, data)
    assert decoded.channel[0].order == 1
    assert decoded.channel[0].table_length == 1


def test_round_trip_two_channels_order_128_table_64():
    bits, data = two_channel_frame()
    decoded = assert_round_trip(bits, data)
    assert [channel.order for channel in decoded.channel] == [128, 128]
    assert [channel.table_length for channel in decoded.channel] == [64, 64]


def test_round_trip_six_channels():
    bits = sigma_delta(12, 6, random_channels=(2,))
    settings = [{"order": 128}, {"order": 1}, {"order": 128, "coef_k": 0}, {"order": 64, "table_length": 1},
                {"order": 17, "table_length": 64}, {"order": 100, "table_length": 9}]
    data = model.encode_frame(bits, settings)
    decoded = assert_round_trip(bits, data)
    assert [channel.order for channel in decoded.channel] == [128, 1, 128, 64, 17, 100]
    assert decoded.length == len(data) <= model.MAX_LENGTH
    assert decoded.stream_start == decoded.header_bytes == (decoded.header_bits + 7) // 8


def test_padding_reads_as_zeros():
    bits, data = two_channel_frame()
    padded = model.pad_frame(data, model.MAX_LENGTH)
    decoded = assert_round_trip(bits, padded)
    assert decoded.length == model.MAX_LENGTH


def test_frame_cut_short_reads_as_zeros():
    # Drop the trailing zero bytes of a frame but keep its LENGTH
    bits, data = two_channel_frame()
    padded = model.pad_frame(data, len(data) + 100)
    assert_round_trip(bits, padded[:len(data)])


# Ranges of the prediction and the decoder

def test_pred_range():
    bits = np.zeros((1, SAMPLES), dtype=np.uint8)
    bits[0, :300] = 1
    channel = make_channel([-256] * 128, [128] * 64)
    decoded = assert_round_trip(bits, encode_with(bits, [channel]))
    predictions = [record.pred for record in decoded.trace]
    assert max(predictions) == 32768
    assert min(predictions) == -32768
    assert max(record.idx for record in decoded.trace) == 63


def test_renormalization_reads_at_most_nine_bits():
    # Make a repeat predictor mostly wrong for p = 1/512 and mostly right for p = 511/512
    longest = []
    for table, usual in (([0], 1), ([255], 0)):
        toggles = np.full(SAMPLES, usual, dtype=np.int64)
        toggles[1000::997] = 1 - usual
        bits = (np.cumsum(toggles) % 2).astype(np.uint8)
        channel = make_channel([1], table)
        decoded = assert_round_trip(bits[None, :], encode_with(bits[None, :], [channel]))
        longest.append(max(reads_per_bit(decoded.trace)))
        assert all(2048 <= record.a_after < 4096 for record in decoded.trace)
        assert all(record.c_after < record.a_after for record in decoded.trace)
    assert longest[0] == 9
    assert longest[1] >= 8


# Header errors

def test_header_error_channels():
    channel = make_channel([3], [128])
    data = model.write_header(100, [channel] * 7)
    data += bytes(100 - len(data))
    header = model.read_header(data)
    assert header.channels_m1 == 6
    assert header.error
    decoded = model.decode_frame(data)
    assert decoded.header_error
    assert decoded.bits.shape == (0, SAMPLES)


def test_header_error_length():
    channel = make_channel([3], [128])
    for length, valid in ((model.MAX_LENGTH, True), (model.MAX_LENGTH + 1, False)):
        data = model.write_header(length, [channel])
        assert bool(model.read_header(data + bytes(length - len(data))).error) != valid


def test_header_error_rice():
    for ones, k, valid in ((511, 0, True), (512, 0, False), (63, 3, True), (64, 3, False)):
        writer = model.BitWriter()
        writer.bits(200, 16)
        writer.bits(0, 3)
        writer.bits(0, 7)
        writer.bits(k, 3)
        for _ in range(ones):
            writer.bits(1, 1)
        writer.bits(0, 1 + k)
        writer.bits(0, 6)
        writer.bits(0, 3)
        writer.bits(0, 1)
        header = model.read_header(writer.to_bytes())
        assert bool(header.error) != valid, (ones, k, header.error)


def test_header_error_size():
    channel = make_channel([-256] * 128, [128], coef_k=0)
    data = model.write_header(model.MAX_LENGTH, [channel] * 6)
    assert len(data) > model.MAX_HEADER_BYTES
    header = model.read_header(data)
    assert header.error
    assert header.header_bits <= model.MAX_HEADER_BYTES * 8


def test_header_error_past_length():
    channel = make_channel([5] * 128, [128])
    data = model.write_header(10, [channel])
    assert model.read_header(data).error
    assert not model.read_header(model.write_header(len(data), [channel])).error


# Decode errors and damage

def test_decode_error():
    channel = make_channel([1], [128])
    data = build_frame([channel], bytes([0xFF, 0xF0]))
    decoded = model.decode_frame(data, trace=True)
    assert decoded.trace[0].c_before == 4095
    assert decoded.decode_error_count >= 1
    assert all(record.c_after < 4096 for record in decoded.trace)
    assert model.decode_frame(build_frame([channel], bytes([0x7F, 0xF0]))).decode_error_count == 0


def test_damaged_byte_changes_output():
    bits, data = two_channel_frame()
    damaged = bytearray(data)
    damaged[len(data) // 2] ^= 0x10
    decoded = model.decode_frame(bytes(damaged))
    assert not decoded.header_error
    assert not np.array_equal(decoded.bits, bits)


def test_encoder_limits():
    bits, _ = two_channel_frame()
    calls = [
        lambda: model.encode_frame(bits, pad_to_length=model.MAX_LENGTH + 1),
        lambda: model.encode_frame([bits[0]] * 7),
        lambda: model.encode_frame([]),
    ]
    for call in calls:
        try:
            call()
        except AssertionError:
            continue
        raise AssertionError("limit not enforced")


# Views for the hardware

def test_bank_words():
    channels = [make_channel([0] * 128, [128]) for _ in range(3)]
    channels[2] = make_channel(list(range(-64, 64)), [128])
    header = model.read_header(model.write_header(400, channels) + bytes(400))
    for taps, chunks, banks in ((35, 4, 5), (49, 3, 7)):
        words = model.bank_words(header, taps, half=1)
        assert len(words) == 3 * chunks * banks
        assert all(word >> 63 == 0 for _, _, word in words)

        # Unpack every slot and find each tap where the layout puts it
        slots = {}
        for row, bank, word in words:
            for slot in range(7):
                value = (word >> (9 * slot)) & 0x1FF
                slots[(row, bank, slot)] = value - 512 if value >= 256 else value
        for tap in range(chunks * taps):
            chunk, position = divmod(tap, taps)
            expected = tap - 64 if tap < 128 else 0
            assert slots[(32 + 8 + chunk, position // 7, position % 7)] == expected


def test_bank_word_example():
    # Tap 36 of channel 0 at TAPS = 35 sits in chunk 1, bank 0, slot 1
    coefficients = [0] * 128
    coefficients[36] = -1
    header = model.read_header(model.write_header(400, [make_channel(coefficients, [128])]) + bytes(400))
    words = {(row, bank): word for row, bank, word in model.bank_words(header, 35)}
    assert words[(1, 0)] == 0x1FF << 9
    assert sum(1 for word in words.values() if word) == 1


def test_table_words():
    channels = [make_channel([1], [128]), make_channel([1], [1, 2, 3])]
    header = model.read_header(model.write_header(100, channels) + bytes(100))
    assert model.table_words(header, half=1) == [(256, 128), (256 + 32, 0x0201), (256 + 33, 0x0003)]


def test_coded_words():
    bits, data = two_channel_frame()
    header = model.read_header(data)
    words = model.coded_words(data, header)
    coded = data[header.header_bytes:]
    assert words[0] == int.from_bytes(coded[:8], "big")
    assert words[0] >> 63 == coded[0] >> 7
    assert len(words) == (len(coded) + 7) // 8
    assert model.coded_words(data, header, len(words) + 2)[-2:] == [0, 0]


# Stream framing and output

def test_split_stream():
    first = model.pad_frame(bytes(2), 5)
    second = model.pad_frame(bytes(2), 4)
    entries = [(0, 9)] + [(int(n == 0), value) for n, value in enumerate(first + b"\x77\x77")]
    entries += [(0, value) for value in second]
    entries += [(int(n == 0), value) for n, value in enumerate(second[:3])]
    frames, stray = model.split_stream(entries)
    assert frames == [first, second[:3]]
    assert stray == 2 + len(second)


def test_dsd_silence():
    six = np.ones((6, SAMPLES), dtype=np.uint8)
    two = np.zeros((2, SAMPLES), dtype=np.uint8)
    output = model.dsd_samples([six, two])
    assert output.shape == (2 * SAMPLES,)
    assert np.all(output[:SAMPLES] == 0x3F)
    pattern = [0, 1, 1, 0, 1, 0, 0, 1]
    for sample in range(SAMPLES, SAMPLES + 16):
        assert output[sample] == 0x3C * pattern[sample % 8]


# Line map

def test_line_map_fields():
    assert model.line_map_fields(model.LINE_MAP_RESET) == [0, 1, 2, 3, 4, 5]
    assert model.line_map_fields((0xFF, 0x88, 0x5A)) == [7, 7, 0, 0, 2, 5]


def test_line_map_reset_order():
    bits = np.random.default_rng(5).integers(0, 2, size=(6, 200)).astype(np.uint8)
    assert np.array_equal(model.map_lines(bits), bits)
    samples = model.pack_samples(bits)
    assert np.array_equal(model.unpack_samples(samples), bits)
    assert int(samples[0]) == sum(int(bits[line, 0]) << line for line in range(6))


def test_line_map_permutation_and_duplicate():
    bits = np.random.default_rng(6).integers(0, 2, size=(6, 200)).astype(np.uint8)
    lines = model.map_lines(bits, (0x42, 0x05, 0x31))
    for line, field in enumerate([2, 4, 5, 0, 1, 3]):
        assert np.array_equal(lines[line], bits[field])
    lines = model.map_lines(bits, (0x10, 0x10, 0x10))
    assert all(np.array_equal(lines[line], bits[line % 2]) for line in range(6))


def test_line_map_silence_phase():
    bits = np.ones((6, 24), dtype=np.uint8)
    pattern = [0, 1, 1, 0, 1, 0, 0, 1]

    # 6 and 7 follow the period, not the sample
    lines = model.map_lines(bits, (0x76, 0x10, 0x32), period=3)
    for sample in range(24):
        assert lines[0, sample] == lines[1, sample] == pattern[(sample + 3) % 8]
        assert all(lines[2:, sample] == 1)

    # Periods that an underflow skipped
    periods = np.concatenate([np.arange(0, 10), np.arange(15, 29)])
    lines = model.map_lines(bits, (0x10, 0x32, 0x70), period=periods)
    assert [int(value) for value in lines[5]] == [pattern[p % 8] for p in periods]
    assert all(lines[4] == 1)


def test_dsd_samples_with_line_map():
    six = np.random.default_rng(7).integers(0, 2, size=(6, SAMPLES)).astype(np.uint8)
    two = np.random.default_rng(8).integers(0, 2, size=(2, SAMPLES)).astype(np.uint8)
    plain = model.dsd_samples([six, two])
    assert np.array_equal(model.dsd_samples([six, two], model.LINE_MAP_RESET), plain)
    mapped = model.unpack_samples(model.dsd_samples([six, two], (0x05, 0x67, 0x21)))
    channels = model.unpack_samples(plain)
    for line, field in enumerate([5, 0, 7, 6, 1, 2]):
        expected = channels[field] if field < 6 else model.silence_bits(0, 2 * SAMPLES)
        assert np.array_equal(mapped[line], expected)


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def run(tests=TESTS):
    passed = 0
    failed = 0
    for test in tests:
        start = time.time()
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            passed += 1
            print("ok   %s (%.1f s)" % (test.__name__, time.time() - start))
        sys.stdout.flush()
    print("%s: %d passed, %d failed" % ("FAIL" if failed else "PASS", passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run())
