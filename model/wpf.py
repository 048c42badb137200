#!/usr/bin/env python3
import argparse
import random
import sys

PORTS = 16
SLICES = 4
PORTS_PER_SLICE = 4
BANKS = 8
BANK_WORDS = 256
STAGES = 4
WATCH_ENTRIES = 6
MASK64 = (1 << 64) - 1


# ADDRESS SPLIT AND BANK HASH

def memory_id(addr):
    return (addr >> 24) & 0xFF


def page(addr):
    return (addr >> 16) & 0xFF


def bitmap_place(memory, page_number):
    """Bank, bank word and bit of the page bit of (memory, page)."""
    bank = (page_number & 7) ^ (memory & 7)
    return bank, memory & 0xFF, (page_number >> 3) & 0x1F


def bitmap_page(bank, word, bit):
    """Inverse of bitmap_place."""
    memory = word
    return memory, (bit << 3) | (bank ^ (memory & 7))


class Bitmap:
    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.index = 0

    def mark(self, memory, page_number, value=True):
        bank, word, bit = bitmap_place(memory, page_number)
        if value:
            self.words[bank][word] |= 1 << bit
        else:
            self.words[bank][word] &= ~(1 << bit)

    def marked(self, addr):
        bank, word, bit = bitmap_place(memory_id(addr), page(addr))
        return bool((self.words[bank][word] >> bit) & 1)

    # register view: BITMAP_INDEX [10:8] bank, [7:0] word
    def write_index(self, value):
        self.index = value & 0x7FF

    def write_data(self, value):
        self.words[self.index >> 8][self.index & 0xFF] = value & 0xFFFFFFFF
        self.index = (self.index + 1) & 0x7FF

    def read_data(self):
        value = self.words[self.index >> 8][self.index & 0xFF]
        self.index = (self.index + 1) & 0x7FF
        return value


# WATCH ENTRIES

def merge_word(byte_enables, write_data, prior):
    word = 0
    for byte in range(8):
        source = write_data if (byte_enables >> byte) & 1 else prior
        word |= source & (0xFF << (8 * byte))
    return word


class WatchEntry:
    def __init__(self, lo=0, hi=0, value=0, mask=0, enable=False, reads=False, writes=False):
        self.lo, self.hi = lo, hi
        self.value, self.mask = value, mask
        self.enable, self.reads, self.writes = enable, reads, writes

    def matches(self, addr, byte_enables, write_data, prior):
        if not self.enable:
            return False
        is_write = byte_enables != 0
        if not (self.writes if is_write else self.reads):
            return False
        if not self.lo <= addr <= self.hi:
            return False
        word = merge_word(byte_enables, write_data, prior) if is_write else prior
        return ((word ^ self.value) & self.mask & MASK64) == 0

    # register view, local address 0x040 + 8e + k
    def read_register(self, k):
        fields = [self.lo, self.hi,
                  self.value & 0xFFFFFFFF, self.value >> 32,
                  self.mask & 0xFFFFFFFF, self.mask >> 32,
                  int(self.enable) | int(self.reads) << 1 | int(self.writes) << 2]
        return fields[k] if k < len(fields) else 0

    def write_register(self, k, data):
        data &= 0xFFFFFFFF
        if k == 0:
            self.lo = data
        elif k == 1:
            self.hi = data
        elif k == 2:
            self.value = (self.value & ~0xFFFFFFFF) | data
        elif k == 3:
            self.value = (self.value & 0xFFFFFFFF) | data << 32
        elif k == 4:
            self.mask = (self.mask & ~0xFFFFFFFF) | data
        elif k == 5:
            self.mask = (self.mask & 0xFFFFFFFF) | data << 32
        elif k == 6:
            self.enable, self.reads, self.writes = bool(data & 1), bool(data & 2), bool(data & 4)


def first_hit(entries, addr, byte_enables, write_data, prior):
    """The lowest matching entry, or None."""
    for number, entry in enumerate(entries):
        if entry.matches(addr, byte_enables, write_data, prior):
            return number
    return None


# LOG RECORD

RECORD_FIELDS = [
    # name, lsb, width
    ("timestamp", 0, 48),
    ("port", 48, 4),
    ("entry", 52, 4),
    ("byte_enables", 56, 8),
    ("address", 64, 32),
    ("write_data", 96, 64),
    ("prior", 160, 64),
    ("sequence", 224, 32),
]


def pack_record(**fields):
    record = 0
    for name, lsb, width in RECORD_FIELDS:
        record |= (fields[name] & ((1 << width) - 1)) << lsb
    return record


def unpack_record(record):
    return {name: (record >> lsb) & ((1 << width) - 1) for name, lsb, width in RECORD_FIELDS}


def rebuild_timestamp(count, stamp):
    """Full timestamp from the current count and the 16-bit stamp of the tap cycle."""
    return count - (((count & 0xFFFF) - stamp) % 65536)


# SLICE

class Slice:
    def __init__(self, index, entries=WATCH_ENTRIES):
        self.index = index
        self.bitmap = Bitmap()
        self.entries = [WatchEntry() for _ in range(entries)]
        self.sequence = 0
        self.events = self.marked = self.hits = 0

    def lookup(self, port, tap_cycle, addr, byte_enables, write_data, prior):
        """Returns (hit entry or None, record or None) for one event."""
        self.events += 1
        if not self.bitmap.marked(addr):
            return None, None
        self.marked += 1
        entry = first_hit(self.entries, addr, byte_enables, write_data, prior)
        if entry is None:
            return None, None
        self.hits += 1
        if byte_enables == 0:
            return entry, None
        record = pack_record(timestamp=tap_cycle, port=port, entry=entry, byte_enables=byte_enables,
                             address=addr, write_data=write_data, prior=prior, sequence=self.sequence)
        self.sequence += 1
        return entry, record


# TRIGGER SEQUENCER

class Stage:
    def __init__(self):
        self.target = 0
        self.slices = 0
        self.reads = False
        self.writes = False
        self.entries = 0

    def selects(self, hit):
        slice_index, entry, is_write = hit
        return (bool((self.slices >> slice_index) & 1)
                and bool((self.entries >> entry) & 1)
                and (self.writes if is_write else self.reads))


class Sequencer:
    def __init__(self):
        self.stages = [Stage() for _ in range(STAGES)]
        self.last = 0
        self.armed = False
        self.active = 0
        self.counts = [0] * STAGES
        self.trig = False

    def arm(self):
        self.armed = True
        self.trig = False
        self.active = 0
        self.counts[0] = 0

    def cycle(self, hits):
        """Hits that reach the collection register in one cycle, as (slice, entry, is_write)."""
        if not self.armed:
            return
        stage = self.stages[self.active]
        target = max(stage.target, 1)
        selected = sum(1 for hit in hits if stage.selects(hit))
        self.counts[self.active] = min(self.counts[self.active] + selected, target)
        if self.counts[self.active] < target:
            return

        # surplus hits of this cycle count for no later stage
        if self.active == self.last:
            self.armed = False
            self.trig = True
        else:
            self.active += 1
            self.counts[self.active] = 0


# SELF-TEST

def check_hash():
    seen = set()
    for memory in range(256):
        for page_number in range(256):
            place = bitmap_place(memory, page_number)
            assert place not in seen, place
            seen.add(place)
            assert bitmap_page(*place) == (memory, page_number)
    assert len(seen) == BANKS * BANK_WORDS * 32

    # equal pages of memories 0 to 7 spread over all eight banks
    assert {bitmap_place(memory, 0x40)[0] for memory in range(8)} == set(range(BANKS))

    # memory 0 page 0 and memory 8 page 0 meet on bank 0
    assert bitmap_place(0, 0)[0] == bitmap_place(8, 0)[0] == 0


def check_bitmap_registers():
    bitmap = Bitmap()
    bitmap.write_index(0x7FF)
    bitmap.write_data(0x12345678)
    assert bitmap.index == 0
    assert bitmap.words[7][255] == 0x12345678
    bitmap.write_index(0x2FE)
    bitmap.write_data(1)
    bitmap.write_data(2)
    assert bitmap.index == 0x300
    assert bitmap.words[2][0xFE] == 1 and bitmap.words[2][0xFF] == 2

    # page (m, g) lands in bank g[2:0] ^ m[2:0], word m, bit g[7:3]
    bitmap = Bitmap()
    bitmap.mark(0x35, 0x9A)
    assert bitmap.words[0x2 ^ 0x5][0x35] == 1 << 0x13
    assert bitmap.marked(0x359A0042)
    assert not bitmap.marked(0x359B0042)


def check_match_rules():
    prior = 0x1122334455667788
    write_data = 0xA0B0C0D0E0F00102

    assert merge_word(0x00, write_data, prior) == prior
    assert merge_word(0xFF, write_data, prior) == write_data
    assert merge_word(0x01, write_data, prior) == 0x1122334455667702
    assert merge_word(0x80, write_data, prior) == 0xA022334455667788

    # inclusive range on the full address
    entry = WatchEntry(lo=0x10000000, hi=0x10000010, enable=True, reads=True, writes=True)
    assert entry.matches(0x10000000, 0, 0, 0)
    assert entry.matches(0x10000010, 0, 0, 0)
    assert not entry.matches(0x10000011, 0, 0, 0)
    assert not entry.matches(0x0FFFFFFF, 0, 0, 0)

    # reads compare the prior contents
    entry = WatchEntry(lo=0, hi=0xFFFFFFFF, value=0x88, mask=0xFF, enable=True, reads=True)
    assert entry.matches(0x100, 0x00, 0x00, prior)
    assert not entry.matches(0x100, 0x00, 0x00, prior ^ 0x1)
    assert not entry.matches(0x100, 0x02, 0x00, prior)

    # writes compare the merged word, so unwritten bytes keep the prior contents
    entry = WatchEntry(lo=0, hi=0xFFFFFFFF, value=0x0288, mask=0xFFFF, enable=True, writes=True)
    assert entry.matches(0x100, 0x02, 0x0200, prior)
    assert not entry.matches(0x100, 0x03, 0x0200, prior)
    assert not entry.matches(0x100, 0x00, 0x0200, prior)

    # disabled entries never match, and the lowest entry wins
    entries = [WatchEntry(lo=0, hi=0xFFFFFFFF, reads=True, writes=True),
               WatchEntry(lo=0x100, hi=0x1FF, enable=True, writes=True),
               WatchEntry(lo=0, hi=0xFFFFFFFF, enable=True, reads=True, writes=True)]
    assert first_hit(entries, 0x180, 0xFF, 0, 0) == 1
    assert first_hit(entries, 0x180, 0x00, 0, 0) == 2
    assert first_hit(entries, 0x280, 0xFF, 0, 0) == 2
    entries[2].enable = False
    assert first_hit(entries, 0x280, 0xFF, 0, 0) is None

    # register view round trip
    entry = WatchEntry()
    for k, data in enumerate([0x10, 0x20, 0x11111111, 0x22222222, 0x33333333, 0x44444444, 0xFF]):
        entry.write_register(k, data)
    assert entry.value == 0x2222222211111111 and entry.mask == 0x4444444433333333
    assert entry.read_register(6) == 7 and entry.read_register(7) == 0


def check_record():
    rng = random.Random(7)
    for _ in range(200):
        fields = {name: rng.getrandbits(width) for name, _, width in RECORD_FIELDS}
        assert unpack_record(pack_record(**fields)) == fields
    record = pack_record(timestamp=5, port=9, entry=3, byte_enables=0x0F, address=0x01020304,
                         write_data=0xAA, prior=0xBB, sequence=2)
    assert record >> 224 == 2 and (record >> 48) & 0xF == 9

    # the rebuilt timestamp is exact for waits below 65,536 cycles
    for count in [0, 5, 65535, 65536, 70000, 2**40 + 12345]:
        for wait in [0, 1, 200, 65535]:
            if wait <= count:
                assert rebuild_timestamp(count, (count - wait) & 0xFFFF) == count - wait


def check_slice():
    rng = random.Random(3)
    unit = Slice(1)
    unit.bitmap.mark(0x21, 0x05)
    unit.entries[2] = WatchEntry(lo=0x21050000, hi=0x2105FFFF, enable=True, reads=True, writes=True)
    unit.entries[4] = WatchEntry(lo=0, hi=0xFFFFFFFF, enable=True, writes=True)

    entry, record = unit.lookup(5, 100, 0x21050010, 0x00, rng.getrandbits(64), 0x55)
    assert entry == 2 and record is None
    entry, record = unit.lookup(6, 101, 0x21050020, 0x0F, 0x1234, 0x55)
    assert entry == 2 and unpack_record(record)["sequence"] == 0
    entry, record = unit.lookup(6, 102, 0x21060020, 0x0F, 0x1234, 0x55)
    assert entry is None and record is None
    assert (unit.events, unit.marked, unit.hits) == (3, 2, 2)


def check_sequencer():
    every = (0, 0, True)

    def stage(target, slices=0xF, reads=True, writes=True, entries=0xFFFF):
        result = Stage()
        result.target, result.slices, result.reads, result.writes, result.entries = target, slices, reads, writes, entries
        return result

    # target 0 acts as 1
    unit = Sequencer()
    unit.stages[0] = stage(0)
    unit.arm()
    unit.cycle([every])
    assert unit.trig and not unit.armed

    # hits of one cycle count only for the stage active at its start
    unit = Sequencer()
    unit.stages[0] = stage(1, entries=1 << 0)
    unit.stages[1] = stage(1, entries=1 << 1)
    unit.last = 1
    unit.arm()
    unit.cycle([(0, 0, True), (1, 1, True)])
    assert unit.active == 1 and unit.counts[1] == 0 and not unit.trig
    unit.cycle([(1, 1, True)])
    assert unit.trig

    # surplus hits are dropped
    unit = Sequencer()
    unit.stages[0] = stage(2)
    unit.stages[1] = stage(3)
    unit.last = 1
    unit.arm()
    unit.cycle([every, every, every])
    assert unit.active == 1 and unit.counts == [2, 0, 0, 0]

    # selection by slice, entry and access type
    unit = Sequencer()
    unit.stages[0] = stage(1, slices=0b0100, reads=False, entries=1 << 3)
    unit.arm()
    unit.cycle([(1, 3, True), (2, 2, True), (2, 3, False)])
    assert not unit.trig
    unit.cycle([(2, 3, True)])
    assert unit.trig

    # trig_out holds until re-armed
    unit.cycle([(2, 3, True)])
    assert unit.trig
    unit.arm()
    assert not unit.trig and unit.armed

    # idle sequencer ignores hits
    unit = Sequencer()
    unit.stages[0] = stage(1)
    unit.cycle([every])
    assert not unit.trig


def main():
    parser = argparse.ArgumentParser(description="Reference rules of the watchpoint filter.")
    parser.add_argument("--check", action="store_true", help="run the self-test")
    args = parser.parse_args()
    if not args.check:
        parser.print_help()
        return 0
    for test in (check_hash, check_bitmap_registers, check_match_rules, check_record, check_slice, check_sequencer):
        test()
        print(f"{test.__name__}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
