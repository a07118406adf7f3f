# Synthesis keeps unit names on flops only. Every other cell takes the unit of its nearest named cell, counted over
# nets of up to flow(region_max_fanout) loads, with the most votes at a tie.
proc unit_of {name} {
    if {[regexp {^(g_(?:bank|lane)\\?\[[0-9]+\\?\]\.u_(?:bank|lane)|u_[a-z_]+)\.} $name -> unit]} {
        return [string map {\\ {}} $unit]
    }
    return ""
}

# Regions are sized by the area that global placement counts: each cell is widened by its padding, and a cell of
# more than two pins is scaled towards the mean pin density, by 0.9025 to 1.44 in area.
set padding [expr {2 * $site_width}]
set padded_total 0.0
set pins_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock]} continue
    set free($inst) 1
    set padded($inst) [expr {([ord::dbu_to_microns [$master getWidth]] + $padding) * [ord::dbu_to_microns [$master getHeight]]}]
    set pin_count($inst) 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { incr pin_count($inst) }
    }
    set padded_total [expr {$padded_total + $padded($inst)}]
    incr pins_total $pin_count($inst)
}
set pin_density [expr {$pins_total / $padded_total}]
set net_members {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [$net getITerms]
    if {[llength $pins] < 2 || [llength $pins] > $flow(region_max_fanout) + 1} continue
    set members {}
    foreach pin $pins {
        set inst [$pin getInst]
        if {[info exists free($inst)]} {
            lappend members $inst
            lappend nets_of($inst) [llength $net_members]
        }
    }
    lappend net_members $members
}

set frontier {}
foreach inst [array names free] {
    set name [unit_of [$inst getName]]
    if {$name ne ""} {
        set unit($inst) $name
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    foreach inst $frontier {
        if {![info exists nets_of($inst)]} continue
        foreach index $nets_of($inst) {
            foreach other [lindex $net_members $index] {
                if {![info exists unit($other)]} { lappend votes($other) $unit($inst) }
            }
        }
    }
    set frontier {}
    foreach inst [lsort [array names votes]] {
        set counts {}
        foreach name $votes($inst) { dict incr counts $name }
        set unit($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
        lappend frontier $inst
    }
    array unset votes
}

set unit_cells {}
set unit_area {}
foreach inst [array names unit] {
    set area $padded($inst)
    if {$pin_count($inst) > 2} {
        set area [expr {$area * min(max($pin_count($inst) / ($pin_density * $area), 0.9025), 1.44)}]
    }
    dict lappend unit_cells $unit($inst) $inst
    if {![dict exists $unit_area $unit($inst)]} { dict set unit_area $unit($inst) 0.0 }
    dict set unit_area $unit($inst) [expr {[dict get $unit_area $unit($inst)] + $area}]
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $unit_area] g_lane*]]
set plan [list u_trk_in u_binner u_apb u_track_table u_sched u_xbar {*}$lanes u_merge u_obuf]
for {set bank 0} {$bank < 8} {incr bank} { lappend plan "g_bank\[$bank\].u_bank" }
foreach name [dict keys $unit_area] {
    if {$name ni $plan} { flow_fail "unit $name has no place in the floorplan" }
}
foreach name $plan {
    if {![dict exists $unit_area $name]} { flow_fail "no cells found for unit $name" }
}

# The parts {name area least} split the box {x1 y1 x2 y2} along the axis in order, none thinner than its least
# extent, at the one density that fills the box. Returns the density and the box of each part, or nothing if the
# parts do not fit.
proc split_box {box axis parts} {
    lassign $box x1 y1 x2 y2
    if {$axis eq "x"} {
        lassign [list $x1 $x2 [expr {$y2 - $y1}]] start end span
    } else {
        lassign [list $y1 $y2 [expr {$x2 - $x1}]] start end span
    }
    set length [expr {$end - $start}]
    set widths {{parts span density} {
        lmap part $parts {expr {max([lindex $part 1] / ($density * $span), [lindex $part 2])}}
    }}
    if {[tcl::mathop::+ {*}[apply $widths $parts $span 1.0]] > $length} { return {} }
    set low 0.0
    set high 1.0
    for {set step 0} {$step < 40} {incr step} {
        set density [expr {($low + $high) / 2}]
        if {[tcl::mathop::+ {*}[apply $widths $parts $span $density]] > $length} { set low $density } else { set high $density }
    }
    set result {}
    set position $start
    foreach part $parts width [apply $widths $parts $span $high] {
        set next [expr {$part eq [lindex $parts end] ? $end : $position + $width}]
        dict set result [lindex $part 0] [expr {$axis eq "x" ? [list $position $y1 $next $y2] : [list $x1 $position $x2 $next]}]
        set position $next
    }
    return [list $high $result]
}

proc units_area {names} {
    global unit_area
    return [tcl::mathop::+ {*}[lmap name $names {dict get $unit_area $name}]]
}

# A region is one rectangle clear of the macros, because global placement keeps a group inside the bounding box of
# its region and sees no fixed instance outside the group. The band lies between the bank rows, the east field
# between the rows' end and the output FIFO, and the west strip below the keep-out.
set halo $flow(macro_halo)
set bank_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getBBox] : [continue]}}]
set south_top [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMax}]]]
set north_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMin}]]]
set rows_left [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]] - $halo}]
set rows_right [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]] + $halo}]
set fifo_left [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap inst $fifos {[$inst getBBox] xMin}]]]
set band [list $rows_left [expr {$south_top + $halo}] $rows_right [expr {$north_bottom - $halo}]]
set east [list $rows_right $core_bottom [expr {$fifo_left - $halo}] $core_top]
set west [list $core_left $core_bottom $rows_left $keepout_bottom]

# The units follow the data flow from west to east: the track table, the scheduler and the crossbar in the band,
# then the lanes, the merger and the output buffer. The lanes are split between a slab at the east end of the band
# and one at the west end of the east field, at the count that leaves the lower density in both, and each slab is
# cut into one stripe a lane, lane 0 to the south.
set least $flow(region_min_width)
set best {}
for {set count 0} {$count <= [llength $lanes]} {incr count} {
    set band_lanes [lrange $lanes 0 [expr {$count - 1}]]
    set east_lanes [lrange $lanes $count end]
    set band_parts [lmap name {u_track_table u_sched u_xbar} {list $name [dict get $unit_area $name] $least}]
    set east_parts [lmap name {u_merge u_obuf} {list $name [dict get $unit_area $name] $least}]
    if {[llength $band_lanes]} { lappend band_parts [list band_lanes [units_area $band_lanes] $least] }
    if {[llength $east_lanes]} { set east_parts [linsert $east_parts 0 [list east_lanes [units_area $east_lanes] $least]] }
    set band_split [split_box $band x $band_parts]
    set east_split [split_box $east x $east_parts]
    if {![llength $band_split] || ![llength $east_split]} continue
    set density [expr {max([lindex $band_split 0], [lindex $east_split 0])}]
    if {![llength $best] || $density < [lindex $best 0]} {
        set best [list $density [dict merge [lindex $band_split 1] [lindex $east_split 1]] $band_lanes $east_lanes]
    }
}
if {![llength $best]} { flow_fail "the units do not fit between and beside the bank rows" }
lassign $best density regions band_lanes east_lanes
foreach slab {band_lanes east_lanes} {
    if {![dict exists $regions $slab]} continue
    set stripes [split_box [dict get $regions $slab] y [lmap name [set $slab] {list $name [dict get $unit_area $name] 0.0}]]
    set regions [dict merge [dict remove $regions $slab] [lindex $stripes 1]]
}

# The west strip holds the APB slave at its south end, and the skid buffer beside the track pins with the binner
# east of it.
set west_regions [lindex [split_box $west y [list [list u_apb [dict get $unit_area u_apb] $least] \
    [list input [units_area {u_trk_in u_binner}] $least]]] 1]
if {![llength $west_regions]} { flow_fail "the APB slave, skid buffer and binner do not fit in the west strip" }
set input_regions [lindex [split_box [dict get $west_regions input] x [list \
    [list u_trk_in [dict get $unit_area u_trk_in] $least] [list u_binner [dict get $unit_area u_binner] $least]]] 1]
if {![llength $input_regions]} { flow_fail "the skid buffer and binner do not fit in the west strip" }
set regions [dict merge $regions [dict remove $west_regions input] $input_regions]

# Each bank's port and clock gate stand in its channel.
dict for {bank pair} $banks {
    set param [[dict get $pair param] getBBox]
    set stub [[dict get $pair stub] getBBox]
    dict set regions "g_bank\[$bank\].u_bank" [list \
        [expr {[ord::dbu_to_microns [$param xMax]] + $halo}] [ord::dbu_to_microns [$param yMin]] \
        [expr {[ord::dbu_to_microns [$stub xMin]] - $halo}] [ord::dbu_to_microns [$param yMax]]]
}

foreach name $plan {
    set box [dict get $regions $name]
    lassign $box x1 y1 x2 y2
    set density [expr {[dict get $unit_area $name] / (($x2 - $x1) * ($y2 - $y1))}]
    if {$density > $flow(region_density)} {
        flow_fail [format "unit %s needs a density of %.2f in its region, above %.2f" $name $density $flow(region_density)]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $unit_cells $name] { $group addInst $inst }
    lappend region_lines [format "region %-18s %7d cells %8.1f um2 density %.2f at %.1f %.1f %.1f %.1f" $name \
        [llength [dict get $unit_cells $name]] [dict get $unit_area $name] $density {*}$box]
}
set placed [llength [array names unit]]
lappend region_lines [format "regions hold %d of %d cells, %d left free" $placed [array size free] \
    [expr {[array size free] - $placed}]]
