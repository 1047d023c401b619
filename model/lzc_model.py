import argparse
import struct
import sys
from dataclasses import dataclass, field

SEGMENT = 4096
MARGIN = 64
MIN_MATCH = 4
BUCKETS = 256
WAYS = 4
STEP_LIMIT = 16
SKIP_LAG = 8
HASH_MULTIPLIER = 2654435761
LAST_LITERALS = 5
LAST_MATCH_START = 12
LANE_COUNTS = (6, 7, 8)


@dataclass
class LaneResult:
    out_half: bytes
    lead_len: int
    nomatch: bool
    first_off: int
    first_len: int
    body_len: int
    trail_len: int
    overflow: bool
    skip: int
    ho_over: int
    matches: list = field(default_factory=list)
    visited: int = 0
    hits: int = 0


@dataclass
class ChunkResult:
    block: bytes
    stored_block: bytes
    overflow: bool
    lanes: list


class SkipStep:
    def __init__(self, skip_shift):
        self.limit = 1 << skip_shift
        self.misses = 0
        self.step = 1

    def apply(self, hit):
        if hit:
            self.misses = 0
            self.step = 1
            return
        self.misses += 1
        if self.misses == self.limit:
            self.misses = 0
            self.step = min(self.step + 1, STEP_LIMIT)


def hash_word(data, position):
    word = struct.unpack_from("<I", data, position)[0]
    return ((word * HASH_MULTIPLIER) & 0xFFFFFFFF) >> 20


def search_segment(data, lane, skip_shift):
    start = lane * SEGMENT
    end = start + SEGMENT
    buckets = [[] for _ in range(BUCKETS)]
    skip = SkipStep(skip_shift)
    positions = []
    results = []
    pairs = []

    position = start
    index = 0
    while position <= end - 4:
        value = hash_word(data, position)
        bucket = buckets[value & 0xFF]
        tag = value >> 8

        # candidate: most recent way with this tag
        candidate = None
        for way_tag, way_offset in bucket:
            if way_tag == tag:
                candidate = start + way_offset
                break
        if candidate is not None:
            pairs.append((position, candidate))

        # insert as way 0, drop way 3
        bucket.insert(0, (tag, position - start))
        del bucket[WAYS:]

        positions.append(position)
        results.append(candidate is not None)

        # step_i sees results 0 .. i-8
        if index >= SKIP_LAG:
            skip.apply(results[index - SKIP_LAG])
        position += skip.step
        index += 1

    return positions, results, pairs


def common_length(data, candidate, position, limit):
    length = 0
    while length < limit:
        width = min(16, limit - length)
        if data[candidate + length:candidate + length + width] == data[position + length:position + length + width]:
            length += width
            continue
        while data[candidate + length] == data[position + length]:
            length += 1
        return length
    return length


def extend_pairs(data, lane, pairs):
    size = len(data)
    start = lane * SEGMENT
    end = start + SEGMENT
    match_end_limit = min(end + MARGIN, size - LAST_LITERALS)
    cover = start + MARGIN
    matches = []
    for position, candidate in pairs:
        if position < cover or position > size - LAST_MATCH_START or candidate >= position:
            continue
        length = common_length(data, candidate, position, match_end_limit - position)
        if length < MIN_MATCH:
            continue
        matches.append((position, candidate, length))
        cover = position + length
    return matches


def length_extension(count):
    if count < 15:
        return b""
    rest = count - 15
    return b"\xff" * (rest // 255) + bytes([rest % 255])


def sequence(literals, offset, length):
    literal_count = len(literals)
    match_code = length - MIN_MATCH
    token = min(literal_count, 15) << 4 | min(match_code, 15)
    return (bytes([token]) + length_extension(literal_count) + literals
            + struct.pack("<H", offset) + length_extension(match_code))


def final_sequence(literals):
    literal_count = len(literals)
    token = min(literal_count, 15) << 4
    return bytes([token]) + length_extension(literal_count) + literals


def stored_block(data):
    return final_sequence(bytes(data))


def encode_lane(data, lane, matches):
    start = lane * SEGMENT
    end = start + SEGMENT
    if not matches:
        stream = bytes(data[start:end])
        return stream, SEGMENT, 0, 0, 0, 0, end

    first_position, first_candidate, first_length = matches[0]
    lead = bytes(data[start:first_position])
    body = bytearray()
    match_end = first_position + first_length
    for position, candidate, length in matches[1:]:
        body += sequence(bytes(data[match_end:position]), position - candidate, length)
        match_end = position + length
    trail = bytes(data[match_end:end]) if match_end < end else b""
    stream = lead + bytes(body) + trail
    first_off = first_position - first_candidate
    return stream, len(lead), first_off, first_length, len(body), len(trail), max(match_end, end)


def stitch(lanes, streams):
    block = bytearray()
    pending = []
    for lane, stream in zip(lanes, streams):
        if lane.nomatch:
            pending.append(stream[lane.skip:SEGMENT])
            continue

        # one sequence for the run and the first match
        pending.append(stream[lane.skip:lane.lead_len])
        block += sequence(b"".join(pending), lane.first_off, lane.first_len)

        body_end = lane.lead_len + lane.body_len
        block += stream[lane.lead_len:body_end]
        pending = [stream[body_end:body_end + lane.trail_len]]

    block += final_sequence(b"".join(pending))
    return bytes(block)


def compress_chunk(data, lanes=8, skip_shift=5):
    assert lanes in LANE_COUNTS, "lanes must be 6 to 8"
    assert 0 <= skip_shift <= 15, "skip_shift must be 0 to 15"
    assert len(data) == lanes * SEGMENT, "chunk must be lanes * 4096 bytes"
    data = bytes(data)

    results = []
    streams = []
    skip = 0
    for lane in range(lanes):
        end = (lane + 1) * SEGMENT
        positions, hit_flags, pairs = search_segment(data, lane, skip_shift)
        matches = extend_pairs(data, lane, pairs)
        stream, lead_len, first_off, first_len, body_len, trail_len, handoff = encode_lane(data, lane, matches)
        result = LaneResult(
            out_half=stream[:SEGMENT],
            lead_len=lead_len,
            nomatch=not matches,
            first_off=first_off,
            first_len=first_len,
            body_len=body_len,
            trail_len=trail_len,
            overflow=len(stream) > SEGMENT,
            skip=skip,
            ho_over=handoff - end,
            matches=matches,
            visited=len(positions),
            hits=len(pairs),
        )
        results.append(result)
        streams.append(stream)
        skip = result.ho_over

    return ChunkResult(
        block=stitch(results, streams),
        stored_block=stored_block(data),
        overflow=any(result.overflow for result in results),
        lanes=results,
    )


def expected_block(data, lanes=8, skip_shift=5):
    result = compress_chunk(data, lanes, skip_shift)
    if result.overflow:
        return result.stored_block, True
    return result.block, False


def describe(result):
    lines = []
    for index, lane in enumerate(result.lanes):
        lines.append(
            f"lane {index}: lead_len={lane.lead_len} nomatch={int(lane.nomatch)}"
            f" first_off={lane.first_off} first_len={lane.first_len}"
            f" body_len={lane.body_len} trail_len={lane.trail_len}"
            f" overflow={int(lane.overflow)} skip={lane.skip} ho_over={lane.ho_over}"
            f" matches={len(lane.matches)} visited={lane.visited} hits={lane.hits}")
    stored = "stored" if result.overflow else "compressed"
    lines.append(f"block: {stored}, compressed length {len(result.block)}, stored length {len(result.stored_block)}")
    return "\n".join(lines)


def main(arguments):
    parser = argparse.ArgumentParser(description="Launet-LZC reference model: expected LZ4 block of one chunk")
    parser.add_argument("--lanes", type=int, default=8, choices=LANE_COUNTS)
    parser.add_argument("--skip-shift", type=int, default=5, choices=range(16), metavar="0..15")
    parser.add_argument("--describe", action="store_true", help="print each lane's descriptor")
    parser.add_argument("input", help="chunk of lanes * 4096 bytes")
    parser.add_argument("output", nargs="?", help="expected block")
    options = parser.parse_args(arguments)

    with open(options.input, "rb") as handle:
        data = handle.read()
    if len(data) != options.lanes * SEGMENT:
        parser.error(f"{options.input} holds {len(data)} bytes, not {options.lanes * SEGMENT}")

    result = compress_chunk(data, options.lanes, options.skip_shift)
    if options.describe:
        print(describe(result))
    if options.output:
        block = result.stored_block if result.overflow else result.block
        with open(options.output, "wb") as handle:
            handle.write(block)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
