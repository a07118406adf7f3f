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
# Timing-driven placement spent over 40 minutes in its first trial buffering at this size without finishing, so the
# placer runs on wire length and timing is repaired in the next stage.
global_placement -density $flow(place_density) -pad_left 1 -pad_right 1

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
