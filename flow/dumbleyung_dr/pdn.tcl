add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
flow_set_rc

# RAILS AND M9
# The rails rise to M9 in single stacks. M8 runs parallel to the rails, so it stands in a grid of its own: in the
# rails' grid, pdngen takes it for the layer above them and fails its channel repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 12.96 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.34 0.08} -max_columns 2

# M8 MESH
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.8 -spacing 0.8 -pitch 12.96 -offset 3.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# The SRAMs' supply pins are M4 bars across their width, so M5 straps cross them and rise to M8 straps over the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $flow(macro_masters) \
    -halo [list $flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.48 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 0.8 -pitch 6.48 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $flow(build)/reports/pdn_failed_vias.rpt
