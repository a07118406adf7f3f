=============================
Dumbleyung-DR design review
=============================

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases and
small cycle models through it and recomputed its budgets. Each row gives a
failing case, its severity, the fix now in the specification or the reason
for none, and the testbench run or flow run that covers it. Run names are
those of the testbench, and the model report is the cycle estimate of the
reference model.


Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - critical
     - Lanes were held until their reference committed in rank order. The
       first reference of an event has about 23 to 39 candidates, and the
       next seven finish in about 26 cycles and then wait for it. Uniform
       events of 192 tracks and 2,300 pairs took 510 to 578 cycles at 8
       lanes and 453 to 503 at 10, over the 450-cycle slot.
     - A lane is released when its reference has issued its last candidate
       and holds a second reference register. Results wait in a commit queue
       of at least 2 x LANES entries.
     - Model report before the scheduler RTL. ``workload``, with
       ``FIGURE slot_cycles`` at most 450.
   * - DR-2
     - major
     - Each bucket lived in one bank. On events of at least 2,300 pairs the
       busiest bank needed 426 to 462 accesses, above the slot before any
       arbitration loss, while the plan had counted only the average of 336.
     - Buckets are striped over the banks, position k of (c, p) in bank
       (c + 3p + k) mod 8. Trials gave 384 to 405 accesses on the busiest
       bank.
     - Model report (busiest bank per event). ``workload``.
   * - DR-3
     - critical
     - Provisional loser marks were used to skip candidates. With ranks
       A > B > C, A and B duplicates, B and C duplicates, and A and C not
       neighbours, B marks C before A takes B, and C is lost. The correct
       output is A and C.
     - Two sets of marks. Only committed loser bits skip candidates or drop
       references, and provisional losers are applied at commit.
     - ``dr3_chain``. Model comparison on every run.
   * - DR-4
     - major
     - The fold kept only the best stub per layer while the reference was
       provisional. B keeps loser X's stub for a layer, X is then committed
       to the older A, and loser Y's stub for that layer had been thrown
       away, so B leaves with the wrong layer or an empty one.
     - Provisional losers are kept with slot, quality and stub word, and the
       fold is computed at commit from the losers that remain. Lanes other
       than the oldest stall when their store is full.
     - ``dr4_fold``. Model report of store occupancy.
   * - DR-5
     - major
     - The fold order used the arrival index, which the stored record does
       not carry. Two losers of equal quality in different buckets with
       stubs in the survivor's empty layer gave the stub of whichever bank
       answered first.
     - Fold order is quality, then bucket index, then position.
     - ``dr5_order``.
   * - DR-6
     - minor
     - A read was multicast to every lane holding the slot. A lane with its
       own grant in the same cycle would need two records through one 8:1
       multiplexer, and one is lost while both leave its pending set.
     - Multicast goes only to lanes without a grant of their own in that
       cycle.
     - RTL assertion of at most one record per lane per cycle. ``workload``
       against the model.
   * - DR-7
     - major
     - Both resets went through two-flop synchronizers. ``trk_ready`` stayed
       high for up to three cycles after ``rst_n`` fell, and the word taken
       on the third edge was lost in a skid buffer reset on that edge. An
       APB access in the first cycle after ``presetn`` rose was missed.
     - Both resets are synchronous inputs of their domains. The handshake
       outputs are gated by their reset pin, and the APB slave is reset
       directly from ``presetn``. The interface description gives the cycle
       counts of every reset edge.
     - ``reset_clk`` and ``reset_apb``, each reset alone in mid-traffic with
       an access in the first cycle after it ends.
   * - DR-8
     - major
     - Configuration crossed by toggle handshakes. After an odd number of
       transfers, ``presetn`` alone reset the request toggle and the clk side
       loaded the defaults. ``rst_n`` alone reset the acknowledge side, so
       the next write was lost or applied depending on parity.
     - No handshake flop is reset by the other domain's reset, and neither
       end creates or loses a transfer when its partner is reset. The
       datapath keeps its configuration while ``presetn`` is low. (The
       crossing was later reworked, see DR-12.)
     - ``reset_clk`` and ``reset_apb`` with an odd and an even number of
       earlier writes, against the model.
   * - DR-9
     - major
     - The configuration was taken at the swap. Event N+1 was binned with the
       old bin map but compared with the new threshold, and which event saw
       a change depended on timing the testbench cannot see.
     - Each event takes a snapshot of the whole configuration when its
       header is accepted, and the snapshot travels with its bank half.
     - ``config``, with writes during fill and during compare.
   * - DR-10
     - major
     - An outline of 240 x 160 um. About 9,500 um2 of cells beside
       11,958 um2 of macros gives 56% of the 38,400 um2 core, above the
       starting utilization of 50% before any margin.
     - The outline is estimated at about 255 x 170 um (43,000 um2) until the
       first synthesis fixes it.
     - First synthesis area report. Placement run and the floorplan check in
       CI.

The reviewers recomputed these budgets and found that they close:

- the SRAM read cycle, about 650 ps of 968 ps
- read request to decision, 5 of 7 cycles
- the port budgets with flops at the pins
- the APB and scan pins in the 30 um of south edge west of the bank row
- vertical tracks in the bank channels and routing over the macros on M5 to M7
- the output FIFO port, 388 of 450 cycles

The grant loop (about 30 gate levels) and the IR drop at the bump points were
not settled by reading and stay risks for the first synthesis and the first
power run.


Second review
-------------

The specification was reviewed again in the same way once the scheduler,
configuration and reset rules had been written out.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - critical
     - The store was checked for entries in use, not for reads in flight. A
       lane with one free entry and a reference that is not the oldest takes
       reads in cycles 1 to 4, by grant and by multicast. Three of the
       duplicate decisions that arrive in cycles 6 to 9 have no place, the
       losers are dropped from the reference's list and later leave as
       survivors.
     - An entry is reserved in the grant cycle, for grants and multicast
       alike, and a lane whose reference is not the oldest gets no read
       without a free entry. A non-duplicate decision frees the entry. The
       oldest reference needs no entry, so the engine still drains.
     - ``prov_full`` (the oldest reference has a large candidate set while
       younger ones find many duplicates). RTL assertion that every decision
       of a younger reference has its entry. Model report of store
       occupancy. ``workload``.
   * - DR-12
     - major
     - The pclk side kept its own copy of the registers. After ``presetn``
       alone it read back the reset values while the datapath still used the
       old configuration, and after ``rst_n`` alone the reverse.
     - The configuration lives only in the clk domain. Every APB read and
       write crosses by a four-phase request and acknowledge handshake, so a
       read always returns what the datapath uses. Accesses served while the
       clk domain is in reset complete with ``apb_pslverr``.
     - ``reset_clk`` and ``reset_apb`` with a readback of every
       configuration register after the reset.
   * - DR-13
     - major
     - A header waiting in the skid buffer had no place for its snapshot.
       Event N is compared in half 0 and N+1 is complete in half 1. Header
       N+2 is accepted about 200 cycles before a half is free, and a
       threshold write completes while it waits. N+2 must use the value at
       its acceptance but got the new one.
     - One pending snapshot register is loaded when the header is accepted
       and copied into the fill half when the header enters the binner.
       ``trk_ready`` stays low until then, so no second header is accepted.
     - ``config_wait`` (a threshold write while the next header waits).
       ``config``.
   * - DR-14
     - major
     - The framing was undefined when ``rst_n`` came in the middle of an
       event. Tracks after the reset could join a half-filled event or form
       one without a header, and the sorter could join the cut event to the
       next one.
     - After ``rst_n`` the input discards every word up to a header, and the
       output restarts with a header. The sorter must discard an unfinished
       event when it sees a header (interface description, section
       Integration notes).
     - ``reset_clk`` with ``rst_n`` in mid-event, against the model's reset
       marker.


Findings from the specification
-------------------------------

Writing the specification out exposed these cases.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - major
     - With the pin gating alone, a one-cycle ``rst_n`` pulse leaves
       ``trk_ready`` high at E+1 and E+2 while the internal reset acts only
       at E+2. A header taken there is cleared, and the next event is
       dropped as framing faults although the fitter saw it accepted.
     - The ready flop is also cleared by the pin and by its registered copy,
       so ``trk_ready`` is low from E to R+2 for every pulse length and the
       first word is taken at R+3.
     - ``reset_clk`` with pulses of one, two and more cycles and a header
       offered at every edge after R.
   * - DR-16
     - major
     - The ``rst_n`` gating of ``srv_valid`` and ``trk_ready`` is a path from
       pin to pin with 168 ps and 218 ps inside the port budgets. ``rst_n``
       enters near the middle of the south edge, about 130 um from the
       nearest stream pin.
     - ``trk_ready`` and ``srv_valid`` are placed at the south ends of their
       edges. This is a risk until the first placement. If it does not
       close, the gating has to move behind a flop, which changes the
       interface and comes back to review.
     - Port budgets in the timing of the first placement and in sign-off.
   * - DR-17
     - minor
     - The read data and error hold registers of the APB crossing were reset
       by ``rst_n``. A reset while the acknowledge is high changes them while
       the pclk side captures them.
     - The hold registers have no reset and load only when an access is
       served.
     - ``reset_clk`` with APB reads in flight. Clock-domain crossing check.
   * - DR-18
     - major
     - The default curvature map indexes the two's complement bits as an
       unsigned number. Two tracks with curvature +1 and -1, the same phi and
       six shared stubs fall in bins 0 and 7, are never compared and both
       survive.
     - None in the reset values, which stay as specified. Software programs a
       map in signed order before the first event, as the interface
       description shows.
     - ``config`` with a map in signed order. Model comparison.
   * - DR-19
     - minor
     - The rule that a write completing after a header's acceptance does not
       apply to that event cannot hold. The clk side performs a write before
       ``apb_pready``, so a write in flight can reach the register before the
       header is accepted and still complete after it.
     - The interface description defines the order by the clk edge at which
       the write is served, makes it free for a write in flight, and the
       testbench completes every write before it offers the next header.
     - ``config``, ``config_wait``.


Rework review
-------------

The rework for size and period (specification, section Rework for size and
period) was reviewed before its RTL by a reviewer who had no part in it and
got only the requirements and the changed specification. The specification
was then changed as the Fix column says. The cases named in the last column
are written from the specification by the reference model's case generator.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - critical
     - With an active and a next reference per lane, the next reference's
       stub word replaced the active one's when the lane moved on. The last
       candidate C of reference O is granted in cycle g, N becomes active in
       g+1, and C is compared in g+3 against N's stubs, so a duplicate of O
       can survive.
     - A lane holds one reference. A new one is assigned only to an empty
       lane, and its stub word is written at the end of g+5 at the earliest,
       two cycles after the last compare of the previous reference. The
       model gave 365 to 412 cycles with this rule against 383 to 414 with
       a next register.
     - ``lane_reuse``. Model report. Assertion in the lane on the write of
       the stub word while a read is in flight.
   * - RR-2
     - critical
     - Nothing per event was reset at the swap. A slot made a loser in event
       A keeps its committed loser bit when event C reuses the half, and C's
       track in that slot is skipped. A short event B after a long event A
       leaves A's entries in the shift register's compare copy, and the walk
       takes A's high-quality entry as B's first reference.
     - The committed loser bits are cleared and the open bits loaded from the
       binner's 64 bucket counts at the swap. The stored count is captured
       with the compare copy, and the walk takes only the event's positions.
     - ``stale_half``.
   * - RR-3
     - critical
     - Cancel and discard left work behind. Late decisions of a cancelled
       reference could be written into freed store entries and taken by a
       later reference with the same tag, and its reference load in flight
       could write a stub word into a lane that holds another reference. A
       discard at the head did not say that it freed the lane, so the lane's
       dead entries could block the oldest reference.
     - Every read, load, decision and entry carries its reference's tag, and
       everything in flight with a cancelled tag is dropped at its stage. A
       discard does everything that a cancel does.
     - ``cancel_flight``.
   * - RR-4
     - critical
     - A read granted while R is younger can decide after R has become the
       oldest. A provisional entry written after the merger has taken R's
       entries is missed, and a final decision still kept its entry.
     - A decision whose reference is the oldest when the decision is
       registered is final and frees its entry. R's record goes out only
       when none of its reads is in flight and its lane's store holds none
       of its entries.
     - ``cancel_flight``, ``dense``.
   * - RR-5
     - critical
     - Room was counted in live references, but cancelled places stay in the
       ring until they leave the head. A head that cancels three younger
       references lets assignment refill to 30 live references in 33 places.
     - A new reference needs fewer than 30 live references and a free place.
     - ``ring_cancel``.
   * - RR-6
     - critical
     - A re-read requested in cycle t and holding its bank in t+1 could meet
       a read granted in t on the same bank, two accesses to a single-ported
       macro. The cycle of the fill write was not defined either.
     - Fill writes and re-reads are bank reservations known from registers in
       the grant cycle. The fill goes first, and a re-read waits while the
       fill writes its bank. The wait is at most 128 cycles.
     - ``reread_fill``. Assertion of one access per bank.
   * - RR-7
     - major
     - The ``rst_n`` gating of ``srv_valid`` to the pin is a 168 ps path from
       pin to pin, and the pins are about 160 um apart on the smaller die.
     - Unchanged, as DR-16. The ready and valid flops are held low by
       ``rst_int_n``, so no transfer completes in the two cycles before it
       rises. The path is judged at the first placement of the reworked RTL.
     - Port budgets in the placed timing. ``reset_clk``.
   * - RR-8
     - major
     - A reference without candidates could be sent out before its record
       reached the ring.
     - Its record must be in its ring place before the survivor goes out.
     - ``lane_reuse`` (isolated tracks).
   * - RR-9
     - major
     - A tag of 4 bits cannot name 32 ring places, and the lane and merger
       flops were under-counted.
     - Tags are 5 bits and store entries 27. The budget counts the lane at
       about 620 flops and the merger at about 6,300.
     - Synthesis run record (flops per unit).
   * - RR-10
     - major
     - The cell budget left the crossbar at 3,500 cells for 844 outputs and
       gave no reason for the cut from 9,435 cells outside the units.
     - The crossbar is budgeted at 4,700 cells. The 9,435 cells were the
       units' own submodules, which the unit report had left out, and the
       first-pass column now counts them in their units.
     - Synthesis run record (cells per unit).
   * - RR-11
     - major
     - The multicast path (registered reads, match against ten references,
       18-way select, oldest owner, mask clear) was missing from the path
       table at about 14 levels, and the binner's path is about 12 levels,
       not 8.
     - Each lane's neighbour buckets are decoded and registered when its set
       is taken, which leaves 9 levels. Both paths are in the table.
     - Placed timing of the reworked RTL.
   * - RR-12
     - major
     - The multicast cycle, the fate of withdrawn load offers and the origin
       of the 7-cycle bound were not stated.
     - Multicast is decided in the cycle after the grant, withdrawn offers
       take no bank, and the bound runs from the winning offer.
     - Read-to-decision assertion in the lane.
   * - RR-13
     - major
     - Two cycles per track read as an interval gives 384 cycles for 192
       tracks, and stepping empty quality levels costs up to 63 cycles.
     - One track per cycle with two cycles of latency, and the next level
       found in one step from a 64-bit level map.
     - ``workload`` (``FIGURE slot_cycles``).
   * - RR-14
     - major
     - The scheduler and track table in the west half of the band came to
       about 73% density on the estimated outline.
     - The track table moves to the west strip, and every unit gets a region
       sized for at most 55% density.
     - Floorplan check and router on the reworked RTL.
   * - RR-15
     - minor
     - Stale figures: the band height, the current per VDD point, 8 lanes in
       the lane work, the scan chain length, two totals for the first pass,
       the bank claim for the first tracks of neighbour buckets, and a rank
       compare that stage 4 does not need.
     - Corrected in the specification.
     - None needed.
