#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sldc  # noqa: E402

PATIENCE = 16


# SYMBOLS

def parse_symbols(words):
    """The stream as (kind, bits, bytes, distance, source) with kind lit, copy or ctrl."""
    reader = sldc.BitReader(words)
    symbols = []
    scheme = 1
    position = 0
    while reader.bits_left() >= 9:
        start = reader.position
        if reader.get(9) == 0x1FF:
            code = reader.get(4)
            if code in (sldc.END_OF_RECORD, sldc.FLUSH, sldc.FILE_MARK):
                reader.align()
            if code in (sldc.SCHEME1, sldc.RESET1):
                scheme = 1
            elif code in (sldc.SCHEME2, sldc.RESET2):
                scheme = 2
            symbols.append(("ctrl", reader.position - start, 0, 0, 0))
            if code == sldc.END_MARKER:
                break
            continue
        reader.position = start
        if scheme == 2:
            value = reader.get(8)
            if value == 0xFF:
                reader.get(1)
            symbols.append(("lit", reader.position - start, 1, 0, 0))
            position += 1
        elif reader.get(1) == 0:
            reader.get(8)
            symbols.append(("lit", 9, 1, 0, 0))
            position += 1
        else:
            length = sldc.Decoder()._count(reader)
            displacement = reader.get(10)
            distance = (position - displacement) % sldc.WINDOW
            if distance == 0:
                distance = sldc.WINDOW
            symbols.append(("copy", reader.position - start, length, distance, position - distance))
            position += length
    return symbols


# UNPACKER

class Unpacker:
    """One entry a cycle: up to four literals, then at most one copy."""

    def __init__(self, symbols, word_count, released):
        self.symbols = symbols
        self.index = 0
        self.word_count = word_count
        self.words_in = 0
        self.fill = 0
        self.released = released
        self.lane = 0
        self.check = None
        self.ended = False
        self.second_copy = False
        self.view = 50

    def step(self, room, room2=False):
        # the refill is decided on the fill before this cycle's symbols
        refill = self.fill <= 64 and self.words_in < self.word_count
        pushed = self.check
        self.check = None
        issued = None
        if room and self.index < len(self.symbols):
            lits = []
            used = 0
            limit = 4 - self.lane if self.released else 4
            while (len(lits) < limit and self.index + len(lits) < len(self.symbols)
                   and self.symbols[self.index + len(lits)][0] == "lit"
                   and self.fill >= used + self.symbols[self.index + len(lits)][1]):
                used += self.symbols[self.index + len(lits)][1]
                lits.append(1)
            copy = None
            nxt = self.index + len(lits)
            if nxt < len(self.symbols) and self.symbols[nxt][0] == "copy" and len(lits) < 4:
                kind, bits, length, distance, source = self.symbols[nxt]
                if self.fill >= used + bits:
                    copy = (length, distance, source)
                    used += bits
            if lits or copy:
                self.index += len(lits) + (1 if copy else 0)
                issued = [(len(lits), copy)]
                self.lane = (self.lane + len(lits) + (copy[0] if copy else 0)) % 4
                nxt = self.index
                if (self.second_copy and copy and room2 and nxt < len(self.symbols)
                        and self.symbols[nxt][0] == "copy"):
                    kind, bits, length, distance, source = self.symbols[nxt]
                    if self.fill >= used + bits and used + bits <= self.view:
                        issued.append((0, (length, distance, source)))
                        used += bits
                        self.index += 1
                self.fill -= used
            elif self.symbols[self.index][0] == "ctrl" and self.fill >= min(self.symbols[self.index][1], 13):
                self.fill -= min(self.fill, self.symbols[self.index][1])
                self.index += 1
        elif room and self.index >= len(self.symbols) and self.words_in == self.word_count:
            self.ended = True
        if refill:
            self.fill += 32
            self.words_in += 1
        self.check = issued
        return pushed


# ENTRY STATE

class Entry:
    def __init__(self, lit_count, copy):
        self.lits = lit_count
        self.lits_done = 0
        self.copy = copy is not None
        self.length = copy[0] if copy else 0
        self.distance = copy[1] if copy else 0
        self.remain = self.length
        self.source = copy[2] if copy else 0

    def near(self, near_limit):
        return self.distance <= near_limit


class Planner:
    def __init__(self, released, near_limit, entries=2, lookahead=2, pair_far=False):
        self.pair_far = pair_far
        self.released = released
        self.near_limit = near_limit
        self.entries = 1 if released else entries
        self.lookahead = lookahead
        self.queue = []
        self.address = 0                  # position of the next byte
        self.last_read = None             # word read in the previous cycle
        self.reads = 0
        self.far_checks = []              # (read cycle, source position, destination position)
        self.early_reads = 0
        self.short = {}

    def plan(self, cycle):
        """Plan one group; returns the byte count, or None when nothing issues."""
        if not self.queue:
            self.last_read = None
            return None
        group = 0
        read_word = None
        far_used = False
        pops = 0
        reason = "entries"
        limit = 4 - (self.address & 3) if self.released else 4
        for entry in self.queue[:self.entries]:
            if group >= limit:
                reason = None
                break
            lits = min(entry.lits - entry.lits_done, limit - group)
            entry.lits_done += lits
            group += lits
            if entry.lits_done < entry.lits:
                reason = None
                break
            if entry.copy and group < limit:
                room = limit - group
                if entry.near(self.near_limit):
                    take = min(entry.remain, room)
                elif far_used and not (self.pair_far and read_word is None):
                    take = 0
                    reason = "second far copy"
                else:
                    word = entry.source >> 2
                    offset = entry.source & 3
                    reuse = self.last_read == word and not far_used
                    available = 4 if reuse else 4 - offset
                    take = min(entry.remain, room, available)
                    far_used = True
                    if take == available and take < entry.remain and take < room:
                        reason = "first far read"
                    if reuse:
                        if self.released or entry.source + take - 1 >= 4 * word + 4:
                            read_word = word + 1
                    else:
                        read_word = word
                    for k in range(take):
                        source = entry.source + k
                        read_cycle = cycle - 1 if reuse and (source >> 2) == word else cycle
                        self.far_checks.append((read_cycle, source, self.address + group + k))
                entry.remain -= take
                entry.source += take
                group += take
                if entry.remain:
                    if reason == "entries":
                        reason = None
                    break
            elif entry.copy:
                reason = None
                break
            pops += 1
            if self.released:
                reason = "one token"
                break
        if pops == len(self.queue) and pops < self.entries and group < limit:
            reason = "queue"
        if group < 4:
            reason = reason or "other"
            self.short[reason] = self.short.get(reason, 0) + 4 - group

        # A far copy's first read goes a cycle early when the port is free
        if not self.released and read_word is None:
            before = 0
            for entry in self.queue[pops:pops + self.lookahead]:
                before += entry.lits - entry.lits_done
                if before >= 4:
                    break
                if entry.copy and not entry.near(self.near_limit):
                    if entry.remain == entry.length:
                        read_word = entry.source >> 2
                        self.early_reads += 1
                    break
                if entry.copy:
                    before += entry.remain
                    if before >= 4:
                        break

        del self.queue[:pops]
        self.address += group
        self.last_read = read_word
        if read_word is not None:
            self.reads += 1
        return group


# INSERT QUEUES

def bank_of(position, data):
    first = data[position]
    second = data[position + 1]
    return (first ^ second) & 3


class BankQueues:
    """One queue a bank, or the two released ports."""

    def __init__(self, released, depth, claim):
        self.released = released
        self.depth = depth
        self.claim = claim
        self.queues = [[] for _ in range(4)]        # [bank] -> list of [key, wait]
        self.ports = [None, None]                   # released: [bank, wait]
        self.second = [0, 0, 0, 0]                  # window mode: wait of each bank's next key
        self.inserted = 0

    def free(self, bank):
        return self.depth - len(self.queues[bank])

    def step_window(self, cycle, second_present):
        """One head a bank; the bank's next key waits in the key window and counts there."""
        for bank in range(4):
            queue = self.queues[bank]
            if not queue:
                self.second[bank] = 0
                continue
            if not self.claim(cycle, bank) or queue[0][1] == PATIENCE:
                queue.pop(0)
                self.inserted += 1
            else:
                queue[0][1] = min(queue[0][1] + 1, PATIENCE)
            if second_present[bank]:
                self.second[bank] = min(self.second[bank] + 1, PATIENCE)
            else:
                self.second[bank] = 0

    def step(self, cycle):
        if self.released:
            eligible = []
            for index, port in enumerate(self.ports):
                if port is None:
                    continue
                bank, wait = port
                if not self.claim(cycle, bank) or wait == PATIENCE:
                    eligible.append(index)
            if len(eligible) == 2 and self.ports[0][0] == self.ports[1][0]:
                if self.ports[1][1] > self.ports[0][1]:
                    eligible = [1]
                else:
                    eligible = [0]
            granted = []
            for index in eligible:
                granted.append(index)
            for index, port in enumerate(self.ports):
                if port is not None and index not in granted and port[1] < PATIENCE:
                    port[1] += 1
            for index in granted:
                self.ports[index] = None
                self.inserted += 1
            return
        for bank in range(4):
            queue = self.queues[bank]
            if not queue:
                continue
            oldest = queue[:2]
            if not self.claim(cycle, bank) or queue[0][1] == PATIENCE:
                queue.pop(0)
                self.inserted += 1
            for entry in oldest:
                if entry in queue and entry[1] < PATIENCE:
                    entry[1] += 1


# WHOLE MODEL

def run(words, n, released, depth=2, word_queue=5, near_limit=22, claim=None, data=None,
        start_latency=3, trace=None, symbol_room=2, entries=2, lookahead=2, pair_far=False,
        keys=True, ports=None, room_after_pop=False, key_words=1, bank_pushes=2,
        window_second=False, write_delay=1, second_copy=False, view=50, free_after_grant=True):
    symbols = parse_symbols(words)
    unpack = Unpacker(symbols, len(words), released)
    unpack.second_copy = second_copy
    unpack.view = view
    plan = Planner(released, near_limit, entries, lookahead, pair_far)
    claim = claim or (lambda cycle, bank: False)
    ports = released if ports is None else ports
    inserts = BankQueues(ports, depth, claim)
    low = max(1, n - 1023) if keys else n

    stages = []                # (cycle at stage 3, group bytes)
    assembled = 0              # bytes through the assembly
    words_out = []             # released: groups as (position, count); new: words
    stage_item = None          # released: [position, count, pending keys]; new: same for a word
    landing_busy = False
    write_cycle = {}           # hist3 word -> cycle of its write edge
    queue_limit = 5 if released else word_queue

    cycle = 0
    position_out = 0
    ended_cycle = None
    while True:
        cycle += 1
        if cycle > 200000:
            raise RuntimeError("model does not finish")

        queued = len(plan.queue)
        # groups in stages 1 to 3 and every word not yet popped count against the queue
        flight = sum(1 for item in stages if item[0] >= cycle)
        held = len(words_out) + (stage_item is not None)
        credit = held + flight < queue_limit
        group = plan.plan(cycle) if credit else None
        if group is None and not credit:
            plan.last_read = None
            if plan.queue:
                plan.short["landing and keys"] = plan.short.get("landing and keys", 0) + 4
        if not plan.queue and group is None:
            if plan.address == 0:
                plan.short["start"] = plan.short.get("start", 0) + 4
            elif plan.address >= n:
                plan.short["end"] = plan.short.get("end", 0) + 4
            else:
                plan.short["queue"] = plan.short.get("queue", 0) + 4
        if group:
            stages.append((cycle + 3, group))

        # the unpacker issues while the queue has room for the entry in its check stage
        if room_after_pop:
            queued = len(plan.queue)
        room = cycle > start_latency and queued <= symbol_room
        room2 = cycle > start_latency and queued <= symbol_room - 1
        pushed = unpack.step(room, room2)
        for entry in pushed or []:
            plan.queue.append(Entry(*entry))

        # assembly and hist3 write in stage 3
        for item in [item for item in stages if item[0] == cycle]:
            stages.remove(item)
            first = assembled
            assembled += item[1]
            if released:
                write_cycle[first >> 2] = cycle + 1
                words_out.append([first, item[1], None])
            else:
                for word in range(first >> 2, assembled >> 2):
                    write_cycle[word] = cycle + write_delay
                    words_out.append([word * 4, 4, None])
        if not released and unpack.ended and not stages and not plan.queue and assembled & 3 \
                and (assembled >> 2) not in write_cycle:
            write_cycle[assembled >> 2] = cycle + write_delay
            words_out.append([assembled & ~3, assembled & 3, None])
        for item in words_out:
            if item[2] is None:
                item[2] = [y - 1 for y in range(item[0], item[0] + item[1]) if low <= y <= n - 1]

        # landing and inserts
        # the queues report their free entries after this cycle's grants
        if not free_after_grant:
            free_before = [inserts.free(bank) for bank in range(4)]
        if window_second:
            window_keys = []
            if stage_item is not None:
                window_keys += stage_item[2]
            for item in words_out[:key_words - 1]:
                window_keys += item[2]
            present = [any(bank_of(key, data) == bank for key in window_keys) for bank in range(4)]
            had_head = [bool(queue) for queue in inserts.queues]
            inserts.step_window(cycle, present)
        else:
            inserts.step(cycle)
        free = [inserts.free(bank) for bank in range(4)] if free_after_grant else free_before
        if stage_item is not None:
            position, count, pending = stage_item
            if ports:
                for index in range(2):
                    if inserts.ports[index] is None and pending:
                        key = pending.pop(0)
                        inserts.ports[index] = [bank_of(key, data), 0]
            else:
                # keys of the stage's word and of the next key_words - 1 words in the queue
                window = [pending] + [item[2] for item in words_out[:key_words - 1]]
                for bank in range(4):
                    room = min(free[bank], bank_pushes)
                    for keys in window:
                        for key in [key for key in keys if bank_of(key, data) == bank]:
                            if room == 0:
                                break
                            wait = 0
                            if window_second and had_head[bank]:
                                wait = inserts.second[bank]
                                inserts.second[bank] = 0
                            inserts.queues[bank].append([key, wait])
                            keys.remove(key)
                            room -= 1
            if not pending:
                stage_item = None
        if stage_item is None and words_out:
            position, count, keys = words_out.pop(0)
            stage_item = [position, count, keys]
            position_out = position + count

        idle_queues = all(not queue for queue in inserts.queues) and inserts.ports == [None, None]
        if (unpack.ended and not plan.queue and not stages and not words_out and stage_item is None
                and idle_queues and unpack.check is None and position_out >= n):
            ended_cycle = cycle
            break
        if trace:
            trace(cycle, unpack, plan, inserts)

    # hist3 visibility: every far byte must be read after its word was written
    unsafe = []
    for read_cycle, source, destination in plan.far_checks:
        written = write_cycle.get(source >> 2)
        if written is None or written > read_cycle + 1 - 1:
            unsafe.append((read_cycle, source, destination, written))
    return {
        "cycles": ended_cycle,
        "bytes": assembled,
        "reads": plan.reads,
        "short": plan.short,
        "early_reads": plan.early_reads,
        "unsafe": unsafe,
        "inserted": inserts.inserted,
    }


def read_case(path):
    """Readback words, N and host bytes of a tests/cases file."""
    words = []
    n = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        code = value >> 32
        if code & 0xF0 == 0x20:
            words.append(value & 0xFFFFFFFF)
        elif code == 0x02 and n is None:
            n = value & 0xFFFFFFFF
    return words, n


# DESIGNS
# The released decoder, the three built attempts of the rate change and the
# variants that were weighed against their area. "window" is the built design.
DESIGNS = {
    "released": dict(released=True),
    "queues": dict(depth=2, near_limit=22, write_delay=1, pair_far=True, lookahead=1,
                   free_after_grant=False),
    "queues-same-cycle": dict(depth=2, near_limit=22, write_delay=1, pair_far=True, lookahead=1,
                              room_after_pop=True),
    "window": dict(depth=1, bank_pushes=1, key_words=2, window_second=True, pair_far=True,
                   lookahead=1, room_after_pop=True, near_limit=18, write_delay=0),
    "window-three-words": dict(depth=1, bank_pushes=1, key_words=3, window_second=True,
                               pair_far=True, lookahead=1, room_after_pop=True, near_limit=18,
                               write_delay=0),
    "window-symbols-5": dict(depth=1, bank_pushes=1, key_words=2, window_second=True,
                             pair_far=True, lookahead=1, room_after_pop=True, near_limit=18,
                             write_delay=0, symbol_room=3),
    "window-second-copy": dict(depth=1, bank_pushes=1, key_words=2, window_second=True,
                               pair_far=True, lookahead=1, room_after_pop=True, near_limit=18,
                               write_delay=0, second_copy=True, view=64),
    "queues-4": dict(depth=4, near_limit=18, write_delay=0, pair_far=True, lookahead=1,
                     room_after_pop=True),
    "unbounded": dict(depth=64, word_queue=16, symbol_room=14, near_limit=18, write_delay=0,
                      pair_far=True, lookahead=1, room_after_pop=True),
    "no-keys": dict(depth=1, bank_pushes=1, key_words=2, window_second=True, pair_far=True,
                    lookahead=1, room_after_pop=True, near_limit=18, write_delay=0, keys=False),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="rebuild decoder cycle model")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--design", action="append", choices=sorted(DESIGNS))
    parser.add_argument("--near-limit", type=int, default=None)
    parser.add_argument("--starve-bank", type=int, default=None)
    args = parser.parse_args(argv)
    designs = args.design or ["released", "window"]
    failed = False
    for path in args.cases:
        words, n = read_case(path)
        data = bytes(sldc.rebuild(words, [False] * len(words), n)[2].data)
        claim = None
        if args.starve_bank is not None:
            claim = lambda cycle, bank: bank == args.starve_bank  # noqa: E731
        for name in designs:
            settings = dict(DESIGNS[name])
            released = settings.pop("released", False)
            if args.near_limit is not None:
                settings["near_limit"] = args.near_limit
            result = run(words, n, released, claim=claim, data=data, **settings)
            losses = ", ".join("%s %.2f" % (cause, slots / 4)
                               for cause, slots in sorted(result["short"].items()))
            print("%-24s %-20s cycles %6d  unsafe reads %d  (%s)" % (
                os.path.basename(path), name, result["cycles"], len(result["unsafe"]), losses))
            if result["unsafe"]:
                failed = True
                for read_cycle, source, destination, written in result["unsafe"][:4]:
                    print("  unsafe: byte %d read in cycle %d for position %d, its word written "
                          "at the edge after cycle %s" % (source, read_cycle, destination, written))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
