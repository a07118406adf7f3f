source flow/dumbleyung_dr/setup.tcl

flow_read_liberty SS
read_db $flow(build)/cts.odb
flow_set_rc
set_wire_rc -clock -layer $flow(clock_wire_layer)
set_dont_use $flow(dont_use)

# PROPAGATED CLOCKS
# The SDC is read with the tree in place, so the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
flow_read_sdc $flow(sdc) func slow

# Clock reconvergence pessimism removal is off while repair runs. With it, each of the tree's 7,700 buffers splits
# the arrival tags, and repair over 2,263 endpoints had not finished after 87 minutes; without it, it took 14 (r19).
# Repair then sees the whole clock pessimism, about 20 ps more than sign-off.
set sta_crpr_enabled 0
estimate_parasitics -placement

# REBUFFER CHAINS
# repair_timing can isolate the side branch of a critical net behind rebuffer cells and then string more of them on
# that branch. The placement of r18 carried 50 in a row from a lane's room_two flop to the scan input of a flop in
# another lane (-89 ps). Every rebuffer cell that drives only another one is removed, by name, since
# remove_buffers without a match strips every buffer. repair_design below gives the wire its repeaters again.
proc remove_rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} { remove_buffers {*}$names }
    puts "repair: [llength $names] chained rebuffer cells removed"
}
remove_rebuffer_chains

# REPAIR
# repair_design leaves nets under case analysis alone, so scan_en is freed while its tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $flow(legal_displacement)
estimate_parasitics -placement

# SETUP REPAIR
# Setup repair runs only when the tree leaves the design within reach of the period. Setup repair on a design far
# off takes hours and recovers little.
set reach 400                       ;# ps of setup slack
set worst [sta::worst_slack -max]
if {$worst > -$reach} {
    repair_timing -setup -repair_tns 100 -max_passes $flow(setup_passes)
    remove_rebuffer_chains
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length 150
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement -max_displacement $flow(legal_displacement)
} else {
    puts "repair: worst setup slack [format %.1f $worst] ps is beyond $reach ps, so no timing repair"
}
set sta_crpr_enabled 1
optimize_mirroring
check_placement -verbose

global_connect
flow_check_macros
flow_check_supplies

# REPORTS
estimate_parasitics -placement
flow_report_timing $flow(build)/reports/repair_timing.txt
puts [exec head -8 $flow(build)/reports/repair_timing.txt]

flow_save repair
