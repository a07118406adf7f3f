import sys

# STIMULUS OPS
OP_WORD = 1
OP_WRITE = 2
OP_READ = 3
OP_IDLE = 4
OP_DRAIN = 5
OP_RESET = 6
OP_UNMAPPED = 7

RESET_CLK = 1
RESET_APB = 2

EXP_WORD = 1
EXP_MARKER = 2

# WORD TYPES
TYPE_TRACK = 0
TYPE_HEADER = 1
TYPE_TRAILER = 2

EMPTY = 0x3FF
LAYERS = 6
EVENT_LIMIT = 256
BUCKET_LIMIT = 16
MASK64 = (1 << 64) - 1

# REGISTER MAP
ADDR_ID = 0x000
ADDR_THRESHOLD = 0x004
ADDR_CMAP = (0x010, 0x014, 0x018, 0x01C)
ADDR_PMAP = (0x020, 0x024, 0x028, 0x02C)
ADDR_BAD_WORDS = 0x030
ADDR_FRAMING_DROPS = 0x034
ADDR_BUCKET_DROPS = 0x038
ADDR_EVENT_DROPS = 0x03C
ADDR_EVENTS_OUT = 0x040

ID_VALUE = 0x0DD00001
THRESHOLD_RESET = 3
MAP_RESET = (0x11110000, 0x33332222, 0x55554444, 0x77776666)
MAP_MASK = 0x77777777
COUNTER_ADDRS = (ADDR_BAD_WORDS, ADDR_FRAMING_DROPS, ADDR_BUCKET_DROPS,
                 ADDR_EVENT_DROPS, ADDR_EVENTS_OUT)


def word_type(word):
    return word >> 124


def stubs_of(word):
    return [(word >> (64 + 10 * layer)) & 0x3FF for layer in range(LAYERS)]


def pack_stubs(stubs):
    value = 0
    for layer, stub in enumerate(stubs):
        value |= (stub & 0x3FF) << (10 * layer)
    return value


def quality_of(word):
    return (word >> 58) & 0x3F


def map_entry(registers, index):
    return (registers[index // 8] >> (4 * (index % 8))) & 0x7


def bucket_of(word, cmap, pmap):
    c = map_entry(cmap, (word >> 53) & 0x1F)
    p = map_entry(pmap, (word >> 39) & 0x1F)
    return c, p


def bank_of(c, p, k):
    return (c + 3 * p + k) % 8


def neighbours(a, b):
    return abs(a.c - b.c) <= 1 and abs(a.p - b.p) <= 1


def shared_count(a, b):
    return sum(1 for x, y in zip(a.stubs, b.stubs) if x != EMPTY and x == y)


def is_duplicate(a, b, threshold):
    return shared_count(a, b) >= threshold


class Config:
    def __init__(self):
        self.threshold = THRESHOLD_RESET
        self.cmap = list(MAP_RESET)
        self.pmap = list(MAP_RESET)

    def copy(self):
        other = Config()
        other.threshold = self.threshold
        other.cmap = list(self.cmap)
        other.pmap = list(self.pmap)
        return other


class Track:
    def __init__(self, word, arrival, c, p, k):
        self.word = word
        self.arrival = arrival
        self.c = c
        self.p = p
        self.k = k
        self.stubs = stubs_of(word)
        self.quality = quality_of(word)
        self.params = word & MASK64

    @property
    def bucket(self):
        return 8 * self.c + self.p

    @property
    def bank(self):
        return bank_of(self.c, self.p, self.k)

    @property
    def rank_key(self):
        return (-self.quality, self.arrival)

    @property
    def fold_key(self):
        return (-self.quality, self.bucket, self.k)


class Event:
    def __init__(self, header, config):
        self.header = header
        self.config = config
        self.tracks = []
        self.offered = 0
        self.fill = {}
        self.event_overflow = False
        self.bucket_overflow = False

    def offer(self, word):
        """Store a track or drop it; returns 'event', 'bucket' or None."""
        self.offered += 1
        if len(self.tracks) >= EVENT_LIMIT:
            self.event_overflow = True
            return "event"
        c, p = bucket_of(word, self.config.cmap, self.config.pmap)
        k = self.fill.get((c, p), 0)
        if k >= BUCKET_LIMIT:
            self.bucket_overflow = True
            return "bucket"
        self.fill[(c, p)] = k + 1
        self.tracks.append(Track(word, len(self.tracks), c, p, k))
        return None

    def candidate_pairs(self):
        count = 0
        for i, a in enumerate(self.tracks):
            for b in self.tracks[i + 1:]:
                if neighbours(a, b):
                    count += 1
        return count


# GREEDY DUPLICATE REMOVAL

def resolve(event, fold_reverse=False):
    """Return [(survivor, losers, merged stubs)] in rank order."""
    threshold = event.config.threshold
    order = sorted(event.tracks, key=lambda t: t.rank_key)
    owner = {}
    survivors = []
    for position, reference in enumerate(order):
        if reference.arrival in owner:
            continue
        losers = []
        for candidate in order[position + 1:]:
            if candidate.arrival in owner:
                continue
            if neighbours(reference, candidate) and is_duplicate(reference, candidate, threshold):
                owner[candidate.arrival] = reference.arrival
                losers.append(candidate)
        survivors.append((reference, losers, fold(reference, losers, fold_reverse)))
    return survivors


def fold(survivor, losers, fold_reverse=False):
    merged = list(survivor.stubs)
    for layer in range(LAYERS):
        if merged[layer] != EMPTY:
            continue
        present = [t for t in losers if t.stubs[layer] != EMPTY]
        if not present:
            continue
        present.sort(key=lambda t: t.fold_key, reverse=fold_reverse)
        merged[layer] = present[0].stubs[layer]
    return merged


def survivor_word(survivor, merged):
    return (TYPE_TRACK << 124) | (pack_stubs(merged) << 64) | survivor.params


def trailer_word(count, event_overflow, bucket_overflow):
    return ((TYPE_TRAILER << 124) | (int(event_overflow) << 17)
            | (int(bucket_overflow) << 16) | (count & 0x1FF))


def event_output(event, fold_reverse=False):
    survivors = resolve(event, fold_reverse)
    words = [event.header]
    words += [survivor_word(s, merged) for s, _, merged in survivors]
    words.append(trailer_word(len(survivors), event.event_overflow, event.bucket_overflow))
    return words


# BLOCK MODEL

class Block:
    def __init__(self, fold_reverse=False):
        self.fold_reverse = fold_reverse
        self.expected = []
        self.events = []
        self.reset_datapath()

    def reset_datapath(self):
        self.config = Config()
        self.counters = {addr: 0 for addr in COUNTER_ADDRS}
        self.current = None
        self.settled = True

    def count(self, addr):
        limit = 0xFFFF
        if addr == ADDR_EVENTS_OUT:
            self.counters[addr] = (self.counters[addr] + 1) & limit
        else:
            self.counters[addr] = min(self.counters[addr] + 1, limit)

    def close_event(self):
        event = self.current
        self.current = None
        self.events.append(event)
        for word in event_output(event, self.fold_reverse):
            self.expected.append((EXP_WORD, word))
        self.count(ADDR_EVENTS_OUT)

    def stream(self, word):
        self.settled = False
        kind = word_type(word)
        if kind > TYPE_TRAILER:
            self.count(ADDR_BAD_WORDS)
        elif kind == TYPE_HEADER:
            if self.current is not None:
                self.count(ADDR_FRAMING_DROPS)
                self.close_event()
            self.current = Event(word, self.config.copy())
        elif self.current is None:
            self.count(ADDR_FRAMING_DROPS)
        elif kind == TYPE_TRAILER:
            self.close_event()
        else:
            dropped = self.current.offer(word)
            if dropped == "event":
                self.count(ADDR_EVENT_DROPS)
            elif dropped == "bucket":
                self.count(ADDR_BUCKET_DROPS)

    def mapped(self, addr):
        addr &= 0xFFC
        return addr in (ADDR_ID, ADDR_THRESHOLD) or addr in ADDR_CMAP \
            or addr in ADDR_PMAP or addr in COUNTER_ADDRS

    def write(self, addr, data):
        addr &= 0xFFC
        if not self.mapped(addr):
            raise ValueError("write to unmapped address 0x%03x" % addr)
        if addr == ADDR_THRESHOLD:
            self.config.threshold = data & 0x7
        elif addr in ADDR_CMAP:
            self.config.cmap[ADDR_CMAP.index(addr)] = data & MAP_MASK
        elif addr in ADDR_PMAP:
            self.config.pmap[ADDR_PMAP.index(addr)] = data & MAP_MASK
        elif addr in COUNTER_ADDRS:
            self.counters[addr] = 0

    def read(self, addr):
        addr &= 0xFFC
        if not self.mapped(addr):
            raise ValueError("read of unmapped address 0x%03x" % addr)
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_THRESHOLD:
            return self.config.threshold
        if addr in ADDR_CMAP:
            return self.config.cmap[ADDR_CMAP.index(addr)]
        if addr in ADDR_PMAP:
            return self.config.pmap[ADDR_PMAP.index(addr)]

        # Counters only hold a fixed value once the input is outside an event
        # and every output so far has been drained.
        if not self.settled or self.current is not None:
            raise ValueError("counter read at 0x%03x without a drain outside an event" % addr)
        return self.counters[addr]

    def item(self, op, addr, data):
        """Apply one stimulus item; returns the item with read data filled in."""
        if op == OP_WORD:
            self.stream(data)
        elif op == OP_WRITE:
            self.write(addr, data & 0xFFFFFFFF)
        elif op == OP_READ:
            data = self.read(addr)
        elif op == OP_IDLE:
            pass
        elif op == OP_DRAIN:
            self.settled = True
        elif op == OP_RESET:
            if data == RESET_CLK:
                self.reset_datapath()
                self.expected.append((EXP_MARKER, 0))
            elif data != RESET_APB:
                raise ValueError("unknown reset %d" % data)
        elif op == OP_UNMAPPED:
            if self.mapped(addr):
                raise ValueError("op 7 at mapped address 0x%03x" % addr)
            data &= 0xFFFFFFFF
        else:
            raise ValueError("unknown op %d" % op)
        return (op, addr & 0xFFF, data)


def run(stimulus, fold_reverse=False):
    """Return (resolved stimulus, expected output, closed events)."""
    block = Block(fold_reverse)
    resolved = [block.item(op, addr, data if data is not None else 0)
                for op, addr, data in stimulus]
    return resolved, block.expected, block.events


# VECTOR FILES

def format_stimulus(items):
    lines = ["%x" % len(items)]
    for op, addr, data in items:
        lines.append("%036x" % ((op << 140) | (addr << 128) | data))
    return "\n".join(lines) + "\n"


def format_expected(entries):
    lines = ["%x" % len(entries)]
    for kind, word in entries:
        lines.append("%033x" % ((kind << 128) | word))
    return "\n".join(lines) + "\n"


def parse_stimulus(text):
    lines = text.split()
    count = int(lines[0], 16)
    items = []
    for line in lines[1:count + 1]:
        value = int(line, 16)
        items.append((value >> 140, (value >> 128) & 0xFFF, value & ((1 << 128) - 1)))
    if len(items) != count:
        raise ValueError("stimulus holds %d items, count line says %d" % (len(items), count))
    return items


def parse_expected(text):
    lines = text.split()
    count = int(lines[0], 16)
    entries = []
    for line in lines[1:count + 1]:
        value = int(line, 16)
        entries.append((value >> 128, value & ((1 << 128) - 1)))
    if len(entries) != count:
        raise ValueError("expected file holds %d words, count line says %d" % (len(entries), count))
    return entries


def main(argv):
    if len(argv) != 2:
        print("usage: dd_model.py NAME.stim.hex", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        items = parse_stimulus(handle.read())
    _, expected, _ = run(items)
    sys.stdout.write(format_expected(expected))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
