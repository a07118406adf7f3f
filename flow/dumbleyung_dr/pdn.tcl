add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
flow_set_rc

# RAILS AND M9
# The rails rise to M9 in single stacks. M8 runs parallel to the rails, so it stands in a grid of its own: in the
# rails' grid, pdngen takes it for the layer above them and fails its channel repair (PDN-0179).
# One cut column keeps each stack about 50 nm wide on M3 to M7, so the straps do not wall off vertical tracks.
# The stacks' M4 pads sit on the M4 tracks, which leaves 42 of the 90 M4 tracks open that a strap pair closed
# before; snapping M6 as well closed more M6 tracks than it opened.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 12.96 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.34 0.08} -max_columns 1 -ongrid M4

# M8 MESH
# The rail stacks are built without regard to this grid, so an M8 strap must never cover a rail of the other net,
# or that rail's stack shorts to it. A 0.4 um strap centred on a rail of its own net leaves 50 nm to the stack pads
# of the neighbouring rails. The offset (a multiple of 0.54 um) centres VSS on a VSS rail, and 2.97 um between
# centres puts VDD on a VDD rail. The pitch is halved to keep the M8 metal of the 0.8 um mesh.
# The cut pitch gives an odd number of columns on every overlap (0.4 to 0.8 um wide) and three rows, so the middle
# cut lands exactly on the rail stack's own V8 cut.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.4 -spacing 2.57 -pitch 6.48 -offset 3.24
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.125 0.16}

# SRAMS
# The SRAMs' supply pins are M4 bars across their width, so M5 straps cross them and rise to M8 straps over the macro.
# Seven rows of cuts keep the M6 pad of each M5 to M8 stack under the 640 nm limit of M6.W.2.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $flow(macro_masters) \
    -halo [list $flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.48 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 0.8 -pitch 6.48 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $flow(build)/reports/pdn_failed_vias.rpt
