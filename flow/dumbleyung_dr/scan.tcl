set block [ord::get_db_block]
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set pclk_chains {15}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set net [scan_pin_net $inst QN]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# REGISTERS BY DOMAIN
set registers {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set root [scan_clock_root $inst]
    if {![dict exists $registers $root]} { flow_fail "[$inst getName] is clocked from '$root', not clk or pclk" }
    dict lappend registers $root $inst
}

# A synchroniser's first stage takes its D from a register of the other domain.
set first_stages {}
dict for {domain insts} $registers {
    foreach inst $insts {
        set source [scan_driving_register $inst D]
        if {$source ne "" && [scan_clock_root $source] ne $domain} { dict set first_stages $inst 1 }
    }
}
puts "scan: [dict size $first_stages] synchroniser first stages"

# CHAIN ORDER
# Each chain takes a horizontal strip of its domain's flops, runs east along the strip's lower half and back west
# along its upper half, so that both ends lie on the west side near the scan pins.
proc order_chains {insts count} {
    set placed [lsort -real -index 2 [lmap inst $insts {list $inst {*}[center $inst]}]]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set lower [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set upper [lsort -real -decreasing -index 1 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $lower $upper] {lindex $entry 0}]
    }
    return $chains
}

# A chain never ends on a synchroniser's first stage, because its output would then reach a port as well as the
# second stage.
proc move_first_stages {chain} {
    global first_stages
    set tail {}
    while {[llength $chain] > 1 && [dict exists $first_stages [lindex $chain end]]} {
        lappend tail [lindex $chain end]
        set chain [lrange $chain 0 end-1]
    }
    if {[dict exists $first_stages [lindex $chain end]]} { flow_fail "a chain holds only synchroniser first stages" }
    return [linsert $chain end-1 {*}$tail]
}

# STITCH
set enable [port_net scan_en]

# Clock gates inferred by synthesis come with their test enable tied low.
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $enable} continue
    $pin disconnect
    $pin connect $enable
    incr joined
}
puts "scan: $joined clock gate test enables joined to scan_en"

set report [open $flow(build)/reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %7s  %-40s %s" chain clock flops first last]
foreach {domain numbers} [list clk $clk_chains pclk $pclk_chains] {
    set chains [order_chains [dict get $registers $domain] [llength $numbers]]
    foreach number $numbers chain $chains {
        set chain [move_first_stages $chain]
        set previous [port_net "scan_in\[$number\]"]
        foreach inst $chain {
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        set out [$block findBTerm "scan_out\[$number\]"]
        set tie [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
        puts $report [format "%-6d %-5s %7d  %-40s %s" $number $domain [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}
close $report
puts [exec cat $flow(build)/reports/scan_chains.txt]

# Tie cells left without a load once the scan ports are rewired.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
