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
# A unit is an instance below the top with everything under its instance path, its own decoders, priority encoders
# and clock gates included, so that '(top glue)' holds only the cells of the top module itself.
tee -q -o $build/reports/synth_hierarchy.txt stat -top dumbleyung_dr {*}$liberty_args
set stream [open $build/reports/synth_hierarchy.txt]
set lines [split [read $stream] "\n"]
close $stream
set module ""
array set local_cells {}
array set local_area {}
array set local_flops {}
foreach line $lines {
    if {$line eq "=== design hierarchy ==="} break
    if {[regexp {^=== (\S+) ===$} $line -> module]} {
        set local_cells($module) 0
        set local_area($module) 0.0
        set local_flops($module) 0
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        set local_cells($module) $count
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+DFF\S+$} $line -> count]} {
        incr local_flops($module) $count
    } elseif {[regexp {^\s+Chip area for module '\\?(\S+)': (\S+)$} $line -> name area]} {
        set local_area($name) $area
    }
}
if {![info exists local_cells(dumbleyung_dr)]} { error "synth_hierarchy.txt holds no section for dumbleyung_dr" }

# Module names are type$instance_path; the unit of a module is the shortest instance path above it.
set paths {}
foreach module [array names local_cells] {
    if {$module eq "dumbleyung_dr"} continue
    set cut [string first \$ $module]
    if {$cut < 0} { error "module $module has no instance path" }
    lappend paths [list [string range $module [expr {$cut + 1}] end] [string range $module 0 [expr {$cut - 1}]] $module]
}
proc add_to {name key value} {
    upvar $name totals
    set totals($key) [expr {[info exists totals($key)] ? $totals($key) + $value : $value}]
}
array set unit_cells {}
array set unit_area {}
array set unit_flops {}
foreach entry $paths {
    lassign $entry path type module
    set unit $type
    set unit_length [string length $path]
    foreach other $paths {
        lassign $other above above_type
        if {[string length $above] < $unit_length && [string first "$above." $path] == 0} {
            set unit $above_type
            set unit_length [string length $above]
        }
    }
    add_to unit_cells $unit $local_cells($module)
    add_to unit_area $unit $local_area($module)
    add_to unit_flops $unit $local_flops($module)
}

set total_cells $local_cells(dumbleyung_dr)
set total_area $local_area(dumbleyung_dr)
set total_flops $local_flops(dumbleyung_dr)
set stream [open $build/reports/synth_units.txt w]
puts $stream [format "%-20s %8s %10s %8s" unit cells area_um2 flops]
foreach unit [lsort [array names unit_cells]] {
    puts $stream [format "%-20s %8d %10.1f %8d" $unit $unit_cells($unit) $unit_area($unit) $unit_flops($unit)]
    incr total_cells $unit_cells($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
    incr total_flops $unit_flops($unit)
}
puts $stream [format "%-20s %8d %10.1f %8d" "(top glue)" $local_cells(dumbleyung_dr) $local_area(dumbleyung_dr) \
    $local_flops(dumbleyung_dr)]
puts $stream [format "%-20s %8d %10.1f %8d" total $total_cells $total_area $total_flops]
close $stream

# The units and the top must add up to the count of the whole hierarchy.
set start [lsearch $lines "=== design hierarchy ==="]
set hierarchy_cells ""
foreach line [lrange $lines $start end] {
    if {[regexp {^\s+(\d+)\s+\S+\s+dumbleyung_dr$} $line -> hierarchy_cells]} break
}
if {$hierarchy_cells ne $total_cells} {
    error "synth_units.txt counts $total_cells cells, the hierarchy of dumbleyung_dr holds '$hierarchy_cells'"
}

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
