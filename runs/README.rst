Runs
====

Each row is one run of the flow or of the testbench that decided something. The
records beside this table give the cause and the fix. Times are at the slow corner
(SS, 0.63 V, 100 C) with the end-of-life derate unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01 first synthesis
     - LANES 8, commit queue 2 x LANES
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 194,971
     - 24,638
   * - r02 clock gates inferred
     - as r01
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 138,960
     - 19,899
   * - r03 sizing at 9 lanes
     - LANES 9, queue 3 x LANES
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 153,527
     - 22,144
   * - r04 trial netlist
     - LANES 10, registered lane offers (0641f86)
     - global placement, legalised
     - -4,536
     - -61,583
     - not timed
     - not routed
     - not routed
     - 170,994
     - 24,700
   * - r05 scan tie fix
     - as r04
     - global placement, legalised
     - -4,536
     - -61,583
     - not timed
     - not routed
     - not routed
     - 170,994
     - 24,700
   * - r04 repair
     - as r04
     - detailed placement, repaired
     - -2,894
     - -15,436
     - not timed
     - not routed
     - not routed
     - 236,384
     - not reported
   * - r06 trial tree
     - as r04
     - clock tree, global route started
     - -3,111
     - -16,556
     - -197
     - not finished (overflow after the first pass)
     - not routed
     - 247,746
     - 37,829
   * - r07 frozen RTL
     - LANES 10, pipelined engine (e4ae54f)
     - detailed placement, repaired
     - -898
     - -5,902
     - not timed
     - not routed
     - not routed
     - 223,520
     - 33,499
   * - r08 tree study
     - as r04
     - clock tree, SS only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as r06
     - as r06
   * - r09 own checks
     - r04 and frozen
     - checks on r06 and r07 databases and on bad inputs
     - as r06
     - as r06
     - as r06
     - not routed
     - not routed
     - as r06
     - as r06
   * - r10 frozen tree
     - as r07
     - clock tree, repair_design, global route probes
     - -1,039
     - -7,054
     - -195
     - 27,091 to 120,373 (first pass only)
     - not routed
     - about 233,000
     - 36,169
   * - r11 first route
     - as r07
     - global route, detailed route (two iterations)
     - -1,224 at global route
     - -6,888 after repair
     - -266
     - 729 (24 gcells)
     - 107,287 router violations
     - 230,433 (taps apart)
     - 35,245
   * - r12 grid study
     - as r07
     - floorplan grids against the deck; global route with the chosen grid
     - -1,323 at global route
     - not timed
     - as r11
     - 628 (7 gcells)
     - V8.W.1 4 on the floorplan (deck, 161 windows)
     - as r11
     - as r11
   * - r13 whole sign-off run; M4 pads on tracks
     - as r07
     - whole sign-off run on r11's GDS; global route with the rail stacks' M4 pads on tracks
     - -1,454 at SS on r11's routed wires (sign-off); -1,288 at global route
     - -10,660 at SS (sign-off)
     - -274 at FF, -359 at SS (sign-off)
     - 548 (8 gcells)
     - drc: 22 rules beyond stock blocks on r11's GDS; lvs 3,298 shorts (sign-off)
     - as r12
     - as r11
   * - r14 whole sign-off run with four jobs; one flop per word
     - as r07
     - whole sign-off run on r11's GDS with a verdict; scratch synthesis, floorplan and global placement with one flop per word
     - -1,454 at SS on r11's routed wires (sign-off)
     - -10,660 at SS (sign-off)
     - -274 at FF, -359 at SS (sign-off)
     - as r13
     - drc as r13; routing 89,463 checker markers and 25,941 shorts, no open (sign-off)
     - 159,724 synthesised with one flop per word (r11's layout as r11)
     - 23,065 synthesised with one flop per word
   * - r15 rework plan
     - reworked rules in the cycle model, RTL not yet reworked
     - cycle model and review
     - not timed
     - not timed
     - not timed
     - none
     - none
     - budget 75,000 (first pass 160,289 by instance path)
     - estimate about 27,000 with macros
   * - r16 reworked RTL
     - reworked engine (b475113 to b7a1061)
     - bench, synthesis, paths without wires; floorplan with unit regions (scratch); placement repair on the frozen outline
     - -232 at SS without wires; -612 after placement repair
     - -223 without wires; -1,411 after placement repair
     - not timed
     - not routed
     - not routed
     - 110,798 synthesised (27,265 flops); 151,864 after repair
     - 16,600 synthesised
   * - r17 placement study
     - reworked engine, scheduler restructured (7b89e14)
     - placement with repair in the outline from the area: regions, timing-driven placement and density compared
     - -466 after placement repair (density 0.75); -571 at 0.6
     - -805 after placement repair
     - not timed
     - 68 in a scratch global route without the tree
     - not routed
     - 108,305 synthesised (27,434 flops); 148,254 after repair
     - 16,750 synthesised
   * - r18 repair buffers and clock tree
     - reworked engine (7b89e14), flow 96387f6
     - strong drivers ahead of repair, timing repair over every endpoint, reset-gated pins at the south ends, gate copies and own balancing in the tree
     - -88.8 after placement repair; -545 after the tree, before its repair
     - -0.094 after placement repair
     - not timed
     - 8 in a scratch global route without the tree (run b4)
     - not routed
     - 108,305 synthesised (27,434 flops); 123,809 after placement repair
     - 16,750 synthesised
   * - r19 repair with the tree, route
     - reworked engine (7b89e14), stages to the tree at 96387f6
     - repair with the tree; global route and two router iterations in scratch (run e3)
     - -27.1 after repair with the tree; -259.5 in the global route stage's report (clock arrivals 333 to 594 ps there, 392.8 to 474.5 ps on a fresh global route)
     - -0.457 after hold repair; -160.5 after the global route stage
     - +4.05 at FF and +5.21 at SS after hold repair (3,724 buffers); -36.0 at FF and -74.0 at SS before
     - 0 (global route stage at 1c06fb8, and scratch run e3)
     - 115,405 and 55,688 router violations after iterations 0 and 1 (scratch, 8 threads)
     - 108,305 synthesised (27,434 flops)
     - 36,840 after repair with the tree
   * - r20 detailed route
     - reworked engine (7b89e14), flow dbe882c
     - detailed route of the main build, guides from a full global route of groute.odb; the router stopped in its 9th iteration
     - -109.0 on the full global route
     - -14.7 on the full global route
     - -42.6 at SS on the full global route
     - 0 (full global route in the route stage)
     - 119,321 router violations after iteration 0, 17,996 after 5 and 14,025 after 8 (12 threads, 4 h 34 min when stopped)
     - 108,305 synthesised (27,434 flops); 138,361 placed before fill
     - 37,302 (61%) at global route
   * - r21 delivery registers
     - slot register (5fec8c9, build S) and read address copy (7eeb563, build C), flow 1758401 and 9ff1b91
     - every stage again from an empty build folder; repair at global route without an outer incremental route; route_start (router iterations 0 and 1) on build S
     - -10.2 after placement repair and -33.8 after repair with the tree (C); -41.4 in the global route stage's report and -44.2 on a fresh full global route (C, flow 9ff1b91); -37.9 on the fresh route of S
     - -2.6 on the fresh full global route (C), -3.8 (S)
     - +1.11 at FF and +6.20 at SS after the hold stage (C); -7.1 at SS on the fresh global route (C), -19.2 (S)
     - 0 (both builds)
     - 115,830 and 56,182 router violations after iterations 0 and 1 (S, 12 threads, 32 min)
     - 107,939 synthesised (27,490 flops); 123,145 after placement repair (C)
     - 37,193 (61%) at global route (C)
   * - r22 reset pulse
     - count pulse register reset (03f0ce1), flow at density 0.75 (A) and 0.65 (B)
     - every stage again from an empty build folder; route_start on B with a fresh full global route and with the saved global routes
     - -150.4 (A) and -105.9 (B) in the global route stage's report; -135.5 on a fresh full global route of B
     - -36.5 (A) and -4.2 (B) in the global route stage; -62.6 on the fresh route of B
     - +4.51 at FF and +6.34 at SS after the hold stage (B); -24.4 at SS in the global route stage (B)
     - 0 (both builds); 59 on a fresh route of A with 0.40 on M2 and 0.30 on M3
     - 90,012, 36,654 and 9,010 router violations after iterations 0, 1 and 4 on the saved routes (B, 12 threads, 1 h 2 min to iteration 4); 88,405 and 36,421 after iterations 0 and 1 on the fresh route
     - 107,838 synthesised (27,490 flops); 124,039 after placement repair (B)
     - 37,231 (61%) at global route (B)
