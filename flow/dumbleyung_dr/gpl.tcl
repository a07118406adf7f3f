source flow/dumbleyung_dr/setup.tcl
source flow/lib/scan.tcl

flow_read_liberty SS
read_db $flow(build)/floorplan.odb
flow_set_rc
set_dont_use $flow(dont_use)

# CONSTRAINTS
# The slow corner with the end-of-life derates. Until the tree is built the clocks are ideal, with the tree's target
# insertion delay as their latency.
flow_read_sdc $flow(sdc) func slow
set_clock_latency $flow(clock_latency) [all_clocks]

# GLOBAL PLACEMENT
# The placer runs on wire length and timing is repaired in the next stage. Timing-driven placement took 50 minutes
# instead of 20 at 110,000 cells, and repair then added as many buffers and ended no better (run r17).
# Routability mode judges the congestion once the spreading is nearly done and widens cells only where it is above
# its target. At a density of 0.65 it found a weighted congestion of 0.84 against 1.01 and widened nothing (r22).
# With unit regions, the placer counts every placement blockage against the room of each region (GPL-0301), so the
# keep-out's blockage is lifted while it runs. The keep-out has no rows, so no cell can be placed there meanwhile.
set block [ord::get_db_block]
set blockages {}
if {[llength [$block getRegions]]} {
    set blockages [lmap blockage [$block getBlockages] {
        set box [$blockage getBBox]
        expr {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
    }]
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
}
global_placement -density $flow(place_density) -routability_driven -pad_left 1 -pad_right 1
foreach box $blockages { odb::dbBlockage_create $block {*}$box }

# The unit regions guide global placement only. Repair, tree and hold buffers join no group, so the regions go
# before the cells are legalised.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# SCAN CHAINS
source flow/dumbleyung_dr/scan.tcl
flow_check_constraints

# LEGAL PLACEMENT
# The supply check reads rail overlaps, which only a legal placement has.
detailed_placement

global_connect
flow_check_macros
flow_check_supplies

estimate_parasitics -placement
sta::redirect_file_begin $flow(build)/reports/gpl_timing.txt
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -digits 1
sta::redirect_file_end
puts [exec head -2 $flow(build)/reports/gpl_timing.txt]

flow_save gpl
