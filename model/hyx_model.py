#!/usr/bin/env python3
# =============================================================================
# hyx_model.py
# Bit-exact reference model of Hyrax-ZSP
# =============================================================================

import argparse
import os
import random
import sys

# =============================================================================
# Sizes
# =============================================================================

BLOCK_BYTES      = 16384
SEGMENT_BYTES    = 4096
LANES            = 4
BEAT_BYTES       = 16
BLOCK_BEATS      = 1024
TABLE_ENTRIES    = 1024
MIN_MATCH        = 4
LAST_LOOKUP      = SEGMENT_BYTES - MIN_MATCH
PRIME_FIRST      = SEGMENT_BYTES - TABLE_ENTRIES
RESCAN_POSITIONS = 16
RESCAN_BYTES     = 32
HASH_MULTIPLIER  = 0x9E3779B1
MASK32           = 0xFFFFFFFF

BEAT_HEX_DIGITS  = 58
WORD_HEX_DIGITS  = 16

BLOCK_END_BIT      = 48
FRAMING_ERROR_BIT  = 49
END_OF_SEGMENT_BIT = 61


class ModelError(Exception):
    pass


# =============================================================================
# Hash and match length
# =============================================================================

def hash_value(value):
    return ((value * HASH_MULTIPLIER) & MASK32) >> 22


def hash_at(data, address):
    return hash_value(int.from_bytes(data[address:address + 4], "little"))


def window_hashes(window, count):
    return [hash_value(int.from_bytes(window[a:a + 4], "little")) for a in range(count)]


def match_length(data, source, target, limit):
    length = 0
    while length + 16 <= limit and data[source + length:source + length + 16] == data[target + length:target + length + 16]:
        length += 16
    while length < limit and data[source + length] == data[target + length]:
        length += 1
    return length


# =============================================================================
# Offset codes and history
# =============================================================================

def offset_code(offset, literal_length, history):
    rep1, rep2, rep3 = history
    if literal_length > 0:
        if offset == rep1:
            return 1
        if offset == rep2:
            return 2
        if offset == rep3:
            return 3
    else:
        if offset == rep2:
            return 1
        if offset == rep3:
            return 2
        if offset == (rep1 - 1) & MASK32:
            return 3
    return offset + 3


def update_history(code, literal_length, offset, history):
    rep1, rep2, rep3 = history
    if code > 3:
        return (offset, rep1, rep2)
    if literal_length > 0:
        if code == 1:
            return (rep1, rep2, rep3)
        if code == 2:
            return (rep2, rep1, rep3)
        return (rep3, rep1, rep2)
    if code == 1:
        return (rep2, rep1, rep3)
    if code == 2:
        return (rep3, rep1, rep2)
    return ((rep1 - 1) & MASK32, rep1, rep2)


# =============================================================================
# Lane parse and lane records
# =============================================================================

class LaneResult:

    def __init__(self, sequences, trailing, records):
        self.sequences = sequences
        self.trailing = trailing
        self.records = records


def make_window(block, lane):
    own = block[lane * SEGMENT_BYTES:(lane + 1) * SEGMENT_BYTES]
    if lane == 0:
        return bytes(SEGMENT_BYTES) + own
    return block[(lane - 1) * SEGMENT_BYTES:lane * SEGMENT_BYTES] + own


def parse_lane(window, has_preceding):
    hashes = window_hashes(window, SEGMENT_BYTES + LAST_LOOKUP + 1)
    table = [-1] * TABLE_ENTRIES

    # Priming
    if has_preceding:
        for address in range(PRIME_FIRST, SEGMENT_BYTES):
            table[hashes[address]] = address

    # Greedy parse
    sequences = []
    literals = 0
    position = 0
    while position <= LAST_LOOKUP:
        address = SEGMENT_BYTES + position
        entry = hashes[address]
        candidate = table[entry]
        table[entry] = address
        length = 0
        if candidate >= 0:
            length = match_length(window, candidate, address, SEGMENT_BYTES - position)
        if length >= MIN_MATCH:
            sequences.append((literals, length, address - candidate))

            # Positions past 4,092 inside a match are not inserted, since no
            # later lookup can read them and their prefix leaves the segment.
            for inner in range(address + 1, SEGMENT_BYTES + min(position + length, LAST_LOOKUP + 1)):
                table[hashes[inner]] = inner
            literals = 0
            position += length
        else:
            literals += 1
            position += 1
    literals += SEGMENT_BYTES - position
    return sequences, literals


def encode_lane(sequences, trailing, history):
    records = []
    for literal_length, match_len, offset in sequences:
        code = offset_code(offset, literal_length, history)
        history = update_history(code, literal_length, offset, history)
        records.append(literal_length | match_len << 16 | code << 32 | offset << 48)
    records.append(trailing | 1 << END_OF_SEGMENT_BIT)
    return records


def run_lanes(block, history):
    results = []
    for lane in range(LANES):
        window = make_window(block, lane)
        sequences, trailing = parse_lane(window, lane > 0)
        records = encode_lane(sequences, trailing, history)
        results.append(LaneResult(sequences, trailing, records))
    return results


# =============================================================================
# Rescan
# =============================================================================

def rescan(block, segment, carry, run, history):
    rep1, rep2, rep3 = history
    if run < MIN_MATCH:
        return None
    for j in range(min(RESCAN_POSITIONS - 1, run - MIN_MATCH) + 1):
        base = segment * SEGMENT_BYTES + j
        if carry + j > 0:
            offsets = (rep1, rep2, rep3)
        else:
            offsets = (rep2, rep3, (rep1 - 1) & MASK32)
        for offset in offsets:
            if offset < 1 or offset > base:
                continue
            length = match_length(block, base - offset, base, min(RESCAN_BYTES, run - j))
            if length >= MIN_MATCH:
                return (j, length, offset)
    return None


# =============================================================================
# Stitch and history replay
# =============================================================================

class BlockResult:

    def __init__(self):
        self.words = []
        self.lanes = []
        self.lane_sequences = []
        self.rescan_hits = 0
        self.rescan_detail = []
        self.recoded = 0


def sequence_word(literal_length, match_len, code):
    if literal_length > 0xFFFF or match_len > 0xFFFF or code > 0xFFFF:
        raise ModelError("sequence field overflows 16 bits")
    return literal_length | match_len << 16 | code << 32


def stitch(block, lanes, history, framing_error):
    result = BlockResult()
    result.lanes = lanes
    carry = 0

    for segment, lane in enumerate(lanes):
        sequences = list(lane.sequences)
        guessed = [(record >> 32) & 0xFFFF for record in lane.records[:-1]]
        trailing = lane.trailing
        run = sequences[0][0] if sequences else trailing

        # Rescan of leading literals
        hit = rescan(block, segment, carry, run, history)
        if hit is not None:
            j, length, offset = hit
            code = offset_code(offset, carry + j, history)
            result.rescan_detail.append((segment, carry + j, length, offset, code))
            history = update_history(code, carry + j, offset, history)
            result.words.append(sequence_word(carry + j, length, code))
            result.rescan_hits += 1
            carry = 0
            if sequences:
                first = sequences[0]
                sequences[0] = (run - j - length, first[1], first[2])
            else:
                trailing = run - j - length

        # Replay of lane records
        for index, (literal_length, match_len, offset) in enumerate(sequences):
            literal_length += carry
            carry = 0
            code = offset_code(offset, literal_length, history)
            history = update_history(code, literal_length, offset, history)
            if code != guessed[index]:
                result.recoded += 1
            result.words.append(sequence_word(literal_length, match_len, code))
        carry += trailing
        result.lane_sequences.append(len(sequences))

    result.words.append(carry | 1 << BLOCK_END_BIT | int(framing_error) << FRAMING_ERROR_BIT)
    return result


# =============================================================================
# Sequence decoder
# =============================================================================

def decode_block(words, block, history):
    rep = list(history)
    output = bytearray()
    for index, word in enumerate(words):
        literal_length = word & 0xFFFF
        match_len = (word >> 16) & 0xFFFF
        code = (word >> 32) & 0xFFFF
        block_end = (word >> BLOCK_END_BIT) & 1
        if word >> 50:
            raise ModelError("word %d: reserved bits set" % index)
        if len(output) + literal_length > len(block):
            raise ModelError("word %d: literals pass the block end" % index)
        output += block[len(output):len(output) + literal_length]
        if block_end:
            if match_len or code or index != len(words) - 1:
                raise ModelError("word %d: malformed block-end word" % index)
            break
        if (word >> FRAMING_ERROR_BIT) & 1:
            raise ModelError("word %d: framing bit outside the block-end word" % index)

        # Offset from code, as a Zstandard decoder resolves it
        if code > 3:
            offset = code - 3
            rep = [offset, rep[0], rep[1]]
        elif code == 0:
            raise ModelError("word %d: offset code 0" % index)
        else:
            slot = code if literal_length > 0 else code + 1
            if slot == 1:
                offset = rep[0]
            elif slot == 2:
                offset = rep[1]
                rep = [rep[1], rep[0], rep[2]]
            elif slot == 3:
                offset = rep[2]
                rep = [rep[2], rep[0], rep[1]]
            else:
                offset = (rep[0] - 1) & MASK32
                rep = [offset, rep[0], rep[1]]

        if match_len < MIN_MATCH:
            raise ModelError("word %d: match length %d" % (index, match_len))
        if offset == 0 or offset > len(output):
            raise ModelError("word %d: offset %d reaches before the block" % (index, offset))
        if len(output) + match_len > len(block):
            raise ModelError("word %d: match passes the block end" % index)
        start = len(output) - offset
        for i in range(match_len):
            output.append(output[start + i])
    else:
        raise ModelError("no block-end word")
    if bytes(output) != bytes(block):
        mismatch = next(i for i in range(min(len(output), len(block))) if output[i] != block[i]) \
            if len(output) == len(block) else len(output)
        raise ModelError("decoded block differs from input at byte %d" % mismatch)


# =============================================================================
# Block processing
# =============================================================================

def process_block(block, history, framing_error=False):
    if len(block) != BLOCK_BYTES:
        raise ModelError("block of %d bytes" % len(block))
    lanes = run_lanes(block, history)
    result = stitch(block, lanes, history, framing_error)
    decode_block(result.words, block, history)
    return result


# =============================================================================
# Framing
# =============================================================================

class Beat:

    def __init__(self, data, user=0, last=False):
        self.data = bytes(data)
        self.user = user
        self.last = bool(last)


class FramedBlock:

    def __init__(self, data, history, framing_error):
        self.data = data
        self.history = history
        self.framing_error = framing_error


def history_from_user(user):
    return (user & MASK32, (user >> 32) & MASK32, (user >> 64) & MASK32)


def user_from_history(history):
    return history[0] | history[1] << 32 | history[2] << 64


def frame_beats(beats):
    blocks = []
    index = 0
    while index < len(beats):
        history = history_from_user(beats[index].user)
        data = bytearray()
        count = 0
        last = False
        while index < len(beats) and count < BLOCK_BEATS and not last:
            data += beats[index].data
            last = beats[index].last
            index += 1
            count += 1
        if not last and count < BLOCK_BEATS:
            raise ModelError("stream ends inside a block after %d beats" % count)
        framing_error = count < BLOCK_BEATS or not last

        # Discard up to and including the next tlast
        if not last:
            while index < len(beats) and not beats[index].last:
                index += 1
            if index == len(beats):
                raise ModelError("stream ends while discarding after a long block")
            index += 1
        data += bytes(BLOCK_BYTES - len(data))
        blocks.append(FramedBlock(bytes(data), history, framing_error))
    return blocks


# =============================================================================
# Case files
# =============================================================================

def beat_value(beat):
    return int.from_bytes(beat.data, "little") | beat.user << 128 | int(beat.last) << 224


def read_beats(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise ModelError("%s: header says %d beats, file holds %d" % (path, count, len(lines) - 1))
    beats = []
    for line in lines[1:]:
        if len(line) != BEAT_HEX_DIGITS:
            raise ModelError("%s: beat line of %d digits" % (path, len(line)))
        value = int(line, 16)
        if value >> 225:
            raise ModelError("%s: bits 231:225 of a beat are set" % path)
        data = (value & ((1 << 128) - 1)).to_bytes(BEAT_BYTES, "little")
        beats.append(Beat(data, (value >> 128) & ((1 << 96) - 1), (value >> 224) & 1))
    return beats


def write_beats(path, beats):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (BEAT_HEX_DIGITS, len(beats)))
        for beat in beats:
            handle.write("%0*x\n" % (BEAT_HEX_DIGITS, beat_value(beat)))


def read_words(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise ModelError("%s: header says %d words, file holds %d" % (path, count, len(lines) - 1))
    return [int(line, 16) for line in lines[1:]]


def format_words(words):
    lines = ["%0*x" % (WORD_HEX_DIGITS, len(words))]
    lines += ["%0*x" % (WORD_HEX_DIGITS, word) for word in words]
    return "\n".join(lines) + "\n"


def format_lanes(results):
    lines = []
    for block_index, result in enumerate(results):
        for lane_index, lane in enumerate(result.lanes):
            lines.append("// block %d lane %d records %d" % (block_index, lane_index, len(lane.records)))
            lines += ["%0*x" % (WORD_HEX_DIGITS, record) for record in lane.records]
    return "\n".join(lines) + "\n"


def beats_for_block(block, history, last=True):
    beats = []
    for index in range(BLOCK_BEATS):
        user = user_from_history(history) if index == 0 else 0
        data = block[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        beats.append(Beat(data, user, last and index == BLOCK_BEATS - 1))
    return beats


def encode_stream(beats):
    results = []
    words = []
    for framed in frame_beats(beats):
        result = process_block(framed.data, framed.history, framed.framing_error)
        results.append(result)
        words += result.words
    return results, words


def format_stats(results):
    lines = ["%-6s %-24s %-8s %-8s %-8s" % ("block", "sequences per lane", "rescan", "recoded", "words")]
    for index, result in enumerate(results):
        per_lane = " ".join("%5d" % count for count in result.lane_sequences)
        lines.append("%-6d %-24s %-8d %-8d %-8d" % (index, per_lane, result.rescan_hits, result.recoded, len(result.words)))
    return "\n".join(lines) + "\n"


# =============================================================================
# Self-test
# =============================================================================

def expect(condition, message, failures):
    if not condition:
        failures.append(message)


def check_tables(failures):
    # Hand-worked codes against (rep1, rep2, rep3) = (10, 20, 30)
    history = (10, 20, 30)
    cases = [
        (10, 5, 1, (10, 20, 30)),
        (20, 5, 2, (20, 10, 30)),
        (30, 5, 3, (30, 10, 20)),
        (20, 0, 1, (20, 10, 30)),
        (30, 0, 2, (30, 10, 20)),
        (9,  0, 3, (9, 10, 20)),
        (10, 0, 13, (10, 10, 20)),
        (9,  5, 12, (9, 10, 20)),
        (40, 0, 43, (40, 10, 20)),
    ]
    for offset, literal_length, code, new_history in cases:
        got = offset_code(offset, literal_length, history)
        expect(got == code, "code of offset %d at LL %d is %d, expected %d" % (offset, literal_length, got, code), failures)
        got_history = update_history(got, literal_length, offset, history)
        expect(got_history == new_history, "history after offset %d at LL %d is %s" % (offset, literal_length, got_history), failures)

    # rep1 - 1 wraps modulo 2^32, and the order of tests holds with duplicates
    expect(offset_code(5, 0, (0, 7, 8)) == 8, "rep1 = 0 must not give code 3 for offset 5", failures)
    expect(update_history(3, 0, 0xFFFFFFFF, (0, 7, 8)) == (0xFFFFFFFF, 0, 7), "rep1 - 1 must wrap", failures)
    expect(offset_code(4, 3, (4, 4, 9)) == 1, "rep1 wins over rep2 at LL above 0", failures)
    expect(offset_code(4, 0, (5, 4, 4)) == 1, "rep2 wins over rep3 and rep1 - 1 at LL 0", failures)

    # Hash of a known value
    expect(hash_value(0) == 0, "hash of 0", failures)
    expect(hash_value(1) == 0x9E3779B1 >> 22, "hash of 1", failures)
    expect(hash_at(b"\x01\x00\x00\x00", 0) == hash_value(1), "hash byte order", failures)


def check_decoder(failures):
    # Hand-built words with a repeat and a new offset
    block = b"abcdabcdabcdXYZXYZXYZ"
    history = (1, 4, 8)
    words = [
        sequence_word(4, 8, 2),
        sequence_word(3, 6, 6),
        0 | 1 << BLOCK_END_BIT,
    ]
    try:
        decode_block(words, block, history)
    except ModelError as error:
        failures.append("hand-built words do not decode: %s" % error)

    # Code 1 at LL 0 is rep2 (offset 5 here), so these words must not decode
    words = [sequence_word(8, 4, 1), sequence_word(0, 4, 1), 1 << BLOCK_END_BIT]
    try:
        decode_block(words, b"abcdefghefghefgh", (4, 5, 1))
        failures.append("decoder took code 1 at LL 0 as rep1")
    except ModelError:
        pass


def check_blocks(failures):
    generator = random.Random(7)
    text = bytearray()
    words = [bytes(generator.choice(b"etaoinshrdlu") for _ in range(generator.randint(2, 8))) for _ in range(300)]
    while len(text) < BLOCK_BYTES:
        text += generator.choice(words) + b" "
    blocks = [
        (bytes(text[:BLOCK_BYTES]), (1, 4, 8)),
        (bytes(generator.getrandbits(8) for _ in range(BLOCK_BYTES)), (3000, 2, 9000)),
        (bytes(BLOCK_BYTES), (2, 1, 3)),
        (bytes((i * 7 + (i >> 9)) & 0xFF for i in range(BLOCK_BYTES)), (0, 0, 1)),
    ]
    for index, (block, history) in enumerate(blocks):
        try:
            process_block(block, history)
        except ModelError as error:
            failures.append("self-test block %d: %s" % (index, error))

    # All-zero block, worked by hand
    result = process_block(bytes(BLOCK_BYTES), (2, 1, 3))
    expected = [
        sequence_word(1, 4095, 2),
        sequence_word(0, 4096, 4),
        sequence_word(0, 4096, 1),
        sequence_word(0, 4096, 1),
        1 << BLOCK_END_BIT,
    ]
    expect(result.words == expected, "all-zero block words %s" % ["%x" % w for w in result.words], failures)
    expect(result.recoded == 1, "all-zero block recoded %d" % result.recoded, failures)


def check_framing(failures):
    zero = bytes(BEAT_BYTES)
    beats = [Beat(zero, user_from_history((1, 4, 8)), False) for _ in range(99)] + [Beat(zero, 0, True)]
    beats += [Beat(zero, user_from_history((5, 6, 7)) if i == 0 else 0, i == 1023) for i in range(1024)]
    beats += [Beat(zero, 0, i == 1029) for i in range(1030)]
    blocks = frame_beats(beats)
    expect(len(blocks) == 3, "framing gives %d blocks" % len(blocks), failures)
    if len(blocks) == 3:
        expect(blocks[0].framing_error and blocks[0].history == (1, 4, 8), "early tlast", failures)
        expect(not blocks[1].framing_error and blocks[1].history == (5, 6, 7), "good block", failures)
        expect(blocks[2].framing_error, "late tlast", failures)


def check_cases(directory, failures):
    if not os.path.isdir(directory):
        failures.append("no case folder %s" % directory)
        return
    names = sorted(name[:-len(".in.hex")] for name in os.listdir(directory) if name.endswith(".in.hex"))
    if not names:
        failures.append("no case files in %s" % directory)
    for name in names:
        stem = os.path.join(directory, name)
        try:
            beats = read_beats(stem + ".in.hex")
            results, words = encode_stream(beats)
            expected = read_words(stem + ".exp.hex")
        except (ModelError, OSError, ValueError) as error:
            failures.append("case %s: %s" % (name, error))
            continue
        if words != expected:
            first = next((i for i in range(min(len(words), len(expected))) if words[i] != expected[i]), min(len(words), len(expected)))
            failures.append("case %s: expected words differ from the model at word %d" % (name, first))

        # Expected words must decode back to the framed blocks on their own
        framed = frame_beats(beats)
        position = 0
        for block_index, block in enumerate(framed):
            end = position
            while end < len(expected) and not (expected[end] >> BLOCK_END_BIT) & 1:
                end += 1
            try:
                decode_block(expected[position:end + 1], block.data, block.history)
            except ModelError as error:
                failures.append("case %s block %d: %s" % (name, block_index, error))
            if end < len(expected) and ((expected[end] >> FRAMING_ERROR_BIT) & 1) != int(block.framing_error):
                failures.append("case %s block %d: framing bit" % (name, block_index))
            position = end + 1
        if position != len(expected):
            failures.append("case %s: %d words after the last block" % (name, len(expected) - position))
        print("case %-10s blocks %d words %d" % (name, len(framed), len(expected)))


def run_check(case_directory):
    failures = []
    check_tables(failures)
    check_decoder(failures)
    check_blocks(failures)
    check_framing(failures)
    if case_directory:
        check_cases(case_directory, failures)
    for failure in failures:
        print("FAIL " + failure)
    print("check %s (%d failures)" % ("failed" if failures else "passed", len(failures)))
    return 1 if failures else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hyrax-ZSP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("encode", "lanes", "stats"):
        command = commands.add_parser(name)
        command.add_argument("input", help="NAME.in.hex")
    check = commands.add_parser("check")
    default_cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    check.add_argument("cases", nargs="?", default=default_cases, help="folder of case files")
    arguments = parser.parse_args()

    try:
        if arguments.command == "check":
            return run_check(arguments.cases)
        results, words = encode_stream(read_beats(arguments.input))
    except ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    if arguments.command == "encode":
        sys.stdout.write(format_words(words))
    elif arguments.command == "lanes":
        sys.stdout.write(format_lanes(results))
    else:
        sys.stdout.write(format_stats(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
