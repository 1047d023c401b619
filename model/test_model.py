import functools
import random

import lz4.block
import pytest

import lzc_model
from lzc_model import SEGMENT, compress_chunk, expected_block, stored_block

LANE_COUNTS = (6, 7, 8)
SKIP_SHIFTS = (0, 5)
LITERAL_RUNS = (14, 15, 16, 270, 4096)


# TEST DATA

def random_bytes(generator, count, nonzero=False):
    if nonzero:
        return bytes(generator.randrange(1, 256) for _ in range(count))
    return generator.randbytes(count)


def records(generator, count):
    names = [b"alpha", b"bravo", b"charlie", b"delta", b"echo"]
    text = bytearray()
    index = 0
    while len(text) < count:
        name = generator.choice(names)
        text += b"id=%06d name=%s size=%d state=ok\n" % (index, name, generator.randrange(100000))
        index += 1
    return bytes(text[:count])


def literal_run_chunk(lanes):
    # Nonzero random runs inside zeros. Each run ends the zero match before it
    # and is closed by a 4-byte match, so its literal count is its own length.
    generator = random.Random(14)
    data = bytearray(lanes * SEGMENT)
    data[0:SEGMENT] = records(generator, SEGMENT)

    start = SEGMENT
    for offset, length in ((200, 14), (600, 15), (1000, 16)):
        data[start + offset:start + offset + length] = random_bytes(generator, length, nonzero=True)

    start = 2 * SEGMENT
    data[start + 1000:start + 1270] = random_bytes(generator, 270, nonzero=True)

    # lane 3 match runs 64 bytes into lane 4, the rest of lane 4 is random
    start = 4 * SEGMENT
    data[start + 64:start + SEGMENT] = random_bytes(generator, SEGMENT - 64, nonzero=True)

    for lane in range(6, lanes):
        start = lane * SEGMENT
        data[start:start + SEGMENT] = records(generator, SEGMENT)
    return bytes(data)


def lane_mix_chunk(lanes):
    generator = random.Random(6)
    data = bytearray()
    for lane in range(lanes):
        if lane % 3 == 0:
            data += random_bytes(generator, SEGMENT)
        else:
            data += records(generator, SEGMENT)
    return bytes(data)


def overflow_chunk(lanes):
    # 300 literals and a 4-byte match repeated: every body sequence costs one
    # byte more than it covers
    generator = random.Random(300)
    lane_bytes = bytearray()
    previous_first = 0
    while len(lane_bytes) < SEGMENT:
        run = bytearray(random_bytes(generator, 300, nonzero=True))
        if run[0] == previous_first:
            run[0] = run[0] % 255 + 1
        previous_first = run[0]
        lane_bytes += run + bytes(4)
    data = bytes(lane_bytes[:SEGMENT])
    return data + records(generator, (lanes - 1) * SEGMENT)


PATTERNS = {
    "random": lambda lanes: random.Random(1).randbytes(lanes * SEGMENT),
    "zeros": lambda lanes: bytes(lanes * SEGMENT),
    "records": lambda lanes: records(random.Random(2), lanes * SEGMENT),
    "literal_runs": literal_run_chunk,
    "lane_mix": lane_mix_chunk,
}


@functools.lru_cache(maxsize=None)
def chunk(pattern, lanes):
    return PATTERNS[pattern](lanes)


@functools.lru_cache(maxsize=None)
def compressed(pattern, lanes, skip_shift):
    return compress_chunk(chunk(pattern, lanes), lanes, skip_shift)


# BLOCK CHECKS

def check_block(block, data):
    decoded = lz4.block.decompress(block, uncompressed_size=len(data))
    assert decoded == data, "decoded block differs from the chunk"


def read_length(block, index, count):
    if count < 15:
        return count, index
    while True:
        value = block[index]
        index += 1
        count += value
        if value != 255:
            return count, index


def parse_block(block):
    sequences = []
    index = 0
    position = 0
    while True:
        token = block[index]
        index += 1
        literal_count, index = read_length(block, index, token >> 4)
        index += literal_count
        position += literal_count
        if index == len(block):
            return sequences, literal_count
        offset = block[index] | block[index + 1] << 8
        index += 2
        match_code, index = read_length(block, index, token & 15)
        sequences.append((literal_count, position, offset, match_code + 4))
        position += match_code + 4


# ROUND TRIP

@pytest.mark.parametrize("pattern", sorted(PATTERNS))
@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("skip_shift", SKIP_SHIFTS)
def test_round_trip(pattern, lanes, skip_shift):
    data = chunk(pattern, lanes)
    result = compressed(pattern, lanes, skip_shift)
    assert not result.overflow
    check_block(result.block, data)
    block, stored = expected_block(data, lanes, skip_shift)
    assert block == result.block and not stored


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_stored_block(lanes):
    data = chunk("random", lanes)
    block = stored_block(data)
    size = lanes * SEGMENT
    assert block[0] == 0xF0
    assert block[1:1 + (size - 15) // 255] == b"\xff" * ((size - 15) // 255)
    assert block[1 + (size - 15) // 255] == (size - 15) % 255
    assert len(block) == 2 + (size - 15) // 255 + size
    check_block(block, data)
    assert compressed("random", lanes, 5).stored_block == block


def test_compression_found():
    assert len(compressed("zeros", 8, 5).block) < 400
    assert len(compressed("records", 8, 5).block) < 8 * SEGMENT // 2
    assert all(lane.nomatch for lane in compressed("random", 8, 5).lanes)


# MATCH RULES

@pytest.mark.parametrize("pattern", sorted(PATTERNS))
@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("skip_shift", SKIP_SHIFTS)
def test_match_rules(pattern, lanes, skip_shift):
    data = chunk(pattern, lanes)
    size = len(data)
    result = compressed(pattern, lanes, skip_shift)
    emitted = []
    for index, lane in enumerate(result.lanes):
        start = index * SEGMENT
        end = start + SEGMENT
        cover = start + 64
        for position, candidate, length in lane.matches:
            assert start <= candidate < position
            assert 1 <= position - candidate <= 4095
            assert cover <= position <= size - 12
            assert length >= 4
            assert position + length <= min(end + 64, size - 5)
            assert data[candidate:candidate + length] == data[position:position + length]
            cover = position + length
            emitted.append((position, position - candidate, length))

    sequences, final_literals = parse_block(result.block)
    assert [(position, offset, length) for _, position, offset, length in sequences] == emitted
    for _, position, offset, length in sequences:
        assert 0 < offset <= position
    assert final_literals >= 5


@pytest.mark.parametrize("pattern", sorted(PATTERNS))
@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_descriptors(pattern, lanes):
    result = compressed(pattern, lanes, 5)
    previous_over = 0
    for lane in result.lanes:
        total = lane.lead_len + lane.body_len + lane.trail_len
        assert lane.overflow == (total > SEGMENT)
        assert len(lane.out_half) == min(total, SEGMENT)
        assert lane.skip == previous_over
        assert 0 <= lane.ho_over <= 64
        assert lane.skip <= lane.lead_len
        if lane.nomatch:
            assert (lane.lead_len, lane.body_len, lane.trail_len) == (SEGMENT, 0, 0)
            assert lane.ho_over == 0
        else:
            position, candidate, length = lane.matches[0]
            assert lane.lead_len == position % SEGMENT
            assert (lane.first_off, lane.first_len) == (position - candidate, length)
        assert lane.hits >= len(lane.matches)
        previous_over = lane.ho_over


def test_literal_run_lengths():
    # with SKIP_SHIFT 15 the step stays 1, so every run is closed at its end
    result = compressed("literal_runs", 8, 15)
    check_block(result.block, chunk("literal_runs", 8))
    sequences, _ = parse_block(result.block)
    counts = [literal_count for literal_count, _, _, _ in sequences]
    for length in LITERAL_RUNS:
        assert length in counts
    assert result.lanes[4].nomatch and result.lanes[4].skip == 64


def test_overflow_sends_stored():
    data = overflow_chunk(8)
    result = compress_chunk(data, 8, 15)
    assert result.overflow and result.lanes[0].overflow
    assert len(result.lanes[0].out_half) == SEGMENT
    check_block(result.block, data)
    block, stored = expected_block(data, 8, 15)
    assert stored and block == stored_block(data)


# HASHER

def test_skip_step_rule():
    step = lzc_model.SkipStep(5)
    for _ in range(31):
        step.apply(False)
    assert step.step == 1
    step.apply(False)
    assert step.step == 2
    step.apply(True)
    assert (step.step, step.misses) == (1, 0)

    step = lzc_model.SkipStep(0)
    for _ in range(40):
        step.apply(False)
    assert step.step == 16


def test_skip_lag():
    # zeros, SKIP_SHIFT 0: position 0 misses and every later one hits, so
    # step_8 alone is 2
    positions, results, _ = lzc_model.search_segment(bytes(8 * SEGMENT), 1, 0)
    start = SEGMENT
    assert results[:3] == [False, True, True]
    assert positions[:12] == [start + i for i in range(9)] + [start + 10, start + 11, start + 12]


def test_visits_end_at_segment():
    for skip_shift in (0, 5, 15):
        positions, _, _ = lzc_model.search_segment(chunk("random", 8), 7, skip_shift)
        assert positions[0] == 7 * SEGMENT
        assert positions[-1] <= 8 * SEGMENT - 4
        steps = [b - a for a, b in zip(positions, positions[1:])]
        assert max(steps) <= 16
        assert steps[:8] == [1] * 8


# NEGATIVE CHECKS

def test_broken_block_is_caught():
    data = chunk("records", 8)
    block = bytearray(compressed("records", 8, 5).block)
    block[-1] ^= 0x01
    with pytest.raises(AssertionError):
        check_block(bytes(block), data)

    stored = bytearray(stored_block(data))
    stored[1000] ^= 0x80
    with pytest.raises(AssertionError):
        check_block(bytes(stored), data)


def test_wrong_chunk_size_rejected():
    with pytest.raises(AssertionError):
        compress_chunk(bytes(8 * SEGMENT - 1), 8, 5)
    with pytest.raises(AssertionError):
        compress_chunk(bytes(5 * SEGMENT), 5, 5)


def test_command_line(tmp_path, capsys):
    data = chunk("lane_mix", 7)
    source = tmp_path / "chunk.bin"
    target = tmp_path / "block.lz4"
    source.write_bytes(data)
    assert lzc_model.main(["--lanes", "7", "--skip-shift", "0", "--describe", str(source), str(target)]) == 0
    assert target.read_bytes() == expected_block(data, 7, 0)[0]
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 8
    assert lines[0].startswith("lane 0: lead_len=")
