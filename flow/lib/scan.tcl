proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# Swap each flop named in the map for its scan twin, keeping its name, place and nets. The odb edit stands in for
# scan_replace, which fails on ASAP7. SE and SI stay open until the chains are stitched after global placement, so
# that the placer does not try to buffer a scan enable that reaches every flop.
proc scan_swap {map} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![dict exists $map $old]} continue
        set master [$db findMaster [dict get $map $old]]
        if {$master eq "NULL"} { flow_fail "no master [dict get $map $old]" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [scan_pin_net $inst $pin] }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
        }
        if {$status ne "NONE"} {
            $new setLocation {*}$location
            $new setPlacementStatus $status
        }
        incr swapped
    }
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} continue
        set name [$master getName]
        if {[string match {DFF*} $name] || [string match {DHL*} $name] || [string match {DLL*} $name]} { lappend left "[$inst getName] ($name)" }
    }
    if {[llength $left]} { flow_fail "[llength $left] registers have no scan twin, first [lrange $left 0 4]" }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# The clock port that reaches a register, traced back through buffers, inverters and clock gates.
proc scan_clock_root {inst} {
    set net [scan_pin_net $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match {ICG*} $master]} {
            set net [scan_pin_net $cell CLK]
        } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master] || [string match {HB*} $master]} {
            set net [scan_pin_net $cell A]
        } else {
            return ""
        }
    }
    return ""
}

# The register that drives a pin, through buffers and inverters only; empty for anything else.
proc scan_driving_register {inst pin} {
    set net [scan_pin_net $inst $pin]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm SE] ne "NULL" && [$cell findITerm QN] ne "NULL"} { return $cell }
        if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
            set net [scan_pin_net $cell A]
        } else {
            return ""
        }
    }
    return ""
}
