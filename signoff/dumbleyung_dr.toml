include = ["signoff/dumbleyung_dr.limits.toml", "signoff/dumbleyung_dr.sources.toml"]
design = "design.json"
# Time-outs of every tool run by six. With four, the proof of an equivalent mutant ran out of time in a CI run
# beside synthesis and global placement, and the mutant counted as a survivor.
patience = 6

# The specification plans about 50,000 cells; the locked setting is twice that,
# so the size bar is brought back to 1.5 x 50,000.
[limits]
size_ratio = 0.75

[vars]
build = "build/dumbleyung_dr"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/dumbleyung_dr/dumbleyung_dr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dumbleyung_dr/dumbleyung_dr.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# PORTS THAT THE REGISTER MAP LEAVES UNUSED
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[15]",
         "apb_pwdata[19]", "apb_pwdata[23]", "apb_pwdata[27]", "apb_pwdata[31]"]
reason = "the register map ignores address bits 1:0, and no writable register has a field at bit 4i+3 (THRESHOLD uses bits 2:0, the bin maps bits 4i+2:4i)"

[[allow]]
what = "constant_output"
names = ["apb_prdata[19]", "apb_prdata[31]"]
reason = "no register of the map has a bit that can be 1 at bit 19 or 31: the ID is 0x0DD00001, the bin maps read 0 at bit 4i+3 and the counters are 16 bits wide"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack"]
reason = "four-phase request and acknowledge of every APB access between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_index", "u_apb.access_write", "u_apb.access_wdata"]
reason = "held from the setup phase while req is high and read in clk only in the serve cycle that the synchronised req starts"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_rdata", "u_apb.hold_error"]
reason = "loaded in the serve cycle and stable while ack is high, sampled in pclk after the synchronised ack"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Resets, clocks and scan ports in both modes, and the stream and APB ports in shift, as the interface description
# states them.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3992]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3992]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "srv_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# FAULTS OF THE OWN SCRIPTS
# Each own script is seen to fail on a planted bad input (tests/cases/faults), run as make checks runs it. A planted
# input is a Tcl edit of a database in signoff's copy of the build, or a patch of a fixture that a command builds.
# The databases are $build's: the global placement database for the floorplan, scan and target checks, on which they
# pass as they are, and the final one for the scan shift and the four-state run. The clock layer report runs on a
# small routed fixture, since it fails on r11's routed database as it is (two trunk nets below M6).
[[fault]]
name = "floorplan_bank_channel"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/floorplan_bank_channel.tcl"
command = "python3 scripts/check_floorplan.py --odb $build/gpl.odb"
says = "FAIL bank 0: channel"
needs = ["$build/gpl.odb"]

[[fault]]
name = "floorplan_scan_chain"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/floorplan_scan_chain.tcl"
command = "python3 scripts/check_floorplan.py --odb $build/gpl.odb"
says = "does not run from scan_in to scan_out"
needs = ["$build/gpl.odb"]

[[fault]]
name = "floorplan_keepout_cell"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/keepout_cell.tcl"
command = "python3 scripts/check_floorplan.py --odb $build/gpl.odb"
says = "instances in the keep-out"
needs = ["$build/gpl.odb"]

[[fault]]
name = "targets_slvt_share"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/targets_slvt.tcl"
command = "python3 scripts/check_targets.py --only slvt,keepout --odb $build/gpl.odb"
says = "limit 32%: FAIL"
needs = ["$build/gpl.odb"]

[[fault]]
name = "targets_keepout_patch"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/keepout_patch.tcl"
command = "python3 scripts/check_targets.py --only slvt,keepout --odb $build/gpl.odb"
says = " 1 wire shapes"
needs = ["$build/gpl.odb"]

[[fault]]
name = "scan_shift_enable_tied"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/scan_enable_tied.tcl"
command = "python3 scripts/scan_shift.py --odb $build/final.odb"
says = "SCAN_SHIFT FAIL chain"
needs = ["$build/final.odb"]

[[fault]]
name = "four_state_open_output"
build = "BUILD_DIR=$build openroad -no_init -threads 4 -exit tests/cases/faults/four_state_open_output.tcl"
command = "scripts/four_state.sh --netlist $build/final.v"
says = "FOUR_STATE FAIL"
needs = ["$build/final.odb", "$build/final.v"]

[[fault]]
name = "clock_trunk_low"
patch = "tests/cases/faults/clock_trunk_low.patch"
command = "openroad -no_init -threads 4 -exit tests/cases/faults/clock_fixture.tcl && make clock_report CLOCK_ODB=build/checks/clock_fixture/final.odb BUILD_DIR=build/checks/clock_report"
says = "trunk nets below M6 beyond"

# FAULTS OF THE ENGINE AND RESET RTL
# Each patch plants a hazard of the design review or a lost reset in the RTL, and the bench run that covers it must
# fail.
[[fault]]
patch = "tests/cases/faults/dr3_loser_chain.patch"
fails = "bench:run/case=dr3_chain+dr4_fold+dr5_order+prov_full+cancel_flight"

[[fault]]
patch = "tests/cases/faults/dr4_fold_older.patch"
fails = "bench:run/case=dr3_chain+dr4_fold+dr5_order+prov_full+cancel_flight"

[[fault]]
patch = "tests/cases/faults/prov_store_full.patch"
fails = "bench:run/case=dr3_chain+dr4_fold+dr5_order+prov_full+cancel_flight"

[[fault]]
patch = "tests/cases/faults/reset_one_domain.patch"
fails = "bench:run/case=reset_clk+reset_flight+reset_pulse,ready=60,seed=2"

[[fault]]
patch = "tests/cases/faults/counter_pulse_no_reset.patch"
fails = "bench:run/case=reset_clk+reset_flight+reset_pulse,ready=60,seed=2"
