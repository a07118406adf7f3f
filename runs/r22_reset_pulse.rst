Counter reset after a one-cycle pulse (r22)
===========================================

A one-cycle ``rst_n`` pulse left a count of the discarded traffic in the
counters. This pass mends the RTL, adds the case to the testbench, measures
the slot at 8, 9 and 10 lanes, and lays the mended RTL out again from an
empty build folder. Figures are at SS with the end-of-life derates unless a
corner is named.

Cause and fix
-------------

After a pulse that is low at edge E only, ``rst_int_n`` is low at edge E + 2
only. The binner registers a drop pulse (``count_bucket_drop``,
``count_event_drop``) at E + 1 from a track accepted at E - 1, and
``dd_apb`` carried all five count pulses through ``increment``, which had no
reset. At E + 2 the counter was cleared while ``increment`` took the pulse,
and at E + 3 the counter counted it, so BUCKET_DROPS or EVENT_DROPS read 1
after the reset. With a pulse of two or more cycles the pulse had passed
before the counters were cleared.

``increment`` is now reset by ``rst_int_n`` (03f0ce1). We then read every
clk-domain register that a Yosys pass (``proc``, ``memory_map``,
``opt_dff``) left without a reset, 1,505 cells in all, against the
specification's list of registers left out of ``rst_int_n``. Each is either
a crossing register of that list or is qualified by a valid bit that the
reset clears, so none carries state from before E into the cycles after a
reset of any length. This was a reading of the RTL. It was not run as a
proof, and ``dd_first_one``, ``dd_one_hot_test`` and the 256 x 64 SRAM
wrapper were not opened.

Test
----

The new case ``reset_pulse`` plays five counted words at E - 1 (the 17th
track of a bucket, the 257th track of an event, a track outside an event, a
bad word and an output trailer), each before a long reset and before a
one-cycle pulse, and reads every counter 200 cycles after a drain. It runs in
the reset_clk run of the bench.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - First failure
   * - 979b680, ``increment`` without reset
     - 15 of 16
     - ``BENCH FAIL case reset_pulse: item 53: read of 0x038: expected 00000000, received 00000001``
   * - 03f0ce1, ``increment`` reset
     - 16 of 16
     - none

Played alone, the event-drop round of the unmended RTL reads 0x03C as 1. The
framing, bad-word and trailer rounds pass with and without the mend, because
those counts reach their counters before the internal reset, so only the two
drop rounds detect this fault. The fault ``counter_pulse_no_reset`` takes
the reset off again and is caught by the reset_clk run. The reset_clk
vectors already held a one-cycle pulse before this case, but no counted
word at E - 1.

Slot against the number of lanes
--------------------------------

``scripts/slot_lanes.sh`` builds the workload run of the bench with the
top's ``LANES`` set on a run-time copy of the bench (Verilator 5.046, RTL
03f0ce1). The figure is the widest gap between output trailers from the
third on.

.. list-table::
   :header-rows: 1

   * - LANES
     - Slot
     - Gaps counted
     - Workload run
   * - 8
     - 482
     - 428 to 482
     - fails only on the 450-cycle limit
   * - 9
     - 457
     - 408 to 457
     - fails only on the 450-cycle limit
   * - 10
     - 436
     - 387 to 436
     - passes

The requirements plan 8 lanes within the 450-cycle slot, so that plan is
missed, and the block keeps 10 lanes.

Sign-off checks before routing
------------------------------

The proof of the netlist against the RTL ran on build B's global route
database (``signoff run --only rtl,size,structure,crossings``, -j 2, with a
scratch folder whose ``final.odb`` is that database). It holds the clock
tree's gate copies, which no earlier proof had seen.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - PASS, 7 of 7 items in 889 s; 3 of 84,335 compare points
       (``u_binner.fill_header[125]`` to ``[127]``) rest on 20,000 random
       cycles, so it is not a full proof
   * - structure, crossings
     - PASS
   * - size
     - open: 96,458 cells without buffers and ties against 75,000

Layout of the mended RTL
------------------------

The build folder was empty, so synthesis ran again: 107,838 cells and 27,490
flops (107,939 for 7eeb563 in r21). Two builds then ran side by side at 4
threads a stage from the same netlist:

- build A, the committed flow (wire-length placement at a density of 0.75);
- build B, placement at a density of 0.65 in routability mode. At 0.75 the
  placer packs the cells into about 69% of the free area and leaves the rest
  empty (its own suggestion for 80% use of the free area was 0.64), and
  repair then adds its buffers inside the packed areas, where the router's
  markers gathered in r21. Routability mode found a weighted congestion of
  0.84 against its target of 1.01 and widened no cell, so build B differs
  from A in its density only.

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Build A, density 0.75
     - Build B, density 0.65
   * - Placement repair
     - -16.6 ps, TNS -0.15 ns, 122,800 cells (+13.9%)
     - -34.1 ps, TNS -0.11 ns, 124,039 cells (+15.0%)
   * - Latest clock sink after the tree
     - 405.4 ps
     - 413.2 ps
   * - Repair with the tree
     - -85.3 ps, TNS -2.23 ns
     - -70.9 ps, TNS -2.14 ns
   * - Hold stage, worst hold slack at FF and SS
     - +3.50 ps, +9.34 ps
     - +4.51 ps, +6.34 ps
   * - Global route stage
     - -150.4 ps, TNS -36.5 ns, hold -2.3 ps, 0 overflow, 135,612 cells
     - -105.9 ps, TNS -4.2 ns, hold -24.4 ps, 0 overflow, 136,613 cells

The worst path of A at global route runs from ``u_merge.loser_slot[0]`` to
the ring's ``live`` and ``dead`` bits through two long buffered nets,
because the placer split the merger into two clusters, one of them north of
the lanes near the output FIFO. In B the merger is one cluster, and the worst
path runs from ``u_sched.u_read_copy.q[49]`` to ``g_lane[8].u_lane.s1_tag``.
The timing of both builds is worse than r21's build C (-41.4 ps at global
route) on a netlist that differs by one reset, so the placement's outcome
varies widely with small changes of the netlist.

Guides for the detailed router
------------------------------

The route stage made a fresh full global route before detailed routing
(r19, r20). On build B that route read -135.5 ps, TNS -62.6 ns and hold
-70.2 ps, against -105.9 ps, TNS -4.2 ns and hold -24.4 ps on the routes that
the global route stage saved. We compared the clock arrivals of all 27,107
clk register pins on both (scratch scripts, same database):

.. list-table::
   :header-rows: 1

   * - Routes
     - Earliest
     - Median
     - Latest
   * - saved by the global route stage
     - 376.8 ps
     - 406.9 ps
     - 449.6 ps
   * - fresh full global route
     - 392.0 ps
     - 429.0 ps
     - 522.1 ps

On the fresh route 15,580 pins arrive more than 30 ps later and 668 more than
60 ps later, most of them in the track table and the merger. The fresh route
was needed in r19 because the stage then repaired inside an outer incremental
route. That was mended in r21, so the route stage now takes the saved routes.

A global route of A's placement before the tree with 0.40 on M2 and 0.30 on
M3 (instead of 0.25 on both) moved 17% of the M2 demand to higher layers with
no overflow, and 0.55 and 0.40 overflowed 839 times in two gcell columns
at x = 134.5 and 136.2 um. On A's global route database the first setting
left 59 overflow, so it was dropped, and the route stage of A was stopped
before its detailed routing had reached an iteration's end.

Detailed routing, first two iterations
--------------------------------------

``make route_start`` at 12 threads, router iterations 0 and 1:

.. list-table::
   :header-rows: 1

   * - Build
     - Guides
     - Iteration 0
     - Iteration 1
     - Markers in the report
     - Time
   * - r21 build C, density 0.75
     - fresh full route
     - 114,746
     - 55,562
     - 38,537
     - 35 min
   * - r22 build B, density 0.65
     - fresh full route
     - 88,405
     - 36,421
     - 28,772
     - 31 min
   * - r22 build B, density 0.65
     - saved by the global route stage
     - 90,012
     - 36,654
     - 28,728
     - 30 min

The lower density takes a third of the violations off after two iterations,
and the saved routes route as well as the fresh one while their timing is
30 ps and 58 ns of TNS better. The flow now places at 0.65 (routability mode
left on, although it widened nothing here) and routes on the saved routes.
On the saved routes the largest classes are the end-of-line keep-out on M2
(6,227), shorts on M2 (3,378), end-of-line spacing on M2 (2,521) and metal
spacing on M6 (2,446). The densest 20 um bin is still the crossbar's logic at
x = 120 to 140 um, y = 60 to 80 um (3,121 markers), a tight block of
multiplexers with few flops south of the scheduler (the grey block in the
picture, which shows the markers of the run on the fresh route).

.. image:: r22_markers.png

A third run on the saved routes went on to iteration 4 in one session
(``ROUTE_START_ITERATIONS=4``, scratch build folder, 1 h 2 min at 12 threads,
peak 31.1 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - r22 build B, saved routes
     - 90,012
     - 36,654
     - 36,534
     - 12,706
     - 9,010
   * - r20, 7b89e14, density 0.75, fresh full route
     - 119,321
     - 59,534
     - 63,357
     - 27,733
     - 21,551

After iteration 4, 2,665 of the 9,010 markers lie in the crossbar's bin at
x = 120 to 140 um, y = 60 to 80 um, and the largest classes are the
end-of-line keep-out on M2 (1,575), M4 (1,083) and M3 (1,045) and shorts on
M2 (1,171).

All detailed routing runs of B began with setup over 100 ps short. They
judge the placement's routability, not a closure.

Continuous integration
----------------------

A dry run of ``.ci/run`` on a clean clone of 26ebed0 (empty home folder,
``env -i``, locked limits beside it) ended with exit 0 in 14 min 12 s: bench
16 of 16, coverage 99.8% of lines and 99.7% of branches, mutants 26 of 30 and
18 of 20 with r17's survivors, and the early sign-off on the floorplan
passed. The same run on 19634eb took 13 min 38 s.

What was not done
-----------------

- The router has not run beyond its iteration 4 on this RTL, so the ECO,
  final, views and sign-off stages have not run, and the whole sign-off run
  was not made. The sign-off classes that run before routing are above.
- Timing is further off than in r21 on a netlist that differs by one reset.
  No cause beyond the placement's spread of the merger (A) and of the track
  table (B, split west and north-east) was found.
- The register reading for other resets is not a proof.

Next pass
---------

- Make placement stable before routing again: the units split between
  clusters from one build to the next, and the worst path moves with them.
- Spread the crossbar's multiplexers, the densest marker bin at both
  densities.
- Then route to the end. Iterations 3 and 4 took 9 and 6 minutes here, so
  route_start with more iterations in one run may reach zero within a
  session, with no continuation from saved wires.
