read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TXT) w]

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# OUTLINE
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# MACROS WITH THEIR PIN EDGE
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x1 [expr {min($x1, [$pin xMin])}]
        set y1 [expr {min($y1, [$pin yMin])}]
        set x2 [expr {max($x2, [$pin xMax])}]
        set y2 [expr {max($y2, [$pin yMax])}]
    }
    puts $out "macro [box_text [$inst getBBox]] $x1 $y1 $x2 $y2 [box_text [[$inst findITerm clk] getBBox]]"
}

# BLOCKAGES AND PINS
foreach blockage [$block getBlockages] {
    puts $out "blockage [box_text [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [box_text $box] [$bterm getName]"
        }
    }
}

# UNIT REGIONS
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [box_text $box] [$region getName]"
    }
}

# CELLS, SCAN FLOPS DARKER, FLOPS WITH THEIR UNIT
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set unit -
    regexp {^(g_(?:bank|lane)\\?\[[0-9]+\\?\]\.u_(?:bank|lane)|u_[a-z_]+)\.} [$inst getName] -> unit
    puts $out "cell [box_text [$inst getBBox]] [expr {[$inst findITerm SE] ne "NULL"}] [string map {\\ {}} $unit]"
}
close $out
