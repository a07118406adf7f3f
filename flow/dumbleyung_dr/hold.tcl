source flow/dumbleyung_dr/setup.tcl

# One corner a session, FF and then SS, each with its own derates. With both corners in one session the SDC's
# derates are shared, so the fast corner carried the slow corner's ageing on its capture clock: 3,858 endpoints
# missed hold at FF that way, against 1,556 with the fast corner's own derates (r19).
set corner $::env(HOLD_CORNER)
set role [dict get {FF fast SS slow} $corner]
set input [dict get {FF repair SS hold_fast} $corner]
set output [dict get {FF hold_fast SS hold} $corner]

flow_read_liberty $corner
read_db $flow(build)/$input.odb
flow_set_rc
set_wire_rc -clock -layer $flow(clock_wire_layer)
set_dont_use $flow(dont_use)
set ::clock_tree_built 1
flow_read_sdc $flow(sdc) func $role
estimate_parasitics -placement

# HOLD REPAIR
# Clock reconvergence pessimism removal stays on, since most of a hold check's clock path is shared. The margin is
# small because hold is repaired again on extracted wires: at FF, 1,556 endpoints missed hold and 16,970 lay within
# 20 ps (r19).
set margin 5                        ;# ps
repair_timing -hold -hold_margin $margin
detailed_placement -max_displacement $flow(legal_displacement)
optimize_mirroring
check_placement -verbose

global_connect
flow_check_macros
flow_check_supplies

# REPORTS
estimate_parasitics -placement
flow_report_timing $flow(build)/reports/${output}_timing.txt
puts [exec head -8 $flow(build)/reports/${output}_timing.txt]

flow_save $output
