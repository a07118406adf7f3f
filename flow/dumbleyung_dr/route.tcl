source flow/dumbleyung_dr/setup.tcl

flow_read_liberty SS
read_db $flow(build)/groute.odb
flow_set_rc
set_wire_rc -clock -layer $flow(clock_wire_layer)
set ::clock_tree_built 1
flow_read_sdc $flow(sdc) func slow
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_thread_count $threads
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_trunk_layers)

# GUIDES OF THE GLOBAL ROUTE STAGE
# The detailed router follows the routes that the global route stage saved with its database. A fresh full global
# route had replaced them since r19, when the stage repaired inside an outer incremental route that left the tree's
# arrivals spread from 332.7 to 594.0 ps. The stage no longer does that, and on build B of r22 its saved routes
# read -105.9 ps and TNS -4.2 ns with clock arrivals of 376.8 to 449.6 ps, while a fresh full route of the same
# database read -135.5 ps and TNS -62.6 ns with arrivals of 392.0 to 522.1 ps.
if {![grt::have_routes]} { flow_fail "route: the global route database holds no routes" }
estimate_parasitics -global_routing
flow_report_timing $flow(build)/reports/route_guides_timing.txt
puts [exec head -8 $flow(build)/reports/route_guides_timing.txt]

# FILL CELLS
# Every row is filled before detailed routing, so the router sees the fill's rails and the deck sees no empty site.
# Fill cells come in each threshold flavour, since a filler must match the implant of its neighbours.
set fillers {}
foreach flavour {R L SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${master}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE, FIRST ITERATIONS
# The router saves nothing until it ends, and 30 iterations took longer than a session (r20). This stage runs the
# first iterations and saves their wires with the remaining violations, and the route_finish stage goes on from
# that database. A second detailed_route keeps the wires it is given.
set end_iteration [expr {[info exists ::env(ROUTE_START_ITERATIONS)] ? $::env(ROUTE_START_ITERATIONS) : 1}]
detailed_route \
    -droute_end_iter $end_iteration \
    -output_drc $flow(build)/reports/route_start_drc.rpt \
    -verbose 1

flow_save route_start
