Repair with the tree, global and detailed route (r19)
=====================================================

The repair stage after the tree did not finish in 87 minutes in r18. This
record finds why, splits setup and hold repair into stages of their own, adds
the ECO stage on extracted wires, and takes the database through global route
and the first two iterations of detailed routing. The RTL is 7b89e14 and the
stages up to the tree are those of 96387f6 (place.odb and cts.odb of r18).
Figures are at SS with the end-of-life derates on placement parasitics unless
a corner or wire model is named.

Setup repair
------------

Before repair, cts.odb reads -545.3 ps and TNS -97.1 ns over 2,307
endpoints. The worst 41 are clock gate enables of the track table's compare
gate copies. The tree stage copies a gate per 64 flops and gives every copy
the original enable net, so that net reached 71 loads and 172.7 fF with a
1,238 ps slew and a 214 ps setup time at the gate. ``repair_design`` buffers
it, after which the design reads -283.5 ps.

``repair_timing`` then made almost no progress. A profile of the running
stage showed most of the time in OpenSTA's tag handling for clock
reconvergence pessimism removal (``Tag::matchCmp``, ``pruneCrprArrivals``,
``VertexPathIterator::findNext``). With removal on, each of the tree's 7,727
buffers and inverters starts its own clock path, and every incremental update
sorts the arrivals by them. With removal off during repair, the stage took
14 minutes. Repair then sees the whole clock pessimism, which is about 20 ps
more than with removal, so it repairs a little more than needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Corners, removal
     - Repair time
     - WNS after
     - TNS after
   * - r18 repair stage (main build)
     - SS and FF, on
     - not finished after 87 min
     - not reached
     - not reached
   * - e1 (scratch)
     - SS, on
     - first progress line after 50 min (-197.8 ps), stopped
     - not reached
     - not reached
   * - e2 (scratch), now the repair stage
     - SS, off
     - 14 min
     - -27.1 ps
     - -412 ps

The repair stage at this commit gave the same database as e2 (same
checksum). Its worst paths run from ``u_merge.loser_slot[8]`` to
``u_merge.live[3]`` (-27.1 ps) and from ``u_merge.head_tag[0]`` to
``u_merge.candidate_high``. The design area is 36,840 um2 (61% of the core),
against 34,810 um2 after placement. The clock nets still carry slew above the
90 ps limit at the inputs of nine delay cells of the tree (``trim_3`` to
``trim_15`` and ``balance_7``, worst 113.5 ps), which ``repair_design`` does not
touch.

Hold repair
-----------

The old stage loaded SS and FF in one session. The SDC's derates are shared by
the corners, so the fast corner carried the slow corner's ageing on its capture
clock. On repair.odb, with removal on:

.. list-table::
   :header-rows: 1

   * - Corners and derates
     - Removal
     - Endpoints below 0 ps
     - Endpoints below 20 ps
     - Worst
   * - SS and FF, slow derates on both
     - on
     - 3,858
     - 21,918
     - -74.0 ps
   * - SS and FF, slow derates on both
     - off
     - 40,129
     - 46,228
     - -74.0 ps
   * - FF, own derates
     - on
     - 1,556
     - 16,970
     - -36.0 ps (``u_obuf.u_high_ram`` write data)
   * - SS, own derates
     - on
     - 549
     - not counted
     - -74.0 ps (``u_apb.access_write``)

Hold repair needs removal on, so it stays slow per endpoint. The two-corner
session had not passed its first progress line after 60 minutes on 21,918
endpoints. The hold stage now runs one corner a session, FF and then SS, each
with its own derates, and with a margin of 5 ps in place of 20. Hold is
repaired again on extracted wires. Of the FF misses, 1,083 are scan inputs and
444 data inputs; by unit, the input buffer (349), the merger (332) and the
track table (326) hold most of them.

The hold stage at this record's flow commit (1c06fb8) took 13 minutes at FF
and inserted 3,649 hold buffers (+0.7% of area), leaving +4.05 ps of hold at
FF. The SS session inserted 75 more and left +5.21 ps of hold at SS. Setup at
SS after hold repair reads -27.1 ps and TNS -457 ps on placement estimates,
with 37,112 um2 of cell area (61%).

The global route stage at 1c06fb8 then ran on the main build. Global routing
ended with 0 overflow after 10 min 56 s. On its parasitics the design read
-117 ps (removal off), and ``repair_design`` added 1,458 buffers on 834 nets
over the slew limit. Setup repair reached -97.4 ps with removal off. After
the incremental global route that closes the repair, the stage's report
reads -259.5 ps, TNS -160.5 ns and hold -168.0 ps at SS (groute_timing.txt).
The worst path launches from ``u_sched.near_p[1][13]`` with a clock arrival of
594.0 ps and is captured at ``g_lane[1].u_lane.s1_slot[4]`` at 332.7 ps. On
placement estimates the tree's arrivals lay between 369.9 and 422.3 ps.
A scratch session that read the saved groute.odb, routed it globally afresh
with the stage's settings and measured every clock sink at SS gave 392.8 to
474.5 ps, a spread of 81.6 ps, with 16 sinks above 60 ps of slew, and setup -109.0 ps, TNS -14.7 ns and hold
-42.6 ps at SS. So the
spread in the stage's report comes from the parasitics read after the
incremental global route, not from the tree, and the stage's report is not
trusted until that is understood. The same path's last net, from an OR3x4 in
the scheduler to the lane, carries 64.3 fF and a 349 ps slew at the flop in
that report.

Global and detailed route
-------------------------

Both runs are scratch runs of the flow's groute and route scripts on
repair.odb without hold repair (e3), so they show congestion and router
effort and not the final timing. Global routing's repair was switched off in
the scratch copy.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Global route (20 extra iterations allowed)
     - 0 overflow, M2 43.9%, M3 45.5%, M4 43.6% of resources, 1,983,588 um of wire
     - 9 min 48 s
   * - Setup on global-route parasitics
     - WNS -105.4 ps, TNS -14.4 ns (worse than -27.1 ps on placement estimates)
     - 
   * - Detailed route, 0th iteration (8 threads)
     - 115,405 violations
     - 42 min
   * - Detailed route, 1st iteration
     - 55,688 violations
     - 43 min

The 0th iteration's violations are mostly on M2 (12,800 shorts, 7,656
rechecks, 7,047 end-of-line, 3,499 spacing) and M6 spacing (5,858). The
first pass needed 79 and 85 minutes at 10 threads for 195,838 and 107,287
(r11). The 2nd iteration ended with 58,506. The router's memory stood at
27 GB, and the kernel stopped it for lack of memory in its 3rd iteration,
while the CI dry run's synthesis ran beside it. A routing run needs the
machine's memory to itself.

ECO stage
---------

``flow/dumbleyung_dr/eco.tcl`` runs after detailed routing, once at FF for
hold and once at SS for slew, setup and hold. Each session extracts the
routed wires with the kit's rules, repairs with incremental global routing,
legalises only new and resized cells while the rest are locked, removes the
wires of every net whose pins, cells or places changed, and routes again
before the fill goes back. It has not run yet, since no routed database of
the reworked RTL exists.

Not run
-------

- The clock tree's arrivals on global-route wires, sink by sink, detailed routing to
  the end, the ECO stage, the final stage and sign-off.
- The gate copies' enable nets are buffered only by the repair stage. The
  enable paths of copies still lose about 90 ps to the gate's early clock
  (a copy's clock pin at about 300 ps, its flops at about 400 ps). Placement
  does not model this, since its clocks are ideal.
