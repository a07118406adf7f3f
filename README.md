# Dumbleyung-DR

Dumbleyung-DR is the duplicate-track merger of one phi sector of a level-1 track
trigger. It takes fitted tracks on a 128-bit valid/ready stream, stores each event in a
bucket store of eight SRAM banks, compares every track with its neighbours on ten
compare lanes, keeps the higher-ranked track of each duplicate pair, folds the losers'
stubs into the survivor and sends the survivors on in rank order. It is one flat block
on ASAP7 at 1.002 GHz with 16 fakeram_256x64 and 2 fakeram7_128x64 macros, and it must
sign off at end of life.

![Build B of run r22 (RTL 03f0ce1, density 0.65) after the router's first two iterations on a fresh global route: flops coloured by unit (track table green, scheduler orange, lanes blue, merger red, input side purple, output FIFO gold), other cells grey, SRAMs hatched, router markers red](runs/r22_markers.png)

**Status: engine reworked, RTL not frozen, not signed off.** The first pass (RTL frozen
at e4ae54f, runs r07 to r14) was about three times the cell estimate and missed the
period by about 1.5 ns at SS on routed wires, so the freeze was lifted for one rework
of the compare engine (runs/r15_rework_plan.rst). The reworked RTL passes every
testbench run with a workload slot of 436 cycles and synthesises to 107,838 cells
against the bar of 75,000. Since 03f0ce1 the counters' count pulse register is reset,
so a one-cycle `rst_n` pulse clears every count of the traffic that it discards
(runs/r22_reset_pulse.rst).

The layout of 03f0ce1 (r22, build B) is placed at a density of 0.65 in the outline sized
from the area (307.260 x 204.930 um). Repair with the tree leaves -70.9 ps at SS, and the
global route stage -105.9 ps, TNS -4.2 ns and hold -24.4 ps with no overflow. The same
netlist at the former density of 0.75 (build A) read -150.4 ps and TNS -36.5 ns there,
and r21's build C of the RTL before the mend -41.4 ps, so the timing after placement
varies widely with small changes. The detailed router now follows the global route
stage's saved routes, since a fresh full global route of build B spread the clock
arrivals from 73 to 130 ps and read -135.5 ps. At a density of 0.65 the router's first
two iterations leave 36,654 violations against 55,562 at 0.75 (r21), and its first five
9,010 against r20's 21,551, a third of them in the crossbar's logic. No database of the reworked RTL has been
routed to the end, so the ECO stage, the final stage and sign-off have not run on it,
and the routed figures below are still the first pass's (r11 to r14). What is open is
listed in signoff/pending and in runs/.

## Targets and measured results

Each row names the run that made its figure (runs/README.rst). Rows marked "frozen"
are from the frozen RTL (commit e4ae54f and its merge).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained slot, 192 tracks and 2,300+ pairs per event | 450 cycles | 436 cycles | 19634eb, `.ci/run` on a clean clone (r22) |
| Slot at 8 lanes, as the requirements plan the engine | 450 cycles | missed: 482 cycles at LANES 8 and 457 at 9, so the block has 10 lanes | 03f0ce1, `scripts/slot_lanes.sh` (r22) |
| Modelled slot at the chosen LANES | 420 cycles | 368 to 413 (LANES 10, reworked rules) | `python3 model/dd_cycles.py` (r16) |
| Synthesised cells of the reworked RTL | 75,000 | 107,838 (27,490 flops); the scheduler 46,529 of them | 03f0ce1, `make synth` (r22) |
| Setup at SS before placement, no wires | WNS >= 0 | -232 ps (b7a1061, worst in the scheduler's grant); the scheduler's worst endpoint -32 ps on 7b89e14 | scratch OpenSTA runs (r16, r17) |
| Setup at SS after placement repair | WNS >= -50 ps, repair within 10% of cells | -34.1 ps, TNS -0.11 ns, 124,039 cells (+15.0%), outline 307.260 x 204.930 um, wire-length placement at density 0.65 | 03f0ce1, `make place` (r22, build B) |
| Insertion delay and spread of clk after the tree, placement estimates | 350 ps, 80 ps | latest sink 413.2 ps at SS; 369.9 to 422.3 ps, 52.4 ps over 27,051 flop and SRAM clock pins on 7b89e14 (r18) | 03f0ce1, `make cts` (r22, build B) |
| Setup at SS after repair with the tree, placement estimates | WNS >= 0 | -70.9 ps, TNS -2.14 ns; hold +4.51 ps at FF and +6.34 ps at SS after the hold stage | 03f0ce1, `make hold` (r22, build B) |
| Setup at SS on global-route wires | WNS >= 0 | -105.9 ps, TNS -4.2 ns and hold -24.4 ps on the global route stage's routes, which the detailed router follows, no overflow; -135.5 ps and TNS -62.6 ns on a fresh full global route | 03f0ce1, `make groute` (r22, build B) |
| Detailed route, reworked RTL | 0 violations | 90,012 router violations after iteration 0, 36,654 after 1 and 9,010 after 4 on the global route stage's routes (12 threads, 1 h 2 min, scratch run of route_start with 4 iterations); at density 0.75, 55,562 after iteration 1 on 7eeb563 (r21) and 21,551 after 4 on 7b89e14 (r20) | 03f0ce1, `make route_start` (r22, build B) |
| Standard cells | about 50,000 | 160,379 synthesised (36,955 flops), 230,433 after repair with the tree; 159,724 from the flow's synthesis with one flop per word | frozen, r11; r14 (scratch synthesis) |
| Setup at SS with OCV and ageing, 998 ps | WNS >= 0 | -1,454 ps on r11's routed database (18,642 of 76,042 endpoints); the flow read -1,017 ps after repair with the tree | frozen, whole sign-off run of r14 on r11 |
| Hold at FF | WNS >= 0 | -274 ps (8,484 endpoints), -359 ps at SS; no hold repair | frozen, whole sign-off run of r14 on r11 |
| Slew on data nets | 90 ps | 33,530 pins over at SS, worst 517 ps, on routed wires | frozen, whole sign-off run of r14 on r11 |
| Insertion delay and skew of clk | 350 ps, 80 ps | 412.5 to 855.2 ps, 442.7 ps spread at SS (255.0 to 592.9 ps, 337.9 ps at FF) on the routed clock nets | frozen, r11, scripts/clock_report.tcl |
| SLVT share | 32% of cells | 9.0% of 230,433 cells | frozen, r11, scripts/check_targets.py |
| Starting utilization | 50% | 50.3% (die 307.260 x 204.930 um), 59% after placement repair at density 0.6 (floorplan and placement reports) on 7b89e14; 62.3% after repair with the tree on the frozen RTL | r17 run e4; frozen, r11, scripts/check_floorplan.py |
| Keep-out, no cell or shape below M8 | none | none | frozen, r11, scripts/check_targets.py |
| Scan shift through 16 chains, four-state reset | pass | pass on the final netlist | frozen, r11 |
| Line and branch coverage | 90% | 99.8% lines (1,070 of 1,072), 99.7% branches (380 of 381) | 19634eb, `.ci/run` on a clean clone (r22) |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) in control, the same survivors as in r17 | 19634eb, `.ci/run` on a clean clone (r22) |
| Global route overflow | none | 729 on the grid of r11, 628 on the grid of r12, 548 (8 gcells) with the M4 pads on tracks | frozen, r11, r12, r13 and r14 |
| Static IR drop per rail | 3% | 13.3% on VDD, 17.2% on VSS, worst beside the SRAMs of the bank rows (r11's grid) | frozen, whole sign-off run of r14 on r11 |
| DRC, LVS, antennas | clean | 22 rules beyond stock blocks in the deck (161 windows) and 3,298 shorts in lvs on r11's GDS, and 89,463 markers of the router's checker with 25,941 shorts and no open in the routing check (whole sign-off run of r14); 107,287 router violations after two iterations (r11); on the floorplan, 4 deck markers beyond stock blocks with the grids of r12 and r13; antennas 0 at global route (r11) | frozen, r11, r12, r13 and r14 |

## Open items

- Reworked RTL: 107,838 synthesised cells against 75,000, most of the excess in the
  scheduler (budget 24,000). On build B of r22, placement repair leaves -34.1 ps and
  adds 15.0% to the cells against 10%, and the clock tree's latest sink is 413 ps against
  350 ps on placement estimates. Repair with the tree leaves -70.9 ps, and the global
  route stage -105.9 ps, TNS -4.2 ns and hold -24.4 ps (runs/r22_reset_pulse.rst).
  The worst paths change from build to build with the placement. Detailed routing has
  run only its first two iterations, with timing over 100 ps short, and its markers
  gather in the scheduler and the crossbar's logic. Detailed routing to the end, the
  ECO stage and the sign-off of the reworked RTL have not run.
- The proof of the netlist against the RTL passes on build B's global route database,
  clock tree gate copies included, with 3 of 84,335 compare points on random cycles
  (r22).
- The requirements plan 8 compare lanes within the 450-cycle slot. At 8 lanes the RTL
  takes 482 cycles (457 at 9), so the block has 10 lanes (r22).
  The items below are the first pass's.
- Size: the tables, stores and queues are flops, and ASAP7 flops have no enable. Clock
  gates inferred for every enable group of eight or more flops keep the mux count down,
  and the design is still about 3.2 times the estimate.
- Timing: WNS is -898 ps after repair at placement and -1,017 ps after repair with the
  tree (r11), and -1,454 ps at SS on r11's routed wires in sign-off (r13 and r14), where the worst
  path runs from a lane's `record_pending` to `u_merge.queue_record`. Hold repair is left out, since it did not finish in 85 minutes. The worst paths load a reference's
  candidate set in the scheduler, from the reference queue and the grant state into
  the pending masks (`u_sched.ahead_slot` and `u_sched.granted_before` to
  `u_sched.ref_pending`), runs/r07_frozen_place.rst.
- Clock tree: entry buffers, a buffer at each gate output and a branch of its own for
  the lane gates brought the trial tree from 790 to 1,004 ps down to 433 to 695 ps
  (runs/r08_tree_study.rst), and the frozen tree gives 447 to 678 ps at SS against 350.
  The lane gates' early clock costs their enable paths about 390 ps (runs/r10_frozen_tree.rst).
- Routing: global route leaves 548 overflow after 20 extra iterations (r13), in eight
  gcells of one column at the M9 strap pair at x = 108.4 to 110.8 um, whose rail stacks
  close 56% of the M6 tracks that cross it, where it crosses the scheduler. Detailed routing leaves 195,838 violations after its 0th iteration and
  107,287 after the 1st (r11), most of them on M2 and M3 in the scheduler's region, and each
  iteration takes over an hour at 10 threads (runs/r11_first_route.rst, runs/r13_signoff_and_grid.rst).
  The database of r13 waits at global route for detailed routing.
- Grid: the grid of r11 shorted VDD to VSS at 942 rail stacks under M8 straps of the
  other net, which the deck cannot see. The flow's grid now keeps each M8 strap on rails
  of its own net, with single-column stacks and matched cut pitches (runs/r12_grid_study.rst).
  The database of r11 keeps the short until it is rebuilt.
- Sign-off: the whole run of r14 on r11's routed database (-j 4, 5 h 8 min) has the
  verdict SIGNOFF OPEN and wrote runs/signoff.csv (runs/r14_whole_run.rst). Beyond timing,
  size and the layout misses above, the proof of the final netlist against the RTL fails:
  1,044 RTL registers have no flop of their name and 15,597 registers' next states differ
  or are not paired, while the bench passes on both netlists (gatesim). The cause is in
  synthesis: Yosys widened register arrays into rows (`u_sched.ref_pending`'s twenty
  144-bit words into five 576-bit rows) and named the flops after the rows. The flow now
  maps each array to one flop per word before the generic script, and `signoff run
  --only rtl` passes every item of the proof on that synthesis's global placement
  netlist (10 of 112,188 points on random cycles), and on the reworked RTL's placed
  netlist of r18 before the tree (3 of 84,167 points on random cycles, 28 minutes), so
  its pending row is gone. The tree's gate copies went through it on build B of r22.
- IR drop: 13.3% on VDD and 17.2% on VSS against 3% on r11's grid, worst in the rows
  beside and between the SRAMs of the bank rows, whose rails reach M9 only through
  distant stacks; the grids of r12 and r13 leave those rows as they were.
- The sign-off limits lock 100,000 cells, twice the specification's estimate; the
  configuration tightens the size bar back to 1.5 x 50,000.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `dumbleyung_dr` |
| sim/ | behavioural models of the two SRAM macros with the kit's pin names |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model, cycle estimate and vector generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| flow/ | grade set-up (flow/grade), Tcl flow library (flow/lib), block scripts and SDC (flow/dumbleyung_dr) |
| scripts/ | the project's own checks (floorplan and scan targets, four-state run, scan shift, targets, clock report) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface description, integration notes, plan review, verification plan, model notes |
| runs/ | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys
(with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Commands

- Test command (what CI runs): `.ci/run`, which calls `make ci`. It runs the model's
  tests, `signoff run signoff/dumbleyung_dr.toml --only lock,design,bench,coverage,mutants`,
  synthesis and the floorplan, `signoff run --early` on the floorplan database and the
  four-state reset run. Placement and the floorplan and scan check run in the full flow
  only.
- Flow stages: `make synth`, `floorplan`, `gpl`, `place`, `cts`, `repair` (setup),
  `hold` (FF, then SS), `groute`, `route_start` (fill and the router's first two iterations on
  the global route stage's routes), `route` (the router's remaining iterations from those
  wires), `eco` (repair on extracted wires, FF, then SS),
  `final` and `gds`. Each saves a database under build/dumbleyung_dr/ and
  reruns only when the content of its inputs changes. `KEEP_STAGES=1` takes the stage
  files of a build folder as they are (an earlier run's), so that no stage reruns there.
- Hand-off views: `make views` writes, from the final database, the GDS, the abstract
  LEF (M1 to M7 obstructed, the M8 and M9 grid as VDD and VSS pins), the netlist, the
  SPEF of each corner (one extraction, as the kit has one set of rules), the Liberty
  timing model of SS (with the grade's ageing), TT and FF, and the SDC of each mode at
  each corner (integration notes, section Views). `make views-check` loads each view
  once with the tool that uses it and fails on a missing view, an error or a warning.
- Clock layers: `make clock_report` writes the clock wire length by layer, trunk and
  leaf apart, to `reports/clock_layers.txt` of the build folder, and fails when trunk
  wire below M6 exceeds pin access.
- Sign-off: `make signoff` builds every stage to GDS, runs `signoff run` on the whole
  design and then `make checks`, the project's own scripts for what the command does not
  measure: insertion delay, skew and the clock layer report (scripts/clock_report.tcl),
  SLVT share, cell count, utilization and the keep-out (scripts/check_targets.py), the
  scan shift simulation (scripts/scan_shift.py), the floorplan and scan targets
  (scripts/check_floorplan.py) and the four-state run on RTL and on the final netlist
  (scripts/four_state.sh). It takes hours and runs outside CI. The faults check of the
  sign-off plants a bad input for each of these scripts (tests/cases/faults) and sees
  it fail.
- Power feed points: `python3 scripts/power_sources.py --odb build/dumbleyung_dr/floorplan.odb`
  rewrites signoff/dumbleyung_dr.sources.toml from the grid.
- Vectors: `python3 model/gen_cases.py` rewrites tests/cases/.
- Slot against LANES: `scripts/slot_lanes.sh [LANES ...]` (8, 9 and 10 by default) builds the
  workload run of the bench with the top's LANES set on a run-time copy of the bench, and
  prints each run's slot figure, the range of the gaps that the figure counts and the verdict.
  It runs outside CI.
