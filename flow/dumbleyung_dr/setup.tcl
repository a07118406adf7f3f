source flow/grade/asap7_eol.tcl
source flow/lib/flow.tcl

set flow(design) dumbleyung_dr
set flow(build) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dumbleyung_dr"}]
set flow(sdc) flow/dumbleyung_dr/dumbleyung_dr.sdc
file mkdir $flow(build)/reports

set_thread_count 4

# KIT
set flow(flavours) {RVT LVT SLVT}
set flow(macro_masters) {fakeram_256x64 fakeram7_128x64}
set flow(site) asap7sc7p5t
set flow(tap_cell) TAPCELL_ASAP7_75t_R
set flow(lefs) [list \
    $grade(platform)/lef/asap7_tech_1x_201209.lef \
    $grade(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $grade(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $grade(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $grade(platform)/lef/fakeram_256x64.lef \
    $grade(platform)/lef/fakeram7_128x64.lef]
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *DHL* *DLL*}

# FLOORPLAN
set flow(utilization) 0.50
set flow(aspect) 1.5                ;# die width over height
set flow(core_margin) 2.16          ;# die edge to core, eight rows
set flow(frozen_core) {302.940 200.610}   ;# core width and height, from b7a1061's area at 50% (r17)
set flow(keepout) 25.0              ;# northwest monitor, square
set flow(bank_row_x) 30.0
set flow(bank_channel) 10.0         ;# between a bank's two SRAMs, pins facing
set flow(bank_gap) 6.0
set flow(fifo_gap) 2.16             ;# between the two output FIFO macros
set flow(macro_halo) 1.08
set flow(unit_regions) 0            ;# a hard region per unit (flow/dumbleyung_dr/regions.tcl)
set flow(region_density) 0.70       ;# most a unit region may be filled, as global placement counts it
set flow(region_min_width) 5.0
set flow(region_max_fanout) 32      ;# nets above it do not carry a unit to their cells
set flow(tap_distance) 25
set flow(pin_layers) {M4 M5}

# PLACEMENT
set flow(place_density) 0.65       ;# 0.75 left 55,562 router violations after two iterations, 0.65 left 36,421 (r21, r22)
set flow(clock_latency) 350         ;# target insertion delay, ideal clocks until the tree
set flow(setup_margin) 0
set flow(setup_passes) 10           ;# repair_timing over every violating endpoint
set flow(strong_driver_length) 12   ;# um; nets this long get a strong driver ahead of repair_design (r18)
set flow(strong_driver_min) 3       ;# a function whose strongest variant is weaker gets a buffer instead
set flow(strong_driver_max) 4       ;# x24 buffers and x13 inverters took 2,700 um2 more for no gain (r18)
set flow(strong_driver_buffer) BUFx12f_ASAP7_75t_L
set flow(slvt_share) 0.32

# SCAN
set flow(scan_chains) 16
set flow(scan_map) {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# CLOCK TREE AND ROUTING, SHARED BY THE LATER STAGES
set flow(clock_wire_layer) M6
set flow(signal_layers) M2-M7
set flow(clock_trunk_layers) M6-M7
set flow(hold_margin) 20            ;# ps
set flow(legal_displacement) {2000 400}
