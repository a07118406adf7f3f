Sizing at the first synthesis (r01 to r03)
==========================================

The first synthesis of the full RTL (r01, LANES 8, commit queue of 2 x LANES) gave
194,971 cells, of which 17,969 are buffers, and 24,638 um2 of cell area, with 31,664
flops against the 14,600 that the plan estimated. The synthesis report, per unit:

.. code-block:: text

   unit                    cells   area_um2
   dd_lane                 54490     7409.4     (8 lanes)
   dd_sched                51805     6022.9
   dd_track_table          45427     5890.0
   dd_merge                20406     2800.0
   dd_binner                6181      812.4
   total                  194971    24800.0

Most of the excess is the enable logic of register arrays. No ASAP7 flip-flop has an
enable, so each bit of a table that is written one entry at a time costs a flop and
an AO21 and NOR2 pair (14,464 AO21 and 8,373 NOR2 cells in the track table alone).
The plan's flop count also left out the 12-entry provisional stores (about 7,800
flops) and the commit queue records (about 3,000).

In r02 we let Yosys replace every enable group of eight or more flops by the kit's
ICG cell (``clockgate`` ahead of flop mapping). That removed 56,011 cells and
4,739 um2 for 736 added clock gates. The inferred gates have their test enable tied
low by synthesis, so the flow must join it to scan_en before scan shift can work.
This is not yet in the committed flow.

Lane count
----------

The specification sets LANES to the value from 8 to 10 that comes nearest 50,000
cells among those whose modelled slot time is at most 420 cycles. The model
(``python3 model/dd_cycles.py``) and the testbench's workload run gave:

.. list-table::
   :header-rows: 1

   * - LANES
     - modelled slot (cycles)
     - testbench slot_cycles
   * - 8
     - 390 to 439
     - 462 (fails the 450 limit)
   * - 9
     - 370 to 404
     - 435
   * - 10
     - 353 to 391
     - 419

Every lane count is far above 50,000 cells, and each lane adds about 3,600 cells
after clock-gate inference, so 9 lanes is the nearest of the two that qualify.
LANES is 9. r03 is the synthesis of that RTL with clock-gate inference: 153,527
cells and 22,144 um2.

What stays open
---------------

- The design is about three times the cell estimate. The largest units are the
  scheduler (49,502 cells in r03), the lanes (32,216 for nine) and the track table
  (26,373). The scheduler's wide request and pending-update logic is the first
  target.
- The testbench figures come from Verilator runs of the RTL at each lane count
  (built from a copy of the top with the parameter changed), not from netlists.
