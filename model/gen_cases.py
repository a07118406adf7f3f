import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dd_model as dm

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
WORKLOAD_PAIRS = 2300


# WORD BUILDERS

def track(quality, cidx, pidx, stubs, ident=0, fine=0):
    """Track word with curvature and phi index in their top five bits."""
    curvature = ((cidx & 0x1F) << 9) | (fine & 0x1FF)
    phi = ((pidx & 0x1F) << 11) | ((fine * 37) & 0x7FF)
    params = ((quality & 0x3F) << 58) | (curvature << 44) | (phi << 28) \
        | (((fine * 11) & 0xFFF) << 16) | (((fine * 5) & 0x3FF) << 6) | (ident & 0x3F)
    return (dm.TYPE_TRACK << 124) | (dm.pack_stubs(stubs) << 64) | params


def header(payload):
    return (dm.TYPE_HEADER << 124) | (payload & ((1 << 124) - 1))


def trailer(payload=0):
    return (dm.TYPE_TRAILER << 124) | (payload & ((1 << 124) - 1))


def bad(kind, payload=0):
    return (kind << 124) | (payload & ((1 << 124) - 1))


def bin_index(bin_value, rng=None):
    """An index that the reset bin map sends to the given bin."""
    return 4 * bin_value + (rng.randrange(4) if rng else 0)


# STIMULUS ITEMS

def word(value):
    return (dm.OP_WORD, 0, value)


def write(addr, value):
    return (dm.OP_WRITE, addr, value)


def read(addr):
    return (dm.OP_READ, addr, None)


def idle(cycles):
    return (dm.OP_IDLE, 0, cycles)


def drain():
    return (dm.OP_DRAIN, 0, 0)


def reset(kind):
    return (dm.OP_RESET, 0, kind)


def unmapped(addr, value=0):
    return (dm.OP_UNMAPPED, addr, value)


def event(number, tracks):
    return [word(header(number))] + [word(t) for t in tracks] + [word(trailer())]


def counter_reads():
    return [read(addr) for addr in dm.COUNTER_ADDRS]


def config_reads():
    addrs = [dm.ADDR_ID, dm.ADDR_THRESHOLD] + list(dm.ADDR_CMAP) + list(dm.ADDR_PMAP)
    return [read(addr) for addr in addrs]


def all_reads():
    return config_reads() + counter_reads()


# RANDOM EVENTS

def random_stubs(rng, empty_chance=0.12):
    stubs = [rng.randrange(0x3FF) for _ in range(dm.LAYERS)]
    for layer in rng.sample(range(dm.LAYERS), 2):
        if rng.random() < empty_chance:
            stubs[layer] = dm.EMPTY
    return stubs


def near_copy_stubs(rng, stubs):
    """Stubs sharing four to six present layers with the original."""
    present = [layer for layer in range(dm.LAYERS) if stubs[layer] != dm.EMPTY]
    shared = set(rng.sample(present, min(len(present), rng.choice((4, 5, 5, 6)))))
    copy = []
    for layer in range(dm.LAYERS):
        if layer in shared:
            copy.append(stubs[layer])
        elif rng.random() < 0.15:
            copy.append(dm.EMPTY)
        else:
            copy.append(rng.randrange(0x3FF))
    return copy


def weighted_index(rng):
    """Bin index 0..31 with a mild bump in the middle of the range."""
    while True:
        value = int(rng.gauss(16, 16))
        if 0 <= value < 32:
            return value


def random_event(rng, count, copy_share=0.25, quality_floor=0):
    """Originals spread over the buckets plus near-copies next to them."""
    copies = int(round(count * copy_share))
    originals = []
    for _ in range(count - copies):
        originals.append({
            "quality": rng.randrange(quality_floor, 64),
            "cidx": weighted_index(rng),
            "pidx": weighted_index(rng),
            "stubs": random_stubs(rng),
        })

    # Some unrelated neighbours share one or two stubs, below the threshold.
    for item in rng.sample(originals, len(originals) // 10):
        other = rng.choice(originals)
        for layer in rng.sample(range(dm.LAYERS), rng.choice((1, 2))):
            item["stubs"][layer] = other["stubs"][layer]

    made = list(originals)
    for _ in range(copies):
        source = rng.choice(originals)
        made.append({
            "quality": max(0, min(63, source["quality"] + rng.randint(-10, 3))),
            "cidx": max(0, min(31, source["cidx"] + rng.choice((-1, 0, 0, 1)))),
            "pidx": max(0, min(31, source["pidx"] + rng.choice((-1, 0, 0, 1)))),
            "stubs": near_copy_stubs(rng, source["stubs"]),
        })
    rng.shuffle(made)
    return [track(m["quality"], m["cidx"], m["pidx"], m["stubs"], ident, rng.randrange(1 << 12))
            for ident, m in enumerate(made)]


def stored_event(tracks, config=None):
    holder = dm.Event(0, config or dm.Config())
    for value in tracks:
        holder.offer(value)
    return holder


# CASES

def case_workload():
    rng = random.Random(1002)
    items = []
    pairs = []
    number = 0
    while len(pairs) < 10:
        tracks = random_event(rng, 192)
        held = stored_event(tracks)
        count = held.candidate_pairs()

        # Drawn events below the pair floor or with a bucket overflow are skipped.
        if count < WORKLOAD_PAIRS or held.bucket_overflow:
            continue
        pairs.append(count)
        items += event(0xE000 + number, tracks)
        number += 1
    items += [drain(), read(dm.ADDR_EVENTS_OUT), read(dm.ADDR_BUCKET_DROPS)]
    return items, pairs


class Stubs:
    """Stub addresses that no other track of the case uses."""

    def __init__(self, start=1):
        self.value = start

    def fresh(self, count=dm.LAYERS):
        values = list(range(self.value, self.value + count))
        self.value += count
        return values


def at(quality, c, p, stubs, ident=0, fine=0):
    """Track in bucket (c, p) under the reset bin maps."""
    return track(quality, 4 * c, 4 * p, stubs, ident, fine)


def padding(stubs, quality, buckets, count):
    """Low-ranked tracks with their own stubs, to keep a reference busy."""
    return [at(quality, c, p, stubs.fresh(), 40 + n, n)
            for n, (c, p) in zip(range(count), buckets * count)]


def case_mixed():
    rng = random.Random(2024)
    items = []
    sizes = [37, 0, 200, 5, 150, 1, 96, 180]
    for number, size in enumerate(sizes):
        items += event(0x100 + number, random_event(rng, size))
        if number % 3 == 2:
            items.append(idle(40))
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def case_overflow():
    rng = random.Random(7)
    stubs = Stubs()
    items = []

    # Twenty tracks for bucket (3, 4) among forty others
    crowded = [at(rng.randrange(64), 3, 4, stubs.fresh(), n, n) for n in range(20)]
    others = [track(rng.randrange(64), rng.randrange(32), rng.randrange(32), stubs.fresh(), n, n)
              for n in range(40)]
    mixed = crowded[:10] + others[:20] + crowded[10:] + others[20:]
    items += event(0x200, mixed)

    # 270 tracks spread over every bucket, so only the event limit drops
    spread = [at(rng.randrange(64), (n // 8) % 8, n % 8, stubs.fresh(), n, n) for n in range(270)]
    items += event(0x201, spread)

    # Both limits in one event
    both = [at(rng.randrange(64), 5, 1, stubs.fresh(), n, n) for n in range(20)]
    both += [at(rng.randrange(64), (n // 8) % 8, n % 8, stubs.fresh(), n, n) for n in range(250)]
    items += event(0x202, both)

    items += [drain()] + counter_reads()
    items += [write(dm.ADDR_BUCKET_DROPS, 0), read(dm.ADDR_BUCKET_DROPS), read(dm.ADDR_EVENT_DROPS)]
    return items


def case_framing():
    rng = random.Random(11)
    items = []
    items += [word(bad(3, 0x1)), word(track(9, 8, 8, random_stubs(rng))), word(trailer(0x55))]
    items += event(0x300, random_event(rng, 12)[:6] + [bad(15, 0x2)] + random_event(rng, 12)[:6])
    items += [word(bad(7))]
    items += event(0x301, [])
    items += [unmapped(0x008), unmapped(0x044, 0x1234), unmapped(0xFFC, 0xFFFFFFFF)]

    # Header inside an event closes it
    items += [word(header(0x302))] + [word(t) for t in random_event(rng, 10)]
    items += [word(bad(4)), word(header(0x303))] + [word(t) for t in random_event(rng, 8)]
    items += [word(trailer())]

    # Empty event closed by a header
    items += [word(header(0x304)), word(header(0x305))]
    items += [word(t) for t in random_event(rng, 5)] + [word(trailer())]
    items += [word(trailer()), word(bad(12)), word(track(30, 4, 4, random_stubs(rng)))]
    items += event(0x306, [])
    items += [drain()] + counter_reads()
    items += [unmapped(0x00C), unmapped(0x800, 0xA5A5A5A5), read(dm.ADDR_ID)]
    items += [write(dm.ADDR_FRAMING_DROPS, 1), write(dm.ADDR_BAD_WORDS, 0)]
    items += [read(dm.ADDR_FRAMING_DROPS), read(dm.ADDR_BAD_WORDS), read(dm.ADDR_EVENTS_OUT)]
    return items


def threshold_pairs(stubs, quality, c, p, count):
    """Pairs of tracks sharing exactly three stubs and pairs sharing four."""
    made = []
    for n in range(count):
        base = stubs.fresh()
        other = stubs.fresh()
        shared = 3 if n % 2 == 0 else 4
        copy = base[:shared] + other[shared:]
        made.append(at(quality, c, (p + n) % 8, base, 2 * n))
        made.append(at(quality - 1, min(c + 1, 7), (p + n) % 8, copy, 2 * n + 1))
    return made


def case_config():
    rng = random.Random(13)
    stubs = Stubs()
    items = []
    crafted = threshold_pairs(stubs, 40, 2, 0, 6)

    # Neighbours only under a coarse phi map
    far = stubs.fresh()
    crafted += [at(50, 5, 1, far, 20), at(45, 5, 3, far[:4] + stubs.fresh(2), 21)]

    def content(size):
        return crafted + random_event(rng, size)

    items += event(0x400, content(20))
    items += [write(dm.ADDR_THRESHOLD, 4)]
    items += event(0x401, content(20))
    items += [write(dm.ADDR_PMAP[0], 0x00000000), write(dm.ADDR_PMAP[1], 0x11111111),
              write(dm.ADDR_PMAP[2], 0x22222222), write(dm.ADDR_PMAP[3], 0x33333333)]
    items += event(0x402, content(20))
    items += [write(dm.ADDR_THRESHOLD, 3)]

    # Writes during the fill of an event while the one before is compared
    items += event(0x403, content(150))
    second = content(10)
    items += [word(header(0x404))] + [word(t) for t in second[:8]]
    items += [write(dm.ADDR_THRESHOLD, 0xFFFFFFFC)]
    items += [word(t) for t in second[8:]] + [word(trailer())]

    # Header accepted before the write, event still waiting for the binner
    items += [word(header(0x405)), write(dm.ADDR_CMAP[0], 0x88888888), write(dm.ADDR_PMAP[0], 0x76543210)]
    items += [word(t) for t in content(10)] + [word(trailer())]
    items += event(0x406, content(30))
    items += [write(dm.ADDR_ID, 0x12345678), write(dm.ADDR_CMAP[3], 0xFFFFFFFF)]

    # Duplicates under the old map, two curvature bins apart under the new one
    pair = stubs.fresh()
    split = [track(55, 20, 4, pair, 30), track(52, 24, 4, pair[:5] + stubs.fresh(1), 31)]
    items += event(0x407, split + content(20))
    items += config_reads()
    items += [drain()] + all_reads()
    return items


def case_reset_clk():
    rng = random.Random(17)
    items = []
    items += event(0x500, random_event(rng, 40))
    items += [write(dm.ADDR_THRESHOLD, 5), write(dm.ADDR_CMAP[0], 0x00000000),
              write(dm.ADDR_PMAP[1], 0x22222222)]
    cut = random_event(rng, 40)
    items += [word(header(0x501))] + [word(t) for t in cut[:20]]
    items += [reset(dm.RESET_CLK), read(dm.ADDR_THRESHOLD)]
    items += [word(t) for t in cut[20:]] + [word(trailer())]
    items += event(0x502, random_event(rng, 30))
    items += [write(dm.ADDR_THRESHOLD, 4), write(dm.ADDR_PMAP[0], 0x00000000)]
    items += event(0x503, random_event(rng, 30))
    items += [write(dm.ADDR_CMAP[2], 0x44444444), write(dm.ADDR_THRESHOLD, 2)]
    cut = random_event(rng, 30)
    items += [word(header(0x504))] + [word(t) for t in cut[:12]]
    items += [reset(dm.RESET_CLK), read(dm.ADDR_THRESHOLD)]
    items += [word(t) for t in cut[12:]] + [word(trailer())]
    items += event(0x505, random_event(rng, 30))
    items += [drain()] + counter_reads() + [read(dm.ADDR_THRESHOLD), read(dm.ADDR_PMAP[0])]
    return items


def case_reset_apb():
    rng = random.Random(19)
    items = []
    items += event(0x600, random_event(rng, 30))
    items += [write(dm.ADDR_THRESHOLD, 4), write(dm.ADDR_CMAP[0], 0x00000000),
              write(dm.ADDR_PMAP[3], 0x77775555)]
    tracks = random_event(rng, 40)
    items += [word(header(0x601))] + [word(t) for t in tracks[:20]]
    items += [reset(dm.RESET_APB), read(dm.ADDR_THRESHOLD)]
    items += [word(t) for t in tracks[20:]] + [word(trailer())]
    items += event(0x602, random_event(rng, 30))
    items += [write(dm.ADDR_THRESHOLD, 2), write(dm.ADDR_PMAP[0], 0x11111111)]
    tracks = random_event(rng, 40)
    items += [word(header(0x603))] + [word(t) for t in tracks[:25]]
    items += [reset(dm.RESET_APB), read(dm.ADDR_THRESHOLD)]
    items += [word(t) for t in tracks[25:]] + [word(trailer())]
    items += event(0x604, random_event(rng, 30))
    items += config_reads()
    items += [drain()] + all_reads()
    return items


def case_dr3_chain():
    stubs = Stubs()
    items = []
    for number in range(4):
        top = stubs.fresh(5) + [dm.EMPTY]
        middle = top[:4] + stubs.fresh(2)
        last = stubs.fresh(3) + middle[3:]
        quality = (50, 40, 30) if number < 3 else (35, 35, 35)
        chain = [at(quality[0], 2, 4, top, 1), at(quality[1], 3, 4, middle, 2),
                 at(quality[2], 4, 4, last, 3)]
        if number == 2:
            chain.reverse()
        busy = padding(stubs, 10, [(1, 3), (1, 4), (1, 5)], 14) if number else []
        items += event(0x700 + number, chain + busy)
    return items


def case_dr4_fold():
    stubs = Stubs()
    items = []
    for number in range(3):
        a = stubs.fresh()
        b = [a[0]] + stubs.fresh(4) + [dm.EMPTY]
        x = a[:3] + b[3:5] + stubs.fresh(1)
        y = stubs.fresh(1) + b[1:4] + stubs.fresh(2)
        group = [at(60, 2, 2, a, 1), at(50, 3, 3, b, 2), at(45, 3, 2, x, 3), at(40, 4, 3, y, 4)]
        if number == 2:
            group = group[::-1]
        busy = padding(stubs, 5, [(1, 1), (1, 2), (1, 3)], 15) if number else []
        items += event(0x800 + number, group + busy)
    return items


def case_dr5_order():
    stubs = Stubs()
    items = []
    layouts = [((4, 4), (2, 2), 30, 30), ((2, 2), (4, 4), 30, 30),
               ((3, 3), (3, 3), 30, 30), ((2, 2), (4, 4), 20, 30)]
    for number, (first, second, q_first, q_second) in enumerate(layouts):
        survivor = stubs.fresh(2) + [dm.EMPTY] + stubs.fresh(3)
        one = survivor[:2] + stubs.fresh(1) + survivor[3:5] + stubs.fresh(1)
        two = survivor[:2] + stubs.fresh(1) + survivor[3:5] + stubs.fresh(1)
        group = [at(50, 3, 3, survivor, 1), at(q_first, first[0], first[1], one, 2),
                 at(q_second, second[0], second[1], two, 3)]
        busy = padding(stubs, 5, [(4, 5), (5, 4), (5, 5)], 10)
        items += event(0x900 + number, busy[:5] + group + busy[5:])
    return items


def case_prov_full():
    rng = random.Random(23)
    stubs = Stubs()
    items = []
    for number in range(2):
        common = stubs.fresh(4)
        cluster = [at(10 + rng.randrange(20), 3 + (n % 2), 3 + (n // 2) % 2,
                      common + stubs.fresh(2), n, n) for n in range(40)]
        high = []
        for c in range(8):
            for p in range(8):
                if c in (3, 4) and p in (3, 4):
                    continue
                high.append(at(45 + rng.randrange(19), c, p, stubs.fresh(), 50 + c, c * 8 + p))
                high.append(at(rng.randrange(8), c, p, stubs.fresh(), 60 + p, c * 8 + p + 1))
        content = cluster + high
        rng.shuffle(content)
        items += event(0xA00 + number, content)
    return items



def alphabet_stubs(rng, size, empty_chance):
    """Stubs from a few values per layer, so that neighbours often share layers."""
    return [dm.EMPTY if rng.random() < empty_chance else 16 * layer + rng.randrange(size)
            for layer in range(dm.LAYERS)]


def block_event(rng, rows, columns, per_bucket, size, empty_chance=0.1):
    made = []
    for c in rows:
        for p in columns:
            for _ in range(per_bucket):
                made.append((rng.randrange(64), c, p, alphabet_stubs(rng, size, empty_chance)))
    rng.shuffle(made)
    return [track(q, 4 * c + rng.randrange(4), 4 * p + rng.randrange(4), stubs, n, rng.randrange(1 << 12))
            for n, (q, c, p, stubs) in enumerate(made)]


def lattice_event(bins, quality=30):
    """One track per bucket of a lattice, layer 0 only."""
    return [track(quality + n % 7, 4 * c + 1, 4 * p + 2, [100 + n] + [dm.EMPTY] * 5, n, n)
            for n, (c, p) in enumerate((c, p) for c in bins for p in bins)]


def case_dense():
    rng = random.Random(41)
    items = []
    low, high = range(0, 4), range(4, 8)

    # Every configuration bit set and cleared
    maps = list(dm.ADDR_CMAP) + list(dm.ADDR_PMAP)
    for value in (0xFFFFFFFF, 0x00000000):
        items += [write(addr, value) for addr in [dm.ADDR_THRESHOLD] + maps]
        items += config_reads()
    items += [write(addr, value) for addr, value in zip(maps, dm.MAP_RESET * 2)]

    # Full buckets over a quarter of the grid, then over all of it
    plan = [(3, low, low, 6), (2, high, high, 14), (1, low, high, 40), (0, high, low, 8),
            (7, range(2, 6), range(2, 6), 3)]
    for number, (threshold, rows, columns, size) in enumerate(plan):
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        items += event(0xB00 + number, block_event(rng, rows, columns, 16, size))
    items += [write(dm.ADDR_THRESHOLD, 4)]
    items += event(0xB05, block_event(rng, range(8), range(8), 4, 3, 0.0))

    # Sparse events at threshold 0 in both halves, over the stubs of the full buckets. Each track is
    # alone in its neighbourhood, so a read of a slot that is not stored would fold old stubs.
    items += [write(dm.ADDR_THRESHOLD, 0)]
    for number, bins in enumerate(((1, 4, 7), (0, 3, 6), (0, 3, 6), (1, 4, 7))):
        items += event(0xB10 + number, lattice_event(bins))

    # Both limits in a dense event
    items += [write(dm.ADDR_THRESHOLD, 2)]
    crowded = block_event(rng, range(1, 7), range(1, 7), 7, 4)
    full = [at(40, 6, 6, [1, 2, 3, 4, 5, 6], n) for n in range(12)]
    items += event(0xB20, crowded[:120] + full + crowded[120:])
    items += [drain()] + counter_reads()

    # rst_n while a dense event is compared and the next one fills. The short pulses come while
    # the oldest reference reads a full block at threshold 0, and a lattice event follows them.
    for number, (threshold, size) in enumerate(((1, 40), (0, 8), (3, 6), (0, 8))):
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        if number % 2:
            items += event(0xB30 + 2 * number, block_event(rng, range(2, 5), range(2, 5), 16, size))
        else:
            items += event(0xB30 + 2 * number, block_event(rng, range(2, 7), range(1, 6), 10, size))
        cut = block_event(rng, range(3), range(8), 8, 4)
        items += [word(header(0xB31 + 2 * number))] + [word(t) for t in cut[:100]]
        items += [reset(dm.RESET_CLK)]
        items += [word(t) for t in cut[100:110]] + [word(trailer())]
        if number % 2:
            items += event(0xB38 + number, lattice_event((2, 3, 4)))
    items += [write(dm.ADDR_THRESHOLD, 3)]
    items += event(0xB40, block_event(rng, range(8), range(8), 3, 3))
    items += [drain()] + all_reads()
    return items


def case_backlog():
    stubs = Stubs()
    rng = random.Random(43)
    items = []

    def spread(count):
        return [at(rng.randrange(64), (n // 8) % 8, n % 8, stubs.fresh(), n, n) for n in range(count)]

    # Events of 258 output words back to back
    items += [write(dm.ADDR_THRESHOLD, 7)]
    items += event(0xC00, spread(256))
    items += event(0xC01, spread(256))
    items += event(0xC02, spread(20))

    # Empty events and headers back to back behind them
    items += event(0xC03, []) + event(0xC04, [])
    items += [word(header(0xC05)), word(header(0xC06)), word(header(0xC07))]
    items += [word(t) for t in spread(200)] + [word(trailer())]
    items += [word(header(0xC08)), word(bad(9)), word(header(0xC09)), word(trailer())]
    items += event(0xC0A, spread(256))
    items += [drain()] + counter_reads()
    return items


def family_event(rng, stubs, families, members, threshold):
    """Leaders, each with members around it that share at least threshold of its stubs.
    Families share no stub, so a member that its leader misses survives."""
    made = []
    fill = {}
    for _ in range(families):
        while True:
            c, p = rng.randrange(8), rng.randrange(8)
            if fill.get((c, p), 0) < 12:
                break
        own = stubs.fresh()
        made.append((48 + rng.randrange(16), c, p, own))
        fill[(c, p)] = fill.get((c, p), 0) + 1
        for _ in range(members):
            mc = min(7, max(0, c + rng.choice((-1, 0, 1))))
            mp = min(7, max(0, p + rng.choice((-1, 0, 1))))
            if fill.get((mc, mp), 0) >= 16:
                continue
            fill[(mc, mp)] = fill.get((mc, mp), 0) + 1
            shared = set(rng.sample(range(dm.LAYERS), rng.randint(max(threshold, 1), dm.LAYERS)))
            copy = [own[layer] if layer in shared else stubs.fresh(1)[0] for layer in range(dm.LAYERS)]
            made.append((rng.randrange(40), mc, mp, copy))
    rng.shuffle(made)
    return [at(q, c, p, s, n, rng.randrange(1 << 12)) for n, (q, c, p, s) in enumerate(made)]


def bucket_with(rng, stubs, made, c, p, low):
    """Sixteen tracks in bucket (c, p). Positions in low get the given stubs and a low
    quality, the others outrank every reference of the event."""
    for k in range(16):
        if k in low:
            made.append(at(rng.randrange(16), c, p, low[k], len(made)))
        else:
            made.append(at(40 + rng.randrange(24), c, p, stubs.fresh(), len(made)))


def last_pair_event(rng, stubs):
    """References whose only candidates are two duplicates in the upper half of the next phi
    bucket, in banks 6 and 7."""
    made = []
    for c in range(0, 8, 2):
        for p in (0, 4):
            own = stubs.fresh()
            made.append(at(20 + rng.randrange(16), c, p, own, len(made)))
            upper = (6 - c - 3 * (p + 1)) % 8 + 8
            pair = own[:4] + stubs.fresh(2)
            bucket_with(rng, stubs, made, c, p + 1, {upper: pair, upper + 1 if upper < 15 else 8: pair})
    return made


def first_read_event(rng, stubs, bank):
    """References whose first pending position in a bank is a duplicate one curvature bin
    below, followed in that bank by one more low-ranked track."""
    made = []
    for number, (c, p) in enumerate((c, p) for c in (1, 3, 6) for p in (0, 3, 6)):
        own = stubs.fresh()
        made.append(at(20 + rng.randrange(16), c, p, own, len(made)))
        lower = (bank - (c - 1) - 3 * p) % 8
        if number % 2 == 0 or p == 6:
            bucket_with(rng, stubs, made, c - 1, p, {lower: own[:3] + stubs.fresh(3), lower + 8: stubs.fresh()})
        else:
            bucket_with(rng, stubs, made, c - 1, p, {lower: stubs.fresh(2) + own[2:]})
            upper = (bank - (c - 1) - 3 * (p + 1)) % 8 + 8
            bucket_with(rng, stubs, made, c - 1, p + 1, {upper: stubs.fresh()})
    return made


def diagonal_event(rng, stubs, bank):
    """References whose first pending position in a bank is a duplicate one bin below in
    curvature and phi. Fourteen references just above them, with many candidates each,
    keep the low lanes busy, so that they go to the high lanes."""
    made = []
    for n in range(14):
        made.append(at(36 + rng.randrange(4), 6 + n % 2, n // 2, stubs.fresh(), len(made)))
    for n in range(96):
        made.append(at(rng.randrange(16), 5 + n % 3, (n // 3) % 8, stubs.fresh(), len(made)))
    for c, p in ((c, p) for c in (1, 3) for p in (1, 4, 7)):
        own = stubs.fresh()
        made.append(at(20 + rng.randrange(16), c, p, own, len(made)))
        position = (bank - (c - 1) - 3 * (p - 1)) % 8
        bucket_with(rng, stubs, made, c - 1, p - 1, {position: stubs.fresh(1) + own[1:5] + stubs.fresh(1)})
    return made


def cancel_event(rng, stubs, c, p):
    """A speculative reference with many candidates that the top survivor takes as a loser
    while it still reads. Each candidate shares another four of its layers, so at threshold 4
    they are its duplicates but not each other's."""
    owner = stubs.fresh()
    taken = owner[:4] + stubs.fresh(2)
    made = [at(60, c, p, owner, 0), at(58, 7 - c, 7 - p, stubs.fresh(), 1), at(56, c, p + 1, taken, 2)]
    for n, layers in enumerate(itertools.combinations(range(dm.LAYERS), 4)):
        shared = [taken[layer] if layer in layers else stubs.fresh(1)[0] for layer in range(dm.LAYERS)]
        made.append(at(10 + rng.randrange(40), c + n % 3 - 1, p + 2, shared, 3 + n))
    return made


def case_families():
    rng = random.Random(47)
    stubs = Stubs()
    items = []
    plan = [(3, 24, 9), (2, 30, 7), (4, 20, 11), (1, 26, 8), (3, 16, 14), (5, 28, 8)]
    for number, (threshold, families, members) in enumerate(plan):
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        items += event(0xD00 + number, family_event(rng, stubs, families, members, threshold))

    # Candidates in chosen positions
    items += [write(dm.ADDR_THRESHOLD, 3)]
    for number in range(4):
        items += event(0xD10 + number, last_pair_event(rng, stubs))
    for number in range(8):
        items += event(0xD20 + number, first_read_event(rng, stubs, (2, 7)[number % 2]))
    for number in range(4):
        items += event(0xD30 + number, diagonal_event(rng, stubs, 2))

    # A reference taken as a loser while it reads
    items += [write(dm.ADDR_THRESHOLD, 4)]
    for number, (c, p) in enumerate(((3, 2), (2, 0), (5, 4), (1, 5))):
        items += event(0xD40 + number, cancel_event(rng, stubs, c, p))
    items += [drain()] + counter_reads()
    return items


def crowd_event(rng, stubs, threshold, cells, leaders, per_bucket, shared_share):
    """Leaders among the given buckets and members that fill every bucket next to one. A
    shared member matches two leaders in threshold layers each. Half the leaders have an
    empty layer that none of their own losers fills, so a loser that a lower-ranked leader
    commits a second time shows in its output."""
    heads = {}
    made = []
    fill = {}
    for cell in rng.sample(cells, min(leaders, len(cells))):
        own = stubs.fresh()
        gap = rng.randrange(dm.LAYERS) if rng.random() < 0.5 else None
        if gap is not None:
            own[gap] = dm.EMPTY
        quality = 40 + rng.randrange(24)
        heads[cell] = (quality, own, gap)
        made.append((quality, cell, own))
        fill[cell] = 1
    for cell in cells:
        near = [h for h in heads if abs(h[0] - cell[0]) <= 1 and abs(h[1] - cell[1]) <= 1]
        for _ in range(rng.randint(*per_bucket) if near else 0):
            if len(made) >= dm.EVENT_LIMIT or fill.get(cell, 0) >= dm.BUCKET_LIMIT:
                break
            quality, own, gap = heads[rng.choice(near)]
            present = [layer for layer in range(dm.LAYERS) if own[layer] != dm.EMPTY]
            partners = [heads[h] for h in near if heads[h][0] != quality]
            if partners and threshold <= 3 and rng.random() < shared_share:
                # The loser belongs to the higher-ranked leader. It keeps that leader's empty
                # layer empty and fills the other's.
                high, low = sorted(((quality, own, gap), rng.choice(partners)), reverse=True)
                layers = rng.sample(range(dm.LAYERS), dm.LAYERS)
                from_high = [l for l in layers if high[1][l] != dm.EMPTY][:threshold]
                from_low = [l for l in layers if low[1][l] != dm.EMPTY and l not in from_high][:threshold]
                copy = [high[1][l] if l in from_high else low[1][l] if l in from_low else stubs.fresh(1)[0]
                        for l in range(dm.LAYERS)]
                gap = high[2]
            else:
                shared = set(rng.sample(present, rng.randint(min(max(threshold, 1), len(present)), len(present))))
                copy = [own[l] if l in shared else stubs.fresh(1)[0] for l in range(dm.LAYERS)]
            if gap is not None:
                copy[gap] = dm.EMPTY
            made.append((rng.randrange(40), cell, copy))
            fill[cell] = fill.get(cell, 0) + 1
    rng.shuffle(made)
    return [track(q, 4 * c + rng.randrange(4), 4 * p + rng.randrange(4), s, n % 64, rng.randrange(1 << 12))
            for n, (q, (c, p), s) in enumerate(made)]


def case_crowd():
    rng = random.Random(71)
    stubs = Stubs()
    items = []
    grid = [(c, p) for c in range(8) for p in range(8)]
    for number in range(16):
        threshold = rng.choice((2, 3, 3, 4))
        items += [write(dm.ADDR_THRESHOLD, threshold)]

        # Full buckets in a random block, or sparse leaders over the grid
        if number % 2:
            cells, leaders, per_bucket = grid, rng.randint(20, 40), (3, 5)
        else:
            width, height = rng.randint(3, 5), rng.randint(3, 5)
            c0, p0 = rng.randint(0, 8 - width), rng.randint(0, 8 - height)
            cells = [(c, p) for c in range(c0, c0 + width) for p in range(p0, p0 + height)]
            leaders, per_bucket = rng.randint(width * height // 3, width * height // 2), (9, 16)
        items += event(0xE00 + number, crowd_event(rng, stubs, threshold, cells, leaders, per_bucket, 0.3))
    items += [drain()] + counter_reads()
    return items


def sweep_event(rng, stubs, rows, columns, start):
    """Buckets of 16 tracks, none next to another. In each, three leaders at positions start
    to start + 2 and thirteen losers of the first. Every loser also matches one of the other
    two, which may read it before the first commits it. Those two have an empty layer that
    the losers would fill, so a loser committed twice changes their output."""
    queues = {}
    for c in rows:
        for p in columns:
            top, second, third = stubs.fresh(), stubs.fresh(), stubs.fresh()
            layers = rng.sample(range(dm.LAYERS), dm.LAYERS)
            second[layers[4]] = third[layers[4]] = dm.EMPTY
            entries = {start % 16: (60 + rng.randrange(4), top),
                       (start + 1) % 16: (50 + rng.randrange(4), second),
                       (start + 2) % 16: (44 + rng.randrange(4), third)}
            others = [k for k in range(16) if k not in entries]
            for n, k in enumerate(others):
                other = (second, third)[n % 2]
                loser = [top[l] if l in layers[:2] else other[l] if l in layers[2:4] else stubs.fresh(1)[0]
                         for l in range(dm.LAYERS)]
                entries[k] = (rng.randrange(32), loser)
            queues[(c, p)] = [entries[k] for k in range(16)]

    # Buckets are interleaved at random, positions stay in order within a bucket.
    made = []
    while queues:
        cell = rng.choice(sorted(queues))
        made.append((cell, queues[cell].pop(0)))
        if not queues[cell]:
            del queues[cell]
    return [track(q, 4 * c + rng.randrange(4), 4 * p + rng.randrange(4), s, n % 64, rng.randrange(1 << 12))
            for n, ((c, p), (q, s)) in enumerate(made)]


def case_sweep():
    rng = random.Random(91)
    stubs = Stubs()
    items = [write(dm.ADDR_THRESHOLD, 2)]
    number = 0
    even, odd = range(0, 8, 2), range(1, 8, 2)
    layouts = [(even, even), (even, odd), (odd, even), (odd, odd)]
    for start in range(0, 16, 2):
        # Events alternate between the halves, so the layouts swap in pairs every other round
        # to put each of them in both halves.
        order = layouts if start % 4 == 0 else [layouts[n ^ 1] for n in range(4)]
        for rows, columns in order:
            items += event(0xF00 + number, sweep_event(rng, stubs, rows, columns, start))
            number += 1
    items += [drain()] + counter_reads()
    return items


class LayerStubs:
    """Stub addresses that no other track of the event uses in the same layer, for up to
    1,023 tracks. Each layer steps through its own permutation, so the bit patterns vary."""

    STEPS = (1, 2, 4, 5, 7, 8)

    def __init__(self, rng):
        self.offsets = [rng.randrange(1023) for _ in range(dm.LAYERS)]
        self.count = 0

    def fresh(self):
        if self.count >= 1023:
            raise ValueError("more than 1,023 fresh stub words in one event")
        value = self.count
        self.count += 1
        return [(value * step + offset) % 1023 for step, offset in zip(self.STEPS, self.offsets)]


def record(rng, quality, c, p, stubs):
    """Track in bucket (c, p) under the reset bin maps with every other parameter bit drawn."""
    curvature = ((4 * c + rng.randrange(4)) << 9) | rng.randrange(1 << 9)
    phi = ((4 * p + rng.randrange(4)) << 11) | rng.randrange(1 << 11)
    params = (quality << 58) | (curvature << 44) | (phi << 28) | (rng.randrange(1 << 12) << 16) \
        | (rng.randrange(1 << 10) << 6) | rng.randrange(1 << 6)
    return (dm.TYPE_TRACK << 124) | (dm.pack_stubs(stubs) << 64) | params


def lattice_cells(shift_c, shift_p):
    """Sixteen buckets, none next to another."""
    return [(c, p) for c in range(shift_c, 8, 2) for p in range(shift_p, 8, 2)]


def share(rng, stubs, source, count, layers=None):
    """Copy of stubs that takes count present layers of source."""
    present = [layer for layer in (layers or range(dm.LAYERS)) if source[layer] != dm.EMPTY]
    copy = list(stubs)
    for layer in rng.sample(present, count):
        copy[layer] = source[layer]
    return copy


def reuse_event(rng, threshold, cells, members):
    """A leader in each bucket with its own duplicates beside it. No two buckets are
    neighbours, so every candidate of a leader is its duplicate and no other leader's.
    Leaders have empty layers that their members fill."""
    stubs = LayerStubs(rng)
    qualities = rng.sample(range(32, 64), len(cells))
    made = []
    for (c, p), quality, count in zip(cells, qualities, members):
        own = stubs.fresh()
        for layer in rng.sample(range(dm.LAYERS), rng.choice((0, 1, 2))):
            own[layer] = dm.EMPTY
        made.append(record(rng, quality, c, p, own))
        present = sum(1 for stub in own if stub != dm.EMPTY)
        for _ in range(count):
            copy = share(rng, stubs.fresh(), own, rng.randint(min(threshold, present), present))
            made.append(record(rng, rng.randrange(32), c, p, copy))
    rng.shuffle(made)
    return made


def isolated_event(rng, cells):
    """Single tracks with no neighbour, drawn stubs and some empty layers."""
    made = []
    for c, p in cells:
        stubs = [rng.randrange(0x3FF) for _ in range(dm.LAYERS)]
        for layer in range(dm.LAYERS):
            if rng.random() < 0.2:
                stubs[layer] = dm.EMPTY
        made.append(record(rng, rng.randrange(64), c, p, stubs))
    return made


def case_lane_reuse():
    rng = random.Random(211)
    items = []
    number = 0
    shifts = [(0, 0), (1, 1), (0, 1), (1, 0)]
    for turn in range(10):
        threshold = (2, 3, 4)[turn % 3]
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        for shift in shifts:
            cells = lattice_cells(*shift)
            rng.shuffle(cells)
            if turn % 2:
                members = [rng.choice((0, 1, 1, 2)) for _ in cells]
            else:
                members = [rng.choice((1, 1, 2, 3, 5)) for _ in cells]
            items += event(0x1000 + number, reuse_event(rng, threshold, cells, members))
            number += 1

    # References without candidates, alone and in short runs
    for count in (1, 16, 2, 16, 1, 5, 1, 16, 3, 9):
        cells = rng.sample(lattice_cells(*rng.choice(shifts)), count)
        items += event(0x1000 + number, isolated_event(rng, cells))
        number += 1
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def near_cells(c, p):
    return [(c + dc, p + dp) for dc in (-1, 0, 1) for dp in (-1, 0, 1)
            if 0 <= c + dc < 8 and 0 <= p + dp < 8]


def interleave(rng, queues):
    """Buckets taken at random, positions kept in order within a bucket."""
    made = []
    while queues:
        cell = rng.choice(sorted(queues))
        made.append(queues[cell].pop(0))
        if not queues[cell]:
            del queues[cell]
    return made


def loser_event(rng, threshold, count, low=32):
    """Leaders and their losers over the whole grid, all at quality low or above."""
    stubs = LayerStubs(rng)
    queues = {}
    made = 0
    while made < count:
        c, p = rng.randrange(8), rng.randrange(8)
        if len(queues.get((c, p), [])) >= dm.BUCKET_LIMIT:
            continue
        own = stubs.fresh()
        queues.setdefault((c, p), []).append(record(rng, rng.randrange(low + 16, 64), c, p, own))
        made += 1
        for _ in range(rng.randint(3, 9)):
            cell = rng.choice(near_cells(c, p))
            if made >= count or len(queues.get(cell, [])) >= dm.BUCKET_LIMIT:
                continue
            copy = share(rng, stubs.fresh(), own, rng.randint(threshold, dm.LAYERS))
            queues.setdefault(cell, []).append(record(rng, rng.randrange(low, low + 16), *cell, copy))
            made += 1
    return interleave(rng, queues)


def slots_of(tracks, threshold):
    """Stored tracks by slot (c, p, k), and the slots of the losers."""
    config = dm.Config()
    config.threshold = threshold
    held = stored_event(tracks, config)
    survivors = {s.arrival for s, _, _ in dm.resolve(held)}
    stored = {(t.c, t.p, t.k): t for t in held.tracks}
    losers = {slot for slot, t in stored.items() if t.arrival not in survivors}
    return stored, losers


def trap(rng, own, stale, counts, c, p, threshold, used):
    """Make own a duplicate of a stale track beyond the bucket counts of this event next to
    (c, p), with an empty layer where the stale track has a stub. A read of a slot that is
    not stored would then fold the stale stub."""
    for slot in rng.sample(sorted(stale), len(stale)):
        sc, sp, sk = slot
        if slot in used or abs(sc - c) > 1 or abs(sp - p) > 1 or sk < counts.get((sc, sp), 0):
            continue
        old = stale[slot].stubs
        present = [layer for layer in range(dm.LAYERS) if old[layer] != dm.EMPTY]
        if len(present) <= threshold:
            continue
        gap = rng.choice(present)
        copy = share(rng, own, old, threshold, [layer for layer in present if layer != gap])
        copy[gap] = dm.EMPTY
        used.add(slot)
        return copy, gap
    return None


def short_event(rng, threshold, losers, stale):
    """A few low-ranked tracks in slots that were losers of the event before. Its best track
    is not its first arrival, one pair are duplicates and the survivors sit next to tracks
    of the older event in this half."""
    stubs = LayerStubs(rng)
    cells = sorted({(c, p) for c, p, k in losers if k == 0})
    chosen = rng.sample(cells, rng.randint(2, 4))
    counts = {cell: 1 for cell in chosen}

    # The duplicate of the first head goes in its bucket when that slot was a loser too
    c, p = chosen[0]
    cell = (c, p) if (c, p, 1) in losers else rng.choice(near_cells(c, p))
    counts[cell] = counts.get(cell, 0) + 1
    used = set()
    heads = []
    for c, p in chosen:
        own = stubs.fresh()
        caught = trap(rng, own, stale, counts, c, p, threshold, used)
        gap = rng.randrange(dm.LAYERS)
        if caught:
            own, gap = caught
        else:
            own[gap] = dm.EMPTY
        heads.append((c, p, own, gap))
    _, _, own, gap = heads[0]
    copy = share(rng, stubs.fresh(), own, threshold)
    copy[gap] = stubs.fresh()[gap]
    qualities = rng.sample(range(6, 26), len(heads) + 1)
    qualities.sort()
    queues = {}
    for (c, p, own, _), quality in zip(heads, qualities[1:]):
        queues.setdefault((c, p), []).append((quality, record(rng, quality, c, p, own)))
    queues.setdefault(cell, []).append((qualities[0], record(rng, qualities[0], *cell, copy)))
    while True:
        made = interleave(rng, {cell: list(queue) for cell, queue in queues.items()})
        if made[0][0] != max(q for q, _ in made):
            return [value for _, value in made]


def reuse_half_event(rng, threshold, older, marked, kept):
    """Tracks in the buckets of an older event of the same half. Slots that were losers
    before mostly hold survivors, the rest hold fold winners. Some buckets hold fewer tracks
    than before, and survivors next to the slots left over copy their stubs."""
    stubs = LayerStubs(rng)
    counts = {}
    for c, p, k in older:
        counts[(c, p)] = max(counts.get((c, p), 0), k + 1)
    for cell in counts:
        if rng.random() < 0.4:
            counts[cell] = rng.randint(1, counts[cell])
    slots = sorted((c, p, k) for (c, p), n in counts.items() for k in range(n))
    role = {}
    for slot in slots:
        chance = 1.0 if slot in kept else 0.7 if slot in marked else 0.2
        role[slot] = "survivor" if rng.random() < chance else "loser"
    heads = {}
    used = set()
    for slot in slots:
        if role[slot] == "survivor":
            own = stubs.fresh()
            caught = trap(rng, own, older, counts, slot[0], slot[1], threshold, used)
            if caught:
                own, gap = caught
            else:
                gap = rng.randrange(dm.LAYERS)
                own[gap] = dm.EMPTY
            heads[slot] = (rng.randrange(40, 64), own, gap)
    queues = {}
    for slot in slots:
        c, p, k = slot
        if role[slot] == "survivor":
            quality, own, _ = heads[slot]
        else:
            near = [h for h in heads if abs(h[0] - c) <= 1 and abs(h[1] - p) <= 1]
            if not near:
                quality, own, gap = rng.randrange(40, 64), stubs.fresh(), rng.randrange(dm.LAYERS)
                own[gap] = dm.EMPTY
            else:
                _, head, gap = heads[rng.choice(near)]
                own = share(rng, stubs.fresh(), head, threshold)
                own[gap] = stubs.fresh()[gap]
                quality = rng.randrange(28, 32) if slot in marked else rng.randrange(28)
        queues.setdefault((c, p), []).append(record(rng, quality, c, p, own))
    return interleave(rng, queues)


def case_stale_half():
    rng = random.Random(227)
    items = []
    number = 0
    for threshold in (3, 2, 3):
        items += [write(dm.ADDR_THRESHOLD, threshold)]

        # Events alternate between the halves, so first and short share one half and
        # second and reuse the other
        first = loser_event(rng, threshold, rng.randint(200, 240))
        second = loser_event(rng, threshold, rng.randint(200, 240))
        first_slots, _ = slots_of(first, threshold)
        second_slots, second_losers = slots_of(second, threshold)
        short = short_event(rng, threshold, second_losers, first_slots)
        _, short_losers = slots_of(short, threshold)
        marked = second_losers | short_losers
        reuse = reuse_half_event(rng, threshold, second_slots, marked, short_losers)
        for tracks in (first, second, short, reuse):
            items += event(0x2000 + number, tracks)
            number += 1
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def chain_event(rng, threshold, lines, along_phi, rising, fillers):
    """Chains along lines of buckets with falling quality. Each element is a
    duplicate of the next, so every other element is taken by the one before it while it
    still reads. Each element has its own duplicates beside it that share fewer than
    threshold layers with its neighbours in the chain."""
    stubs = LayerStubs(rng)
    width = max(threshold, 1)
    sets = (list(range(width)), list(range(width, 2 * width)))
    queues = {}
    for line, offset in zip(lines, rng.sample(range(len(lines)), len(lines))):
        before = None
        steps = range(8) if rising else range(7, -1, -1)
        for step, position in enumerate(steps):
            cell = (line, position) if along_phi else (position, line)
            own = stubs.fresh()
            if before is not None:
                for layer in sets[(step - 1) % 2]:
                    own[layer] = before[layer]
            quality = 63 - 3 * step - offset % 3
            queues.setdefault(cell, []).append(record(rng, quality, *cell, own))

            # Duplicates of this element alone, with fewer than threshold layers from
            # each set that it shares with a neighbour in the chain
            spare = [layer for layer in range(dm.LAYERS) if layer not in sets[0] + sets[1]]
            for _ in range(fillers):
                copy = stubs.fresh()
                pool = spare + rng.sample(sets[0], width - 1) + rng.sample(sets[1], width - 1)
                for layer in rng.sample(pool, threshold):
                    copy[layer] = own[layer]
                queues[cell].append(record(rng, rng.randrange(40), *cell, copy))
            before = own
    return interleave(rng, queues)


def discard_event(rng, threshold, cells, fillers):
    """Isolated buckets, each with a reference and its only duplicate ranked right below it,
    and low-ranked tracks that are duplicates of that one alone. The reference takes its
    duplicate as its last loser, so the duplicate reaches the head of the ring with its
    cancel still on the way and its lane holding provisional entries."""
    stubs = LayerStubs(rng)
    made = []
    for number, (c, p) in enumerate(cells):
        top = stubs.fresh()
        taken = rng.sample(range(dm.LAYERS), threshold)
        second = stubs.fresh()
        for layer in taken:
            second[layer] = top[layer]
        made.append(record(rng, 63 - 2 * number, c, p, top))
        made.append(record(rng, 62 - 2 * number, c, p, second))
        others = [layer for layer in range(dm.LAYERS) if layer not in taken]
        for _ in range(fillers):
            copy = share(rng, stubs.fresh(), second, threshold, others)
            made.append(record(rng, rng.randrange(30), c, p, copy))
    rng.shuffle(made)
    return made


def case_cancel_flight():
    rng = random.Random(229)
    items = []
    number = 0
    for turn, threshold in enumerate((1, 2, 3, 2, 1, 2)):
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        if turn % 2:
            lines, fillers = range(8), rng.randint(2, 3)
        else:
            lines, fillers = (0, 2, 4, 6), rng.randint(4, 6)
        items += event(0x3000 + number, chain_event(rng, threshold, lines, turn % 3 != 1,
                                                    turn % 4 < 2, fillers))
        number += 1

        # Full buckets of few stub values, where the top reference takes most of its
        # neighbours and the references assigned beside it are cancelled.
        items += [write(dm.ADDR_THRESHOLD, turn % 2)]
        c0, p0 = rng.randrange(4), rng.randrange(4)
        items += event(0x3000 + number, block_event(rng, range(c0, c0 + 4), range(p0, p0 + 4),
                                                    rng.randint(6, 12), 3, 0.15))
        number += 1

        # A duplicate taken as the last loser of the reference just before it
        items += [write(dm.ADDR_THRESHOLD, 2 + turn % 2)]
        cells = lattice_cells(turn % 2, turn // 2 % 2)
        rng.shuffle(cells)
        items += event(0x3000 + number, discard_event(rng, 2 + turn % 2, cells, rng.randint(1, 3)))
        number += 1
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def ring_event(rng, threshold, centre, corner, dups, fillers):
    """A top reference with many candidates, its duplicates ranked right below it in one
    corner bucket next to it, and many references elsewhere with few candidates each. The
    duplicates see no filler, so their lanes soon go to the other references, which fill the
    ring behind the cancelled places while the top still reads."""
    stubs = LayerStubs(rng)
    c0, p0 = centre
    dc, dp = corner
    top = stubs.fresh()
    queues = {centre: [record(rng, 63, c0, p0, top)]}
    corner_cell = (c0 + dc, p0 + dp)
    queues[corner_cell] = [record(rng, 62 - number, *corner_cell, share(rng, stubs.fresh(), top, threshold))
                           for number in range(dups)]
    quadrant = {(c0, p0), (c0 + dc, p0), (c0, p0 + dp), corner_cell}
    for cell in near_cells(c0, p0):
        if cell not in quadrant:
            queues[cell] = [record(rng, rng.randrange(16), *cell, share(rng, stubs.fresh(), top, threshold))
                            for _ in range(fillers)]

    # References away from the top, one or two per bucket, some with a duplicate
    far = [(c, p) for c in range(8) for p in range(8) if abs(c - c0) > 2 or abs(p - p0) > 2]
    for cell in far:
        queue = queues.setdefault(cell, [])
        for _ in range(rng.choice((1, 1, 2))):
            own = stubs.fresh()
            queue.append(record(rng, rng.randrange(20, 62 - dups), *cell, own))
            if rng.random() < 0.3:
                copy = share(rng, stubs.fresh(), own, threshold)
                queue.append(record(rng, rng.randrange(16), *cell, copy))
    return interleave(rng, queues)


def case_ring_cancel():
    rng = random.Random(233)
    items = []

    # The top reads the slots of a bank in bucket order, so a corner of higher curvature bin
    # puts the duplicates late and the cancels in a full ring.
    plan = [(3, (1, 1), (1, 1), 3, 16), (2, (6, 6), (-1, -1), 5, 16), (3, (1, 6), (1, -1), 8, 16),
            (2, (5, 1), (1, 1), 4, 14), (3, (2, 2), (-1, 1), 6, 16), (2, (1, 4), (1, 1), 10, 15),
            (3, (5, 3), (1, -1), 3, 16), (2, (4, 6), (1, 1), 12, 16)]
    for number, (threshold, centre, corner, dups, fillers) in enumerate(plan):
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        items += event(0x4000 + number, ring_event(rng, threshold, centre, corner, dups, fillers))
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def reread_event(rng, threshold, families):
    """Survivors with threshold present layers and the others empty. Each empty layer is
    filled from its own loser, which shares the present layers and has a stub in that
    layer alone. Some layers have a second loser, and quality, bucket index or position
    decides between the two. The losers are read while their survivor is younger than the
    oldest reference, so every fold winner is re-read at commit."""
    stubs = LayerStubs(rng)
    queues = {}
    for _ in range(families):
        c, p = rng.randrange(8), rng.randrange(8)
        own = stubs.fresh()
        present = rng.sample(range(dm.LAYERS), threshold)
        survivor = [own[layer] if layer in present else dm.EMPTY for layer in range(dm.LAYERS)]
        queues.setdefault((c, p), []).append(record(rng, rng.randrange(32, 64), c, p, survivor))
        for layer in range(dm.LAYERS):
            if layer in present:
                continue
            quality = rng.randrange(8, 32)
            for second in range(rng.choice((1, 1, 2))):
                cell = rng.choice(near_cells(c, p))
                loser = list(survivor)
                loser[layer] = stubs.fresh()[layer]
                lower = second * rng.choice((0, 0, 1, 5))
                queues.setdefault(cell, []).append(record(rng, quality - lower, *cell, loser))
    return interleave(rng, queues)


def case_reread_fill():
    rng = random.Random(239)
    items = []
    for number, threshold in enumerate((1, 2, 1, 1, 2, 1, 2, 1)):
        items += [write(dm.ADDR_THRESHOLD, threshold)]
        items += event(0x5000 + number, reread_event(rng, threshold, 28 if threshold == 1 else 36))
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def flight_block(rng, stubs):
    """Full buckets over a 3 by 3 block around bucket (3, 3), whose top track sits in the
    centre, so at threshold 0 the first reference reads every other slot of the block."""
    made = [(rng.randrange(1, 60), c, p) for c in range(2, 5) for p in range(2, 5) for _ in range(16)]
    rng.shuffle(made)
    centre = next(n for n, (_, c, p) in enumerate(made) if (c, p) == (3, 3))
    made[centre] = (63, 3, 3)
    return [record(rng, quality, c, p, stubs.fresh()) for quality, c, p in made]


def flight_cover(rng, stubs):
    """Forty high-ranked tracks away from the block, then a low-ranked track in every slot
    of it. Every track survives at threshold 6."""
    edge = [(7, p) for p in range(8)] + [(c, 7) for c in range(7)]
    high = [record(rng, rng.randrange(40, 64), *rng.choice(edge), stubs.fresh()) for _ in range(40)]
    low = [record(rng, rng.randrange(0, 32), c, p, stubs.fresh())
           for c in range(2, 5) for p in range(2, 5) for _ in range(16)]
    rng.shuffle(low)
    return high + low


def case_reset_flight():
    rng = random.Random(251)
    items = []
    for number, cut_at in enumerate((20, 20, 45, 45, 70, 70, 95, 95)):
        items += [write(dm.ADDR_THRESHOLD, 0)]
        items += event(0x4200 + 3 * number, flight_block(rng, LayerStubs(rng)))
        cut = [record(rng, rng.randrange(64), rng.randrange(8), rng.randrange(8), random_stubs(rng))
               for _ in range(cut_at + 10)]
        items += [word(header(0x4201 + 3 * number))] + [word(t) for t in cut[:cut_at]]
        items += [reset(dm.RESET_CLK)]
        items += [word(t) for t in cut[cut_at:]] + [word(trailer())]
        items += [write(dm.ADDR_THRESHOLD, 6)]
        items += event(0x4202 + 3 * number, flight_cover(rng, LayerStubs(rng)))
        items += [drain()]
    items += counter_reads()
    return items


def edge_pair(rng, cells, extra):
    """An event that ends with four quality 63 tracks, alone in their buckets, and one in
    which each of those slots holds a low-ranked duplicate of the track beside it. A walk
    that takes the four table entries below the second event reaches a low track first."""
    stubs = LayerStubs(rng)
    lead = [record(rng, rng.randrange(10, 40), 7, p, stubs.fresh()) for p in range(0, 8, 2)]
    lead += [record(rng, 63, c, p, stubs.fresh()) for c, p in cells]
    stubs = LayerStubs(rng)
    follow = [record(rng, 63, 0, 7, stubs.fresh())]
    for c, p in cells:
        own = stubs.fresh()
        follow += [record(rng, rng.randrange(1, 20), c, p, own), record(rng, rng.randrange(40, 60), c, p, own)]
    follow += [record(rng, rng.randrange(20, 40), 7, 7 - (n % 4), stubs.fresh()) for n in range(extra)]
    return lead, follow


def case_table_edge():
    rng = random.Random(257)
    items = []
    # The second events hold 16, 19, 24, 27 and 34 tracks, so the count modulo 16 is 0, 3, 8, 11
    # and 2, and each of the four entries below the event is reached in a table chunk that is
    # partly the event's.
    plan = [([(1, 1), (3, 4), (5, 2), (2, 6)], 7), ([(0, 0), (4, 4), (6, 1), (1, 5)], 10),
            ([(2, 2), (5, 5), (3, 0), (0, 3)], 15), ([(6, 6), (1, 3), (4, 1), (3, 6)], 18),
            ([(1, 2), (4, 5), (6, 0), (2, 4)], 25)]
    for number, (cells, extra) in enumerate(plan):
        items += [write(dm.ADDR_THRESHOLD, 2 + number % 3)]
        lead, follow = edge_pair(rng, cells, extra)
        items += event(0x4300 + 2 * number, lead) + event(0x4301 + 2 * number, follow)
    items += [drain(), read(dm.ADDR_EVENTS_OUT)]
    return items


def counted_last(rng, kind, number):
    """Stream words whose last one is counted: a bucket drop, an event drop, a framing
    fault, a bad word, or the trailer of an event that the drain waits for."""
    stubs = LayerStubs(rng)
    if kind == 0:
        tracks = [record(rng, rng.randrange(64), 2, 2, stubs.fresh()) for _ in range(17)]
        return [word(header(0x4400 + number))] + [word(t) for t in tracks]
    if kind == 1:
        cells = [(c, p) for c in range(8) for p in range(8)] * 4
        rng.shuffle(cells)
        tracks = [record(rng, rng.randrange(64), c, p, stubs.fresh()) for c, p in cells + cells[:1]]
        return [word(header(0x4400 + number))] + [word(t) for t in tracks]
    if kind == 2:
        return [word(trailer(0x5A)), word(record(rng, 40, 3, 5, stubs.fresh()))]
    if kind == 3:
        tracks = [record(rng, rng.randrange(64), rng.randrange(8), rng.randrange(8), stubs.fresh())
                  for _ in range(3)]
        return [word(header(0x4400 + number))] + [word(t) for t in tracks] + [word(bad(9, number))]
    tracks = [record(rng, rng.randrange(64), rng.randrange(8), rng.randrange(8), stubs.fresh())
              for _ in range(40)]
    return event(0x4400 + number, tracks) + [drain()]


def case_reset_pulse():
    rng = random.Random(263)
    items = []

    # The bench makes the first rst_n point of a case long and the second a one-cycle
    # pulse, and so on by turns, so each round is played once with each. A reset point
    # takes effect at the falling edge after the last word or drain, which puts that
    # count at E - 1.
    for number in range(10):
        items += [write(dm.ADDR_THRESHOLD, 7)]
        items += counted_last(rng, number // 2, number)
        items += [reset(dm.RESET_CLK), drain(), idle(200)]
        items += counter_reads() + [read(dm.ADDR_THRESHOLD)]
    return items


CASES = [
    ("workload", case_workload),
    ("mixed", case_mixed),
    ("overflow", case_overflow),
    ("framing", case_framing),
    ("config", case_config),
    ("reset_clk", case_reset_clk),
    ("reset_apb", case_reset_apb),
    ("dr3_chain", case_dr3_chain),
    ("dr4_fold", case_dr4_fold),
    ("dr5_order", case_dr5_order),
    ("prov_full", case_prov_full),
    ("dense", case_dense),
    ("backlog", case_backlog),
    ("families", case_families),
    ("crowd", case_crowd),
    ("sweep", case_sweep),
    ("lane_reuse", case_lane_reuse),
    ("stale_half", case_stale_half),
    ("cancel_flight", case_cancel_flight),
    ("ring_cancel", case_ring_cancel),
    ("reread_fill", case_reread_fill),
    ("reset_flight", case_reset_flight),
    ("reset_pulse", case_reset_pulse),
    ("table_edge", case_table_edge),
]


def write_case(directory, name, items):
    resolved, expected, events = dm.run(items)
    with open(os.path.join(directory, name + ".stim.hex"), "w") as handle:
        handle.write(dm.format_stimulus(resolved))
    with open(os.path.join(directory, name + ".exp.hex"), "w") as handle:
        handle.write(dm.format_expected(expected))
    return resolved, expected, events


def main(argv):
    directory = argv[1] if len(argv) > 1 else CASE_DIR
    os.makedirs(directory, exist_ok=True)
    for name, builder in CASES:
        built = builder()
        items, pairs = built if isinstance(built, tuple) else (built, None)
        resolved, expected, events = write_case(directory, name, items)
        print("%-14s %5d items %6d words %3d events" % (name, len(resolved), len(expected), len(events)))
        if pairs:
            print("%-14s pairs per event %s" % (name, " ".join(str(p) for p in pairs)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
