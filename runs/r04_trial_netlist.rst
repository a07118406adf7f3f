Trial netlist through global placement (r04)
============================================

r04 takes commit 0641f86 (LANES 10, the scheduler with registered lane offers) through
synthesis with inferred clock gates, the floorplan and grid, global placement, scan
stitching and legalisation (``make gpl BUILD_DIR=build/r04``). The repair stage
(``make place``) then buffered, repaired (three passes of repair_timing) and legalised
the same database.

Synthesis
---------

.. code-block:: text

   unit                    cells   area_um2
   dd_sched                59242     6940.0
   dd_lane                 35678     6561.6     (10 lanes)
   dd_track_table          26384     4340.0
   dd_merge                22900     3710.0
   dd_xbar                  6893      855.0
   dd_binner                4419      634.1
   total                  171559    24700.0

The netlist has 170,994 cells after flattening, 38,556 flops and 824 clock gates, 804
of them inferred. The scan step joined the 804 inferred gates' test enables to scan_en
and stitched 16 chains (15 of 2,565 or 2,566 clk flops, one of pclk flops), with the
two synchroniser first stages kept off the chain ends.

Floorplan and placement
-----------------------

.. code-block:: text

   die 349.056 x 232.740 um, core 344.736 x 228.420 um at 2.160 um margin
   cell area 27404.5 um2 (scan flops in), macro area 11958.1 um2, utilization 50.0%
   check_floorplan: 80564 passed, 0 failed, utilization 50.4%, 38556 scan flops

The picture (runs/r04_gpl.png, written by scripts/layout_picture.py) shows the two bank
rows with each parameter SRAM's pins facing its stub SRAM across the channel, the output
FIFO macros at the east edge with pins facing west, and the empty northwest keep-out.
Scan flops (dark) fill the band next to the banks and the east half, where the lanes and
the merger sit.

The first attempt of the gpl stage stopped with ``PSM-0069 Check connectivity failed
on VDD`` and 1,001 ``PSM-0039 Unconnected instance`` warnings, all at x < 10 um. The
cells were not yet legal, so their supply pins missed the rails. The stage now legalises
before the supply check, and the second attempt passed.

The scan shift script found one more fault in the stitched database: synthesis drives
every scan output from one tie-low cell, and after stitching that cell still drove a
net named ``scan_out[0]`` with no load, so a netlist written from the database would
give the port two drivers. The scan step now removes every tie cell left without a load
after the ports are rewired. r05 repeats the gpl stage of r04 with that change: the net
is gone, timing is unchanged (WNS -4,535.77 ps), and the floorplan check passes again.

Timing at global placement
--------------------------

With estimated parasitics, no buffering yet and an ideal clock of 350 ps latency, at SS
with the end-of-life derate:

.. code-block:: text

   tns max -61582504.00
   wns max -4535.77
   -4535.8 u_sched.active[0]  -> u_merge.survivors[8]
   -4503.8 u_track_table.walk_slot[3] -> u_track_table.walk_slot[5]

The worst paths are long in logic, not only in wire:

- ``u_sched.active`` to ``u_merge.survivors``: the scheduler's cancel and release
  decisions reach the merger's commit and survivor count in the same cycle. The fix is a
  register between the scheduler and the merger on the commit and cancel signals, with
  the merger taking the decision one cycle later (the commit is off the read pipeline,
  so only the drain time grows).
- ``u_track_table.walk_slot`` to itself: the rank walk compares every entry's quality
  with the current level, picks the first match and looks up its slot and loser bit in
  one cycle (about 40 levels after buffering). The fix is to split the walk over two
  cycles with a registered match vector, and to run it ahead into a small queue of
  references so that the extra cycle does not slow assignment.
- The grant loop of the scheduler is still about 630 ps long after the change of
  commit 0641f86 (dd_sched alone, without wires).

After repair
------------

.. code-block:: text

   tns max -15435946.00
   wns max -2894.22
   cells 236384: RVT 153452, LVT 70146, SLVT 12786 (5.4%)
   -2894.2 u_merge.used[12] -> g_lane[7].u_lane.room_two
   -2880.7 u_merge.used[21] -> u_merge.older[1][40]
   [INFO PSM-0040] All shapes on net VDD are connected.

repair_design inserted 65,043 buffers in 22,290 nets. The worst paths move into the merger:
its queue occupancy and age matrix (``used``, ``older``) feed the lanes' store-room
flags and the next queue entry in the same cycle. Registering the room flags in the
merger, one cycle ahead of the lanes, is the fix we plan there, with the scheduler and
track table fixes above.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Cells
   * - global placement
     - -4,536
     - -61,583
     - 170,994
   * - after repair
     - -2,894
     - -15,436
     - 236,384

What was not run
----------------

- Clock tree, hold repair, routing and GDS are not written yet.
- The early sign-off run on build/r04/gpl.odb first failed sdc, because no budget was
  given for the resets, the clocks' drivers, the scan ports, and any port in shift mode.
  With those entries added to the configuration it passed:

  .. code-block:: text

     PASS  placement    2 of 2 items passed
     PASS  exceptions   3 of 3 items passed
     PASS  constrained  19 of 19 items passed
     PASS  sdc          23 of 23 items passed
     SIGNOFF PARTIAL dumbleyung_dr (not signed off): 5 passed
