source flow/dumbleyung_dr/setup.tcl

flow_read_liberty SS
read_db $flow(build)/eco.odb
flow_set_rc

# FINAL DATABASE, DEF AND NETLISTS
# The abstract LEF, the timing views and the SDCs are written from final.odb by make views (views.tcl).
global_connect
flow_check_supplies
write_db $flow(build)/final.odb
write_def $flow(build)/final.def
write_verilog $flow(build)/final.v
write_verilog -include_pwr_gnd $flow(build)/final_pg.v

# PARASITICS
# The kit has one set of extraction rules (one process corner), used at every corner: make views gives each corner
# this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $grade(platform)/rcx_patterns.rules
write_spef $flow(build)/final.spef
puts "saved $flow(build)/final.odb"
