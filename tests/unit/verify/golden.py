MATCH = 1
MISMATCH = 2
UNKNOWN = 0

MAX_DISTANCE = 1008
MAX_COUNT = 271


def copy_token(count, disp):
    if count < 4:
        return 13, (0b10 << 11) | ((count - 2) << 10) | disp
    if count < 8:
        return 15, (0b110 << 12) | ((count - 4) << 10) | disp
    if count < 16:
        return 17, (0b1110 << 13) | ((count - 8) << 10) | disp
    if count < 32:
        return 19, (0b11110 << 14) | ((count - 16) << 10) | disp
    return 23, (0b11111 << 18) | ((count - 32) << 10) | disp


def literal_token(byte):
    return 9, byte


def scheme2_token(byte):
    if byte == 0xFF:
        return 9, byte << 1
    return 8, byte


class Segment:
    def __init__(self, start, append, n_pos, slot3, landed):
        self.start = start
        self.append = append
        self.n_pos = n_pos
        self.slot3 = slot3
        self.landed = landed
        self.history = {}
        self.tokens = []


class Encoder:
    def __init__(self, segment):
        self.seg = segment
        self.bytes = dict(segment.history)
        self.slots = [dict(dist=None, load=0, prev=None, prev_landed=False) for _ in range(4)]
        self.mismatch = []
        self.scheme = 1
        self.c1 = 0
        self.c2 = 0
        self.active = False
        self.m_slot = 0
        self.m_dist = 0
        self.m_start = 0
        self.m_len = 0

    def run(self):
        out = []
        for token in self.seg.tokens:
            if token[0] == 'C':
                out.append(self.command(token[1]))
            else:
                out.append(self.pair(token[1]))
        return out

    def command(self, code):
        if code in (5, 1):
            self.scheme = 1
        elif code in (6, 2):
            self.scheme = 2
        return dict(tokens=[], ctl=True, code=code, scheme2=(self.scheme == 2))

    def pair(self, p):
        seg = self.seg
        q = p['pos']
        b = [p['b0'], p['b1'], p['b2']]
        present = [0] + ([1] if p['two'] else []) + ([2] if p['la'] else [])
        for k in present:
            self.bytes[q + k] = b[k]
        j = len(self.mismatch)

        # SLOT UPDATE
        loaded = [False] * 4
        for s in range(4):
            lane = s // 2
            x = q + lane
            cand = None
            offer = p['lk'][lane]
            if s % 2 == 0 and not p['chk'][lane]:
                offer = False
            if s == 3 and not seg.slot3:
                offer = False
            if offer:
                c = p['cand'][s]
                d = (x - c) % 4096
                if 1 <= d <= MAX_DISTANCE and d <= x:
                    cand = d
            slot = self.slots[s]
            keep = False
            if slot['dist'] is not None:
                age = j - slot['load']
                if age <= 2 or not self.mismatch[j - 3][s]:
                    keep = True
            if not keep:
                if cand is not None:
                    slot['dist'] = cand
                    slot['load'] = j
                    loaded[s] = True
                else:
                    slot['dist'] = None

        # SOURCE BYTES
        results = [[UNKNOWN] * 3 for _ in range(4)]
        for s in range(4):
            slot = self.slots[s]
            d = slot['dist']
            new_prev = None
            if d is not None and d < 16:
                for k in present:
                    src = q + k - d
                    if src >= seg.start:
                        results[s][k] = MATCH if self.bytes[src] == b[k] else MISMATCH
            elif d is not None:
                if loaded[s]:
                    read = ((q + s // 2 - d) % 1024) // 4
                else:
                    read = ((q + max(present) - d) % 1024) // 4
                for k in present:
                    src = q + k - d
                    word = (src % 1024) // 4
                    known = word == read
                    if not known and slot['prev'] is not None and word == slot['prev']:
                        known = not (seg.append and src < seg.n_pos and not slot['prev_landed'])
                    if known:
                        results[s][k] = MATCH if self.bytes[src] == b[k] else MISMATCH
                new_prev = read
            slot['prev'] = new_prev
            slot['prev_landed'] = seg.landed
        self.mismatch.append([any(results[s][k] == MISMATCH for k in present if k < 2) for s in range(4)])

        # PARSER
        s1 = []
        positions = [0] + ([1] if p['two'] else [])
        for k in positions:
            x = q + k
            last_x = p['last'] and k == positions[-1]
            if self.active:
                self.m_len += 1
                same = self.slots[self.m_slot]['dist'] == self.m_dist
                follows = same and results[self.m_slot][k + 1] == MATCH
                if not last_x and self.m_len < MAX_COUNT and follows:
                    continue
                s1.append(copy_token(self.m_len, (self.m_start - self.m_dist) % 1024))
                self.active = False
            else:
                chosen = None
                if not last_x:
                    for s in range(4):
                        if results[s][k] == MATCH and results[s][k + 1] == MATCH:
                            chosen = s
                            break
                if chosen is None:
                    s1.append(literal_token(b[k]))
                else:
                    self.active = True
                    self.m_slot = chosen
                    self.m_dist = self.slots[chosen]['dist']
                    self.m_start = x
                    self.m_len = 1

        # SCHEME CHOICE
        self.c1 += sum(t[0] for t in s1)
        for k in positions:
            self.c2 += 9 if b[k] == 0xFF else 8
        if self.scheme == 2:
            tokens = [scheme2_token(b[k]) for k in positions]
        else:
            tokens = s1
        result = dict(tokens=tokens, ctl=False, code=0, scheme2=False)
        if p['last']:
            if self.c2 < self.c1:
                self.scheme = 2
            elif self.c1 < self.c2:
                self.scheme = 1
            self.c1 = 0
            self.c2 = 0
            result.update(ctl=True, code=4, scheme2=(self.scheme == 2))
        return result


def decode(history, start, outputs):
    window = [None] * 1024
    for pos, byte in history.items():
        window[pos % 1024] = byte
    pos = start
    scheme = 1
    data = []
    far_sources = 0

    def put(byte):
        nonlocal pos
        window[pos % 1024] = byte
        data.append(byte)
        pos += 1

    for out in outputs:
        for length, bits in out['tokens']:
            if scheme == 2:
                put(0xFF if length == 9 else bits)
            elif length == 9 and not bits >> 8:
                put(bits & 0xFF)
            else:
                disp = bits & 0x3FF
                field = bits >> 10
                base, width = {13: (2, 1), 15: (4, 2), 17: (8, 3), 19: (16, 4), 23: (32, 8)}[length]
                count = base + (field & ((1 << width) - 1))
                distance = (pos - disp) % 1024
                if start > 0 and pos - distance < start:
                    far_sources += 1
                for i in range(count):
                    put(window[(disp + i) % 1024])
        if out['ctl']:
            scheme = 2 if out['scheme2'] else 1
    return data, far_sources
