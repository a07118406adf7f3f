Reference model
===============

The reference model gives the exact output of Dumbleyung-DR for any stimulus and
estimates the cycles of the compare engine. It is plain Python 3.11 with the standard
library only and lives in ``model/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/dd_model.py``
     - exact function, register file, vector file formats
   * - ``model/dd_cycles.py``
     - cycle estimate of the scheduler, lanes, commit and output buffer
   * - ``model/gen_cases.py``
     - generator of every file in ``tests/cases/``
   * - ``model/test_model.py``
     - hand-made events with known answers, and the checks that tie the files together

Exact function
--------------

``dd_model.py`` applies the stimulus items in order. Every item completes before the
next one starts, so a stream word, an APB access and a reset point have one order and
the function follows from it alone.

* A header takes a copy of the configuration (threshold and both bin maps). That copy
  bins and compares the whole event, so a write placed after the header in the stimulus
  never reaches that event, even when the event is still waiting for the binner.
* Tracks are binned through the copied maps and stored with their arrival index and
  bucket position until the event limit (256) or the bucket limit (16) drops them.
* A closed event is resolved by a direct transcription of the greedy rule. The tracks are
  sorted by quality (descending) and arrival (ascending). Walking that list, a track that
  is not yet a loser becomes a reference and takes every later neighbour that is a
  duplicate and not yet a loser. The survivor's empty layers are then filled from its
  own losers, ordered by quality, bucket index (8c + p) and position.
* The output of an event is its header, the survivors in rank order and a trailer with
  the count and both overflow flags. It is appended to the expected stream when the event
  closes.
* An rst_n reset point returns the configuration and counters to their reset values,
  leaves the input outside an event and writes a reset marker into the expected stream.
  Events that closed before the marker stay in the expected stream, because the testbench
  accepts them cut short. A presetn reset point changes nothing.

A counter includes a word only by the fourth ``clk`` edge after its transfer
(interface description, section Counters). The model therefore refuses a
counter read that does not follow a drain with the input outside an event, so a case
cannot ask for a value that depends on timing. The generator places every counter read
after a drain.

Vector files
------------

``gen_cases.py`` writes ``NAME.stim.hex`` and ``NAME.exp.hex`` for each case and prints
one line per case (items, expected words, events) and the candidate pairs of every
workload event. The generator uses fixed seeds, so running it again gives the same files.

.. code-block:: sh

   python3 model/gen_cases.py            # writes tests/cases/
   python3 model/gen_cases.py DIR        # writes the same files into DIR

Line 0 of each file holds the entry count in hex. A stimulus entry is 36 hex digits
(op in [143:140], APB byte address in [139:128], data in [127:0]) and an expected entry
is 33 hex digits (kind in [131:128], word in [127:0]).

.. list-table::
   :header-rows: 1

   * - op
     - stimulus item
   * - 1
     - stream word, data is the word
   * - 2
     - APB write of data[31:0], complete before the next item
   * - 3
     - APB read, expect data[31:0] with pslverr low
   * - 4
     - idle for data[31:0] clk cycles
   * - 5
     - drain, wait for every expected word so far
   * - 6
     - reset point, data 1 for rst_n and 2 for presetn
   * - 7
     - APB access to an unmapped address, expect pslverr high

An expected entry of kind 1 is an output word and kind 2 is an rst_n marker.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - workload
     - 10 back-to-back events of 192 tracks with 2,341 to 2,791 candidate pairs each, 25%
       near-copies sharing four to six stubs with another track, some empty layers
   * - mixed
     - 8 events of 0 to 200 tracks with idle gaps, for output back-pressure
   * - overflow
     - a bucket of 20 tracks, an event of 270 tracks (256 survivors), both limits in one
       event, counter reads and a counter clear after a drain
   * - framing
     - bad words inside and outside events, empty events, a track and a trailer outside
       an event, a header inside an event, an empty event closed by a header, unmapped
       accesses, counter reads and clears after a drain
   * - config
     - threshold and bin map writes between events, a write during the fill of an event
       while the one before is compared, writes after a header that still waits for the
       binner, writes to ID and to reserved bits, readback of every register
   * - reset_clk
     - rst_n in mid-event after three writes, the rest of that event discarded, a
       THRESHOLD read right after the reset, new events with new writes, a second rst_n
       in mid-event after four more writes (eight APB accesses in all) and the same checks
   * - reset_apb
     - presetn in mid-event after three writes and again after two more, readback showing
       the configuration kept
   * - reset_pulse
     - ten rst_n resets, each right after a counted word: the 17th track of bucket (2, 2),
       the 257th track of an event with four tracks in every bucket, a track outside an
       event, a bad word, and the output trailer that a drain waits for. Each is played
       with a long reset and with a one-cycle pulse, at THRESHOLD 7, and every counter
       and THRESHOLD are read 200 cycles after a drain
   * - dr3_chain
     - ranks A > B > C with A-B and B-C duplicates and A, C two curvature bins apart,
       alone, with low-ranked tracks keeping A busy, in reverse arrival and at equal quality
   * - dr4_fold
     - references A > B sharing a duplicate X that A takes, and a second loser Y of B
       with a stub in B's empty layer
   * - dr5_order
     - two losers of equal quality in buckets 18 and 36 in both arrival orders, two
       losers in one bucket, and a quality difference that overrides the bucket index
   * - prov_full
     - 40 mutual duplicates in a 2 x 2 bucket block, ranked below 60 references of high
       quality spread over the other buckets (each with one low-ranked neighbour), two
       events
   * - lane_reuse, stale_half, cancel_flight, ring_cancel, reread_fill
     - the hazards of the reworked compare engine (design review, section Rework review),
       described in the test vectors' README

Cycle estimate
--------------

``dd_cycles.py`` reruns the workload events through a cycle model of the scheduler and
compare engine as the specification plans them. It is an estimate. No RTL has been
compared with it, and the SRAM and wire timing behind its six pipeline stages comes
from the plan and not from a layout. It follows the reworked engine (section Reworked
engine). Each cycle is evaluated in this order:

#. Decisions of reads granted five cycles earlier reach the commit stage. A decision of
   the oldest reference is final and brings the candidate's stub word. Otherwise a
   duplicate keeps its provisional entry (slot, quality and stub-present bits, no stub
   word) and a non-duplicate frees it.
#. A re-read requested in the cycle before takes its bank, unless the fill writes that
   bank in this cycle. Then it waits a cycle.
#. The commit unit works on the oldest reference. It discards it when its committed
   loser bit is set, else takes one provisional loser. Once no read of the reference is
   pending or in flight, it requests one re-read per cycle for each fold winner whose
   stub word it lacks, and sends the survivor record to the output two cycles after the
   last re-read held its bank, or at once when there is none. A loser that is already
   committed is dropped. Setting a committed loser bit cancels the reference of that
   slot at once, with its pending reads and provisional entries.
#. A lane whose active reference has issued everything is released and its next
   reference becomes active. Committed loser bits leave pending candidates alone.
#. Every lane offers the bank it chose in the cycle before, with a mark when the offer
   was chosen for a reference load. All load offers but the oldest lane's are withdrawn,
   and each bank that neither the fill nor a re-read holds goes to the oldest remaining
   offer. A lane asks for its pending reference load alone, else for the banks of its
   pending candidates. An offer on a bank outside these requests (its slot went by
   multicast) is passed over, and an offer of the wrong kind takes the bank and reads
   nothing. The offers of the next cycle are chosen from the requests
   before the grant, as the specification's grant rule gives them. The granted slots
   are multicast to every lane without a grant whose active reference has one of them
   pending, in the age order of the lanes that read them.
#. Reference selection looks at one track per cycle in rank order. It skips a committed
   loser, or assigns the track to the lowest lane with a free next register while fewer
   than RING - 2 references are live and the ring has a free place. The candidate set
   holds the neighbour slots that are neither assigned nor committed losers.

The merger keeps, per empty layer of the oldest reference, the best loser so far by
quality, bucket index and position, with its slot and, when it came with a final
decision, its stub word. The survivor record is built from these, so the survivor check
covers the re-reads as well.

A lane that does not hold the oldest reference neither requests nor receives a
candidate when its provisional store is full. The output buffer shares one SRAM port
between writes and reads and alternates when both want it, with srv_ready high. The fill
of the next event starts at the swap and writes one track per cycle. The swap waits for
the fill trailer and for the trailer of the compare to be written into the output buffer.

A few choices are not fixed by the plan and were made as follows, so the RTL may differ
from the estimate in these points:

* the commit ring counts a live reference from its assignment to its commit or cancel,
  and a place until it leaves the head,
* a discard or a skipped loser takes a cycle of its unit,
* multicast goes only to the active reference of a lane, at most one record per lane,
* the merger holds two output words before it stalls the commit,
* the first re-read is requested in the cycle in which the record would otherwise go
  out, and a re-read that waits for the fill holds back the next one,
* the candidate set is taken with the committed loser bits of the assignment cycle,
  which the engine has in its registers in the cycle after it.

The slot cycles are the intervals between output trailers on srv, from the third event
on, as the testbench measures them. A read is counted as wasted when its candidate
became the loser of a higher-ranked reference after the read, or when the reading
reference was cancelled. A read of a candidate that was already a committed loser at
its grant is a loser read and is not counted as wasted, so the two add up. Only bank
reads count, not multicast deliveries. The busiest bank counts reference loads,
candidate reads, re-reads and the fill writes of the next event during one compare. The
store peak is the largest occupancy of one lane's store, reserved reads included
(``--per-event`` lists it per lane), and the live peak the largest number of live
references.

The figure sections from here to section Ring commit queue and ten store entries were
taken with earlier rules of the engine and are kept as the record of those choices.
Their runs used ``--queue``, which set the live limit alone. The model now takes
``--ring``, and the earlier rules are no longer in it.

Figures for the workload, commit queue of 2 x LANES and 12 provisional entries per lane
(``python3 model/dd_cycles.py --store 12 --per-event``):

.. list-table::
   :header-rows: 1

   * - LANES
     - slot cycles
     - busiest bank
     - multicast hits
     - wasted reads
     - candidate reads
     - provisional peak
   * - 8
     - 457 to 528
     - 328 to 365
     - 77 to 139
     - 176 to 327
     - 1,922 to 2,234
     - 9
   * - 9
     - 445 to 501
     - 327 to 364
     - 127 to 210
     - 183 to 325
     - 1,925 to 2,175
     - 9
   * - 10
     - 432 to 469
     - 325 to 361
     - 135 to 233
     - 237 to 344
     - 1,874 to 2,175
     - 10

The busiest bank counts reference loads, candidate reads and the fill writes of the next
event during one compare. Every configuration gave exactly the output words of the
exact function, and so did every other case at 8 lanes with 12 entries.

At 8 lanes the modelled slot is above 420 cycles in every steady-state event and above
the 450-cycle slot in every one of them. The busiest bank (at most 365 accesses) is not
the limit. To find the cost of each rule we relaxed one at a time at 8 lanes
(``python3 model/dd_cycles.py --store 12 --lanes 8 --relax``, and with ``--queue 24``):

.. list-table::
   :header-rows: 1

   * - rule relaxed alone
     - worst slot, queue 16
     - worst slot, queue 24
   * - none
     - 528
     - 457
   * - commit queue of 64 references
     - 464
     - 457
   * - selection skips and assigns freely in one cycle
     - 467
     - 450
   * - reference loads take no bank or lane cycle
     - 498
     - 438
   * - output FIFO writes and reads on separate ports
     - 506
     - 439
   * - lane takes the bank holding most of its pending reads
     - 517
     - 458
   * - fill writes never block reads
     - 526
     - 452
   * - provisional losers committed all in one cycle
     - 538
     - 460
   * - lanes served in rotating order
     - 536
     - 463
   * - no multicast
     - 538
     - 493

The commit queue of 2 x LANES costs most. With 16 entries the queue is full in about
85% of the cycles of an event, because the two reference registers of every lane
already fill it and a finished reference that waits for an older one to commit then
blocks the next assignment. A head reference with 30 or more pending candidates holds
the whole engine. The single-cycle selection only matters while the queue is that
tight. With a deeper queue the next costs are the shared output FIFO port and the
reference loads, about 20 cycles each, while multicast saves about 35 cycles. Changes
below about 10 cycles are within the noise of single events.

.. list-table::
   :header-rows: 1

   * - LANES
     - queue 2 x LANES
     - queue 3 x LANES
   * - 8
     - 457 to 528
     - 426 to 457
   * - 9
     - 445 to 501
     - 416 to 449
   * - 10
     - 432 to 469
     - 403 to 426

Even with a queue of 3 x LANES, 8 lanes stays above 420 cycles. Only 10 lanes with a
queue of 3 x LANES comes close (403 to 426).

Provisional store depth
-----------------------

The largest occupancy of one lane's provisional store in the workload is 9 at 8 and 9
lanes and 10 at 10 lanes. We recommend 12 entries per lane, the workload peak with two
entries of margin. Runs with ``--store 8`` gave the slot cycles of an unlimited store
within one cycle, 6 entries moved the worst slot by less than 10 cycles and 4 entries
added about 90 cycles at 8 lanes. The
prov_full case drives the store to 44 entries when it is unlimited, so at 12 entries
it exercises the full-store stall. With 4, 8 and 12 entries it still completes with the
exact survivors.

Checks
------

``python3 model/test_model.py`` runs hand-made events whose answers were worked out by
hand: the DR-3 chain, the DR-4 fold, the three DR-5 fold orders, threshold 0, threshold 7
and a rank tie. It also requires the cycle model to reproduce the survivors of four
directed cases with a store of 4 entries, and the committed vectors to equal a fresh run
of the generator. It exits non-zero on any failure.

Run as ``python3 model/test_model.py --wrong-fold``, which reverses the fold order,
test_dr5_order failed and the run exited with 1, while the other seven tests passed.
With a temporary patch that wrote provisional losers into the committed loser bits at
decision time (the DR-3 fault), ``dd_cycles.py`` reported a mismatch on dr3_chain and
exited with 1. The same patch on the reworked model, and on the model just before the
rework, gives a mismatch on crowd, dense and sweep (exit 1 at 8 lanes with 4 entries)
but not on dr3_chain, where B shares a lane with A, reads C only after A has issued
its last read, and is cancelled before a decision on C can arrive.

The vectors have not yet been run against the RTL, and the cycle figures have not been
compared with a simulation of the scheduler.

Choices taken from these figures
--------------------------------

The figures at 2 x LANES queue entries rule out 8 lanes as planned, so we take three
changes into the design:

- The commit queue holds 3 x LANES references, from assignment to commit.
- The provisional store holds 12 entries per lane.
- The output buffer bypasses its SRAMs when the FIFO is empty and the output stage has
  room, so a sustained workload with srv_ready high never shares the single SRAM port.

These three rules are now the defaults of ``python3 model/dd_cycles.py``. The grant
loop of the first plan, a wavefront over the lanes in age order, did not fit in one
cycle at the slow corner, so each lane now offers one bank chosen in the cycle before
(the grant rule of the specification). With that rule the model gives for the workload:

.. list-table::
   :header-rows: 1

   * - LANES
     - slot cycles
     - busiest bank
     - multicast hits
     - wasted reads
     - store peak
   * - 8
     - 406 to 446
     - 296 to 326
     - 304 to 447
     - 129 to 277
     - 8
   * - 9
     - 383 to 423
     - 280 to 323
     - 440 to 570
     - 157 to 254
     - 8
   * - 10
     - 359 to 399
     - 281 to 310
     - 506 to 667
     - 176 to 268
     - 8

Against the wavefront the worst slot grows by about 20 cycles at 9 lanes (404 before),
and more reads go by multicast, because a lane whose offer loses waits for the next
cycle instead of taking another bank. The start bank that moves with the cycle count
spreads the offers over the banks. A start fixed per lane cost about 40 cycles more.
The testbench measures a slot of 449 cycles on the workload at 9 lanes, against 435
with the wavefront, so the margin to the 450-cycle slot is small. Small changes to the
arbitration moved that figure by up to 20 cycles either way.
The bypass in the model assumes srv_ready high, as in the workload.

Ring commit queue and ten store entries
---------------------------------------

The pipelined engine keeps the commit queue as a ring of 32 places with at most
3 x LANES live references. A cancelled reference keeps its place until it reaches the
head, and up to two cancelled places are dropped in a cycle (one beside a survivor
that leaves). The model follows that rule, and the provisional store is 10 entries
deep, one above the largest occupancy that the model reports. With these defaults
``python3 model/dd_cycles.py --lanes 8 9 10`` gives:

.. list-table::
   :header-rows: 1

   * - LANES
     - slot cycles
     - busiest bank
     - multicast hits
     - wasted reads
     - store peak
   * - 8
     - 405 to 447
     - 290 to 330
     - 312 to 506
     - 142 to 265
     - 9
   * - 9
     - 381 to 429
     - 280 to 322
     - 423 to 560
     - 142 to 289
     - 8
   * - 10
     - 372 to 405
     - 276 to 315
     - 465 to 670
     - 173 to 281
     - 9

The model does not follow the engine's other added cycles (the two-cycle cancel, the
room count from registers, the two-stage rank walk and the one-cycle lag of the lane
map), so the testbench figure is the one that counts. It measures 438 cycles on the
workload at 10 lanes.


Reworked engine
---------------

The rework for size (specification, section Rework for size and period) changes six
rules of the engine, and the model follows them:

#. A committed loser mark no longer clears pending candidates. A pending candidate that
   is a committed loser is read when granted (a loser read), its decision takes the
   usual path, with a reserved store entry when the reference is not the oldest, and
   the commit drops it at the lookup. The reference queue still skips a committed
   loser.
#. A provisional entry holds the reference's tag and the candidate's slot, quality and
   six stub-present bits. Final decisions of the oldest reference still bring the stub
   word. When the oldest reference's last decision is final and its last loser is
   looked up, the merger requests one re-read per cycle for each distinct fold winner
   whose stub word it lacks. A re-read requested in cycle t holds its bank in t+1 as a
   fill write does, or a cycle later if the fill writes that bank in t+1, and its stub
   word is in the merger at the end of t+2. The record goes out in t+3 after the last
   re-read, and only then does the next reference become the oldest.
#. The commit ring has RING places (``--ring``, 32 by default) for at most RING - 2
   live references.
#. At most one reference load is granted per cycle, in the form below.
#. A lane holds one reference. A new reference is assigned only to a lane that holds
   none, waits there for a cycle and then becomes its reference, while its load is
   already requested.
#. LANES is 8, 9 or 10, and the store depth per lane is ``--store`` (10 by default).

A new reference's candidate set holds the neighbour slots that are neither assigned nor
committed losers, as the scheduler's open bits give them. The earlier model took every
unassigned slot and dropped committed losers before a read, which read the same slots.
Under rule 1 the unassigned slots alone would also read every loser committed before
the assignment: at 10 lanes, store 10 and ring 32 a patched copy gave 38 to 78 loser
reads per event instead of 11 to 31, and 414 to 459 slot cycles.

One reference load per cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restriction acts on the offers before the bank choice and uses registers only:

- When a lane chooses its two offers for the next cycle, as its requests are and as if
  its offer were granted, each choice carries a load mark. The mark is set when the
  choice was made for a reference load: the lane's load request, or the next
  register's load that follows a granted load of the active one.
- In the cycle of the grant a lane offers one of its two choices by its grant bit,
  with its mark. A load offer is a marked offer on a bank that the fill does not write
  and no re-read holds in that cycle. Offers, marks, grant bits, the fill and re-read
  banks and the lane order are all registers at the start of the cycle.
- Only the oldest lane with a load offer keeps it, and the kept load takes its bank
  ahead of every candidate offer. The other load offers are withdrawn. They win
  nothing, their banks go to the next offer in age order, and their lanes count as not
  granted, so they offer their first choice, the same load bank, again.
- Every other bank goes to the oldest offer on it. A winning offer whose kind no longer
  matches the lane's request wins its bank and reads nothing, so no load is granted
  without the mark. This happens to a candidate offer of a lane that has since taken a
  new reference, and to a load offer whose reference was cancelled.

The first form of the rule let an older lane's candidate offer beat the kept load. In
1,927 of 4,309 compare cycles at 10 lanes the kept load then lost its bank, about three
lanes waited for a reference load on average, and the slot was 416 to 472 cycles
(store 10, ring 32). Giving the kept load its bank first brings it to 383 to 414 (both with a next register per lane). The
oldest reference can then wait for a load, but every reference loads once, so it waits
at most as many cycles as there are live references and the engine cannot deadlock.

Figures
~~~~~~~

Workload, reworked rules with stale offers passed over (``python3 model/dd_cycles.py --lanes 10 9 8 --store 8 --ring
32``, then 10 lanes with stores 6 and 10 and with rings 16 and 20):

.. code-block:: text

   lanes  store  ring  slot cycles  busiest bank  multicast  wasted reads  loser reads  candidate reads  re-reads  store peak  live peak  survivors
      10      8    32      368-413       284-329    361-517       156-234         6-23        1630-1902      3-11           8         24  match
       9      8    32      387-438       291-327    296-422       136-231         9-21        1698-1951      3-10           8         25  match
       8      8    32      409-459       303-339    192-332       141-222         9-22        1741-2018      3-11           8         23  match
      10      6    32      367-417       285-322    356-536       152-230         7-22        1644-1885      3-11           6         25  match
      10     10    32      368-413       284-329    361-517       156-234         6-23        1630-1902      3-11           8         24  match
      10      8    16      375-439       289-326    333-503       125-240         9-19        1635-1918      4-10           8         14  match
      10      8    20      368-426       284-324    374-531       149-242         9-22        1627-1900      4-11           8         18  match

Only 10 lanes stay within the specification's 420 cycles. With a next register in
each lane (a second reference waiting behind the active one) the same runs gave 383 to
414 cycles at 10 lanes, 391 to 450 at 9 and 405 to 466 at 8, so one reference per lane
costs nothing and saves a mask, a stub word and the promotion logic per lane. A store
of 10 entries gives the same figures as 8, since the peak is 8, so each lane gets 8.
Six entries cost up to 4 cycles in one event. The ring stays at 32 places, because 16
places cost up to 26 cycles per event. Per lane, the store peaks over the ten events
are 7 7 7 7 7 8 7 7 7 7 (``--per-event``).

``python3 model/dd_cycles.py --lanes 10 --store 8 --ring 32 --relax``:

.. code-block:: text


   rule relaxed alone at 10 lanes, store 8, ring 32                              slot max  change
   none                                                                               413       -
   fill writes never block reads                                                      396     -17
   reference loads take no bank or lane cycle                                         391     -22
   reference selection skips losers and assigns to every free lane in one cycle       410      -3
   commit takes every provisional loser in one cycle                                  410      -3
   output FIFO reads and writes never share a port                                    412      -1
   no SRAM bypass in the output buffer                                                432     +19
   no multicast                                                                       491     +78
   commit ring of 64 places (62 live references)                                      413      +0
   lane offers the bank that holds most of its pending reads                          424     +11
   banks go to lanes in rotating order instead of age order                           422      +9
   final duplicates bring no stub word, so every fold winner is read again            413      +0
   the kept reference load takes its bank only when no older lane offers it           472     +59

The model's figures move by a few cycles with any change of rule, so a single relaxed
rule can also cost cycles. Every case in ``tests/cases/`` gives the survivors of the
exact function at 8 and 10 lanes with 8 entries and 32 places. Earlier runs with stores
of 0 and 1 and rings of 3, 4 and 8 also matched. A ring needs at least 3 places, since
RING - 2 live references must be at least one, and the model refuses fewer.
