Whole sign-off run on r11, and the M4-snapped grid to global route (r13)
=======================================================================

r13 has four parts: the longest whole ``signoff run`` so far (on the routed database
and GDS of r11; it has no verdict), the supply grid with its rail stacks' M4 pads on the
M4 tracks taken through ``make groute``, a look at where r11's router violations lie
and why repair adds 62,793 buffers, and a bad input for the keep-out's patch path in
``scripts/check_targets.py``.

Whole sign-off run
------------------

``signoff run signoff/dumbleyung_dr.toml -D build=build/r11_oldgrid -j 2 --record`` ran
on r11's ``final.odb``, ``final.gds`` and ``synth.v``
(the old grid with its VDD to VSS short), from 17:38, beside the r13 build and the
scratch runs below, which were set to be the kernel's first choice if memory ran out.
With two jobs the signoff process
itself grew to 20.5 GB and the largest tool beside it (the rtl proof's Yosys) to
14.7 GB, so the run kept clear of the kernel's memory limit that stopped r11's run at
eight jobs.

After 5 h it had judged every check but routing, mutants, levels, goals, faults
and record. Its routing check reads the die with the detailed router's checker in nine
strips of about 30 minutes each (7.7 GB each), then again in nine more with larger
tiles; the first nine took from 17:48 to 22:41. That check cannot end inside a
session at this size with two jobs, so the run was stopped at 22:45, after 5 h 7 min,
to free the machine for a CI run on a clean clone. It has no verdict and
runs/signoff.csv is not written. The checks that ended, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 152 s
   PASS  placement    4 of 4 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 522 s
   OPEN  lvs          6 of 7 items passed, 1317 s
   PASS  bench        16 of 16 items passed, 2854 s
   PASS  coverage     3 of 3 items passed, 4091 s
   PASS  crossings    5 of 5 items passed, 6312 s
   PASS  grid         7 of 7 items passed, 6452 s
   PASS  power        4 of 4 items passed, 7486 s
   PASS  gatesim      24 of 24 items passed, 8452 s
   OPEN  rtl          3 of 6 items passed, 9952 s
   PASS  macros       11 of 11 items passed, 10574 s
   FAIL  ir           0 of 2 items passed, 10828 s
   PASS  parasitics   3 of 3 items passed, 14077 s
   FAIL  electrical   7 of 13 items passed, 14081 s
   OPEN  slack        24 of 36 items passed, 14090 s
   PASS  corners      11 of 11 items passed, 14090 s
   FAIL  drc          3 of 25 items passed, 17012 s
   PASS  exceptions   3 of 3 items passed, 17995 s
   PASS  constrained  19 of 19 items passed, 17997 s
   FAIL  clocks       11 of 16 items passed, 17998 s
   PASS  sdc          23 of 23 items passed, 17998 s

(times are from the run's start.) ir, electrical, drc and clocks failed on rows that the
pending list did not hold when the run started; they hold them now. The misses:

- slack: setup -1,454 ps at SS (18,642 of 76,042 endpoints, 10,660 ns in all), -799 ps
  at TT, -490 ps at FF, worst from ``g_lane[0].u_lane.record_pending[0]`` to
  ``u_merge.queue_record[0][1404]``; output setup -586 ps at SS (``scan_out[14]``);
  hold -359 ps at SS, -297 ps at TT and -274 ps at FF (8,484 endpoints), worst from
  ``u_sched.ref_pending[1][489]`` to ``u_binner.table_quality[2]``'s scan input, the
  same in both modes. The flow read -1,017 ps after repair with the tree (placement
  parasitics) and -1,224 ps at global route.
- electrical: slew above 90 ps at 33,530 pins at SS (worst 517 ps), 9,863 at TT and
  8,425 at FF, in both modes. Repair ran on placement parasitics only.
- clocks: port register skew 179 ps at SS, 157 at TT and 146 at FF against 49.9 ps
  (266 of 419 port registers); clock slew 339 ps at TT against 60 ps at 7,491 of
  36,955 clock pins.
- ir: static drop 13.3% on VDD (92.8 mV at 126.7, 2.4 um) and 17.2% on VSS (120.2 mV
  at 55.3, 16.2 um) at 110 mW. From the run's voltage files: of the pins above 10%,
  4,220 of 4,427 (VDD) and 12,582 of 12,988 (VSS) lie in the bank rows (y above 184 or
  below 44 um), beside and between the SRAMs; 28,741 and 35,620 of 599,419 pins are
  above 3%, about half of them elsewhere.
- drc: 22 rules beyond those that stock blocks break, M4.S.2 2,087, M5.S.2 589 and
  M4.S.1 220 the largest of the twelve printed; 130,775 markers in 25 stock rules.
- lvs: the 3,298 shorts of r11.
- rtl: 1 of 164 outputs (``apb_prdata[23]``), 940 registers' next states and 128 macro
  inputs (``u_obuf.u_low_ram`` write data) differ from the RTL; 14,657 registers are
  unmatched and 68 undecided. ``points.txt`` lists 1,044 RTL registers with no flop of
  their name, among them all 144 bits of ``u_sched.ref_pending[8]``, ``[12]`` and
  ``[16]`` and 124 of ``u_merge.queue_record``, and 1,047 flops with no register name.
  The bench passes on both netlists from random starts (gatesim, 24 of 24), and the
  synthesised netlist comes from the frozen RTL (the synthesis hash of r11 equals that
  of the sources now), so the layout is not older than the RTL. The proof's mismatch
  is not traced.
- size: 146,610 cells against 75,000, as in r11.

M4-snapped grid
---------------

r12 found that snapping the rail stacks' M4 pads to the M4 tracks (``-ongrid M4`` on the
M2 to M9 connect) opened 42 of the 90 M4 tracks that each strap pair closed, in a
scratch build only. r13 puts it into ``flow/dumbleyung_dr/pdn.tcl`` and takes the
frozen synthesis through ``make groute`` in a build folder of its own
(``BUILD_DIR=/var/cache/dumbleyung_dr/r13``, synthesis copied from the r12 build).

Floorplan and deck:

- pdngen reports the same 228 obstructed vias as r12, at the two straps that the macro
  halo clips.
- A copy of ``floorplan.odb`` through ``final.tcl``, ``flow/lib/gds.py`` and
  ``signoff run --only drc -j 1`` (161 windows, default draw): V8.W.1 4 at the same
  places as r12 (97.57, 34.31 and 173.72, 186.82 um), and 28,474 markers in 9 rules that
  stock blocks break too, as the scratch build of r12 gave. The same run fails
  ``gds/cells`` for 160,361 cells, because the floorplan's cells are not placed yet and
  the GDS holds none of them; r12's run had the grid only.

Placement, the tree and repair gave the same reports as the r12 build, cell for cell
(223,520 cells after repair at placement, WNS -898.4 ps; -1,016.7 ps and hold -266.1 ps
after repair with the tree), since the grid blocks no placement site.

Global route, against r12's grid on the same placement:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1570559        865272           55.09%             0 /  0 /  0
   M3             2287296       1250628           54.68%             0 /  0 /  0
   M4             1923868       1115130           57.96%             1 /  0 /  3
   M5             2104332        634682           30.16%             0 /  0 /  0
   M6             1857597        712025           38.33%             3 /  0 / 516
   M7             1861261        213057           11.45%             1 /  1 / 29
   Total         11604913       4790794           41.28%             5 /  1 / 548
   [INFO GRT-0303] Global routing runtime = 01:12:04
   groute: MISS: 8 overflow remains after 20 extra iterations
   groute: worst setup slack -1287.5 ps is beyond 150 ps, so no repair at global route

.. list-table::
   :header-rows: 1

   * - Grid
     - Resource M4
     - Overflow (layers)
     - Overflow (2D gcells)
     - Router time
     - WNS / hold at global route
   * - r12 (chosen grid)
     - 1,923,277
     - 628 (M6 606)
     - 7
     - 84.5 min
     - -1,322.8 ps / not reported
   * - r13 (M4 pads on tracks)
     - 1,923,868
     - 548 (M6 516)
     - 8
     - 72.1 min
     - -1,287.5 ps / -347.6 ps

The router counts only 591 more M4 resources, since a gcell's track stays blocked while
any pad sits on it. Layer overflow falls by 13%, but the 2D overflow stays where it was:
eight gcells, each one over its capacity, at x = 108.3 to 110.6 um and y = 59 to 113 um.
That is the strap pair at x = 108.4 to 110.8 um (VSS, then VDD) where it crosses the
scheduler's region. The change stays in the flow, since it passes the same deck run and
lowers the overflow. Clearing the column needs fewer horizontal wires across that one
pair, or fewer blocked tracks under it. This build was not taken further than global
route.

Where r11's router violations lie
---------------------------------

``route_drc.rpt`` of r11 lists 47,840 markers after the router's 1st iteration
(the router's own count, 107,287, is higher). Counted in 20 um bins, they lie in the
west half of the core, between x = 40 and 140 um and y = 20 and 180 um, with up to 2,886
markers a bin; elsewhere a bin holds under 200, except for four bins of 300 to 411 near
x = 260 to 320 um at the north and south edges. The types are shorts and spacing on M2
and M3 (Short M3 5,169, Lef58EolKeepOut M2 4,933, Lef58SpacingEndOfLine M2 4,483, Metal
Spacing M3 4,050, Short M2 3,489), then cut spacing on V3 and V4.

The cells are not packed tighter there. Cell utilization of the free core after repair
with the tree, in 20 um bins (scratch script on ``repair.odb`` of the new-grid build,
same placement as r11): median 54%, 90th percentile 68%, highest 79%, and the west half
reads 53 to 66% against 60 to 79% in the east. The flops of each 40 um bin name the
unit that owns the west half: the scheduler (``u_sched``) from x = 0 to 160 um and
y = 40 to 160 um, the binner below it and lanes above. Most nets in the markers carry no
unit name: of 92,626 net references, 47,236 are nets that repair made (``netN``), 28,028
unnamed nets of synthesis, 9,035 supply, 3,912 the banks' and 2,316 the scheduler's.
So the violations follow the scheduler's region and its buffer trees, not the density
of cells. The next remedy to try is to spread the scheduler's cells (padding for its
instances, or routability-driven placement) rather than lower the target density of the
whole core. Neither has been run.

Why repair adds 62,793 buffers
------------------------------

Repair at placement (``place.tcl``) finds 22,130 slew and 82 capacitance violations on
the legal global placement and inserts 62,793 buffers in 22,604 nets. A scratch run of
the same stage without ``-max_wire_length 150`` inserted 61,394 buffers in 22,013 nets,
so the wire-length bound is not the cause. Before repair, at SS with ageing, 164,889
pins see a slew between the 90 ps limit and 1 ns (median 134 ps, 90th percentile
310 ps), and 48,136 see over 1 ns: 37,789 scan enables on the still unbuffered
``scan_en`` and 10,347 D pins. These are nets of high fanout that synthesis leaves
unbuffered, each needing a buffer tree against the 90 ps limit. Gain-based
buffering (``repair_design -buffer_gain 4``) is deprecated in this OpenROAD and stopped
with EST-0104. The buffer count follows the netlist's fanout and the slew limit; no
setting tried here lowers it.

Keep-out check on a patch
-------------------------

r11 changed the keep-out step of ``scripts/check_targets.py`` to count a router patch
(a RECT in the wire) as a 0.2 um square around its point. A scratch script copied the
frozen ``gpl.odb`` and added one net whose only shape is a one-point M2 path with a
72 nm patch at (10, 218.42) um, inside the 25 um keep-out. No segment or via of that
net can be counted, so only the patch path can find it:

.. code-block:: text

   check_targets: keep-out 0.000 203.420 25.000 228.420 um below M8: 0 instances, 0 unplaced, 0 rows, 0 supply shapes, 1 wire shapes, 0 pins: FAIL
   check_targets: FAIL 2 of the targets missed

(the other miss is the cell count, 160,330 against 75,000). Exit status 1. On r11's
routed database the same step counted 0 wire shapes (r11).

Not run
-------

- r13's global-routed database was not taken to detailed routing: the router needs
  about 35 GB and the whole sign-off run held about 20 GB beside it for over five hours.
  The build cache keeps it as ``build/dumbleyung_dr``, so ``make route`` starts there.
- No IR drop was run on the grids of r12 or r13; the drop figures are of r11's grid.
- The own checks (``make checks``) were not rerun: the database of the whole run is
  r11's, whose figures stand in the record of r11.
- The rtl proof's mismatch was not traced to a synthesis step. The missing registers
  were looked up in the synthesised netlist only: ``u_sched.ref_pending[16]`` has no
  flop there, while other words of it keep their names.
- The hold repair that runs whatever the setup slack was not tried again: r11 records
  that it ran 85 minutes without finishing. The hold misses follow the tree's skew; a
  look at the latest flops after the tree (r13 ``cts.odb``, SS, placement parasitics)
  shows a binner gate's output 388 ps after the clock port, then its output buffer, two
  wire buffers and two tree levels: the flops' clock arrives 582.5 ps (early) to
  701.1 ps (late) after the port, against 354.3 ps at the output of the leaf buffer that
  feeds the gate.
