source flow/dumbleyung_dr/setup.tcl
source flow/lib/scan.tcl

flow_read_liberty SS
read_db $flow(build)/gpl.odb
flow_set_rc
set_dont_use $flow(dont_use)

# CONSTRAINTS
flow_read_sdc $flow(sdc) func slow
set_clock_latency $flow(clock_latency) [all_clocks]

# PORT BUFFERS AND TIES
# buffer_ports passes over scan_en, which the SDC holds constant, so its root buffer is inserted by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_root -net_name scan_en_tree -net [get_nets scan_en]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# REPAIR
# repair_design leaves nets under case analysis alone, so scan_en is freed while its tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
# Bounded, because the trial RTL misses the period by far more than sizing can recover.
repair_timing -setup -setup_margin $flow(setup_margin) -repair_tns 0 -max_passes 3
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
flow_check_macros
flow_check_supplies

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $flow(build)/reports/place_timing.txt
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
puts [exec head -6 $flow(build)/reports/place_timing.txt]

set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    dict incr flavours $flavour
    incr cells
}
set share [expr {double([dict get $flavours SL]) / $cells}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells {*}[dict values $flavours] [expr {100 * $share}]]
if {$share > $flow(slvt_share)} { flow_fail "SLVT share above [expr {100 * $flow(slvt_share)}]%" }

flow_save place
