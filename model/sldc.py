#!/usr/bin/env python3

import argparse
import sys

# CONTROL CODES
FLUSH = 0
SCHEME1 = 1
SCHEME2 = 2
FILE_MARK = 3
END_OF_RECORD = 4
RESET1 = 5
RESET2 = 6
END_MARKER = 15

WINDOW = 1024
POSITION_MODULUS = 4096
MAX_DISTANCE = 1008
RECENT_BYTES = 16
MAX_MATCH = 271

MATCH = 1
MISMATCH = 2
UNKNOWN = 0

# ERROR BITS
ERROR_FIRST = 1 << 0
ERROR_RESERVED = 1 << 1
ERROR_DISP = 1 << 2
ERROR_AFTER_N = 1 << 3
ERROR_EARLY_END = 1 << 4

ERROR_NAMES = {
    ERROR_FIRST: "FIRST",
    ERROR_RESERVED: "RESERVED",
    ERROR_DISP: "DISP",
    ERROR_AFTER_N: "AFTER_N",
    ERROR_EARLY_END: "EARLY_END",
}


# BIT STREAM

class BitWriter:
    """Packs a stream MSB first into 32-bit words, byte 0 in bits [7:0]."""

    def __init__(self):
        self.words = []
        self.lasts = []
        self.accumulator = 0
        self.count = 0

    def put(self, value, width):
        for index in range(width - 1, -1, -1):
            self.accumulator = (self.accumulator << 1) | ((value >> index) & 1)
            self.count += 1
            if self.count == 32:
                self._emit(False)

    def _emit(self, last):
        word = 0
        for byte_index in range(4):
            byte = (self.accumulator >> (24 - 8 * byte_index)) & 0xFF
            word |= byte << (8 * byte_index)
        self.words.append(word)
        self.lasts.append(last)
        self.accumulator = 0
        self.count = 0

    def bit_offset(self):
        return self.count

    def pad_and_mark(self):
        # The word that completes the pad carries tlast, also for an empty pad.
        if self.count:
            self.put(0, 32 - self.count)
        self.lasts[-1] = True


class BitReader:
    def __init__(self, words):
        self.words = list(words)
        self.position = 0

    def bits_left(self):
        return 32 * len(self.words) - self.position

    def get(self, width):
        value = 0
        for _ in range(width):
            word = self.words[self.position >> 5]
            offset = self.position & 31
            byte = (word >> (8 * (offset >> 3))) & 0xFF
            bit = (byte >> (7 - (offset & 7))) & 1
            value = (value << 1) | bit
            self.position += 1
        return value

    def word_index(self):
        return self.position >> 5

    def align(self):
        pad_bits = (-self.position) & 31
        value = self.get(pad_bits) if pad_bits else 0
        return pad_bits, value


# SYMBOLS

def control_bits(code):
    return (0x1FF << 4) | code, 13


def count_field(length):
    if length <= 3:
        return length - 2, 2
    if length <= 7:
        return (0b10 << 2) | (length - 4), 4
    if length <= 15:
        return (0b110 << 3) | (length - 8), 6
    if length <= 31:
        return (0b1110 << 4) | (length - 16), 8
    return (0b1111 << 8) | (length - 32), 12


def literal_token(byte):
    return byte, 9


def copy_token(length, displacement):
    field, width = count_field(length)
    value = (1 << (width + 10)) | (field << 10) | displacement
    return value, 1 + width + 10


def scheme2_token(byte):
    if byte == 0xFF:
        return 0x1FE, 9
    return byte, 8


# HASH

def hash_bank(first, second):
    return (first ^ second) & 3


def hash_row(first, second):
    rotated = ((second << 2) | (second >> 6)) & 0xFF
    return first ^ rotated


class HashTable:
    def __init__(self):
        self.buckets = {}

    def read(self, bank, row):
        return self.buckets.get((bank, row), (0, 0, 0))

    def insert(self, bank, row, check, position):
        _, _, pos0 = self.read(bank, row)
        self.buckets[(bank, row)] = (check, pos0, position % POSITION_MODULUS)


# ENCODER

class Slot:
    def __init__(self):
        self.distance = None
        self.age = 0
        self.word = None
        self.previous_word = None
        self.mismatch_history = []


class Encoder:
    """Untimed encoder that follows the block specification in pair order."""

    def __init__(self):
        self.writer = BitWriter()
        self.history = {}
        self.start_position = 0
        self.position = 0
        self.scheme = 1
        self.append_n = None
        self.slot3_from = 0
        self.hash = HashTable()
        self.slots = [Slot() for _ in range(4)]
        self.active = None
        self.pair_index = 0
        self.control_ends = []

    # STARTS

    def _restart(self):
        self.writer = BitWriter()
        self.hash = HashTable()
        self.slots = [Slot() for _ in range(4)]
        self.active = None
        self.pair_index = 0
        self.control_ends = []

    def new_dataset(self, reset_kind=1):
        self._restart()
        self.history = {}
        self.start_position = 0
        self.position = 0
        self.append_n = None
        self.slot3_from = 0
        self.scheme = 2 if reset_kind == 2 else 1
        self.writer.put(*control_bits(RESET2 if reset_kind == 2 else RESET1))
        self.writer.put(*control_bits(SCHEME2 if self.scheme == 2 else SCHEME1))

    def append(self, prefix):
        """Append after the bytes of prefix, with an ideal rebuild that has
        landed the whole final window and inserted its hash entries."""
        self._restart()
        n = len(prefix)
        self.history = {index: byte for index, byte in enumerate(prefix)}
        self.start_position = n
        self.position = n
        self.append_n = n
        self.slot3_from = n + WINDOW
        self.scheme = 1
        for x in range(max(0, n - WINDOW), n - 1):
            first = prefix[x]
            second = prefix[x + 1]
            self.hash.insert(hash_bank(first, second), hash_row(first, second), second, x)
        self.writer.put(*control_bits(SCHEME1))

    # COMMANDS

    def command(self, code):
        self.writer.put(*control_bits(code))
        self.control_ends.append(self.writer.bit_offset() or 32)
        self.writer.pad_and_mark()
        self.writer.put(*control_bits(SCHEME2 if self.scheme == 2 else SCHEME1))

    def flush(self):
        self.command(FLUSH)

    def file_mark(self):
        self.command(FILE_MARK)

    # RECORDS

    def record(self, data):
        data = bytes(data)
        if not data:
            raise ValueError("a record holds at least one byte")
        first_position = self.position
        for offset, byte in enumerate(data):
            self.history[first_position + offset] = byte
        last_position = first_position + len(data) - 1
        bits_scheme1 = 0
        bits_scheme2 = 0
        offset = 0
        while offset < len(data):
            q = first_position + offset
            two = offset + 1 < len(data)
            lookahead = offset + 2 < len(data)
            tokens = self._pair(q, two, lookahead, last_position)
            for kind, value in tokens:
                if kind == "literal":
                    bits_scheme1 += 9
                else:
                    bits_scheme1 += copy_token(*value)[1]
            for x in range(q, q + (2 if two else 1)):
                bits_scheme2 += 9 if self.history[x] == 0xFF else 8
            self._emit(tokens, q, two)
            offset += 2 if two else 1
        self.position = last_position + 1
        if bits_scheme2 < bits_scheme1:
            self.scheme = 2
        elif bits_scheme1 < bits_scheme2:
            self.scheme = 1
        self.command(END_OF_RECORD)

    def _emit(self, tokens, q, two):
        if self.scheme == 2:
            for x in range(q, q + (2 if two else 1)):
                self.writer.put(*scheme2_token(self.history[x]))
            return
        for kind, value in tokens:
            if kind == "literal":
                self.writer.put(*literal_token(value))
            else:
                self.writer.put(*copy_token(*value))

    # PAIR

    def _lookup(self, x, lane_has_key):
        if not lane_has_key:
            return None
        first = self.history[x]
        second = self.history[x + 1]
        bank = hash_bank(first, second)
        row = hash_row(first, second)
        check, pos1, pos0 = self.hash.read(bank, row)
        candidate_a = pos0 if check == second else None
        self.hash.insert(bank, row, second, x)
        return candidate_a, pos1

    def _valid(self, candidate, x):
        if candidate is None:
            return None
        distance = (x - candidate) % POSITION_MODULUS
        if 1 <= distance <= MAX_DISTANCE and distance <= x:
            return distance
        return None

    def _pair(self, q, two, lookahead, last_position):
        history = self.history
        j = self.pair_index
        self.pair_index += 1

        # Hash lookups and inserts, lane rule
        key0 = two
        key1 = lookahead
        if key0 and key1:
            bank0 = hash_bank(history[q], history[q + 1])
            row0 = hash_row(history[q], history[q + 1])
            bank1 = hash_bank(history[q + 1], history[q + 2])
            row1 = hash_row(history[q + 1], history[q + 2])
            if bank0 == bank1 and row0 != row1:
                key1 = False
        lane0 = self._lookup(q, key0)
        lane1 = self._lookup(q + 1, key1)

        candidates = [None, None, None, None]
        if lane0 is not None:
            candidates[0] = self._valid(lane0[0], q)
            candidates[1] = self._valid(lane0[1], q)
        if lane1 is not None:
            candidates[2] = self._valid(lane1[0], q + 1)
            candidates[3] = self._valid(lane1[1], q + 1)
        if self.append_n is not None and q < self.slot3_from:
            candidates[3] = None

        positions = [q]
        if two:
            positions.append(q + 1)
        if lookahead:
            positions.append(q + 2)

        # Slot update
        for index, slot in enumerate(self.slots):
            keep = False
            if slot.distance is not None:
                slot.age += 1
                if slot.age <= 2:
                    keep = True
                else:
                    keep = not slot.mismatch_history[j - 3]
            loaded = False
            if not keep:
                slot.distance = candidates[index]
                slot.age = 0
                loaded = slot.distance is not None

            # History word read
            slot.previous_word = slot.word
            slot.word = None
            distance = slot.distance
            if distance is not None and distance >= RECENT_BYTES:
                if loaded:
                    source = q - distance if index < 2 else q + 1 - distance
                else:
                    source = positions[-1] - distance
                slot.word = (source % WINDOW) >> 2

        # Compare
        # The keep rule reads a pair's own positions. Its lookahead is
        # compared again as the first position of the next pair.
        results = []
        for slot in self.slots:
            per_position = {}
            mismatch = False
            for x in positions:
                outcome = self._compare(slot, x)
                per_position[x] = outcome
                if outcome == MISMATCH and x <= q + 1:
                    mismatch = True
            slot.mismatch_history.append(mismatch)
            results.append(per_position)

        # Parser
        tokens = []
        for x in positions[:2] if two else positions[:1]:
            is_last = x == last_position
            if self.active is None:
                start = None
                if not is_last:
                    for index in range(4):
                        if results[index][x] == MATCH and results[index].get(x + 1) == MATCH:
                            start = index
                            break
                if start is None:
                    tokens.append(("literal", history[x]))
                    continue
                self.active = [start, self.slots[start].distance, x, 0]
            match = self.active
            match[3] += 1
            slot_index, distance, first, length = match
            continues = (
                not is_last
                and length < MAX_MATCH
                and self.slots[slot_index].distance == distance
                and results[slot_index].get(x + 1) == MATCH
            )
            if not continues:
                tokens.append(("copy", (length, (first - distance) % WINDOW)))
                self.active = None
        return tokens

    def _compare(self, slot, x):
        distance = slot.distance
        if distance is None:
            return UNKNOWN
        source = x - distance
        if source < 0 or source < self.start_position and distance < RECENT_BYTES:
            return UNKNOWN
        if distance >= RECENT_BYTES:
            word = (source % WINDOW) >> 2
            if word != slot.word and word != slot.previous_word:
                return UNKNOWN
        return MATCH if self.history[source] == self.history[x] else MISMATCH

    # OUTPUT

    def output(self):
        """Complete words so far, as (word, last) pairs."""
        return list(zip(self.writer.words, self.writer.lasts))


def encode_dataset(items, reset_kind=1, prefix=None):
    """Encode a list of items, each a bytes record or the string 'flush' or
    'file_mark'. With prefix, encode an append after those bytes."""
    encoder = Encoder()
    if prefix is None:
        encoder.new_dataset(reset_kind)
    else:
        encoder.append(prefix)
    for item in items:
        if item == "flush":
            encoder.flush()
        elif item == "file_mark":
            encoder.file_mark()
        else:
            encoder.record(item)
    return encoder.output()


# DECODER

class DecodeError(Exception):
    def __init__(self, bits, message, position):
        super().__init__(message)
        self.bits = bits
        self.position = position


class Decoder:
    """SLDC decoder with the rebuild checks of the block specification."""

    def __init__(self):
        self.window = [0] * WINDOW
        self.written = [False] * WINDOW
        self.position = 0
        self.scheme = None
        self.data = bytearray()

    def _put(self, byte, limit):
        if limit is not None and self.position >= limit:
            raise DecodeError(ERROR_AFTER_N, "data symbol at position %d" % self.position,
                              self.position)
        address = self.position % WINDOW
        self.window[address] = byte
        self.written[address] = True
        self.data.append(byte)
        self.position += 1

    def _control(self, code, first):
        if first and code not in (RESET1, RESET2):
            raise DecodeError(ERROR_FIRST, "first symbol is control %d" % code, self.position)
        if 7 <= code <= 14:
            raise DecodeError(ERROR_RESERVED, "reserved control %d" % code, self.position)
        if not first and code in (RESET1, RESET2, END_MARKER):
            raise DecodeError(ERROR_FIRST, "control %d after the first symbol" % code,
                              self.position)
        if code in (RESET1, RESET2):
            self.window = [0] * WINDOW
            self.written = [False] * WINDOW
            self.position = 0
            self.scheme = 2 if code == RESET2 else 1
        elif code == SCHEME1:
            self.scheme = 1
        elif code == SCHEME2:
            self.scheme = 2

    def decode(self, words, limit=None, expect_reset=True, check_pads=False):
        """Decode whole words. With limit (N), data symbols at N or later and
        a stream that ends before N are rebuild errors. Returns the control
        symbols as (position, code, word index)."""
        reader = BitReader(words)
        first = expect_reset
        events = []
        while reader.bits_left() >= 9:
            symbol_start = reader.position
            if reader.get(9) == 0x1FF:
                if reader.bits_left() < 4:
                    break
                code = reader.get(4)
                self._control(code, first)
                first = False
                events.append((self.position, code, symbol_start >> 5))
                if code in (END_OF_RECORD, FLUSH, FILE_MARK):
                    _, value = reader.align()
                    if check_pads and value:
                        raise DecodeError(0, "pad bits not zero", self.position)
                continue
            if first:
                raise DecodeError(ERROR_FIRST, "first symbol is data", self.position)
            reader.position = symbol_start
            if self.scheme == 2:
                value = reader.get(8)
                if value == 0xFF:
                    reader.get(1)
                self._put(value, limit)
                continue
            if reader.get(1) == 0:
                self._put(reader.get(8), limit)
                continue
            length = self._count(reader)
            if reader.bits_left() < 10:
                break
            self._copy(length, reader.get(10), limit)
        if limit is not None and self.position < limit:
            raise DecodeError(ERROR_EARLY_END, "readback ended at %d" % self.position,
                              self.position)
        return events

    def _count(self, reader):
        if reader.get(1) == 0:
            return 2 + reader.get(1)
        if reader.get(1) == 0:
            return 4 + reader.get(2)
        if reader.get(1) == 0:
            return 8 + reader.get(3)
        if reader.get(1) == 0:
            return 16 + reader.get(4)
        return 32 + reader.get(8)

    def _copy(self, length, displacement, limit):
        for index in range(length):
            address = (displacement + index) % WINDOW
            if not self.written[address]:
                raise DecodeError(ERROR_DISP, "copy from unwritten address %d" % address,
                                  self.position)
            self._put(self.window[address], limit)


def list_symbols(words):
    """Each symbol as (word, bit, position, text), for reading a stream."""
    decoder = Decoder()
    reader = BitReader(words)
    symbols = []
    first = True
    while reader.bits_left() >= 9:
        start = reader.position
        position = decoder.position
        if reader.get(9) == 0x1FF:
            code = reader.get(4)
            decoder._control(code, first)
            first = False
            symbols.append((start >> 5, start & 31, position, "control %d" % code))
            if code in (END_OF_RECORD, FLUSH, FILE_MARK):
                reader.align()
            continue
        reader.position = start
        if decoder.scheme == 2:
            value = reader.get(8)
            if value == 0xFF:
                reader.get(1)
            decoder._put(value, None)
            text = "byte %02x" % value
        elif reader.get(1) == 0:
            value = reader.get(8)
            decoder._put(value, None)
            text = "literal %02x" % value
        else:
            length = decoder._count(reader)
            displacement = reader.get(10)
            decoder._copy(length, displacement, None)
            text = "copy %d from %d (distance %d)" % (length, displacement,
                                                    (position - displacement) % WINDOW)
        symbols.append((start >> 5, start & 31, position, text))
    return symbols


def decode_stream(words, reset_expected=True):
    decoder = Decoder()
    events = decoder.decode(words, expect_reset=reset_expected, check_pads=True)
    return bytes(decoder.data), events


def rebuild(words, lasts, n):
    """Decode a readback stream up to its first word flagged last, as the
    rebuild does. Returns (error bits, position reached, decoder)."""
    if True in lasts:
        words = words[:lasts.index(True) + 1]
    decoder = Decoder()
    try:
        decoder.decode(words, limit=n)
    except DecodeError as error:
        return error.bits, error.position, decoder
    return 0, decoder.position, decoder


# COMMAND LINE

def read_words(path):
    words = []
    lasts = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            words.append(int(fields[0], 16))
            lasts.append(len(fields) > 1 and fields[1] == "1")
    return words, lasts


def main(argv=None):
    parser = argparse.ArgumentParser(description="SLDC reference encoder and decoder")
    commands = parser.add_subparsers(dest="command", required=True)

    encode = commands.add_parser("encode", help="encode a file as one dataset")
    encode.add_argument("input")
    encode.add_argument("output")
    encode.add_argument("--record-size", type=int, default=0,
                        help="cut the input into records of this size (0: one record)")
    encode.add_argument("--reset", type=int, choices=(1, 2), default=1)
    encode.add_argument("--file-mark", action="store_true", help="end with a File Mark")

    decode = commands.add_parser("decode", help="decode a word file")
    decode.add_argument("input")
    decode.add_argument("output")
    decode.add_argument("--append-n", type=int, default=None,
                        help="check the input as a readback up to this offset")
    decode.add_argument("--symbols", action="store_true", help="list every symbol")

    arguments = parser.parse_args(argv)
    if arguments.command == "encode":
        with open(arguments.input, "rb") as handle:
            data = handle.read()
        size = arguments.record_size or max(1, len(data))
        items = [data[index:index + size] for index in range(0, len(data), size)]
        if arguments.file_mark:
            items.append("file_mark")
        words = encode_dataset(items, arguments.reset)
        with open(arguments.output, "w") as handle:
            for word, last in words:
                handle.write("%08x %d\n" % (word, int(last)))
        return 0

    words, lasts = read_words(arguments.input)
    if arguments.append_n is not None:
        bits, position, decoder = rebuild(words, lasts, arguments.append_n)
        names = [name for bit, name in ERROR_NAMES.items() if bits & bit]
        print("rebuild reached %d, errors %s" % (position, " ".join(names) or "none"))
        data = bytes(decoder.data)
    elif arguments.symbols:
        for word, bit, position, text in list_symbols(words):
            print("word %d bit %d byte %d: %s" % (word, bit, position, text))
        data, _ = decode_stream(words)
    else:
        data, events = decode_stream(words)
        for position, code, word in events:
            print("control %d at byte %d, word %d" % (code, position, word))
    with open(arguments.output, "wb") as handle:
        handle.write(data)
    return 0


if __name__ == "__main__":
    sys.exit(main())
