Reworked RTL: throughput, synthesis and paths at SS (r16)
=========================================================

The reworked engine of the rework plan (r15) is in the RTL from commit b475113 on, and
commits 9175642 and b7a1061 shorten its paths. This record covers the throughput fixes
that brought the workload slot under its bound, the synthesis of the reworked RTL
against the per-unit budget, and its paths at SS, without wires and after placement
repair on the frozen outline. The RTL is not frozen.

Throughput
----------

The first integration of the reworked units passed 11 of the 12 bench runs. The
workload run failed its bound with a slot of 469 cycles, where the cycle model gives
365 to 412. A probe bound into the merger (scratch, not committed) sorted every cycle
of the compare half by what held the oldest reference, and the cycle model was given
the same classes. Against the model the RTL lost about 33 cycles per event on
provisional entries, 7 at the start of each event and about 10 on cancelled places.

- Entries. A lane registered the entry it offered to the merger, so a new oldest
  reference gave its first entry a cycle late. The lane now shows it in the cycle in
  which its reference becomes the oldest (35 to 43 entry cycles per event, the model 43
  to 48).
- Start. The track table's walk needs 7 cycles from its load to the first reference.
  Once the next event's fill has closed and the current walk has ended, the scheduler
  now loads the table early and queues the first six references, which take no loser
  broadcast of the current event and are assigned from the cycle after the swap.
- Stale offers. An offer on a bank whose slot went by multicast blocked the bank for
  the cycle. It is now passed over. The model follows this rule and gives 368 to 413.

Registering the oldest reference's status in the lanes (section Timing below) first
cost 13 cycles: after a move of the head by two places the status was unknown for a
cycle, which happened 17 to 26 times per event. The lanes now track the place after
the next one as well.

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload slot (cycles)
   * - First integration
     - 469
   * - Stale offers passed over
     - 464
   * - Entries shown when the reference becomes the oldest
     - 446
   * - Early walk (b475113)
     - 436
   * - Registered head status, unknown after a move by two
     - 449
   * - Registered head status for three places (9175642, b7a1061)
     - 436

The slots come from Verilator runs of the 12 bench runs. ``signoff run --only
design,bench,coverage,mutants -j 4`` on 9175642 passed all four checks with
``bench_slot_cycles`` 436, 99.8% of lines and 99.7% of branches, and 27 of 30 mutants
(17 of 20 in control). Its six survivors are listed in the verification plan, which
also gives the two cases added for them. The CI run of 13ba22d on a clean clone
passed the same checks with 99.8% of lines, 99.7% of branches and 26 of 30 mutants
(18 of 20 in control) of the draw on that RTL.

Synthesis against the budget
----------------------------

``make synth`` of b7a1061 (the CI run on a clean clone) gives 110,798 cells and
16,600 um2. The flow's unit report of that script leaves each unit's own submodules
under the top (6,452 cells). A scratch synthesis of the same RTL with clock gates on
groups of 16 flops and the units counted by instance path, against the budget:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Budget cells
     - Budget flops
   * - ``dd_sched``
     - 49,913
     - 3,622
     - 24,000
     - 3,600
   * - ``dd_lane`` (x10)
     - 17,430
     - 5,710
     - 12,000
     - 6,200
   * - ``dd_track_table``
     - 15,311
     - 8,976
     - 13,000
     - 9,100
   * - ``dd_merge``
     - 15,466
     - 6,203
     - 12,500
     - 6,300
   * - ``dd_xbar``
     - 5,234
     - 96
     - 4,700
     - 80
   * - ``dd_binner``
     - 4,190
     - 1,407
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
   * - Total
     - 112,148
     - 27,265
     - 75,000
     - 27,940

The design is about 48% over the 75,000-cell bar. The flops match the budget (27,265
against 27,940), so the excess is logic, and two thirds of it is in the
scheduler. A synthesis of ``dd_sched`` alone, with each section's result cut to an input
in turn (scratch), put its cells here:

.. list-table::
   :header-rows: 1

   * - Scheduler section
     - Cells
   * - Multicast (read decode, match per lane, bank and group, oldest owner, clears)
     - 10,209
   * - Open bits (1,024 flops, swap load, two slot decoders)
     - 8,118
   * - Candidate window (row and bucket select, rotation into bank order)
     - 5,361
   * - Pending masks and their load
     - 4,177
   * - Pending update and release
     - 3,071
   * - Delivery multiplexers
     - 2,910
   * - Bank proposals (search and first choices)
     - 4,995
   * - Reference queue, grant, age order, lane view, registered grant
     - 5,571

Three attempts on the size so far:

#. The rework itself, from 160,289 cells (first pass, by instance path) to about
   110,800 (b7a1061).
#. Clock gates on groups of 16 flops instead of 8 give 260 gates instead of 306 for
   1,350 more cells (112,148 against 110,798). The flow keeps groups of 8.
#. Restructuring the scheduler without changing its cycles (the candidate address from
   a one-hot of the first pending group, the slot decoders written out, the multicast
   match by the pending bit at the read's position) saved 1,991 of its 49,384 cells in
   a scratch synthesis, within the noise of about 1,000 to 2,000 cells between ABC runs.
   None of it is in the RTL yet.

What limits the size is the multicast and the candidate set held per lane as 144 open
bits in bank order: every lane matches every bank's read against its neighbour window
each cycle, and every assignment rotates nine buckets of the 1,024 open bits into bank
order. Neither fits the budget's 24,000 cells for the scheduler by local changes. The
choices left are fewer lanes (the specification's rule picks LANES again from the
synthesised RTL; the model gives 387 to 438 cycles at 9 lanes), a multicast limited to
the lanes of neighbouring references, or a candidate set kept per bank instead of per
lane.

Timing before placement
-----------------------

OpenSTA on the synthesised netlist at SS with the end-of-life derates, ideal clocks and
no wires (scratch script), worst slack per commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - b475113
     - -653
     - -1,135
     - ``u_merge.head_tag`` to ``u_merge.count``, 26 cells: the lanes' tag compares
       against the head, the merger's retire and its counts in one cycle
   * - lanes' head status registered, cancel compared a cycle ahead
     - -436
     - -402
     - ``u_merge.cancel_valid`` through a lane's stage 4 kill and the merger's take
       back to the lane's presented entry, 22 cells
   * - 9175642
     - -327
     - -201
     - ``u_sched.granted_before`` to ``u_sched.propose_move``, 27 cells
   * - b7a1061 (logic as synthesised before its Icarus rewrite)
     - -232
     - -223
     - ``u_merge.reread_valid`` through the bank choice and grant to
       ``u_sched.load_tag``, 25 cells

At about 50 ps a cell at SS the period holds 17 to 18 cells without wires, and the
specification's budget of about 13 stages leaves room for the repeaters. The merger and
lanes are within 70 ps of that except the head's move into the lanes' status registers
(``u_merge.head_valid`` to ``head_busy``, 19 cells). The scheduler's grant (offers,
load keep, grant, read address, multicast) is still 22 to 26 cells against its budget
of 10 levels.

Floorplan and placement trial
-----------------------------

A floorplan from the new cell area at 50% (scratch build of the RTL before b7a1061,
flow changes not committed) gave a die of 306.936 x 204.660 um against the frozen
342.576 x 228.420 um, with a region per unit at a density of 0.66 and below. Timing-driven
global placement inside those regions stopped after 62 minutes with GPL-0307 (divergence).
The committed flow keeps the frozen outline and places on wire length, which is what CI
runs.

On the global placement of a CI run of b7a1061 (frozen outline, 40.5% utilization),
``make place`` gave these figures at SS with the end-of-life derates and ideal clocks:

.. code-block:: text

   [INFO RSZ-0034] Found 13594 slew violations.
   [INFO RSZ-0038] Inserted 41349 buffers in 13971 nets.
   wns max -856.76                 (after repair_design)
   [INFO RSZ-0094] Found 5725 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns max -612.45
   tns max -1410913.50
   cells 151864: RVT 95644, LVT 45549, SLVT 10671 (7.0%)

Repair added 41,066 cells (37%, against the plan's 10%), most of them buffers on long
wires across the larger frozen outline, and the stage's timing repair ran three passes
on the worst endpoint only. The worst paths are the scheduler's candidate window
(``u_sched.new_slot`` to the pending masks, -612 ps) and its grant
(``u_binner.fill_select`` to ``u_sched.read_c``, -597 ps), so both stay over the
period by about 600 ps once placed, against -232 ps without wires.

Not run
-------

Placement in the new outline, the clock tree, routing and every layout check on the
reworked RTL;
the equivalence proof of its netlist; the scan shift run on it.
