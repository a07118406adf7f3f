Scheduler paths and placement of the reworked RTL (r17)
=======================================================

This record covers the CI failure of commit 1224776, the scheduler restructure of
commit 7b89e14, and a set of placements of the reworked RTL that decide the
outline, the unit regions and the placer's mode. The RTL is not frozen.

CI and the mutant bar
---------------------

The CI run of 1224776 failed the mutant bar with 25 of 30 caught. Its draw was
that of 13ba22d, which had passed with 26, but the proof that the merger's
mutant at line 166 is equivalent ran out of time while synthesis and global
placement ran beside it, so the mutant counted as a survivor::

    FAIL  mutants      1 of 2 items passed, 1463 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 2 (all): rtl/dd_merge.sv:166: u_merge.candidate_entry_present[4] stuck at 0 ...

CI now stops the flow at the floorplan and judges the constraints there
(``signoff run --early`` on floorplan.odb passed in 10 minutes on a loaded
machine), and the configuration's patience went from 4 to 6. The survivors of
both draws and an attempt with white-box checkers are in the verification plan.
The bar is still met with no margin: every draw so far leaves four survivors
that only move cycles or cannot differ. A dry run of ``.ci/run`` on a clean clone of
commit 3568586 (empty home folder, locked limits beside it) passed in 18 minutes
11 seconds, with 26 of 30 and 18 of 20 caught and the survivors of the scratch run
of 7b89e14.

Scheduler
---------

The grant cycle used to find the kept reference load, the free banks and the
first pending position from the raw inputs, 22 to 26 cells from the merger's
re-read select to ``load_tag``, ``read_c`` and the pending masks. Commit 7b89e14
registers a cycle ahead what the grant needs: the lanes and banks with an offered
load and the older ones, the lane ages, the next offers and the candidate window's
one-hot rows and columns. The grant cycle then only applies the bank
reservations. A probe (scratch) dumped every scheduler output in every cycle of
the 12 bench runs, and the dumps of the old and new RTL were identical. The load
cancel compares the waiting lane's slot with the broadcast loser slot instead of
waiting for the merger's victim tag. An assertion holds the two equal in every
run (86 times exercised), which is not a proof.

.. list-table::
   :header-rows: 1

   * - ``make synth``
     - b7a1061
     - 7b89e14
   * - Scheduler cells (flops)
     - 49,443 (3,622)
     - 46,879 (3,791)
   * - Design cells (flops)
     - 110,798 (27,265)
     - 108,305 (27,434)
   * - Worst scheduler endpoint at SS without wires
     - -225 ps, 24 cells
     - -32 ps, 20 cells
   * - Workload slot, mutants
     - 436, 26 of 30 and 18 of 20
     - 436, 26 of 30 and 18 of 20

Placement
---------

Every run below is ``make place`` (wire-length global placement at a density of
0.6, then ``repair_design`` and three passes of ``repair_timing``) at SS with the
end-of-life derates, ideal clocks at 350 ps and placement parasitics. Runs e1 to e3
place b7a1061's netlist in the outline sized from its area, run e4 places
7b89e14's. The reference is r16's run on the outline of the first pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and outline
     - Placer
     - WNS before / after repair (ps)
     - TNS after repair (ns)
     - Repair buffers
     - Time
   * - r16
     - b7a1061, 342.576 x 228.420 um
     - wire length
     - not kept / -612
     - -1,411
     - 41,349
     - not kept
   * - e1
     - b7a1061, 307.260 x 204.930 um
     - wire length
     - -2,430 / -783
     - -1,609
     - 42,298
     - 33 min
   * - e2
     - as e1
     - timing-driven
     - -2,407 / -805
     - -1,433
     - 42,531
     - 74 min
   * - e3
     - as e1, a hard region per unit
     - wire length
     - -3,140 / -1,417
     - -3,622
     - 42,139
     - 52 min
   * - e4
     - 7b89e14, 307.260 x 204.930 um
     - wire length
     - -2,349 / -571
     - -836
     - 44,266
     - 30 min
   * - e5
     - as e4
     - wire length, density 0.75
     - -2,027 / -466
     - -805
     - 40,233
     - 27 min
   * - e6
     - as e4, ``repair_design -max_wire_length 1000``
     - wire length
     - as e4 / not kept
     - not kept
     - 43,636
     - not kept
   * - e7
     - as e5, no x2 or x3 buffers in ``repair_design``
     - wire length, density 0.75
     - as e5 / -613
     - -1,215
     - 44,257
     - 28 min (repair only)

The regions of e3 (``flow/dumbleyung_dr/regions.tcl``, off in the flow) put the
track table, scheduler and crossbar in the band between the bank rows and the
lanes, merger and output FIFO east of it, each unit at a density of at most 0.67.
Its worst paths ran from the merger's re-read select (east) into the scheduler's
grant (band), and the legalised wire length rose from 1.245 to 1.488 m. The
scheduler takes its inputs from the binner in the west and from the merger in the
east, so no linear order of fenced units keeps both short. Timing-driven placement
took twice as long and ended where wire-length placement did. The flow keeps
wire-length placement with no regions, and the outline from the reworked RTL's
area, which leaves 50.3% utilization with 7b89e14's cells.

A target density of 0.75 instead of 0.6 (e5) shortened the legalised wire from
1.268 to 1.142 m, and repair then ended 105 ps better with 4,033 fewer buffers. A
global route of each placement as it stands (no tree, five extra iterations,
scratch) left 13 overflow for e4 and 68 for e5, one or two over in single gcells
scattered over the scheduler's logic (x = 123 to 149 um), with 29 to 30% of the
resources used. The flow takes 0.75 and judges the overflow again at global route
with the tree.

Repair adds 41% to the synthesised cells (44,266 buffers for 108,305 cells, 10% is
the target). At global placement of b7a1061, 15,036 nets had a slew above 90 ps,
most with 8 to 16 loads spread over 25 to 100 um, driven by x1 flops and ABC's
buffers, and 2,083 had one or two loads more than 50 um away. The worst paths of
e4 show where the wire goes::

    g_lane[3].u_lane.room_two  -> 14 repeaters (406 ps) -> scheduler logic (5 cells)
                               -> 17 repeaters (416 ps) -> g_lane[3].u_lane.s1_valid   -571 ps
    u_track_table.walk_slot[3] -> u_sched.ahead_lost[5]                               -522 ps
    u_sched.proposal[58]       -> u_sched.read_addr[43]                               -491 ps

Repair lays these repeaters about 11 um apart (the 14 of the first path stand 8 to
12 um from each other, each driving 2.4 to 2.6 fF with a slew of 15 to 17 ps).
Raising the wire-length bound from 150 to 1,000 um (e6) left 43,636 buffers and no
long wire, so the spacing comes from the slew repair and not from the bound.
Repeaters of x4 and up (e7) gave as many buffers and 147 ps less slack, so the
spacing does not follow from the repeater's drive either. Its cause was not found. The first path is a lane's room going to the scheduler's grant and the delivery coming
back to the same lane in one cycle. The lanes sit south-east of the scheduler's
logic, about 150 um away, so the loop pays the distance twice. Shorter logic does
not remove this. It needs a register at the scheduler's side of the delivery, or
the lane's room taken a cycle earlier, and both change the cycle behaviour, the
specification and the model.

The picture shows e5's placement, with each unit's flops in its colour (track
table green, scheduler orange, lanes blue, merger red, input side purple, output
FIFO gold) and every other cell grey. The track table's entries landed in two
blobs, 3,072 of the entry flops in the west and 5,120 in the north-centre, each with
parts of both copies. The scheduler's logic fills the middle of the band, and at
this density the cells leave the northeast corner and the strips along the bank
rows empty.

.. image:: r17_placement.png

The flow's clock tree script, run unchanged on e5's placement (scratch, 12
minutes), gives clk an insertion delay of 160.6 to 547.7 ps and a skew of 387 ps
at SS (rise edges), against 350 and 80 ps. Of the sinks, 349 arrive by 300 ps and
most of the others between 350 and 550 ps. The tree was not tuned for the new
placement, and no timing after the tree was kept.

What was not run: routing and the sign-off's layout checks on any of these
placements.
