# Nominal Liberty view of the final block for one corner (VIEW_CORNER, with CORNERS set to it alone)

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 1301 "Views are written with one corner loaded, not [llength [sta::scenes]]"
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without the port drivers
# The flow's final SDC gives every input the driving cell of the specification, which write_timing_model
# would count into every arc of the view (38 ps on the clock path at SS in run P), and neither
# set_input_transition nor set_drive removes it. The view is therefore written from a copy without set_driving_cell, so the top
# times its own drivers. The port delays go too: they count from a register pin inside the block, and the
# view does not depend on them.
set work $::env(VIEWS_DIR)/work
file mkdir $work
set stream [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^set_(driving_cell|input_delay|output_delay) }]
set stream [open $work/model_constraints.sdc w]
puts $stream [join $kept \n]
close $stream
puts "Constraints for the view: [llength $kept] of [llength $lines] lines of 6_final.sdc"
read_sdc $work/model_constraints.sdc

# Functional mode
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the derates aside, so this view is nominal. The late and early views for the top
# are made from it by scripts/views_liberty.py.
set corner $::env(VIEW_CORNER)
write_timing_model -scene [lindex [sta::scenes] 0] -library_name issue_unit_$corner \
  $work/issue_unit_${corner}_nominal.lib

# Liberty files of this corner, for the comparison against the netlist
set stream [open $work/libraries_$corner.txt w]
puts $stream [join $::env([string toupper $corner]_LIB_FILES) \n]
close $stream
