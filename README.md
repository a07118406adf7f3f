# Dumbleyung-DR

Dumbleyung-DR is the duplicate-track merger of one phi sector of a level-1 track
trigger. It takes fitted tracks on a 128-bit valid/ready stream, stores each event in a
bucket store of eight SRAM banks, compares every track with its neighbours on ten
compare lanes, keeps the higher-ranked track of each duplicate pair, folds the losers'
stubs into the survivor and sends the survivors on in rank order. It is one flat block
on ASAP7 at 1.002 GHz with 16 fakeram_256x64 and 2 fakeram7_128x64 macros, and it must
sign off at end of life.

![Global placement of run r04](runs/r04_gpl.png)

**Status: trial netlist, not signed off.** The RTL passes every testbench run and meets
the throughput target, but the design is about three times the cell estimate and
misses the clock period by far at placement. The routed stages (clock tree, routing,
GDS) are not written yet. What is open is listed in signoff/pending and in runs/.

## Targets and measured results

Figures are from commit `0641f86`, the RTL of every run below; each row names its run
(runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained slot, 192 tracks and 2,300+ pairs per event | 450 cycles | 437 cycles | testbench workload, `signoff --only bench` |
| Modelled slot at the chosen LANES | 420 cycles | 359 to 399 (LANES 10) | `python3 model/dd_cycles.py` |
| Standard cells | about 50,000 | 170,994 (38,556 flops) | r04 synthesis |
| Setup at SS with OCV and ageing, 998 ps | WNS >= 0 | -2,894 ps after repair (-4,536 before) | r04 placement |
| SLVT share | 32% of cells | 5.4% of 236,384 cells | r04 placement |
| Starting utilization | 50% | 50.0% (die 349.1 x 232.7 um) | r04 floorplan |
| Mutants caught | 85% of 30, 70% of 20 in control | 18 of 30 (60%), control draw passed | `signoff --only mutants` |
| Hold at FF, skew 80 ps, insertion 350 ps | | not reached (no clock tree) | |
| Static IR drop per rail | 3% | not run | |
| DRC, LVS, antennas | clean | not reached (not routed) | |

## Open items

- Size: the tables, stores and queues are flops, and ASAP7 flops have no enable. Clock
  gates inferred for every enable group of eight or more flops took 56,000 cells off the
  first synthesis, and the design is still about 3.4 times the estimate.
- Timing: WNS is -2,894 ps after repair at placement. The scheduler to merger commit
  path, the rank walk of the track table and the merger's queue occupancy feeding the
  lanes each need another register stage (runs/r04_trial_netlist.rst).
- Mutants: 11 to 12 survivors in the all draw of 30, mostly in scheduler logic that only the
  workload fills.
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
| doc/ | specification, interface description, plan review, verification plan, model notes |
| runs/ | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys
(with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Commands

- Test command (what CI runs): `.ci/run`, which calls `make ci`. It runs the model's
  tests, `signoff run signoff/dumbleyung_dr.toml --only lock,design,bench,mutants`, the
  flow through global placement, `signoff run --early` on the placed database, the
  floorplan and scan check, and the four-state reset run.
- Flow stages: `make synth`, `make floorplan`, `make gpl`, `make place`. Each saves a
  database under build/dumbleyung_dr/ and reruns only when the content of its inputs
  changes. `make cts`, `make route` and `make gds` are not written yet and fail.
- Vectors: `python3 model/gen_cases.py` rewrites tests/cases/.
