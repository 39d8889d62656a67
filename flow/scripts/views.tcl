# Hand-off timing view of the final block for one corner (run once for each corner, in a session of its own)
#   VIEW_CORNER (corner name of the flow: slow or fast), with CORNERS set to that corner alone.
# With several corners loaded, a fast view takes the slow corner's clock-to-output, which hides hold misses
# at the top. The ports' driving cell of the flow's SDC would be counted into every arc of the model (about
# 25 ps on the clock port), so the view is written with ideal input transitions: the top's own drivers are
# timed at the top. The scan controls are held at 0, as in functional operation.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 1301 "Views are written with one corner loaded, not [llength [sta::scenes]]"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_transition 0 [all_inputs]
# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene [lindex [sta::scenes] 0] $::env(RESULTS_DIR)/issue_unit_$::env(VIEW_CORNER).lib
