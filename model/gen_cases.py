#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Generator of the testbench case files
# =============================================================================

import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hyx_model as model
from hyx_model import BLOCK_BYTES, SEGMENT_BYTES, LANES, LAST_LOOKUP, MIN_MATCH, PRIME_FIRST

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class GeneratorError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GeneratorError(message)


# =============================================================================
# Block builder
# =============================================================================

class Builder:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.data = bytearray(self.random.getrandbits(8) for _ in range(BLOCK_BYTES))
        self.fixed = bytearray(BLOCK_BYTES)

    def copy(self, target, offset, length):
        for i in range(length):
            self.data[target + i] = self.data[target + i - offset]
            self.fixed[target + i] = 1
            self.fixed[target + i - offset] = 1

    def set(self, target, values):
        self.data[target:target + len(values)] = values
        for i in range(len(values)):
            self.fixed[target + i] = 1

    def protect(self, source, start, end, strict=True):
        # Rewrite free bytes so that no prefix in [start, end) shares the hash
        # of the prefix at source, and the lane's table keeps the source.
        value = model.hash_at(self.data, source)
        for _ in range(64):
            clean = True
            for address in range(start, end):
                if model.hash_at(self.data, address) != value:
                    continue
                free = [i for i in range(address, address + 4) if not self.fixed[i]]
                if not free and not strict:
                    continue
                require(free, "no free byte to break a hash at %d" % address)
                self.data[self.random.choice(free)] = self.random.getrandbits(8)
                clean = False
            if clean:
                return
        raise GeneratorError("hash protection did not settle")

    def block(self):
        return bytes(self.data)


# =============================================================================
# Text-like data
# =============================================================================

def make_vocabulary(generator, count):
    onsets = ["b", "c", "d", "f", "g", "h", "l", "m", "n", "p", "r", "s", "t", "v", "w",
              "br", "ch", "cl", "dr", "gr", "pl", "st", "sh", "th", "tr"]
    vowels = ["a", "e", "i", "o", "u", "ea", "io", "ou", "ai"]
    codas = ["", "", "n", "r", "s", "t", "l", "nd", "st", "ng", "ck"]
    words = set()
    while len(words) < count:
        syllables = generator.choice((1, 1, 2, 2, 2, 3, 3, 4))
        word = "".join(generator.choice(onsets) + generator.choice(vowels) + generator.choice(codas)
                       for _ in range(syllables))
        words.add(word)
    return sorted(words)


def text_bytes(generator, length, vocabulary):
    weights = [1.0 / (rank + 1) for rank in range(len(vocabulary))]
    output = []
    size = 0
    sentence_start = True
    while size < length:
        word = generator.choices(vocabulary, weights)[0]
        if sentence_start:
            word = word.capitalize()
            sentence_start = False
        roll = generator.random()
        if roll < 0.08:
            word += "."
            sentence_start = True
            word += "\n" if generator.random() < 0.2 else " "
        elif roll < 0.15:
            word += ", "
        else:
            word += " "
        output.append(word)
        size += len(word)
    return "".join(output).encode("ascii")[:length]


# =============================================================================
# All-minimum-match block
# =============================================================================

def fill_minimum_match_lane(window, has_preceding, generator):
    table = [-1] * model.TABLE_ENTRIES

    # Priming, and the lane 0 opening of four distinct literals
    if has_preceding:
        for address in range(PRIME_FIRST, SEGMENT_BYTES - 3):
            table[model.hash_at(window, address)] = address
        pending = [("insert", address) for address in range(SEGMENT_BYTES - 3, SEGMENT_BYTES)]
        position = 0
    else:
        window[SEGMENT_BYTES:SEGMENT_BYTES + 4] = bytes(generator.sample(range(256), 4))
        pending = [("lookup", SEGMENT_BYTES + p) for p in range(4)]
        position = 4

    previous = None
    while position <= LAST_LOOKUP:
        address = SEGMENT_BYTES + position
        placed = False
        for _ in range(400):
            if generator.random() < 0.5 or address < SEGMENT_BYTES + 64:
                candidate = generator.randrange(SEGMENT_BYTES if not has_preceding else PRIME_FIRST, address - 3)
            else:
                candidate = table[generator.randrange(model.TABLE_ENTRIES)]
                if candidate < 0 or candidate + 3 >= address:
                    continue
            token = bytes(window[candidate:candidate + 4])
            if previous is not None and window[previous + 4] == token[0]:
                continue

            # Trial of the pending operations and the lookup
            trial = list(table)
            window[address:address + 4] = token
            good = True
            for kind, other in pending:
                entry = model.hash_at(window, other)
                if kind == "lookup" and trial[entry] >= 0:
                    if model.match_length(window, trial[entry], other, MIN_MATCH) >= MIN_MATCH:
                        good = False
                        break
                trial[entry] = other
            entry = model.hash_at(window, address)
            found = trial[entry]
            if not good or found < 0 or window[found:found + 4] != token:
                continue
            trial[entry] = address
            table = trial
            pending = [("insert", other) for other in range(address + 1, address + 4)]
            previous = found
            position += 4
            placed = True
            break

        # A literal takes the place of a match when no token fits
        if not placed:
            window[address] = literal_after(window, previous, generator)
            pending.append(("lookup", address))
            previous = None
            position += 1

    # Trailing literals
    for address in range(SEGMENT_BYTES + position, 2 * SEGMENT_BYTES):
        window[address] = literal_after(window, previous, generator)
        previous = None


def literal_after(window, previous, generator):
    # The byte after a match must differ from the byte after its source, so
    # that the match stops at 4 bytes
    value = generator.getrandbits(8)
    while previous is not None and value == window[previous + 4]:
        value = generator.getrandbits(8)
    return value


def minimum_match_block(seed):
    generator = random.Random(seed)
    block = bytearray(BLOCK_BYTES)
    for lane in range(LANES):
        window = bytearray(2 * SEGMENT_BYTES)
        if lane > 0:
            window[:SEGMENT_BYTES] = block[(lane - 1) * SEGMENT_BYTES:lane * SEGMENT_BYTES]
        fill_minimum_match_lane(window, lane > 0, generator)
        block[lane * SEGMENT_BYTES:(lane + 1) * SEGMENT_BYTES] = window[SEGMENT_BYTES:]
    return bytes(block)


# =============================================================================
# Workload blocks
# =============================================================================

def text_block(seed):
    generator = random.Random(seed)
    vocabulary = make_vocabulary(generator, 900)

    # A 20-byte title line of distinct bytes, repeated at byte 20
    letters = generator.sample("ABCDEFGHIJKLMNOPQRSTUVWXYZ", 19)
    title = ("".join(letters) + "\n").encode("ascii")
    body = text_bytes(generator, BLOCK_BYTES - 40, vocabulary)
    return title + title + body


def random_block(seed):
    generator = random.Random(seed)
    return bytes(generator.getrandbits(8) for _ in range(BLOCK_BYTES))


def period_block(seed, period):
    generator = random.Random(seed)
    pattern = bytes(generator.getrandbits(8) for _ in range(period))
    return bytes(pattern[i % period] for i in range(BLOCK_BYTES))


def mixed_block(seed):
    generator = random.Random(seed)
    vocabulary = make_vocabulary(generator, 400)
    data = bytearray()
    while len(data) < BLOCK_BYTES:
        kind = generator.choice(("text", "text", "random", "zeros", "copy", "copy", "short"))
        if kind == "text":
            data += text_bytes(generator, generator.randint(100, 900), vocabulary)
        elif kind == "random":
            data += bytes(generator.getrandbits(8) for _ in range(generator.randint(50, 600)))
        elif kind == "zeros":
            data += bytes(generator.randint(20, 300))
        elif kind == "copy" and len(data) > 64:
            offset = generator.randint(1, min(len(data), 8000))
            for _ in range(generator.randint(4, 200)):
                data.append(data[len(data) - offset])
        elif kind == "short":
            unit = bytes(generator.getrandbits(8) for _ in range(generator.randint(1, 6)))
            data += unit * generator.randint(3, 40)
    return bytes(data[:BLOCK_BYTES])


def workload_blocks():
    blocks = []

    text = text_block(101)
    blocks.append(("text-like", text, (1, 4, 8)))
    blocks.append(("incompressible", random_block(102), (3000, 12, 70000)))
    blocks.append(("all-minimum-match", minimum_match_block(103), (9, 2, 5000)))
    blocks.append(("all-zero", bytes(BLOCK_BYTES), (8, 1, 16)))
    blocks.append(("period 2000", period_block(105, 2000), (2001, 4000, 3)))
    blocks.append(("mixed", mixed_block(106), (300, 17, 4097)))

    # Match lengths at the compare step
    for seed, length, history in ((107, 8, (11, 6, 9000)), (108, 15, (2, 40, 700)), (109, 16, (5000, 3, 13))):
        block, _ = match_block(seed, fixed_length(length), (0, 0, 1, 2, 3))
        blocks.append(("%d-byte matches" % length, block, history))
    block, _ = match_block(110, long_length, (0, 1, 2, 5), 300)
    blocks.append(("long matches", block, (7, 1, 100)))

    # Checks of the intended structure
    result = model.process_block(text, (1, 4, 8))
    require(result.lanes[0].sequences[0][0] == 20, "text block: segment 0 does not open with 20 literals")

    result = model.process_block(blocks[2][1], blocks[2][2])
    counts = result.lane_sequences
    require(min(counts[1:]) == 1024 and counts[0] == 1023, "minimum-match block: lanes hold %s" % counts)
    for lane in result.lanes:
        for literal_length, match_len, _ in lane.sequences[1:]:
            require(literal_length == 0 and match_len == 4, "minimum-match block: sequence of LL %d ML %d" % (literal_length, match_len))

    result = model.process_block(blocks[4][1], blocks[4][2])
    require(result.lanes[0].trailing == 0, "period block: segment 0 does not end at a match end")
    require(result.rescan_detail and result.rescan_detail[0][:2] == (1, 0), "period block: no LL 0 repeat in segment 1")

    for index, length in ((6, 8), (7, 15), (8, 16)):
        result = model.process_block(blocks[index][1], blocks[index][2])
        lengths = set(match_len for lane in result.lanes for _, match_len, _ in lane.sequences)
        require(lengths == {length}, "%d-byte block: match lengths %s" % (length, sorted(lengths)))
    result = model.process_block(blocks[9][1], blocks[9][2])
    for lane in result.lanes:
        require(lane.trailing == 0, "long match block: a lane does not end in a match")
    return blocks


# =============================================================================
# Match-length blocks
# =============================================================================

def try_match(window, has_preceding, generator, planned, position, literals, length, to_end=False):
    # Places literals and then a copy of length bytes at own position
    # position + literals, and keeps it if the model's parse gives exactly the
    # planned sequences so far
    address = SEGMENT_BYTES + position + literals
    lowest = PRIME_FIRST if has_preceding else SEGMENT_BYTES
    highest = address - length
    if to_end:
        length = 2 * SEGMENT_BYTES - address
        highest = address - length
    if highest < lowest:
        return None
    saved = bytes(window[SEGMENT_BYTES + position:])
    for _ in range(100):
        source = generator.randrange(max(lowest, highest - 700), highest + 1)
        for index in range(literals):
            window[SEGMENT_BYTES + position + index] = generator.getrandbits(8)
        window[address:address + length] = window[source:source + length]

        # The byte after a match must differ from the byte after its source
        if address + length < 2 * SEGMENT_BYTES:
            value = generator.getrandbits(8)
            while value == window[source + length]:
                value = generator.getrandbits(8)
            window[address + length] = value

        sequence = (literals, length, address - source)
        got, _ = model.parse_lane(window, has_preceding)
        if got[:len(planned) + 1] == planned + [sequence]:
            return sequence
        window[SEGMENT_BYTES + position:] = saved
    return None


def fill_match_lane(window, has_preceding, generator, choose_length, gaps, end_length=0):
    for address in range(SEGMENT_BYTES, 2 * SEGMENT_BYTES):
        window[address] = generator.getrandbits(8)

    # Lane 0 opens with literals, since it has no preceding segment
    planned = []
    position = 0
    literals = 0 if has_preceding else 32
    stop = SEGMENT_BYTES - 16 - end_length if end_length else SEGMENT_BYTES - 96
    while position + literals < stop:
        for _ in range(8):
            length = choose_length(generator)
            if not has_preceding:
                length = min(length, max(8, (position + literals) // 2))
            sequence = try_match(window, has_preceding, generator, planned, position, literals, length)
            if sequence is not None:
                break
        require(sequence is not None, "match block: no source at position %d" % (position + literals))
        planned.append(sequence)
        position += literals + length
        literals = generator.choice(gaps)

    # A last match that runs to the segment's end
    if end_length:
        sequence = try_match(window, has_preceding, generator, planned, position, 16, 0, to_end=True)
        require(sequence is not None, "match block: no source for the match to the segment's end")
        planned.append(sequence)
        position = SEGMENT_BYTES

    # Trailing literals must give no further match
    for _ in range(64):
        got, _ = model.parse_lane(window, has_preceding)
        if got == planned:
            return planned
        for address in range(SEGMENT_BYTES + position + 1, 2 * SEGMENT_BYTES):
            window[address] = generator.getrandbits(8)
    raise GeneratorError("match block: trailing literals give a match")


def match_block(seed, choose_length, gaps, end_length=0):
    generator = random.Random(seed)
    block = bytearray(BLOCK_BYTES)
    plans = []
    for lane in range(LANES):
        window = bytearray(2 * SEGMENT_BYTES)
        if lane > 0:
            window[:SEGMENT_BYTES] = block[(lane - 1) * SEGMENT_BYTES:lane * SEGMENT_BYTES]
        plans.append(fill_match_lane(window, lane > 0, generator, choose_length, gaps, end_length))
        block[lane * SEGMENT_BYTES:(lane + 1) * SEGMENT_BYTES] = window[SEGMENT_BYTES:]
    return bytes(block), plans


def fixed_length(length):
    return lambda generator: length


def long_length(generator):
    # Half the lengths are multiples of 8 or one byte past one
    if generator.random() < 0.5:
        return generator.choice((9, 17, 24, 25, 32, 33))
    return generator.randint(34, 1000)


# =============================================================================
# Rescan blocks
# =============================================================================

def rescan_blocks():
    blocks = []

    # Hits at LL above 0 with codes 1, 2 and 3 after two segments without a
    # lane match, and a hit capped by the lane's first match in segment 3
    history = (1500, 2600, 3100)
    builder = Builder(201)
    builder.copy(SEGMENT_BYTES + 3, 1500, 40)
    builder.copy(2 * SEGMENT_BYTES + 5, 2600, 40)
    base = 3 * SEGMENT_BYTES
    source = base + 15 - 3100
    builder.set(base, builder.data[source + 6:source + 14])
    builder.copy(base + 15, 3100, 14)
    block = builder.block()
    expected = [
        (1, 4096 + 3, 32, 1500, 1),
        (2, 4096 - 3 - 32 + 5, 32, 2600, 2),
        (3, 4096 - 5 - 32 + 15, 6, 3100, 3),
    ]
    check_rescan("rescan A", block, history, expected)
    blocks.append(("LL above 0, codes 1 to 3, capped hit", block, history))

    # Hits at LL 0 with codes 3 (rep1 minus 1), 1 and 2, with offsets of 0 and
    # above B in the history ahead of them
    history = (0, 5000, 2900)
    builder = Builder(202)
    builder.copy(SEGMENT_BYTES - 12, 1500, 12)
    builder.copy(SEGMENT_BYTES, 1499, 40)
    builder.copy(2 * SEGMENT_BYTES - 12, 37, 12)
    builder.copy(2 * SEGMENT_BYTES, 1499, 40)
    builder.copy(3 * SEGMENT_BYTES - 12, 37, 12)
    builder.copy(3 * SEGMENT_BYTES, 1500, 40)

    # Segment 1 tests rep3 = 5000 at B = 4,096 ahead of its hit. A copy of its
    # first bytes at block byte 4,096 - 5,000 + 16,384 catches an offset test
    # that wraps in the block buffer instead of being skipped.
    wrapped = BLOCK_BYTES + SEGMENT_BYTES - 5000
    builder.copy(wrapped, wrapped - SEGMENT_BYTES, 40)
    builder.protect(SEGMENT_BYTES - 12 - 1500, SEGMENT_BYTES - 12 - 1500 + 1, SEGMENT_BYTES - 12)
    block = builder.block()
    expected = [
        (1, 0, 32, 1499, 3),
        (2, 0, 32, 1499, 1),
        (3, 0, 32, 1500, 2),
    ]
    check_rescan("rescan B", block, history, expected)
    blocks.append(("LL 0, codes 3, 1, 2, offsets 0 and above B", block, history))

    # Two segments without a match carry 8,192 literals, then a hit against
    # a history of three equal offsets
    history = (3000, 3000, 3000)
    builder = Builder(203)
    builder.copy(2 * SEGMENT_BYTES + 9, 3000, 24)
    block = builder.block()
    expected = [(2, 2 * SEGMENT_BYTES + 9, 24, 3000, 1)]
    check_rescan("rescan C", block, history, expected)
    blocks.append(("carry across segments, equal offsets", block, history))
    return blocks


# =============================================================================
# Lane blocks
# =============================================================================

def place_steps(builder, start, steps, history):
    # Each step is (literals, offset, length), where the offset is a number
    # or names the repeat that the lane's guess must hit
    planned = []
    sources = []
    position = start
    for literals, kind, length in steps:
        position += literals
        if kind == "rep1":
            offset = history[0]
        elif kind == "rep2":
            offset = history[1]
        elif kind == "rep3":
            offset = history[2]
        elif kind == "rep1-1":
            offset = (history[0] - 1) & model.MASK32
        else:
            offset = kind
        builder.copy(position, offset, length)
        code = model.offset_code(offset, literals, history)
        history = model.update_history(code, literals, offset, history)
        planned.append((literals, length, offset))
        sources.append((position - offset, position))
        position += length

    # A prefix that lies wholly inside copies cannot be rewritten, so a
    # source can still be lost. The callers check the parse with the model.
    for source, target in sources:
        builder.protect(source, source + 1, target, strict=False)
    return planned


def check_lane_sequences(name, block, history, lane, planned):
    result = model.process_block(block, history)
    got = [sequence for sequence in result.lanes[lane].sequences if sequence[0] < SEGMENT_BYTES]
    found = any(got[index + 1:index + len(planned)] == planned[1:] and got[index][1:] == planned[0][1:]
                for index in range(len(got) - len(planned) + 1))
    require(found, "%s: lane %d does not hold the planned sequences %s" % (name, lane, planned))


def repeat_history_block(seed):
    # Repeat hits of codes 2 and 3 at LL above 0, followed by LL 0 hits whose
    # code 3 is rep1 - 1, so that every history register is read back
    history = (300, 700, 1100)
    builder = Builder(seed)
    plans = []
    for lane in range(LANES):
        base = lane * SEGMENT_BYTES
        steps = [
            (1200, "rep3", 8), (10, "rep3", 8), (0, "rep1-1", 8),
            (9, 450, 8), (11, 550, 8), (7, 650, 8),
            (12, "rep2", 8), (0, "rep3", 8), (0, "rep1-1", 8),
            (6, "rep1", 8), (5, "rep2", 8), (0, "rep2", 8), (4, "rep3", 8),
        ]
        planned = place_steps(builder, base, steps, history)
        plans.append((lane, planned))
    block = builder.block()
    for lane, planned in plans:
        check_lane_sequences("repeat history", block, history, lane, planned)
    return block, history


def boundary_block():
    # Each lane from 1 to 3 copies the last two words of the preceding
    # segment, so its first match reads link words 254 and 255 and a later
    # one reads the end of word 255
    history = (5, 9, 13)
    builder = Builder(402)
    for lane in range(1, LANES):
        base = lane * SEGMENT_BYTES
        builder.copy(base, 32, 20)
        builder.copy(base + 200, 212, 12)
    block = builder.block()
    result = model.process_block(block, history)
    for lane in range(1, LANES):
        offsets = [offset for _, _, offset in result.lanes[lane].sequences]
        require(offsets[:2] == [32, 212], "boundary block: lane %d offsets %s" % (lane, offsets[:2]))
    return block, history


def long_literal_block(seed, counts):
    # A literal run of 2,100 bytes sets bit 11 of one record's LL. The count
    # of short sequences ahead of it moves that record through the slots of
    # the lane's head queue.
    history = (40, 80, 120)
    builder = Builder(seed)
    for lane, count in enumerate(counts):
        steps = [(6, 50 + 8 * index, 8) for index in range(count)]
        steps.append((2100, 90, 8))
        steps += [(5, 60 + 8 * index, 8) for index in range(14)]
        place_steps(builder, lane * SEGMENT_BYTES + 200, steps, history)
    block = builder.block()
    result = model.process_block(block, history)
    for lane, count in enumerate(counts):
        lengths = [literals for literals, _, _ in result.lanes[lane].sequences]
        require(lengths[count] == 2100,
                "long literal block: lane %d LLs %s" % (lane, lengths))
    return block, history


def long_match_block(seed):
    # Segment 0 holds one 2,000-byte match from byte 1,504, so its compares
    # fall at multiples of 8, and those that reach bytes 1,600 and 2,560 wait
    # while the bench stops the input after beats 100 and 160. The prefix of byte 2,560 is repeated at byte
    # 2,000, so a lookup there gives another candidate than the match.
    history = (3, 6, 9)
    builder = Builder(seed)
    builder.set(1000, builder.data[560:564])
    builder.copy(1504, 1000, 2000)

    # Long matches in the other lanes too
    for lane in range(1, LANES):
        base = lane * SEGMENT_BYTES
        builder.copy(base + 1800, 700, 1500)
    block = builder.block()
    result = model.process_block(block, history)
    require(result.lanes[0].sequences[-1][1:] == (2000, 1000), "long match block: lane 0 %s" % result.lanes[0].sequences)
    return block, history


def lane_blocks():
    blocks = []
    block, history = repeat_history_block(442)
    blocks.append(("repeat hits and rep1 - 1 at LL 0", block, history))
    block, history = boundary_block()
    blocks.append(("copies of link words 254 and 255", block, history))
    for seed, counts in ((404, (4, 5, 6, 7)), (405, (8, 9, 10, 11)), (406, (12, 13, 14, 15))):
        block, history = long_literal_block(seed, counts)
        blocks.append(("LL 2,100 after %s" % ",".join(map(str, counts)), block, history))
    block, history = long_match_block(404)
    blocks.append(("2,000-byte match across byte 2,560", block, history))
    blocks.append(("mixed", mixed_block(407), (1, 4, 8)))
    return blocks


def check_rescan(name, block, history, expected):
    result = model.process_block(block, history)
    got = [tuple(detail) for detail in result.rescan_detail]
    require(got == expected, "%s: rescan hits %s, expected %s" % (name, got, expected))


# =============================================================================
# Case files
# =============================================================================

def write_case(name, beats):
    stem = os.path.join(CASE_DIRECTORY, name)
    model.write_beats(stem + ".in.hex", beats)
    results, words = model.encode_stream(beats)
    with open(stem + ".exp.hex", "w") as handle:
        handle.write(model.format_words(words))
    with open(stem + ".lanes.txt", "w") as handle:
        handle.write(model.format_lanes(results))
    return results


def block_case(blocks):
    beats = []
    for _, block, history in blocks:
        beats += model.beats_for_block(block, history)
    return beats


def framing_case():
    generator = random.Random(301)
    vocabulary = make_vocabulary(generator, 500)
    good = [text_bytes(generator, BLOCK_BYTES, vocabulary) for _ in range(3)]
    short = random_block(302)
    long = mixed_block(303)
    beats = []

    # Junk in tuser away from the first beat must be ignored
    def add(block, history, count, last_at):
        for index in range(count):
            data = block[index * 16:(index + 1) * 16] if index < 1024 else bytes(generator.getrandbits(8) for _ in range(16))
            user = model.user_from_history(history) if index == 0 else generator.getrandbits(96)
            beats.append(model.Beat(data, user, index == last_at))

    add(good[0], (1, 4, 8), 1024, 1023)
    add(short, (77, 5, 900), 101, 100)
    add(good[1], (6, 1, 2), 1024, 1023)
    add(long, (40, 41, 42), 1029, 1028)
    add(good[2], (1, 4, 8), 1024, 1023)
    return beats


CASE_TEXT = {
    "workload": "Ten blocks back to back, each with its own data and history. The "
                "text-like block opens segment 0 with 20 literals under the history "
                "1, 4, 8, so the rescan has nothing to test at position 0. The "
                "all-minimum-match block gives 1,023 sequences in lane 0 and 1,024 in "
                "lanes 1 to 3, all of ML 4 and LL 0 after lane 0's four opening "
                "literals. The 2,000-byte period block ends every segment at a match "
                "end, so each rescan starts at LL 0 with rep1 = 2,000 untested and "
                "hits rep3 or rep2 = 4,000 instead. Blocks 6 to 8 hold only matches "
                "of 8, 15 and 16 bytes, with 0 to 3 literals between them, from "
                "sources at every byte alignment in the own and preceding segments. "
                "In the long-match block half the matches are of 9, 17, 24, 25, 32 "
                "or 33 bytes and the rest of 34 to 1,000, and every lane ends with a "
                "match that runs to the segment's last byte.",
    "rescan": "Three blocks aimed at the rescan. Block 0 has hits at LL above 0 "
              "with codes 1, 2 and 3 after segments without a lane match, the last "
              "capped at 6 bytes by the lane's first match. Block 1 has hits at LL 0 "
              "with codes 3 (rep1 minus 1), 1 and 2, behind offsets of 0 and above B "
              "that must be skipped. A copy at block byte 15,480 makes a wrapped "
              "test of offset 5,000 in segment 1 hit. Block 2 carries 8,192 "
              "literals into segment 2 and hits there against three equal offsets.",
    "lanes": "Seven blocks aimed at the lane. Block 0 gives every lane repeat "
             "hits of codes 2 and 3 at LL above 0, each followed by LL 0 hits of "
             "code 3 (rep1 minus 1), so a wrong update of the lane's guessed "
             "history changes the recoded count. Block 1 opens segments 1 to 3 "
             "with copies of the preceding segment's last two words, which reach "
             "the window through the link skid buffer. Blocks 2 to 4 place one "
             "LL of 2,100 after 4 to 15 short sequences, so a record with bit 11 "
             "of its LL set passes through every slot of the lanes' head queues. "
             "Block 5 holds a 2,000-byte match from byte 1,504 of segment 0, "
             "across beats 100 and 160, where the testbench stops the input. "
             "Block 6 is a mixed block.",
    "framing": "Good, short, good, long and good blocks. The short block ends with "
               "s_axis_tlast on beat 100 and is completed with zero bytes. The long "
               "block has no s_axis_tlast on beat 1,023 and is followed by five beats "
               "that are discarded, the last with s_axis_tlast. Both carry the "
               "framing-error bit. Beats other than a block's first carry random "
               "s_axis_tuser bits.",
}


def write_readme(summary):
    lines = [
        ".. " + "=" * 76,
        ".. README.rst",
        ".. Testbench case files",
        ".. " + "=" * 76,
        "",
        "==========",
        "Test cases",
        "==========",
        "",
        "1. Files",
        "========",
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` and is",
        "checked against the model by ``python3 model/hyx_model.py check``. The",
        "generator uses fixed seeds, so a rerun writes the same files. Each case",
        "``NAME`` has the three files listed below.",
        "",
        "==================== =========================================================",
        "File                 Content",
        "==================== =========================================================",
        "``NAME.in.hex``      line 0 holds the beat count, then one beat a line as 58",
        "                     hex digits: ``s_axis_tdata`` in bits 127:0,",
        "                     ``s_axis_tuser`` in bits 223:128, ``s_axis_tlast`` in",
        "                     bit 224 and zero in bits 231:225",
        "``NAME.exp.hex``     line 0 holds the word count, then the expected",
        "                     ``m_seq_data`` words in order, 16 hex digits each",
        "``NAME.lanes.txt``   the lane records of every block and lane, 16 hex digits",
        "                     each, under a ``//`` line naming block and lane",
        "==================== =========================================================",
        "",
        "2. Cases",
        "========",
        "",
    ]
    for name in ("workload", "rescan", "lanes", "framing"):
        lines += textwrap.wrap("``%s``. %s" % (name, CASE_TEXT[name]), 78)
        lines.append("")
    lines += [
        "The blocks are listed below with the sequence count of each lane, the",
        "rescan hits and the recoded sequences that the model gives.",
        "",
    ]
    rule = "========== ===== ============================================== =================== ====== ======="
    lines += [rule,
              "Case       Block Content                                        Sequences per lane  Rescan Recoded",
              rule]
    for name, results, labels in summary:
        for index, result in enumerate(results):
            counts = " ".join("%d" % count for count in result.lane_sequences)
            lines.append("%-10s %-5d %-46s %-19s %-6d %d" % (name if index == 0 else "", index, labels[index],
                                                           counts, result.rescan_hits, result.recoded))
    lines += [rule, ""]
    with open(os.path.join(CASE_DIRECTORY, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    summary = []

    # Workload
    blocks = workload_blocks()
    results = write_case("workload", block_case(blocks))
    summary.append(("workload", results, ["%s, history %s" % (label, ",".join(map(str, history)))
                                          for label, _, history in blocks]))

    # Rescan
    blocks = rescan_blocks()
    results = write_case("rescan", block_case(blocks))
    summary.append(("rescan", results, [label for label, _, _ in blocks]))

    # Lane
    blocks = lane_blocks()
    results = write_case("lanes", block_case(blocks))
    summary.append(("lanes", results, [label for label, _, _ in blocks]))

    # Framing
    results = write_case("framing", framing_case())
    flags = [result.words[-1] >> model.FRAMING_ERROR_BIT & 1 for result in results]
    require(flags == [0, 1, 0, 1, 0], "framing: error bits %s" % flags)
    summary.append(("framing", results, ["good", "tlast on beat 100", "good",
                                         "no tlast on beat 1,023", "good"]))

    write_readme(summary)
    for name, results, _ in summary:
        print(name)
        sys.stdout.write(model.format_stats(results))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GeneratorError, model.ModelError) as error:
        print("error: %s" % error, file=sys.stderr)
        sys.exit(1)
