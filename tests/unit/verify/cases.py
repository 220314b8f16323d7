import random
import sys

from golden import Segment, Encoder, decode

EXACT = 0
LANDED = 1
LANDING = 2


# STREAM CONTENT
def grow(rng, data, count, anchor=0):
    alphabet = [rng.randrange(256) for _ in range(6)]
    end = len(data) + count
    while len(data) < end:
        pick = rng.random()
        low = len(data) - 1000
        if pick < 0.15 and anchor > max(low, 0):
            source = rng.randrange(max(low, 0), anchor)
            for i in range(rng.randint(2, 60)):
                data.append(data[source + i])
        elif pick < 0.30 and len(data) > 2:
            distance = rng.choice([rng.randint(1, 15), rng.randint(16, 1008), rng.randint(1000, 1100), rng.randint(16, 64)])
            distance = min(distance, len(data))
            length = rng.choice([rng.randint(2, 12), rng.randint(2, 40), rng.randint(200, 320)])
            for _ in range(length):
                data.append(data[-distance])
        elif pick < 0.50:
            data.extend(rng.randrange(256) for _ in range(rng.randint(1, 20)))
        elif pick < 0.60:
            data.extend([rng.randrange(256)] * rng.randint(2, 30))
        elif pick < 0.65:
            data.extend([0xFF] * rng.randint(1, 6))
        else:
            data.extend(rng.choice(alphabet) for _ in range(rng.randint(3, 30)))
    del data[end:]


def record_lengths(rng, total, short):
    lengths = []
    while sum(lengths) < total:
        if rng.random() < short:
            lengths.append(rng.randint(1, 9))
        else:
            lengths.append(rng.choice([rng.randint(10, 80), rng.randint(80, 600)]))
    return lengths


# HASH TABLE
class Buckets:
    def __init__(self):
        self.words = {}

    @staticmethod
    def place(a, c):
        return (a ^ c) & 3, a ^ (((c << 2) & 0xFC) | (c >> 6))

    def lookup(self, a, c):
        check, pos1, pos0 = self.words.get(self.place(a, c), (0, 0, 0))
        return pos0, pos1, check == c

    def insert(self, a, c, x):
        key = self.place(a, c)
        check, pos1, pos0 = self.words.get(key, (0, 0, 0))
        self.words[key] = (c, pos0, x % 4096)


def make_pairs(rng, records, start, buckets, drop, noise):
    tokens = []
    pos = start
    for rec in records:
        if rec[0] == 'C':
            tokens.append(rec)
            continue
        data = rec[1]
        for i in range(0, len(data), 2):
            two = i + 1 < len(data)
            la = i + 2 < len(data)
            last = (i + 2) >= len(data)
            b0 = data[i]
            b1 = data[i + 1] if two else 0
            b2 = data[i + 2] if la else 0
            q = pos + i
            lk = [False, False]
            cand = [0, 0, 0, 0]
            chk = [False, False]
            keys = [(b0, b1) if two else None, (b1, b2) if la else None]
            if keys[0] and keys[1]:
                place0 = Buckets.place(*keys[0])
                place1 = Buckets.place(*keys[1])
                if place0[0] == place1[0] and place0[1] != place1[1]:
                    keys[1] = None
            for lane in range(2):
                if keys[lane] is None or rng.random() < drop:
                    continue
                pos0, pos1, ok = buckets.lookup(*keys[lane])
                if rng.random() < noise:
                    pos0 = rng.randrange(4096)
                    pos1 = rng.randrange(4096)
                    ok = rng.random() < 0.5
                lk[lane] = True
                cand[2 * lane] = pos0
                cand[2 * lane + 1] = pos1
                chk[lane] = ok
                buckets.insert(keys[lane][0], keys[lane][1], q + lane)
            tokens.append(('P', dict(pos=q, two=two, la=la, last=last, b0=b0, b1=b1, b2=b2, lk=lk, cand=cand, chk=chk)))
        pos += len(data)
    return tokens


def build_segment(rng, kind, start, slot3, total, short, first_code, history_bytes=None, incompressible=0.0, cut=0, bubbles=30):
    append = kind != EXACT
    seg = Segment(start, append, start if append else 0, slot3, kind != LANDING)
    seg.kind = kind
    seg.cut = cut
    seg.bubbles = bubbles
    buckets = Buckets()
    stream = []
    seg.decoy = {}
    if append:
        low = max(0, start - 1024)
        stream = list(history_bytes)
        # While the window lands, the copies hold stale bytes. Here the
        # stale bytes differ from the landed ones in places, and the new data
        # and the hash entries follow the stale ones, so a byte used before
        # it lands gives a copy that decodes wrongly.
        if kind == LANDING:
            for i in range(len(stream)):
                if rng.random() < 0.25:
                    stream[i] = rng.randrange(256)
        for i, byte in enumerate(history_bytes):
            seg.history[low + i] = byte
            seg.decoy[low + i] = stream[i]
        for x in range(low, start - 1):
            buckets.insert(stream[x - low], stream[x - low + 1], x)
    records = [('C', first_code)]
    for length in record_lengths(rng, total, short):
        if rng.random() < incompressible:
            piece = [rng.randrange(256) for _ in range(length)]
            stream.extend(piece)
        else:
            before = len(stream)
            grow(rng, stream, length, len(history_bytes) if append else 0)
            piece = stream[before:]
        records.append(('R', piece))
        if rng.random() < 0.05:
            records.append(('C', rng.choice([0, 3])))
    seg.tokens = make_pairs(rng, records, start, buckets, drop=0.08, noise=0.04)
    return seg


# FILES
def write_cases(path_stim, path_expect, segments):
    with open(path_stim, 'w') as stim, open(path_expect, 'w') as expect:
        for seg in segments:
            fields = [0, seg.start, int(seg.append), seg.n_pos, int(seg.slot3), seg.kind, seg.bubbles, seg.cut]
            stim.write(' '.join('%x' % v for v in fields + [0] * (15 - len(fields))) + '\n')
            for pos in sorted(seg.history):
                stim.write(' '.join('%x' % v for v in [3, pos, seg.history[pos], seg.decoy[pos]] + [0] * 11) + '\n')
            for token in seg.tokens:
                if token[0] == 'C':
                    stim.write(' '.join('%x' % v for v in [2, token[1]] + [0] * 13) + '\n')
                else:
                    p = token[1]
                    fields = [1, p['pos'], int(p['two']), p['b0'], p['b1'], p['b2'], int(p['la']), int(p['last']),
                              int(p['lk'][0]) | (int(p['lk'][1]) << 1), p['cand'][0], p['cand'][1], int(p['chk'][0]),
                              p['cand'][2], p['cand'][3], int(p['chk'][1])]
                    stim.write(' '.join('%x' % v for v in fields) + '\n')
            stim.write(' '.join(['4'] + ['0'] * 14) + '\n')
            if seg.kind == LANDING:
                expect.write('2' + ' 0' * 8 + '\n')
            else:
                for out in Encoder(seg).run():
                    tokens = out['tokens'] + [(0, 0)] * (2 - len(out['tokens']))
                    if not tokens[0][0] and not out['ctl']:
                        continue
                    fields = [0, len(out['tokens']), tokens[0][0], tokens[0][1], tokens[1][0], tokens[1][1],
                              int(out['ctl']), out['code'], int(out['scheme2'])]
                    expect.write(' '.join('%x' % v for v in fields) + '\n')
            expect.write('1' + ' 0' * 8 + '\n')


def read_segments(path_stim):
    segments = []
    for line in open(path_stim):
        v = [int(f, 16) for f in line.split()]
        if v[0] == 0:
            seg = Segment(v[1], bool(v[2]), v[3], bool(v[4]), v[5] != LANDING)
            seg.kind = v[5]
            seg.cut = v[7]
            segments.append(seg)
        elif v[0] == 3:
            seg.history[v[1]] = v[2]
        elif v[0] == 2:
            seg.tokens.append(('C', v[1]))
        elif v[0] == 1:
            seg.tokens.append(('P', dict(pos=v[1], two=bool(v[2]), b0=v[3], b1=v[4], b2=v[5], la=bool(v[6]),
                                         last=bool(v[7]))))
    return segments


# DECODE CHECK
def check(path_stim, path_out):
    segments = read_segments(path_stim)
    outputs = [[] for _ in segments]
    for line in open(path_out):
        v = [int(f, 16) for f in line.split()]
        tokens = [(v[2], v[3]), (v[4], v[5])][:v[1]]
        outputs[v[0]].append(dict(tokens=tokens, ctl=bool(v[6]), code=v[7], scheme2=bool(v[8])))
    failures = 0
    for index, seg in enumerate(segments):
        expected = []
        for token in seg.tokens:
            if token[0] == 'P':
                p = token[1]
                expected.append(p['b0'])
                if p['two']:
                    expected.append(p['b1'])
        data, far = decode(seg.history, seg.start, outputs[index])
        records = sum(1 for o in outputs[index] if o['ctl'] and o['code'] == 4)
        whole = seg.cut == 0
        if whole and data != expected or not whole and data != expected[:len(data)]:
            first = next((i for i, (a, b) in enumerate(zip(data, expected)) if a != b), min(len(data), len(expected)))
            print('segment %d: decoded bytes differ from the input at byte %d of %d' % (index, first, len(expected)))
            failures += 1
        else:
            print('segment %d: %d bytes, %d records decoded, %d copies from below N' % (index, len(data), records, far))
    return failures


def main():
    if sys.argv[1] == 'check':
        failures = check(sys.argv[2], sys.argv[3])
        sys.exit(1 if failures else 0)
    seed = int(sys.argv[1])
    rng = random.Random(seed)
    segments = []
    segments.append(build_segment(rng, EXACT, 0, True, 6000, 0.3, 5))
    segments.append(build_segment(rng, EXACT, 0, True, 4000, 0.5, 6, incompressible=0.4, bubbles=60))
    history = []
    grow(rng, history, 1024)
    segments.append(build_segment(rng, LANDED, 5003, True, 4000, 0.2, 1, history_bytes=history))
    history = []
    grow(rng, history, 700)
    segments.append(build_segment(rng, LANDED, 700, False, 3000, 0.2, 1, history_bytes=history, bubbles=10))
    history = []
    grow(rng, history, 1024)
    segments.append(build_segment(rng, LANDED, 3000000123, True, 3000, 0.2, 1, history_bytes=history, bubbles=0))
    segments.append(build_segment(rng, EXACT, 0, True, 3000, 0.3, 5, cut=900))
    history = []
    grow(rng, history, 1024)
    segments.append(build_segment(rng, LANDING, 9002, False, 5000, 0.2, 1, history_bytes=history))
    history = []
    grow(rng, history, 600)
    segments.append(build_segment(rng, LANDING, 600, False, 3000, 0.2, 1, history_bytes=history, bubbles=0))
    segments.append(build_segment(rng, EXACT, 0, True, 2000, 0.9, 6, incompressible=0.3, bubbles=0))
    write_cases(sys.argv[2], sys.argv[3], segments)


if __name__ == '__main__':
    main()
