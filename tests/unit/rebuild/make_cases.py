#!/usr/bin/env python3
import random
import sys

FLUSH, SCHEME1, SCHEME2, FILE_MARK, END_RECORD, RESET1, RESET2, END_MARKER = 0, 1, 2, 3, 4, 5, 6, 15

FIRST, RESERVED, DISP, AFTER_N, EARLY_END = 1, 2, 4, 8, 16

RANDOM_OUT_READY = 1 << 8
RANDOM_INS_READY = 1 << 9
VALID_GAPS = 1 << 10
MEASURE = 1 << 11
ABORT = 1 << 12
SLOW_INSERTS = 1 << 13
STARVE_BANK0 = 1 << 14
CLEAR_RUNS = 1 << 15

HEADER = 0xC0DE0000
END_OF_FILE = 0xFFFFFFFF


# BIT STREAM

class Stream:
    def __init__(self):
        self.bits = []
        self.out = bytearray()
        self.scheme = 1

    def put(self, value, width):
        for k in range(width - 1, -1, -1):
            self.bits.append((value >> k) & 1)

    def control(self, code):
        self.put(0x1FF, 9)
        self.put(code, 4)

    def pad(self):
        while len(self.bits) % 32:
            self.bits.append(0)

    def reset(self, code=RESET1, scheme=None):
        self.control(code)
        self.scheme = 1 if code == RESET1 else 2
        self.set_scheme(scheme or self.scheme)

    def set_scheme(self, scheme):
        self.control(SCHEME1 if scheme == 1 else SCHEME2)
        self.scheme = scheme

    def close(self, code=END_RECORD, next_scheme=None):
        self.control(code)
        self.pad()
        if next_scheme:
            self.set_scheme(next_scheme)

    def byte(self, value):
        if self.scheme == 1:
            self.put(0, 1)
            self.put(value, 8)
        else:
            self.put(value, 8)
            if value == 0xFF:
                self.put(0, 1)
        self.out.append(value)

    def copy(self, length, distance=None, disp=None):
        assert self.scheme == 1 and 2 <= length <= 271
        position = len(self.out)
        if disp is None:
            disp = (position - distance) % 1024
        self.put(1, 1)
        if length < 4:
            self.put(0, 1)
            self.put(length - 2, 1)
        elif length < 8:
            self.put(0b10, 2)
            self.put(length - 4, 2)
        elif length < 16:
            self.put(0b110, 3)
            self.put(length - 8, 3)
        elif length < 32:
            self.put(0b1110, 4)
            self.put(length - 16, 4)
        else:
            self.put(0b1111, 4)
            self.put(length - 32, 8)
        self.put(disp, 10)
        source = position - ((position - disp - 1) % 1024 + 1)
        for k in range(length):
            value = self.out[source + k] if source + k >= 0 else 0
            self.out.append(value)

    def words(self):
        bits = self.bits + [0] * (-len(self.bits) % 32)
        result = []
        for start in range(0, len(bits), 32):
            word = 0
            for lane in range(4):
                value = 0
                for bit in bits[start + 8 * lane:start + 8 * lane + 8]:
                    value = (value << 1) | bit
                word |= value << (8 * lane)
            result.append(word)
        return result


# REFERENCE DECODER

def decode(words, n_pos):
    """Return (bytes, error bits) as the decoder must see them."""
    bits = []
    for word in words:
        for lane in range(4):
            value = (word >> (8 * lane)) & 0xFF
            bits.extend((value >> k) & 1 for k in range(7, -1, -1))
    total = len(bits)
    at = 0
    out = bytearray()
    scheme = 1
    first = True

    def take(width):
        nonlocal at
        value = 0
        for bit in bits[at:at + width]:
            value = (value << 1) | bit
        at += width
        return value

    def fits(width):
        return at + width <= total

    def ends_early():
        return out, (EARLY_END if len(out) < n_pos else AFTER_N)

    while True:
        if at == total:
            return out, (EARLY_END if len(out) < n_pos else 0)
        head = bits[at:at + 9]
        is_control = len(head) == 9 and all(head)
        if is_control:
            if not fits(13):
                return ends_early()
            take(9)
            code = take(4)
            if first:
                if code not in (RESET1, RESET2):
                    return out, FIRST
                first = False
                scheme = 1 if code == RESET1 else 2
                continue
            if 7 <= code <= 14:
                return out, RESERVED
            if code in (RESET1, RESET2, END_MARKER):
                return out, FIRST
            if code == SCHEME1:
                scheme = 1
            elif code == SCHEME2:
                scheme = 2
            else:
                at += -at % 32
            continue
        if first:
            return out, FIRST
        if scheme == 2:
            if not fits(8) or (bits[at:at + 8] == [1] * 8 and not fits(9)):
                return ends_early()
            value = take(8)
            if value == 0xFF:
                take(1)
            if len(out) + 1 > n_pos:
                return out, AFTER_N
            out.append(value)
            continue
        if bits[at] == 0:
            if not fits(9):
                return ends_early()
            take(1)
            value = take(8)
            if len(out) + 1 > n_pos:
                return out, AFTER_N
            out.append(value)
            continue
        start = at
        take(1)
        if take(1) == 0:
            length, extra = 2, 1
        elif take(1) == 0:
            length, extra = 4, 2
        elif take(1) == 0:
            length, extra = 8, 3
        elif take(1) == 0:
            length, extra = 16, 4
        else:
            length, extra = 32, 8
        at = start
        size = 1 + {2: 2, 4: 4, 8: 6, 16: 8, 32: 12}[length] + 10
        if not fits(size):
            return ends_early()
        take(size - 10 - extra)
        length += take(extra)
        disp = take(10)
        position = len(out)
        if position < 1024 and disp >= position:
            return out, DISP
        if position + length > n_pos:
            return out, AFTER_N
        distance = (position - disp - 1) % 1024 + 1
        for k in range(length):
            out.append(out[position - distance + k])


# CASES

cases = []


def add(stream_or_words, n_pos=None, flags=0, start_delay=4, abort_at=0, label=0, check=None):
    words = stream_or_words.words() if isinstance(stream_or_words, Stream) else stream_or_words
    if n_pos is None:
        n_pos = len(stream_or_words.out)
    out, error = decode(words, n_pos)
    if check is not None:
        assert error == check, (label, error, check)
    if error == 0:
        assert len(out) == n_pos
    cases.append((n_pos, words, bytes(out), error, flags, start_delay, abort_at, label))


def literal_run(stream, count, rng):
    for _ in range(count):
        stream.byte(rng.randrange(256))


def distance_sweep(rng):
    lengths = [2, 3, 4, 5, 7, 8, 15, 16, 19, 31, 32, 40, 271]
    for distance in range(1, 21):
        stream = Stream()
        stream.reset(RESET1)
        literal_run(stream, 24, rng)
        for length in lengths:
            for alignment in range(4):
                stream.byte(rng.randrange(256))
                while len(stream.out) % 4 != alignment:
                    stream.byte(rng.randrange(256))
                stream.copy(length, distance)
        stream.close()
        add(stream, check=0, label=100 + distance)


def far_copies(rng, n_target, flags=0, label=0):
    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 64, rng)
    while len(stream.out) < n_target:
        choice = rng.random()
        if choice < 0.4:
            literal_run(stream, rng.randrange(1, 6), rng)
        else:
            length = rng.choice([2, 3, 4, 5, 6, 9, 17, 33, 100])
            distance = rng.randrange(1, min(len(stream.out), 1024) + 1)
            stream.copy(length, distance)
    stream.close()
    add(stream, flags=flags, check=0, label=label)


def pad_alignments(rng):
    stream = Stream()
    stream.reset(RESET1)
    codes = [END_RECORD, FILE_MARK, FLUSH]
    for count in range(32):
        literal_run(stream, count, rng)
        stream.close(codes[count % 3], next_scheme=1)
    stream.close()
    add(stream, check=0, label=200)

    stream = Stream()
    stream.reset(RESET2)
    for count in range(32):
        for _ in range(count):
            stream.byte(rng.choice([0xFF, 0x00, rng.randrange(256)]))
        stream.close(codes[count % 3], next_scheme=2)
    stream.close()
    add(stream, check=0, label=201)

    # Closing symbols after N that end at every bit position of the last word
    for count in range(32):
        stream = Stream()
        stream.reset(RESET1)
        literal_run(stream, 40 + count, rng)
        stream.close(END_RECORD, next_scheme=1)
        stream.close(FILE_MARK)
        add(stream, check=0, label=210 + count)


def mixed_schemes(rng):
    stream = Stream()
    stream.reset(RESET2)
    for _ in range(6):
        for _ in range(rng.randrange(5, 60)):
            stream.byte(rng.choice([0xFF, 0xFF, 0x00, rng.randrange(256)]))
        stream.close(END_RECORD, next_scheme=1)
        literal_run(stream, rng.randrange(20, 40), rng)
        for _ in range(5):
            stream.copy(rng.randrange(2, 40), rng.randrange(1, min(len(stream.out), 1024) + 1))
            literal_run(stream, rng.randrange(0, 3), rng)
        stream.close(END_RECORD, next_scheme=2)
    stream.close()
    add(stream, check=0, flags=RANDOM_OUT_READY | RANDOM_INS_READY | VALID_GAPS, label=300)


def typical_text(rng, size):
    words = ["tape", "record", "block", "drive", "append", "history", "window", "the", "a", "of",
             "data", "set", "write", "read", "format", "compress", "stream", "and", "to", "with"]
    text = bytearray()
    while len(text) < size:
        if rng.random() < 0.1:
            text += b"%d " % rng.randrange(100000)
        else:
            text += rng.choice(words).encode() + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(text[:size])


def greedy(data):
    stream = Stream()
    stream.reset(RESET1)
    table = {}
    position = 0
    while position < len(data):
        best_length, best_source = 0, 0
        key = data[position:position + 2]
        for source in table.get(key, [])[-8:]:
            if position - source > 1024:
                continue
            length = 0
            while (length < 271 and position + length < len(data)
                   and data[source + length] == data[position + length]):
                length += 1
            if length > best_length:
                best_length, best_source = length, source
        step = best_length if best_length >= 2 else 1
        for k in range(step):
            table.setdefault(data[position + k:position + k + 2], []).append(position + k)
        if best_length >= 2:
            stream.copy(best_length, position - best_source)
        else:
            stream.byte(data[position])
        position += step
    assert bytes(stream.out) == data
    stream.close()
    return stream


def errors(rng):
    good = lambda: small_good(rng)

    stream = Stream()
    literal_run(stream, 20, rng)
    stream.close()
    add(stream, n_pos=20, check=FIRST, label=400)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 30, rng)
    stream.control(RESET2)
    literal_run(stream, 300, rng)
    stream.close()
    add(stream, n_pos=330, check=FIRST, label=401)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 30, rng)
    stream.control(END_MARKER)
    literal_run(stream, 30, rng)
    stream.close()
    add(stream, n_pos=60, check=FIRST, label=402)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 33, rng)
    stream.control(9)
    literal_run(stream, 400, rng)
    stream.close()
    add(stream, n_pos=433, check=RESERVED, label=403)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 10, rng)
    stream.copy(4, disp=10)
    literal_run(stream, 500, rng)
    stream.close()
    add(stream, n_pos=514, check=DISP, label=404)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 100, rng)
    stream.copy(3, disp=700)
    stream.close()
    add(stream, n_pos=103, check=DISP, label=405)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 14, rng)
    stream.close()
    add(stream, n_pos=10, check=AFTER_N, label=406)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 8, rng)
    stream.copy(5, distance=3)
    literal_run(stream, 200, rng)
    stream.close()
    add(stream, n_pos=11, check=AFTER_N, label=407)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 50, rng)
    stream.close()
    add(stream, n_pos=100, check=EARLY_END, label=408)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 5, rng)
    add(stream, n_pos=0, check=AFTER_N, label=409)
    good()

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 600, rng)
    stream.close()
    add(stream, flags=ABORT, abort_at=40, check=0, label=410)
    good()


def small_good(rng):
    stream = Stream()
    stream.reset(rng.choice([RESET1, RESET2]), scheme=1)
    literal_run(stream, rng.randrange(30, 60), rng)
    for _ in range(8):
        stream.copy(rng.randrange(2, 30), rng.randrange(1, len(stream.out) + 1))
        literal_run(stream, rng.randrange(0, 4), rng)
    stream.close(END_RECORD, next_scheme=1)
    stream.close(FLUSH)
    add(stream, check=0, label=500)


def lane_sweep(rng):
    """Copies at every distance up to the near limit plus four, after 0 to 3
    literals of their own entry, at every destination and source lane."""
    lengths = [2, 3, 4, 5, 6, 7, 8, 9, 12, 17, 23, 64]
    for distance in range(1, 27):
        stream = Stream()
        stream.reset(RESET1)
        literal_run(stream, 32, rng)
        for lead in range(4):
            for alignment in range(4):
                for length in lengths:
                    # A filler copy sets the lane, so that the literals before the copy are its own entry's
                    filler = 2 + (alignment - lead - len(stream.out) - 2) % 4
                    stream.copy(filler, rng.randrange(1, min(len(stream.out), 1024) + 1))
                    literal_run(stream, lead, rng)
                    stream.copy(length, distance)
        stream.close()
        add(stream, check=0, label=600 + distance)


def full_groups_sweep(rng):
    """The same copies straight after a long near copy, so that the groups
    before them are full and their last words are still in flight."""
    lengths = [2, 3, 4, 5, 8, 17, 64]
    for distance in range(12, 27):
        stream = Stream()
        stream.reset(RESET1)
        literal_run(stream, 32, rng)
        for lead in range(4):
            for alignment in range(4):
                for length in lengths:
                    filler = 16 + (alignment - lead - len(stream.out) - 16) % 4
                    stream.copy(filler, rng.randrange(1, 5))
                    literal_run(stream, lead, rng)
                    stream.copy(length, distance)
                    literal_run(stream, 1, rng)
        stream.close()
        add(stream, check=0, label=640 + distance)


def near_far_mix(rng, n_target, flags, label, clear_at=0):
    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 40, rng)
    while len(stream.out) < n_target:
        literal_run(stream, rng.choice([0, 0, 1, 2, 3, 4, 5]), rng)
        if rng.random() < 0.5:
            distance = rng.randrange(1, 31)
        else:
            distance = rng.randrange(1, min(len(stream.out), 1024) + 1)
        stream.copy(rng.choice([2, 2, 3, 3, 4, 5, 6, 7, 8, 9, 12, 17, 33, 64]), min(distance, len(stream.out)))
    stream.close()
    add(stream, flags=flags, abort_at=clear_at, check=0, label=label)


def far_chain(rng, n_target, lane, flags, label):
    """Back-to-back short far copies up to N, with N at the given lane."""
    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 64, rng)
    while len(stream.out) < n_target:
        stream.copy(rng.randrange(2, 10), rng.randrange(23, min(len(stream.out), 1024) + 1))
    while len(stream.out) % 4 != lane:
        stream.byte(rng.randrange(256))
    stream.close()
    add(stream, flags=flags, check=0, label=label)


def starved_zeros():
    """A final window of 1,024 zeros, so that every key falls in bank 0."""
    stream = Stream()
    stream.reset(RESET1)
    stream.byte(0)
    while len(stream.out) < 1024:
        stream.copy(min(271, 1024 - len(stream.out)), distance=1)
    stream.close()
    add(stream, flags=STARVE_BANK0, check=0, label=630)


def stops_with_keys(rng):
    """An abort and an error while the insert queues hold keys."""
    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 800, rng)
    stream.close()
    add(stream, flags=ABORT | SLOW_INSERTS, abort_at=300, check=0, label=700)
    small_good(rng)

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 700, rng)
    stream.copy(40, distance=300)
    stream.close()
    add(stream, n_pos=720, flags=SLOW_INSERTS, check=AFTER_N, label=701)
    small_good(rng)


def main():
    rng = random.Random(7)
    path = sys.argv[1] if len(sys.argv) > 1 else "cases.hex"

    # BASIC AND EDGE CASES
    stream = Stream()
    stream.reset(RESET1)
    stream.close(FLUSH)
    add(stream, check=0, label=1)

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 1, rng)
    stream.copy(19, distance=1)
    stream.close()
    add(stream, check=0, label=2)

    for n_target in (37, 1023, 1025, 5003):
        far_copies(rng, n_target, label=3)
    far_copies(rng, 3001, flags=RANDOM_OUT_READY | RANDOM_INS_READY | VALID_GAPS, label=4)

    distance_sweep(rng)
    pad_alignments(rng)
    mixed_schemes(rng)
    errors(rng)

    # THROUGHPUT, 16 KB EACH
    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 16384, rng)
    stream.close()
    add(stream, check=0, flags=MEASURE, start_delay=1, label=1)

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 16, rng)
    while len(stream.out) < 16384:
        stream.copy(2, rng.randrange(17, min(len(stream.out), 1024) + 1) if len(stream.out) > 17 else 16)
    stream.close()
    add(stream, n_pos=len(stream.out), check=0, flags=MEASURE, start_delay=1, label=2)

    stream = Stream()
    stream.reset(RESET1)
    literal_run(stream, 16, rng)
    while len(stream.out) < 16384:
        stream.copy(2, rng.randrange(1, 17))
    stream.close()
    add(stream, check=0, flags=MEASURE, start_delay=1, label=3)

    add(greedy(typical_text(rng, 16384)), check=0, flags=MEASURE, start_delay=1, label=4)

    # REBUILD RATE CHANGE
    # These come after the measured cases and draw from their own generator,
    # so that the measured readbacks stay those of release 1.0.
    rng = random.Random(11)
    lane_sweep(rng)
    full_groups_sweep(rng)
    near_far_mix(rng, 6000, 0, 610)
    near_far_mix(rng, 6000, RANDOM_OUT_READY | RANDOM_INS_READY | VALID_GAPS, 611)
    near_far_mix(rng, 3000, SLOW_INSERTS | RANDOM_OUT_READY, 612)
    near_far_mix(rng, 3000, CLEAR_RUNS | RANDOM_INS_READY, 613, clear_at=550)
    for lane in range(4):
        far_chain(rng, 2100 + 700 * lane, lane, RANDOM_INS_READY if lane % 2 else 0, 620 + lane)
    far_chain(rng, 16384, 0, SLOW_INSERTS, 624)
    starved_zeros()
    stops_with_keys(rng)

    with open(path, "w") as handle:
        for index, (n_pos, words, out, error, flags, start_delay, abort_at, label) in enumerate(cases):
            lines = [HEADER | index, n_pos, len(words), len(out), flags | error, start_delay, abort_at, label]
            lines += words
            padded = out + bytes(-len(out) % 4)
            lines += [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]
            handle.write("".join("%08x\n" % value for value in lines))
        handle.write("%08x\n" % END_OF_FILE)
    print("%d cases" % len(cases))


if __name__ == "__main__":
    main()
