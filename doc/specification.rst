=============================
Dumbleyung-DR specification
=============================

Dumbleyung-DR removes duplicate tracks from the track stream of one detector
phi sector of the level-1 track trigger. It stores each event's tracks in a
bucket store of eight banks, compares every track with the tracks of its
neighbouring buckets on parallel compare lanes, keeps the higher-ranked track
of each duplicate pair, folds the loser's stubs into the survivor's empty
layers and sends the survivors on. The chip carries nine such slices.

The block is one flat level, ``dumbleyung_dr``, on ASAP7. It runs at
1.002 GHz (25 times the 40.08 MHz bunch clock) and must sign off at end of
life at the slow corner. An event of 192 tracks and 2,300 candidate pairs must
finish within its slot of 450 cycles (18 bunch crossings).

The number of compare lanes is the parameter ``LANES``, which may be 8, 9 or
10. We choose the value that comes nearest 50,000 standard cells among those
whose modelled slot time is at most 420 cycles, which leaves 30 cycles of the
slot for what the model does not see. Under the rules of the reworked engine
(section Compare engine) the cycle model gives 383 to 414 cycles per event
of the workload at 10 lanes, 391 to 450 at 9 and 405 to 466 at 8, with 8
provisional entries per lane and a commit ring of 32 places. Only 10 lanes
meet the rule, so ``LANES`` is 10. In simulation of the RTL the workload's
slot is 436 cycles at 10 lanes, 457 at 9 and 482 at 8 (the widest gap between
output trailers from the third on), so the 450-cycle slot is missed at 8 and
9 lanes (run r22).

Ports, registers, word layouts and the behaviour at each reset edge are
specified in the interface description.


Function
--------

Words and parameters
~~~~~~~~~~~~~~~~~~~~

Tracks arrive from the fitter on a 128-bit valid/ready stream, at most one
word per cycle. The stream carries event headers, tracks and event trailers,
and any other word type is dropped and counted as a bad word. A track word
holds six 10-bit stub addresses, one per layer, with 10'h3FF for an empty
layer, and 64 bits of parameters. The layouts of all words are in the
interface description, section Stream words. The parameter fields are:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use in the block
   * - [63:58]
     - quality
     - Unsigned, higher is better. First key of the rank and of the fold.
   * - [57:44]
     - curvature
     - 14 bits, two's complement. Bits [57:53] index the curvature bin map.
   * - [43:28]
     - phi
     - 16 bits, with the sector bits in [43:41]. Bits [43:39] index the phi
       bin map.
   * - [27:16]
     - tan lambda
     - Passed through.
   * - [15:6]
     - z0
     - Passed through.
   * - [5:0]
     - track ID
     - Passed through.

The output stream carries, per event, the header word as received, the
survivors in rank order and a trailer with the survivor count and the two
overflow flags of the event. Events leave in the order in which they arrived.

Framing
~~~~~~~

Outside an event, a header opens an event, and a track or trailer is dropped
and counted in FRAMING_DROPS. Inside an event, a trailer closes it. A header
inside an event closes the current event as if its trailer had come, counts
one framing fault and opens a new event. Bad words are dropped and counted
anywhere and never change the framing state. After ``rst_n`` the input is
outside an event, so every track and trailer up to the next header is
dropped.

An event with no stored tracks gives its header and a trailer with a count of
zero.

Binning and storage
~~~~~~~~~~~~~~~~~~~

The binner maps each track to a bucket (c, p) with two programmable bin maps
of 32 entries each:

- c = CMAP[curvature bits [57:53]], the top five curvature bits taken as an
  unsigned index.
- p = PMAP[phi bits [43:39]], the sector bits and the top two local phi bits.
- Both bins are 0 to 7, so there are 64 buckets. The bucket index is 8c + p.

Each event holds at most 256 tracks and each bucket at most 16. A track is
handled in this order:

#. If 256 tracks of the event are already stored, it is dropped, counted in
   EVENT_DROPS and the event overflow flag is set.
#. Otherwise, if its bucket already holds 16 tracks, it is dropped, counted in
   BUCKET_DROPS and the bucket overflow flag is set.
#. Otherwise it is stored. Its arrival index is the number of tracks stored
   before it in the event, and its position k is the number stored before it
   in its bucket.

The event goes on after a drop. Position k of bucket (c, p) is stored in bank
(c + 3p + k) mod 8 at address {half, c[2:0], p[2:0], k[3]}. Each bank thus
holds exactly two slots of every bucket per half, the candidates of any track
spread evenly over the eight banks, and the first tracks of a track's nine
neighbour buckets start on all eight banks (the buckets (c-1, p-1) and
(c+1, p+1) on the same one). The parameter SRAM of the bank holds bits [63:0] of the
word and the stub SRAM at the same address holds {4'b0, word[123:64]}.

Duplicates
~~~~~~~~~~

Two stored tracks are a candidate pair when their buckets differ by at most
one in c and at most one in p, without wrap. The same bucket counts. Their
shared count is the number of layers in which both stubs are present and
equal. They are duplicates when the shared count reaches the threshold
(THRESHOLD register). A threshold of 0 makes every candidate pair a duplicate
and a threshold of 7 never matches.

The rank of a track is its quality, higher first, and then its arrival index,
lower first. Duplicates are removed greedily in rank order:

- The highest-ranked track that is neither a loser nor already a reference
  becomes the next reference.
- Every lower-ranked neighbour that is not yet a loser and is a duplicate of
  the reference becomes its loser.
- A loser is never a reference and is never compared again.

Put another way, in rank order a track survives unless a higher-ranked
survivor in a neighbouring bucket is its duplicate, and a loser belongs to the
highest-ranked such survivor. The result depends only on the event and its
configuration, so the reference model predicts the output exactly.

Fold
~~~~

Comparisons always use the stubs as received. After the duplicates are
resolved, each empty layer of a survivor is filled from its own losers that
have a stub in that layer. Among them the higher quality wins, then the lower
bucket index, then the lower position k. The stored record carries no arrival
index, so the fold order uses only what the record and its slot give. A layer
that no loser fills stays empty.

Output words
~~~~~~~~~~~~

A survivor word carries type 0, the merged stubs and the parameters as
received. The trailer carries the survivor count (0 to 256) and the event and
bucket overflow flags. An event can produce up to 258 output words, more than
the 128-word output FIFO holds, so the compare of a large event stalls on a
full FIFO when the sorter holds ``srv_ready`` low.

Configuration per event
~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the clk domain and are the only copy of the
configuration. Each event uses the configuration that the registers held in
the cycle in which its header was accepted at the port, for binning and for
the compare. A register write performed in that same cycle is not seen. The
value travels with the event as follows:

- The input port holds one pending snapshot register, which is loaded in the
  cycle in which a header is accepted.
- ``trk_ready`` stays low from the cycle after a header is accepted until that
  header has entered the binner, so no second header is accepted while the
  pending snapshot is in use. The header can wait there for a few hundred
  cycles while the previous event is still compared.
- When the header enters the binner, the pending snapshot is copied into the
  snapshot of the fill half, whose bin maps the binner uses.
- At the swap, the threshold of the fill half's snapshot becomes the
  threshold of the compare half. The bin maps are not needed after the fill.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``dd_trk_in``
     - Two-entry skid buffer, word type decode, bad words, pending header and
       its configuration snapshot.
   * - ``dd_binner``
     - Framing, bin maps, bucket fill counters, storage limits and overflow
       counting, fill write requests, fill-half snapshot.
   * - ``dd_track_table``
     - Quality and slot of each arrival index (256 entries), in a fill copy
       that shifts in each stored track and a compare copy loaded at the swap,
       and the walk in rank order.
   * - ``dd_sched``
     - Reference queue, open bits per slot, candidate sets, bank and lane
       arbitration, multicast, the one reference load and the re-read of each
       cycle.
   * - ``dd_bank`` (x8)
     - Bank port with address, write data and clock gate, and the parameter
       and stub SRAM behind ``dd_sram_256x64``.
   * - ``dd_xbar``
     - 8 x LANES bank-select multiplexers of 66-bit candidate words (stubs
       and quality), one of the 124-bit record of the cycle's reference load
       and one of the 60-bit stub word of the cycle's re-read.
   * - ``dd_lane`` (x LANES)
     - Stub words of the active and next reference, stub compare per layer,
       shared count against the threshold, duplicate decision, provisional
       store of loser entries (tag, slot, quality, stub-present bits).
   * - ``dd_merge``
     - Commit ring with the reference records, commit in rank order,
       committed loser bits, stub fold with re-reads of the winners' stubs,
       survivor records.
   * - ``dd_obuf``
     - Output FIFO of 128 words in two 128x64 macros behind
       ``dd_sram_128x64``, registered output stage.
   * - ``dd_apb``
     - APB slave in the pclk domain, request and acknowledge crossing, register
       file in the clk domain.
   * - ``dd_icg``, ``dd_sync``
     - Wrappers of the kit's clock gate and of a two-flop synchronizer.

The two halves of the bucket store alternate. The binner fills one half while
the scheduler and the lanes work on the other.

Compare engine
~~~~~~~~~~~~~~

A reference is *assigned* when the scheduler gives it to a lane. The *oldest*
reference is the highest-ranked assigned reference that has not yet committed
or been discarded. Each slot of the compare half has a committed loser bit,
written only at commit, and an open bit. Both sets are loaded at the swap,
the committed loser bits cleared and the open bits set for the stored slots
from the binner's 64 bucket counts. Reference selection and the grant loop
see both as registered at the start of the cycle, so a bit set by a commit
takes effect in the following cycle. Every read, reference load, decision
and store entry carries the tag of its reference.

The engine follows these rules, and the model's cycle estimate follows them
exactly:

#. **Fill.** The binner writes one stored track per cycle into its bank in the
   fill half, to the parameter and the stub SRAM at one address. The write
   takes its bank for that cycle and reads on that bank wait.
#. **Reference selection.** The track table walks the compare half in rank
   order into a reference queue of six entries in the scheduler. The walk
   gives one track per cycle, two cycles after its pick (first arrival index
   of the quality level, then its slot). It finds the next quality level
   present in one step from a 64-bit map of the levels that the fill stored,
   and walks only the positions of the event's stored tracks, whose count is
   captured with the compare copy. The compare copy is loaded at the swap,
   or earlier, as soon as the fill half's event has closed while the walk of
   the current event has ended and its reference queue is empty. The walk of
   the next event then fills the queue before the swap, its entries take no
   loser broadcast of the current event, and the first of them is assigned
   in the cycle after the swap. The walk runs ahead of the
   assignment and stops while the queue and the walk stages would hold more
   than six tracks. Each queue entry carries its committed loser bit, looked up on arrival and kept current from the
   loser broadcasts. The scheduler examines the head of the queue once per
   cycle. A track whose committed loser bit is set is skipped, which uses that
   cycle. Otherwise the track is assigned to the lowest-numbered lane that
   holds no reference, provided the commit queue has room (rule 8), and its
   open bit is cleared. A slot is open while it is stored, not yet
   assigned and not a committed loser. The candidate set of the new reference
   is taken in the cycle after its assignment and holds the open slots of its
   (up to) nine neighbour buckets. Because assignment follows rank order,
   these are its lower-ranked neighbours that are not committed losers. The
   set is then fixed, and only the reference's own reads and multicasts
   remove slots from it.
#. **Lanes.** A lane holds one reference. Every reference first reads its
   own record (a reference load, one bank access), whose record goes from the
   bank to the commit ring and whose stub word goes to the lane, and then
   issues its candidate reads. A new reference becomes the lane's reference
   in the cycle after its assignment, while its reference load is already
   requested. When the reference has issued its last candidate the lane is
   released, and it can be given a new reference in the next cycle. A
   reference without candidates still needs its reference load. Lanes are
   never held until their reference commits. The lane keeps its reference's
   stub word in one register. A new reference's stub word is written at the
   end of cycle g+5 at the earliest, where g is the last grant of the
   previous reference, whose last compare is in cycle g+3, so every read in
   flight is compared with its own reference.
#. **Grant loop.** A lane requests the bank of its pending reference load
   alone, else every bank in which it has a pending read. In every cycle each
   lane offers one bank, chosen in the cycle before from its requests of that
   cycle. The choice is the first requested bank at or after the lane's start
   bank, wrapping round after bank 7, and the start bank is the lane number
   plus the cycle count, modulo 8. The choice is made twice. One is taken from
   the requests as they are, and one as if the lane's offer of that cycle were
   granted. The granted offer then leaves the requests unless its bank holds a
   second pending slot of the lane, and a granted reference load is followed
   by the lane's candidate banks. A lane that was granted in the previous
   cycle offers the second choice, any other lane the
   first. Each offer carries a load mark when it was chosen for a reference
   load. At most one reference load is granted per cycle. Of the marked
   offers on banks that are neither written by the binner nor re-read by the
   merger, the oldest lane's is kept and the others are withdrawn. A
   withdrawn offer takes no bank, and its lane counts as not granted, so it
   offers the same load again. The kept load takes its bank first. Every
   other bank that is neither written nor re-read goes to the oldest lane
   offering it, in the rank order of the lanes' references. Offers, marks,
   grant bits, the written and re-read banks and the lane order are all
   registers at the start of the cycle. The lane reads its first pending
   slot in that bank in order of bucket index, then position. An offer whose bank no longer holds
   a request of its lane (the slot went by multicast) is passed over, and the
   bank goes to the next lane offering it. A pending candidate whose
   committed loser bit is set is still read. Its decision takes the usual
   path and the commit drops it. Each bank gives at most one access and each
   lane receives at most one record per cycle, reference loads included.
#. **Multicast.** The multicast of a granted candidate read is decided in
   the cycle after the grant, from the registered reads. The record is also
   delivered to every other lane that had no grant in the grant cycle, has
   its reference loaded, has the same slot pending as a candidate and may
   receive a read under rule 7. A lane that has several such reads takes the
   one granted to the oldest lane. Those lanes clear the slot from their
   pending set. Other lanes keep it pending. When a lane's own grant in the
   cycle of the multicast is for the same slot, the bank is still read, but
   the lane keeps only the multicast record. Each lane's neighbour buckets
   are decoded and registered when its candidate set is taken, so the match
   starts from registers. The slot of every delivered record is registered
   in the scheduler and reaches the lane a cycle later, with the candidate
   word, so no path runs from the multicast match across the lanes. The
   match and the slot logic read a copy of the registered read address of
   their own, and the register that drives the bank rows has no other load.
#. **Pipeline.** The read pipeline is given in the table below. A duplicate
   decision is registered at the end of cycle 4, five cycles after the
   winning offer was made. An assertion in the RTL holds the bound from the
   winning offer to the decision at 7 cycles. A read that loses its bank to
   the kept load, a fill write, a re-read or an older lane waits, and those
   cycles are not part of the bound.
#. **Provisional store.** Each lane has a provisional store of ``STORE``
   (8) entries. A lane whose reference is not the oldest may take a
   candidate read, by grant or by multicast, only while its store has a free
   entry. The entry is reserved in the grant cycle, so every decision in
   flight has its place. A non-duplicate decision frees the entry. A
   duplicate decision keeps it, with the reference's tag and the loser's
   slot, quality and six stub-present bits (27 bits). The stub word itself is
   not kept. Reads of the oldest reference need no entry. A decision whose
   reference is the oldest when the decision is registered (against the
   registered oldest tag) is final, goes to the merger with the stub word
   and frees its entry. The lane counts its entries from registers only, so
   a freed entry counts for one more cycle, and the scheduler adds the reads that it
   delivered and granted in the cycle of the count.
#. **Commit.** References commit in rank order through a commit queue of at
   most ``RING`` - 2 (30) live references. The queue is a ring of ``RING``
   (32) places in assignment order, and a reference's tag is its place. A
   cancelled place stays occupied until it leaves the head, so a new
   reference needs both fewer than 30 live references and a free place. The
   place holds the reference's slot and, from its reference load on, its
   record. When a reference becomes the oldest it is discarded if its own committed loser bit is set, and a
   discard does everything that a cancel does. A younger reference whose
   committed loser bit becomes set is cancelled two cycles after that commit
   and frees its lane and store entries at once. Every read, load and
   decision in flight that carries a cancelled tag is dropped at its stage,
   so none of them reaches a lane register, a store entry or the merger.
   Its place stays marked until it reaches the head, which drops up to two
   cancelled places per cycle. Otherwise the oldest reference's provisional
   losers are taken one per cycle. Decisions of the oldest reference are
   final when made. A taken loser or final duplicate is registered, and its
   committed loser bit is looked up in the next cycle.
   Those already committed as losers are dropped, and the others get their
   committed loser bit and join the fold. The fold keeps, per empty layer of
   the reference, the key of the best loser so far (quality, bucket index,
   position) and its slot. A final duplicate also brings its stub word.
   When the last decision is final and the last loser is looked up, the
   merger re-reads the stub word of each fold winner that came from the
   store, one per cycle (section Read pipeline). The survivor record (folded
   stubs and parameters) goes to the output in the cycle after the last
   re-read arrives. Without a re-read it goes in the same cycle as the last
   loser's commit at the earliest. In either case its record must be in its
   ring place, none of its reads may be in flight and its lane's store may
   hold none of its entries. The next reference then becomes the oldest.
   Each lane keeps the status of the oldest reference in registers (a read
   of it in the stages, store entries of it, the first of those entries),
   computed a cycle ahead for the head as it stays, moves on by one place or
   by two, so that the merger's decision to retire its head never waits for
   a tag compare in the lanes. The first provisional loser of a new oldest
   reference is offered in the cycle in which it becomes the oldest.
#. **Swap.** The halves swap when the fill has closed its event and the
   compare of the previous event has written its trailer into the output
   FIFO. The compare of an event starts after the swap, with its header word
   written to the output first.

The oldest reference never waits for a store entry, and its candidate reads
give way only to fill writes, its own re-reads and the cycle's one reference
load. Every reference loads
once, so the oldest reference waits for at most as many loads as there are
live references, the commit queue drains and the engine cannot deadlock. Speculation never changes the result, because only committed loser
bits skip references or drop losers at commit, and the fold is computed at
commit from the losers that remain.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Bank choice among the offers made in the cycle before, bank address
       registered in the scheduler.
   * - 1
     - Address wire to the bank, captured by the SRAM at the end of the cycle.
   * - 2
     - SRAM clock-to-output, wire and bank-select multiplexer, captured at the
       lane input.
   * - 3
     - Stub compare per layer.
   * - 4
     - Shared count against the threshold, decision registered.
   * - 5
     - Final decision or provisional entry of the oldest reference selected
       and registered in the merger.
   * - 6
     - Committed loser bit looked up, loser marked and folded.

The bound of 7 cycles leaves room for one more register on the read path if
the wire from the farthest bank needs it.

A reference load follows the same cycles 0 to 2. Its record is registered at
the end of cycle 2 after the record multiplexer, and written into its ring
place in cycle 3. Its stub word is registered by the lane. A fill write and
a re-read of the merger are bank reservations. Both are known from registers
in cycle 0, in place of a grant, take the bank in cycle 1, and the re-read's
stub word is registered in the merger at the end of cycle 2. The fill write
goes first, and a re-read waits while the fill writes its bank. That wait is
at most the 128 slots of a bank in one half, and it costs cycles only.

Output FIFO
~~~~~~~~~~~

``dd_merge`` writes the header, the survivor records and the trailer of each
event into the output FIFO. The FIFO macros are single-ported. When a write
and a read want the port in the same cycle they alternate, so neither waits
more than one cycle. The registered output stage holds ``srv_data`` stable
while ``srv_valid`` is high and ``srv_ready`` is low.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16
     - Per bank one parameter SRAM and one stub SRAM at the same address. Bit 7
       of the address selects the half.
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - Output FIFO of 128 words, bits [63:0] in one macro and [127:64] in the
       other.

Each macro sits behind its wrapper (``dd_sram_256x64``, ``dd_sram_128x64``)
and each bank and each output FIFO macro has its own clock gate. Both macro
types are single-ported with one access per cycle. The design uses
``rd_out`` only in the cycle after a read and never reads a word of the
current half that has not been written in it.

The kit's behavioural model of the 128x64 macro is an empty stub and that of
the 256x64 macro ORs write data into the array. We therefore simulate with our
own models, which keep the kit's module and pin names. On a clock edge with
``ce_in`` high, a write stores ``wd_in`` and a read loads ``rd_out``, which is
otherwise unchanged. The array is not initialised.

The macro timing views are typical only (TT, 0.7 V, 25 C). Timing figures of
paths through a macro are estimates until a slow-corner view exists, and we
carry a 10% derate on the macros to stand in for the slow corner.


Clocking and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 998 ps (func), 10 ns (shift)
     - Everything but the APB slave, including the register file.
   * - ``pclk``
     - 10 ns
     - APB slave. Asynchronous to ``clk``.

The two clocks are unrelated. The only crossings are in ``dd_apb``. They are
the request (pclk to clk) and the acknowledge (clk to pclk), each through a
``dd_sync``, and the buses that they qualify. The captured address and write
data are stable while the request is high, and the read data and error bit
are held stable while the acknowledge is high. Those buses are constrained to
one ``clk`` period as a data-path-only maximum delay, so they settle before
the synchronised strobe is seen. There is no other path between the clocks.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` is an ordinary input synchronous to ``clk``. It
passes two plain flops in the top, and the second one (``rst_int_n``) resets
every clk-domain flop that needs a reset. ``presetn`` is synchronous to
``pclk`` and resets the APB slave directly. The handshake outputs
``trk_ready`` and ``srv_valid`` are gated by the ``rst_n`` pin and
``apb_pready`` by the ``presetn`` pin, so no transfer completes while the
logic behind the port is in reset. The cycle counts of both edges of each
reset are given in the interface description, section Resets.

Some flops are deliberately left out of ``rst_int_n``:

- The acknowledge flop and both synchronizers of the APB crossing, so that a
  reset of one domain neither creates nor loses a transfer.
- The read data and error hold registers of the crossing. They load only when
  an access is served, so a reset while the acknowledge is high cannot change
  them under the pclk capture.
- Datapath registers that are qualified by a reset valid bit.

The clk tree targets 350 ps of insertion delay and 80 ps of skew over every
flop and SRAM clock pin at the slow corner. It is built in four steps:

- Two BUFx24 carry the clock from the pin on the south edge to the centre of
  its sinks, about 140 um, so the root is not driven over an unbuffered wire.
- Every clock gate becomes the kit's ICGx5 cell at the centre of its loads,
  and a gate with more than 64 flops is copied, one copy per group of about 64
  flops by location, all on the gate's enable. The two track-table gates clock
  about 4,100 flops each. Behind a single gate each, their flops were the
  latest branch, up to 290 ps after the earliest flops (run r18).
- Gates with at most 16 flops drive them directly. The tree builder builds
  the rest without its latency balancer, which could not see below those
  gates and padded the whole register tree to the latest branch.
- The early branches are padded with delay cells, as high in the tree as the
  earliest sink below allows, in a coarse and a fine pass, each measured on a
  legal placement.

The ten lane gates each gate further enable groups, so their flops sit two
gates below the root. They are fed by a branch of their own from the first
entry buffer. On the placement of run r18 the tree gives 369.9 to 422.3 ps at
the slow corner on placement estimates, 72 ps over the insertion target.

The SRAM clock pins stay on the register tree behind their bank gates, and
the trunk from the root to the last stage before the leaf drivers is routed
on M6 and M7.


Test
----

Scan flops are inserted after synthesis. There are 16 chains, each within one
clock domain and stitched by location. The pclk flops (about 100) are on
their own chain, ``scan_in[15]`` to ``scan_out[15]``, and chains 0 to 14
share the clk flops, about 1,850 each at the budget of section Budget per
unit. In shift mode both clocks run at 100 MHz with ``scan_en`` high, so one
load takes about 19 us.

Every clock gate (per bank, per lane, per output FIFO macro) is the kit's ICG
behind ``dd_icg`` with its test enable on ``scan_en``, so every flop is
clocked during shift. The SRAMs are not scanned. They are black boxes for the
pattern generator, and the logic around them is observed at the scan flops
that drive their inputs and controlled at the flops that capture their
outputs. In functional mode ``scan_en`` is held low.

A scan shift simulation pushes a pattern through every chain, and a short
four-state simulation checks that no control output is unknown after reset.


Floorplan
---------

The outline is a 3:2 rectangle with its wide side east-west, sized from the
synthesised cell area (scan flops in) at 50% utilization inside a 2.16 um
margin. The first pass's RTL had 25,931 um2 of cells and 11,958 um2 of
macros, which gave a die of 342.576 x 228.420 um (78,251 um2). That outline
was fixed with the first pass's RTL and is lifted with the rework. The
reworked RTL of commit b7a1061 has 18,410 um2 of cells with scan flops, which
gives a die of 307.260 x 204.930 um (62,967 um2). The flow keeps that outline
until the reworked RTL is frozen, so that the grid and its feed points stay
put while the RTL changes. The layout
follows the data flow from the track pins in the west through the bucket
store and lanes to the survivor pins in the east.

- A 25 x 25 um keep-out at the northwest corner holds the slice's ageing and
  temperature monitor. It has no cells, no rails and no routing below M8.
- Four banks stand along the north edge and four along the south edge, from
  x = 30 um eastward, banks 0 to 3 in the south row and 4 to 7 in the north
  row, west to east. The macro pins are on one long side. In each bank the
  parameter SRAM is mirrored so that its pins face the stub SRAM's pins across
  a channel of about 10 um, which holds the bank port and its clock gate. A
  bank is thus about 43.4 um wide, and channels of about 6 um separate the
  banks, so a row ends near x = 222 um.
- The band between the rows holds the scheduler in its west half, the
  crossbar and lanes in its centre, and the merger in its east part. The
  track table sits beside the binner in the west strip, so that the west
  half of the band is not the densest part of the core.
- The units are not fenced. A hard region per unit, sized from its cell area,
  cost 635 ps after placement repair (run r17), because the scheduler takes
  its inputs from the binner in the west and from the merger in the east.
- The two output FIFO macros stand at the east edge in the middle of the band,
  pins facing west, beside the survivor pins.
- The west strip, west of the bank rows, holds the input skid buffer, the
  binner and the track table next to the track pins, with the APB slave in its southwest corner beside
  the APB and scan pins.

Pins:

- Track input (130 pins) on the west edge below the keep-out, with
  ``trk_ready`` at its south end.
- Survivor output (130 pins) on the east edge, with ``srv_valid`` at its south
  end.
- APB and scan (116 pins) on the south edge in the 30 um west of the bank
  row.
- ``clk`` and ``rst_n`` on the south edge in the middle channel of the south
  bank row, near x = 126 um. The clk trunk rises from there into the band.

``trk_ready`` and ``srv_valid`` sit at the south ends of their edges because
the ``rst_n`` gating is a pin-to-pin path (section Sizes and margins).

Signals use M1 to M7, with routing over the macros on M5 to M7. The power grid
is M1 and M2 rails with a mesh on M8 (horizontal) and M9 (vertical), joined by
via stacks, with straps from M8 down to the macros' M4 supply pins. Clock
trunks, from the root to the last stage before the leaf drivers, are on M6
and M7 only.

The grid is fed at bump positions on M9 rather than over every top strap.
VDD and VSS bumps alternate every 20 um along rows 40 um apart, and each row
is shifted by 20 um against the next, so that there is one VDD and one VSS
bump in every 40 x 40 um. The rows are at y = 25 + 40j um. In even rows VDD
is at x = 17.5 + 40i um and VSS at x = 37.5 + 40i um, and odd rows swap them.
Every bump whose 16 um pad lies inside the die is used. A bump feeds each M9
strap of its net under its pad, at the bump's height, because the chip's
bump pad lands on those straps. The M9 pitch of 12.96 um puts at least one
strap of each net under every pad. The feed points are generated from the
routed grid by ``scripts/power_sources.py``.


Grade and targets
-----------------

The grade is applied by a script over the installed kit and only adds margin
or limits:

- A 6% late derate on cell and macro delays at the slow corner for setup, on
  top of the 5% OCV.
- Hold is checked with fresh cells at the fast corner.
- A maximum transition of 90 ps on data nets and 60 ps on clock nets.
- Clock trunks on M6 and M7 only. The hand-over includes a report of clock
  wire length by layer that shows no trunk wire below M6 beyond pin access.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Corner
     - SS, 0.63 V, 100 C, 5% OCV plus the ageing derate. Hold also at FF.
   * - ``clk``
     - 998 ps, setup uncertainty 30 ps, hold uncertainty 8 ps
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Modes
     - ``func`` and ``shift`` (both clocks at 100 MHz)
   * - Track port
     - 450 ps in and out
   * - Survivor port
     - 500 ps in and out
   * - APB
     - 5 ns in and out
   * - ``rst_n``, ``presetn``
     - 300 ps and 2 ns input delay
   * - Port drive and load
     - BUFx2_ASAP7_75t_R, 5 fF
   * - Clock skew, insertion delay
     - 80 ps, 350 ps
   * - SLVT share
     - At most 32% of cells
   * - Starting utilization
     - 50%
   * - Static IR drop
     - 3% per rail, with 2.0 mW per 256x64 and 1.2 mW per 128x64 macro
   * - Slot
     - At most 450 cycles per event (``FIGURE slot_cycles``)
   * - Standard cells
     - About 50,000, set by LANES
   * - Macros
     - 16 x 256x64, 2 x 128x64

Port budgets are counted from the mean clock arrival. Every input is captured
in a flop near its pin and every output leaves a flop, with two exceptions:
the reset gating of the handshake outputs, and the ready flop of the track
port, which decodes the type of the word being accepted so that it can close
the port behind a header.


Sizes and margins
-----------------

SRAM read cycle
~~~~~~~~~~~~~~~

Cycle 2 of the read pipeline carries the macro, the wire from the farthest
bank and the bank-select multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Macro clock-to-output, 218 ps x 1.10 (typical-only view) x 1.06 (ageing)
     - 254
   * - 5% OCV on the macro
     - 13
   * - Wire from the farthest bank, about 190 um with repeaters (estimate)
     - 180
   * - 8:1 bank-select multiplexer, three levels (estimate)
     - 90
   * - Lane flop setup
     - 35
   * - Clock skew between macro and lane flop
     - 80
   * - Total against 998 - 30 = 968 ps
     - 652

About 316 ps remain. The address in cycle 1 has the same wire and the
macro's 50 ps setup, and closes with more margin. These figures rest on the
typical-only macro view and are estimates.

Bank and lane work
~~~~~~~~~~~~~~~~~~

An event of 192 tracks with 2,300 candidate pairs needs at most 192 reference
loads, 2,300 candidate reads and 192 fill writes of the next event on the
banks, 2,684 accesses or 336 cycles per bank on average. The busiest bank
sets the limit, and striping buckets over the banks keeps it near the average.
The lanes take 2,300 pairs and 192 reference loads, 2,492 records over 10
lanes or 249 cycles. Both must fit in the slot with arbitration losses, the
pipeline and the drain at the swap. The model reports the slot cycles, the
busiest bank, multicast hits, reads of tracks that later turn out to be losers
and the provisional store occupancy.

From read request to duplicate decision the pipeline takes 5 cycles, inside
the required 7. The bank choice, the pending mask update and the release of a
lane must close in one cycle at the slow corner with the ageing derate. The
age-ordered wavefront of the first design did not, because it chained about
15 cells of the grant array between the request trees and the mask update.
The bank offers of the grant rule are chosen a cycle ahead, so the choice
itself is a few gate levels deep. The active reference sits in a fixed
register, so no path starts at a selection between a lane's two references,
and the lane order is registered from the distance of each lane's tag to the
oldest tag. The longest paths left in the scheduler run from the registered
reads through the multicast match into the pending masks.

Output FIFO port
~~~~~~~~~~~~~~~~

Every output word is written once and read once through the single port. An
event of 192 survivors gives a header, 192 survivors and a trailer, so
2 x 194 = 388 port cycles of the 450-cycle slot.

Port budgets
~~~~~~~~~~~~

With flops at the pins, a track input has 998 - 30 - 450 = 518 ps for its
wire and setup, and a survivor input 468 ps. The ready flop of the track port
adds about four gate levels of type decode inside those 518 ps.

The reset gating is a pin-to-pin path. From ``rst_n`` (300 ps) to
``srv_valid`` (500 ps) it has 998 - 30 - 300 - 500 = 168 ps, and to
``trk_ready`` (450 ps) 218 ps. ``rst_n`` sits near x = 126 um, the two
handshake pins at the south ends of the west and east edges, and each gate
and its output buffer are placed beside their pin. The path to ``srv_valid``
then crosses about 180 um over the south bank row, the one to ``trk_ready``
about 130 um. After placement repair they read -4.8 ps and +39.4 ps at the
slow corner (run r18), so the ``srv_valid`` path has no margin.

On APB the pin-to-pin path from ``presetn`` (2 ns) to ``apb_pready`` (5 ns)
has 2.97 ns.

Budget per unit
~~~~~~~~~~~~~~~

The budget below is for the reworked design at 10 lanes. The first-pass
figures come from the synthesis of the frozen RTL with one flop per word in
run r14, counted per instance path, so that each unit includes its own
decoders and priority encoders (the flow's unit report of that run left them
out, which put 9,435 cells under the top). The budget counts cells after
synthesis, before scan insertion and placement repair, and must add up to at
most 75,000 (1.5 times the estimate of about 50,000).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - Unit
     - First pass cells
     - First pass flops
     - Budget cells
     - Budget flops
   * - ``dd_sched``
     - 63,867
     - 5,067
     - 24,000
     - 3,600
   * - ``dd_lane`` (x10)
     - 33,780
     - 13,680
     - 12,000
     - 6,200
   * - ``dd_track_table``
     - 28,250
     - 9,272
     - 13,000
     - 9,100
   * - ``dd_merge``
     - 18,877
     - 6,507
     - 12,500
     - 6,300
   * - ``dd_xbar``
     - 6,896
     - 80
     - 4,700
     - 80
   * - ``dd_binner``
     - 4,015
     - 1,399
     - 4,000
     - 1,400
   * - ``dd_apb``, ``dd_obuf``, ``dd_trk_in``
     - 4,394
     - 1,249
     - 4,400
     - 1,250
   * - ``dd_bank`` (x8) and the top
     - 210
     - 2
     - 300
     - 10
   * - Reserve
     -
     -
     - 100
     -
   * - Total
     - 160,289
     - 37,256
     - 75,000
     - 27,940

The first pass spent its cells on three things. The scheduler kept a
144-bit pending mask for both references of every lane and cleared every
bit from four sources (own grant, multicast, loser broadcast, promotion).
The lanes kept each provisional loser's stub word and both full reference
records. The track table read both halves through multiplexers. The rework
keeps the function and changes what is stored:

- ``dd_sched``. One reference per lane, so one 144-bit mask per lane
  (1,440 flops), loaded in the cycle after assignment and then cleared only
  by the lane's own grants and by multicast. The first pending position is
  searched only in the bank that the lane offers, not in all eight. The
  open bits (1,024 flops) give the candidate sets and the reference queue's
  committed-loser test. The rest is the queue, the offers and load marks,
  the lane order, the registered grants and reads and the neighbour decode
  of each lane (about 1,100 flops).
- ``dd_lane``. One stub word (60 bits) instead of two 124-bit records, the
  delivery and compare stages (about 290 flops, with the candidate's stub
  word carried to a final decision), 8 store entries of 27 bits (tag 5,
  slot 10, quality 6, stub-present 6) instead of 10 entries of 80 bits, and
  the store count and head entry (about 45 flops).
- ``dd_track_table``. The fill copy (256 x 16 bits) shifts in one stored
  track per cycle under one clock gate, so a track's position follows from
  its arrival index and the stored count. The compare copy (256 x 16 bits)
  and the count are loaded from it under one clock gate, at the swap or
  before it once the fill has closed and the current walk has ended. The walk
  reads the compare copy only (about 800 flops of level map, groups and
  walk state).
- ``dd_merge``. 32 ring places of the reference's slot and record
  (134 bits, 4,288 flops) with their state bits, the 1,024 committed loser
  bits of the compare half, the commit candidate (about 150 flops), the fold
  (per layer a 16-bit key, slot and stub, 228 flops), the registered record
  of the cycle's reference load, the re-read stub word and two output words
  (about 500 flops). The ring stays at 32 places, because the model loses up
  to 30 cycles per event with 16 places.
- ``dd_xbar``. The lanes get 66 bits (stubs and quality) instead of
  128 bits. One 124-bit multiplexer takes the record of the cycle's
  reference load, and one 60-bit multiplexer the stub word of the re-read,
  844 outputs in all at about 5.6 cells per output, as in the first pass.

Synthesis gates the clock of a register only where 8 or more flops share
one enable, so each table copy, record place, store entry and wide stage
register has one gate and narrow registers keep a multiplexer. The bank,
lane and output FIFO gates are instantiated in the RTL. The reworked RTL has
306 such gates. A bound of 16 flops gives 260 gates for 1,350 more cells,
because registers of 8 to 15 flops then take a multiplexer per bit.

The itemised flops come to about 27,900. The cell figures of the scheduler,
the lanes and the merger are estimates from their flops and logic, and the
scheduler's is the least certain (24,000 to 27,000). The reserve is small, so
the first synthesis of the reworked RTL decides whether the budget holds, and
the run record compares every unit with its line above.

Every register-to-register path must close at the slow corner with the
ageing derate. The first pass measured about 67 ps per stage on its worst
placed paths (16 logic levels and 12 repeaters over 1.87 ns), so a path has
about 13 stages, repeaters included, within 998 - 30 ps less setup and skew.
The budget per unit is:

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit
     - Longest path
     - Levels
     - Span (um)
   * - ``dd_sched``
     - Registered offers, bank choice against the registered lane order,
       grant, own-grant clear and release, active mask
     - 10
     - 60
   * - ``dd_sched``
     - Registered new reference slot, row and bucket selection of the open
       bits, rotation into bank order, next mask
     - 8
     - 80
   * - ``dd_track_table``
     - Compare copy quality against the level, chunk flags, group register
     - 6
     - 60
   * - ``dd_track_table``
     - Registered pick, 256-way slot selection, slot register
     - 6
     - 60
   * - ``dd_lane``
     - Stage 4 shared count, threshold, store entry write
     - 6
     - 30
   * - ``dd_merge``
     - Registered loser slot (one-hot halves), committed loser bit lookup,
       fold key compare
     - 9
     - 50
   * - ``dd_merge``
     - Ring head selection (one-hot), survivor word, output buffer
     - 5
     - 60
   * - ``dd_sched``
     - Registered reads and neighbour decode, multicast match, oldest owner,
       pending clear
     - 9
     - 60
   * - ``dd_binner``
     - Bin map lookup (32:1), bucket counter select (64:1) and limits,
       bank (c + 3p + k) mod 8, write registers
     - 12
     - 30
   * - ``dd_bank``, ``dd_xbar``
     - Read cycle 2 (section SRAM read cycle)
     - 3
     - 190

A record of a reference load is registered after the record multiplexer and
written into its ring place in the next cycle, so no path runs from a
multiplexer across the lanes into the ring. The cell area at about 0.36 um2
per scan flop and 0.09 um2 per other cell is about 14,250 um2, about
15,250 um2 with hold buffers and the clock tree. With the macros
(16 x 702.2 + 2 x 361.2 = 11,958 um2) that is about 27,000 um2, or about
54,000 um2 of core at 50% utilization, about 285 x 190 um at 3:2. The
outline is taken from the synthesised area of the reworked RTL.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros take 16 x 2.0 + 2 x 1.2 = 34.4 mW. We carry about 20 mW for the
logic until the first power run on the workload activity replaces it, so
about 54 mW or 87 mA at 0.63 V, about 3 mA per VDD point on an outline of
about 285 x 190 um.

The limit is 3% per rail, 18.9 mV. Drops along a hierarchy add, so the limit
has to be shared between the levels. As a flat block with ideal sources at
the stated points, the block takes the whole 3%. At chip integration the
chip's bumps must therefore sit at these points, so that the top grid adds no
static drop between bump and block. If the top grid must carry current to
them, the block is re-closed against the share that chip integration leaves
it.


RTL freeze
----------

The RTL of the first pass was frozen at commit e4ae54f. That design has
10 lanes, a commit ring of 32 places for at most 30 live references and 10
provisional entries per lane. It synthesises to 160,379 cells (36,955 flops,
23,300 um2 before scan), passes every testbench run with a sustained slot of
438 cycles, and reaches 99.8% of lines and 99.4% of branches.

Rework for size and period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The freeze is lifted for one rework of the compare engine, because the runs
on the frozen RTL showed a design that no placement or routing effort can
close:

- Size. 160,379 synthesised cells, 3.2 times the estimate, and 223,520 after
  placement repair, which inserted 62,793 buffers (run r07).
- Setup at SS. -898 ps after placement repair (r07), -1,017 ps after the
  clock tree (r11) and -1,454 ps on routed wires (r13), against the gate of
  -50 ps for a placed netlist. The worst paths are 1.9 to 2.4 ns long. They
  load a reference's candidate set in the scheduler (``granted_before`` and
  ``ahead_slot`` to ``ref_pending``, about 16 logic levels and 12 repeaters)
  and collect a lane's record into the commit queue (``record_pending`` to
  ``queue_record``).
- Routing. 107,287 violations after two iterations of the detailed router
  of about 80 minutes each, most at M2 and M3 pin access in the scheduler's
  region (r11).
- Clock tree. 814 synthesis clock gates on groups of eight flops gave an
  insertion delay of 412 to 855 ps and a skew of 443 ps at SS, against 350
  and 80 ps (r11).

The rework keeps the function, the ports and the throughput (the survivor
stream of section Function, a sustained slot of at most 450 cycles on the
workload, and at most 7 cycles from read request to decision). It changes the
engine's rules where section Compare engine says so (the candidate set taken
a cycle after assignment, no loser clears of pending candidates, one
reference load per cycle, stub words re-read at commit) and what each unit
stores (section Budget per unit). The cycle model follows the changed rules
before the RTL does, and ``LANES`` is chosen again from the synthesised
reworked RTL. The reworked RTL is frozen again, with a new outline, once its
placed netlist meets the period at SS.
