yosys -import
source flow/grade/asap7_eol.tcl

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dumbleyung_dr"}]
set sources $::env(SYNTH_SOURCES)
set period 998
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *DHL* *DLL*}
file mkdir $build/reports $build/synth

# LIBRARIES
# ABC reads no compressed Liberty, so the slow corner's cells get a run-time copy.
set libraries {}
foreach flavour {RVT LVT} {
    foreach file $grade(libs,SS,$flavour) {
        set copy $build/synth/[file rootname [file tail $file]]
        if {[file extension $file] eq ".gz"} {
            exec gzip -dc $file > $copy
        } else {
            file copy -force $file $copy
        }
        lappend libraries $copy
    }
}
set sequential [lsearch -inline $libraries *SEQ_RVT*]
foreach file $libraries { read_liberty -lib $file }
foreach master {fakeram_256x64 fakeram7_128x64} { read_liberty -lib $grade(macro_lib,$master) }

# ELABORATION
read_slang -j 4 -D SYNTHESIS --top dumbleyung_dr --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top dumbleyung_dr

# REGISTER ARRAYS
# Each array becomes one flop per word before the generic script's memory passes can share write ports and widen
# words into rows: widened, u_sched.ref_pending's twenty 144-bit words became five 576-bit rows, and its flops took
# the rows' names, which the proof against the RTL could not pair with the words (run r14).
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# GENERIC
synth -top dumbleyung_dr -run :fine
opt -purge
synth -top dumbleyung_dr -run fine:check
chformal -remove

# CLOCK GATES
# No ASAP7 flop has an enable, so every group of eight or more flops that share one is clocked through the kit's
# ICG instead of a multiplexer per bit. Synthesis ties the gate's test enable low; the scan step joins it to scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
delete t:\$print

# Flops take the names of the registers they drive, so equivalence and the scan scripts can find them.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $sequential {*}$dont_use_args
opt

set liberty_args {}
foreach file $libraries { lappend liberty_args -liberty $file }
set constraints $build/synth/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_R"
puts $stream "set_load 3.898"
close $stream
setundef -zero
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# UNITS
tee -q -o $build/reports/synth_hierarchy.txt stat -top dumbleyung_dr {*}$liberty_args
set stream [open $build/reports/synth_hierarchy.txt]
set lines [split [read $stream] "\n"]
close $stream
set start [lsearch $lines "=== design hierarchy ==="]
array set unit_cells {}
array set unit_area {}
foreach line [lrange $lines $start end] {
    if {![regexp {^\s+(\d+)\s+(\S+) (\s*)(\S+)$} $line -> count area indent module]} continue
    if {$area eq "-"} { set area 0.0 }
    if {$module eq "dumbleyung_dr"} {
        set total_cells $count
        set total_area $area
        continue
    }
    if {[string length $indent] != 0 || [string first \$ $module] < 0} continue
    set unit [lindex [split $module \$] 0]
    set unit_cells($unit) [expr {[info exists unit_cells($unit)] ? $unit_cells($unit) + $count : $count}]
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
}
set stream [open $build/reports/synth_units.txt w]
puts $stream [format "%-20s %8s %10s" unit cells area_um2]
set child_cells 0
set child_area 0.0
foreach unit [lsort [array names unit_cells]] {
    puts $stream [format "%-20s %8d %10.1f" $unit $unit_cells($unit) $unit_area($unit)]
    incr child_cells $unit_cells($unit)
    set child_area [expr {$child_area + $unit_area($unit)}]
}
puts $stream [format "%-20s %8d %10.1f" "(top glue)" [expr {$total_cells - $child_cells}] [expr {$total_area - $child_area}]]
puts $stream [format "%-20s %8d %10.1f" total $total_cells $total_area]
close $stream

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
