import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dd_model as dm

BANKS = 8
FIFO_WORDS = 128
MERGE_SLOTS = 2
RING_PLACES = 32
DECISION_LATENCY = 5
REREAD_TO_RECORD = 2
READ_TO_SRV = 2
CYCLE_LIMIT = 200000

# Rule relaxations, each one alone, to find which planned rule costs most.
RELAXATIONS = {
    "fill_free": "fill writes never block reads",
    "load_free": "reference loads take no bank or lane cycle",
    "select_fast": "reference selection skips losers and assigns to every free lane in one cycle",
    "commit_fast": "commit takes every provisional loser in one cycle",
    "fifo_free": "output FIFO reads and writes never share a port",
    "bypass_off": "no SRAM bypass in the output buffer",
    "multicast_off": "no multicast",
    "queue_large": "commit ring of 64 places (62 live references)",
    "bank_most": "lane offers the bank that holds most of its pending reads",
    "age_rotate": "banks go to lanes in rotating order instead of age order",
    "final_reread": "final duplicates bring no stub word, so every fold winner is read again",
    "load_last": "the kept reference load takes its bank only when no older lane offers it",
}


class Reference:
    def __init__(self, index, lane, candidates):
        self.index = index
        self.lane = lane
        self.pending = candidates
        self.load_pending = True
        self.inflight = 0
        self.reserved = 0
        self.provisional = []
        self.losers = []
        self.fold = {}
        self.rereads = None
        self.ready = 0
        self.cancelled = False


class Lane:
    def __init__(self, number):
        self.number = number
        self.active = None
        self.next = None
        self.store = 0
        self.store_peak = 0
        self.propose_stay = None
        self.propose_move = None
        self.granted = False


class Compare:
    """Compare half of one event, cycle by cycle."""

    def __init__(self, event, lanes, store_depth, ring, relax, stats):
        self.event = event
        self.tracks = event.tracks
        self.threshold = event.config.threshold
        self.relax = relax
        self.stats = stats
        self.store_depth = store_depth
        self.ring = ring
        count = len(self.tracks)
        self.order = sorted(range(count), key=lambda i: self.tracks[i].rank_key)
        self.rank = {index: position for position, index in enumerate(self.order)}
        self.neighbour_order = []
        for a in self.tracks:
            near = [b.arrival for b in self.tracks if b is not a and dm.neighbours(a, b)]
            near.sort(key=lambda i: (self.tracks[i].bucket, self.tracks[i].k))
            self.neighbour_order.append(near)
        self.committed = [False] * count
        self.owner = [None] * count
        self.assigned = [False] * count
        self.reference_of = {}
        self.pointer = 0
        self.lanes = [Lane(n) for n in range(lanes)]
        self.queue = collections.deque()
        self.live = 0
        self.reread = None
        self.decisions = collections.defaultdict(list)
        self.reads = []
        self.records = []
        self.finished = False

    # COMMITTED LOSER BITS

    def commit_loser(self, candidate, reference, with_stub):
        """Mark a loser and fold it; a provisional loser brings no stub word."""
        self.committed[candidate] = True
        self.owner[candidate] = reference.index
        reference.losers.append(candidate)
        survivor = self.tracks[reference.index]
        loser = self.tracks[candidate]
        for layer, stub in enumerate(loser.stubs):
            if survivor.stubs[layer] != dm.EMPTY or stub == dm.EMPTY:
                continue
            kept = reference.fold.get(layer)
            if kept is None or loser.fold_key < kept[0]:
                reference.fold[layer] = (loser.fold_key, candidate, stub if with_stub else None)
        victim = self.reference_of.get(candidate)
        if victim is not None and not victim.cancelled:
            self.cancel(victim)

    def cancel(self, reference):
        reference.cancelled = True
        lane = self.lanes[reference.lane]
        lane.store -= reference.reserved + len(reference.provisional)
        reference.reserved = 0
        reference.provisional = []
        reference.pending = []
        if lane.active is reference:
            lane.active = None
        if lane.next is reference:
            lane.next = None
        self.live -= 1
        self.stats["cancelled"] += 1

    def oldest(self):
        """A cancelled reference keeps its ring place until it reaches the head."""
        if not self.queue or self.queue[0].cancelled:
            return None
        return self.queue[0]

    # DECISIONS AT THE COMMIT STAGE

    def decide(self, cycle):
        for reference, candidate, reserved in self.decisions.pop(cycle, []):
            if reference.cancelled:
                continue
            reference.inflight -= 1
            lane = self.lanes[reference.lane]
            duplicate = dm.is_duplicate(self.tracks[reference.index], self.tracks[candidate],
                                        self.threshold)
            if reference is self.oldest():
                if reserved:
                    reference.reserved -= 1
                    lane.store -= 1
                if duplicate and not self.committed[candidate]:
                    self.commit_loser(candidate, reference, not self.relax.get("final_reread"))
            elif duplicate:
                reference.reserved -= 1
                reference.provisional.append(candidate)
            else:
                reference.reserved -= 1
                lane.store -= 1

    # RE-READS OF FOLD WINNERS

    def hold_reread(self, cycle, fill_banks):
        """The re-read requested before takes its bank now unless the fill writes it."""
        if self.reread is None:
            return None
        reference, slot = self.reread
        bank = self.tracks[slot].bank
        if bank in fill_banks and not self.relax.get("fill_free"):
            return None
        self.reread = None
        self.stats["bank"][bank] += 1
        for layer, (key, winner, stub) in list(reference.fold.items()):
            if winner == slot:
                reference.fold[layer] = (key, winner, self.tracks[slot].stubs[layer])
        reference.ready = cycle + REREAD_TO_RECORD
        return bank

    # COMMIT IN RANK ORDER

    def commit(self, cycle, merge_out):
        if self.queue and self.queue[0].cancelled:
            self.queue.popleft()
            if self.queue and self.queue[0].cancelled:
                self.queue.popleft()
            return
        head = self.oldest()
        if head is None:
            return
        if self.committed[head.index]:
            self.cancel(head)
            return
        if head.provisional:
            takes = len(head.provisional) if self.relax.get("commit_fast") else 1
            lane = self.lanes[head.lane]
            for _ in range(takes):
                candidate = head.provisional.pop(0)
                lane.store -= 1
                if not self.committed[candidate]:
                    self.commit_loser(candidate, head, False)
            return
        if head.load_pending or head.pending or head.inflight:
            return

        # Every loser is folded. Winners that came from provisional entries
        # have only their slot, so their stub words are read again, one
        # request per cycle, and the record waits for the last one.
        if head.rereads is None:
            head.rereads = collections.deque()
            for layer in sorted(head.fold):
                _, slot, stub = head.fold[layer]
                if stub is None and slot not in head.rereads:
                    head.rereads.append(slot)
        if self.reread is not None:
            return
        if head.rereads:
            self.reread = (head, head.rereads.popleft())
            self.stats["rereads"] += 1
            return
        if cycle < head.ready or len(merge_out) >= MERGE_SLOTS:
            return
        survivor = self.tracks[head.index]
        merged = list(survivor.stubs)
        for layer, (_, _, stub) in head.fold.items():
            merged[layer] = stub
        merge_out.append((dm.survivor_word(survivor, merged), False))
        self.records.append(head.index)
        self.queue.popleft()
        self.live -= 1
        if self.queue and self.queue[0].cancelled:
            self.queue.popleft()

    # LANE RELEASE AND PROMOTION

    def release(self):
        """Committed loser bits leave the pending candidates as they are."""
        for lane in self.lanes:
            active = lane.active
            if active is not None and not active.load_pending and not active.pending:
                lane.active = None
            if lane.active is None and lane.next is not None:
                lane.active = lane.next
                lane.next = None

    # GRANT LOOP

    def may_receive(self, lane, reference):
        if reference is self.oldest() or self.store_depth is None:
            return True
        return lane.store < self.store_depth

    def receive(self, cycle, lane, reference, candidate):
        reserved = reference is not self.oldest()
        if reserved:
            reference.reserved += 1
            lane.store += 1
            lane.store_peak = max(lane.store_peak, lane.store)
        reference.inflight += 1
        self.decisions[cycle + DECISION_LATENCY].append((reference, candidate, reserved))

    def requested_banks(self, reference, is_load):
        if is_load:
            return {self.tracks[reference.index].bank}
        return {self.tracks[c].bank for c in reference.pending}

    def ordered_lanes(self, cycle):
        """Every lane in the age order of its references, empty lanes last."""
        if self.relax.get("age_rotate"):
            return sorted(self.lanes, key=lambda lane: (lane.number - cycle) % len(self.lanes))

        def age(lane):
            ranks = [self.rank[r.index] for r in (lane.active, lane.next) if r is not None]
            return (0, min(ranks)) if ranks else (1, lane.number)
        return sorted(self.lanes, key=age)

    def requests_after_grant(self, lane, requests, offer, stay):
        """Requested banks as if the offer were granted, and whether they are a load."""
        request = next((r for r in requests if r[0] is lane), None)
        if request is None:
            return set(), False
        _, reference, is_load = request
        active = lane.active
        if is_load:
            following = lane.next
            if reference is active and following is not None and following.load_pending:
                return {self.tracks[following.index].bank}, True
            if active is None or not active.pending or not self.may_receive(lane, active):
                return set(), False
            return self.requested_banks(active, False), False
        if offer is None:
            return set(stay), False
        left = sum(1 for c in reference.pending if self.tracks[c].bank == offer)
        return (set(stay) if left >= 2 else set(stay) - {offer}), False

    def choose(self, lane, cycle, banks, requests):
        """First requested bank at or after the lane's rotating start."""
        if not banks:
            return None
        if self.relax.get("bank_most"):
            request = next((r for r in requests if r[0] is lane), None)
            if request is not None and not request[2]:
                load = collections.Counter(self.tracks[c].bank for c in request[1].pending)
                return max(banks, key=lambda b: (load[b], -b))
        start = (lane.number + cycle) % BANKS
        return min(banks, key=lambda b: (b - start) % BANKS)

    def propose(self, lane, cycle, banks, is_load, requests):
        bank = self.choose(lane, cycle, banks, requests)
        return None if bank is None else (bank, is_load)

    def arbitrate(self, cycle, fill_banks, held):
        requests = []
        for lane in self.lanes:
            load = None
            for reference in (lane.active, lane.next):
                if reference is not None and reference.load_pending:
                    load = reference
                    break
            if load is not None and self.relax.get("load_free"):
                load.load_pending = False
                self.stats["loads"] += 1
                load = None
            active = lane.active
            if load is not None:
                requests.append((lane, load, True))
            elif active is not None and active.pending and self.may_receive(lane, active):
                requests.append((lane, active, False))

        # BANK CHOICE
        # Each lane offers the bank it chose in the previous cycle, marked as
        # a load offer when it was chosen for a reference load. Every bank
        # that neither the fill nor a re-read holds goes to the oldest lane
        # offering it. An offer whose bank the lane no longer requests (the
        # slot went by multicast) is passed over, and the bank goes to the
        # next lane offering it. A load offer of a lane that no longer loads
        # wins the bank and reads nothing.
        held_banks = set() if self.relax.get("fill_free") else set(fill_banks)
        if held is not None:
            held_banks.add(held)
        wanted = {lane.number: self.requested_banks(reference, is_load)
                  for lane, reference, is_load in requests}
        offers = {lane.number: lane.propose_move if lane.granted else lane.propose_stay
                  for lane in self.lanes}
        moves = {}
        for lane in self.lanes:
            offer = offers[lane.number]
            moves[lane.number] = self.requests_after_grant(
                lane, requests, None if offer is None else offer[0], wanted.get(lane.number, set()))
        ordered = self.ordered_lanes(cycle)

        # ONE REFERENCE LOAD PER CYCLE
        # Only the oldest lane with a load offer on a bank that is not held
        # keeps it, and the kept load takes its bank ahead of every candidate
        # offer. The other load offers are withdrawn before the banks are
        # given out, so their banks go to the next offer, and their lanes
        # count as not granted. Offers, load marks, held banks and the lane
        # order are all registers at the start of the cycle.
        load_offers = [lane.number for lane in ordered if offers[lane.number] is not None
                       and offers[lane.number][1] and offers[lane.number][0] not in held_banks]
        withdrawn = set(load_offers[1:])
        if load_offers and not self.relax.get("load_last"):
            keeper = load_offers[0]
            ordered = [l for l in ordered if l.number == keeper] + [l for l in ordered if l.number != keeper]

        taken = set()
        granted = set()
        reads = []
        for lane in ordered:
            if offers[lane.number] is None or lane.number in withdrawn:
                continue
            offer, offer_load = offers[lane.number]
            if offer in held_banks or offer in taken:
                continue
            if offer not in wanted.get(lane.number, ()):
                continue
            taken.add(offer)
            _, reference, is_load = next(r for r in requests if r[0] is lane)
            if offer_load != is_load:
                continue
            granted.add(lane.number)
            self.stats["bank"][offer] += 1
            if is_load:
                reference.load_pending = False
                self.stats["loads"] += 1
                continue
            candidate = next(c for c in reference.pending if self.tracks[c].bank == offer)
            reference.pending.remove(candidate)
            self.stats["reads"] += 1
            if self.committed[candidate]:
                self.stats["loser_reads"] += 1
            self.reads.append((candidate, reference.index, self.committed[candidate]))
            self.receive(cycle, lane, reference, candidate)
            reads.append(candidate)

        # NEXT OFFERS
        # Chosen from this cycle's requests before the grant, once as they
        # are and once as if this cycle's offer had been granted, each with
        # its load mark.
        loading = {lane.number for lane, _, is_load in requests if is_load}
        for lane in self.lanes:
            stay = wanted.get(lane.number, set())
            move, move_load = moves[lane.number]
            lane.propose_stay = self.propose(lane, cycle + 1, stay, lane.number in loading, requests)
            lane.propose_move = self.propose(lane, cycle + 1, move, move_load, requests)
            lane.granted = lane.number in granted

        # MULTICAST
        if self.relax.get("multicast_off"):
            return
        for lane in self.lanes:
            active = lane.active
            if lane.number in granted or active is None or active.load_pending:
                continue
            if not self.may_receive(lane, active):
                continue
            for candidate in reads:
                if candidate in active.pending:
                    active.pending.remove(candidate)
                    self.stats["multicast"] += 1
                    self.receive(cycle, lane, active, candidate)
                    break

    # REFERENCE SELECTION

    def select(self):
        assignments = len(self.lanes) if self.relax.get("select_fast") else 1
        while self.pointer < len(self.order) and assignments > 0:
            index = self.order[self.pointer]
            if self.committed[index]:
                self.pointer += 1
                if self.relax.get("select_fast"):
                    continue
                return
            # A lane holds one reference. The new one waits a cycle in lane.next
            # and becomes active in the next cycle, while its load is requested.
            lane = next((l for l in self.lanes if l.next is None and l.active is None), None)
            if lane is None or self.live >= self.ring - 2 or len(self.queue) >= self.ring:
                return
            candidates = [c for c in self.neighbour_order[index]
                          if not self.assigned[c] and not self.committed[c]]
            reference = Reference(index, lane.number, candidates)
            self.assigned[index] = True
            self.reference_of[index] = reference
            lane.next = reference
            self.queue.append(reference)
            self.live += 1
            self.stats["live"] = max(self.stats["live"], self.live)
            self.pointer += 1
            assignments -= 1

    def step(self, cycle, fill_banks, merge_out):
        self.decide(cycle)
        held = self.hold_reread(cycle, fill_banks)
        self.commit(cycle, merge_out)
        self.release()
        self.arbitrate(cycle, fill_banks, held)
        self.select()
        idle = all(l.active is None and l.next is None for l in self.lanes)
        if self.pointer >= len(self.order) and not self.queue and idle and not self.decisions:
            if len(merge_out) < MERGE_SLOTS:
                count = len(self.records)
                merge_out.append((dm.trailer_word(count, self.event.event_overflow,
                                                  self.event.bucket_overflow), True))
                self.finished = True

    def wasted_reads(self):
        """Reads by a reference that was cancelled, or of a track that became the
        loser of a higher rank after the read. Reads of committed losers are
        counted apart, as loser reads."""
        wasted = 0
        for candidate, reader, loser in self.reads:
            owner = self.owner[candidate]
            if loser:
                continue
            if self.reference_of[reader].cancelled:
                wasted += 1
            elif owner is not None and self.rank[owner] < self.rank[reader]:
                wasted += 1
        return wasted


def fill_schedule(event, start):
    """Cycle of every fill write and the cycle after the trailer is taken."""
    writes = {}
    for position, track in enumerate(event.tracks):
        writes[start + 1 + position] = track.bank
    done = start + event.offered + 2
    return writes, done


def simulate(events, lanes=8, store_depth=None, ring=RING_PLACES, relax=None):
    """Run back-to-back events with srv_ready high; returns per-event results."""
    relax = relax or {}
    if relax.get("queue_large"):
        ring = 64
    if ring < 3:
        raise ValueError("a ring of %d places holds no live reference" % ring)
    results = []
    fifo = collections.deque()
    merge_out = collections.deque()
    write_first = True
    compare = None
    trailer_written = None
    fill_index = 0
    fill_writes, fill_done = fill_schedule(events[0], 0)
    stats = None
    srv_trailers = []
    words_out = []
    cycle = 0
    while True:
        cycle += 1
        if cycle > CYCLE_LIMIT:
            raise RuntimeError("no progress after %d cycles" % CYCLE_LIMIT)

        # OUTPUT BYPASS
        # srv_ready is high here, so the output stage always has room
        if not fifo and merge_out and not relax.get("bypass_off"):
            value, is_trailer = merge_out.popleft()
            words_out.append(value)
            if is_trailer:
                srv_trailers.append(cycle + READ_TO_SRV)
                trailer_written = cycle

        # OUTPUT FIFO PORT
        want_write = bool(merge_out) and len(fifo) < FIFO_WORDS
        want_read = bool(fifo)
        if relax.get("fifo_free"):
            do_write, do_read = want_write, want_read
        elif want_write and want_read:
            do_write, do_read = write_first, not write_first
            write_first = not write_first
        else:
            do_write, do_read = want_write, want_read
        if do_read:
            value, is_trailer = fifo.popleft()
            words_out.append(value)
            if is_trailer:
                srv_trailers.append(cycle + READ_TO_SRV)
        if do_write:
            value, is_trailer = merge_out.popleft()
            fifo.append((value, is_trailer))
            if is_trailer:
                trailer_written = cycle

        # SWAP
        fill_complete = fill_index < len(events) and cycle >= fill_done
        compare_complete = compare is None or (compare.finished and trailer_written is not None)
        if fill_complete and compare_complete:
            if compare is not None:
                stats["end"] = trailer_written
                results.append(stats)
            compare_index = fill_index
            stats = {"bank": [0] * BANKS, "reads": 0, "loads": 0, "multicast": 0,
                     "cancelled": 0, "loser_reads": 0, "rereads": 0, "live": 0,
                     "start": cycle + 1}
            compare = Compare(events[compare_index], lanes, store_depth, ring, relax, stats)
            stats["compare"] = compare
            merge_out.append((events[compare_index].header, False))
            trailer_written = None
            fill_index += 1
            if fill_index < len(events):
                fill_writes, fill_done = fill_schedule(events[fill_index], cycle + 1)
            else:
                fill_writes, fill_done = {}, None
            continue

        # FILL AND COMPARE
        fill_banks = set()
        if cycle in fill_writes:
            fill_banks.add(fill_writes[cycle])
            if stats is not None:
                stats["bank"][fill_writes[cycle]] += 1
        if compare is not None and not compare.finished:
            compare.step(cycle, fill_banks, merge_out)

        if compare is not None and compare.finished and trailer_written is not None \
                and fill_index >= len(events) and not fifo and not merge_out:
            stats["end"] = trailer_written
            results.append(stats)
            break

    for number, stats in enumerate(results):
        compare = stats.pop("compare")
        stats["busiest"] = max(stats["bank"])
        stats["wasted"] = compare.wasted_reads()
        stats["lane_store"] = [lane.store_peak for lane in compare.lanes]
        stats["store"] = max(stats["lane_store"])
        if any(lane.store for lane in compare.lanes):
            raise RuntimeError("provisional entries left after event %d" % number)
        stats["survivors"] = [compare.tracks[i].arrival for i in compare.records]
        stats["trailer_srv"] = srv_trailers[number]
    return results, words_out


def check_survivors(events, results, words_out):
    """Survivors and output words of the cycle model against the reference function."""
    expected = []
    for event, stats in zip(events, results):
        reference = [s.arrival for s, _, _ in dm.resolve(event)]
        if stats["survivors"] != reference:
            return False
        expected += dm.event_output(event)
    return expected == words_out


def summary(results):
    slots = [b["trailer_srv"] - a["trailer_srv"] for a, b in zip(results, results[1:])]
    steady = slots[1:] or [0]

    def spread(key):
        return (min(r[key] for r in results), max(r[key] for r in results))
    return {
        "slots": slots,
        "slot_max": max(steady),
        "slot_min": min(steady),
        "busiest": spread("busiest"),
        "multicast": spread("multicast"),
        "wasted": spread("wasted"),
        "loser_reads": spread("loser_reads"),
        "reads": spread("reads"),
        "rereads": spread("rereads"),
        "store": max(r["store"] for r in results),
        "lane_store": [max(peaks) for peaks in zip(*(r["lane_store"] for r in results))],
        "live": max(r["live"] for r in results),
    }


def load_events(path):
    with open(path) as handle:
        items = dm.parse_stimulus(handle.read())
    _, _, events = dm.run(items)
    return events


def span(pair):
    return "%d" % pair[0] if pair[0] == pair[1] else "%d-%d" % pair


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases", "workload.stim.hex"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 9, 10], choices=[8, 9, 10])
    parser.add_argument("--store", type=int, nargs="+", default=[10],
                        help="provisional entries per lane")
    parser.add_argument("--ring", type=int, nargs="+", default=[RING_PLACES],
                        help="places of the commit ring, for at most RING - 2 live references")
    parser.add_argument("--per-event", action="store_true")
    parser.add_argument("--relax", action="store_true",
                        help="cost of each rule at the first lane count, store and ring")
    args = parser.parse_args(argv[1:])
    if min(args.ring) < 3 or min(args.store) < 0:
        parser.error("the ring needs at least 3 places and the store at least 0 entries")

    events = load_events(args.case)
    if not events:
        print("no complete event in %s" % args.case, file=sys.stderr)
        return 2
    failed = False
    print("lanes  store  ring  slot cycles  busiest bank  multicast  wasted reads  loser reads"
          "  candidate reads  re-reads  store peak  live peak  survivors")
    for lanes in args.lanes:
        for store in args.store:
            for ring in args.ring:
                results, words_out = simulate(events, lanes, store, ring)
                figures = summary(results)
                same = check_survivors(events, results, words_out)
                failed |= not same
                slot = "%d-%d" % (figures["slot_min"], figures["slot_max"]) if len(results) > 2 else "-"
                print("%5d  %5d  %4d  %11s  %12s  %9s  %12s  %11s  %15s  %8s  %10d  %9d  %s" % (
                    lanes, store, ring, slot, span(figures["busiest"]), span(figures["multicast"]),
                    span(figures["wasted"]), span(figures["loser_reads"]), span(figures["reads"]),
                    span(figures["rereads"]), figures["store"], figures["live"],
                    "match" if same else "MISMATCH"))
                if args.per_event:
                    print_events(results, figures)

    if args.relax:
        lanes, store, ring = args.lanes[0], args.store[0], args.ring[0]
        base = summary(simulate(events, lanes, store, ring)[0])["slot_max"]
        print("\n%-76s  %8s  %6s" % ("rule relaxed alone at %d lanes, store %d, ring %d"
                                     % (lanes, store, ring), "slot max", "change"))
        print("%-76s  %8d  %6s" % ("none", base, "-"))
        for key, text in RELAXATIONS.items():
            results, words_out = simulate(events, lanes, store, ring, relax={key: True})
            worst = summary(results)["slot_max"]
            same = check_survivors(events, results, words_out)
            failed |= not same
            print("%-76s  %8d  %+6d" % (text, worst, worst - base))

    if failed:
        print("survivors of the cycle model differ from the reference function", file=sys.stderr)
        return 1
    return 0


def print_events(results, figures):
    print("       event  slot  compare  busiest  multicast  wasted  losers  reads  loads"
          "  re-reads  cancelled  live  store by lane")
    slots = [None] + figures["slots"]
    for number, stats in enumerate(results):
        print("       %5d  %4s  %7d  %7d  %9d  %6d  %6d  %5d  %5d  %8d  %9d  %4d  %s" % (
            number, slots[number] if slots[number] is not None else "-",
            stats["end"] - stats["start"] + 1, stats["busiest"], stats["multicast"],
            stats["wasted"], stats["loser_reads"], stats["reads"], stats["loads"],
            stats["rereads"], stats["cancelled"], stats["live"],
            " ".join("%d" % peak for peak in stats["lane_store"])))
    print("       store peak by lane over the events: %s"
          % " ".join("%d" % peak for peak in figures["lane_store"]))


if __name__ == "__main__":
    sys.exit(main(sys.argv))
