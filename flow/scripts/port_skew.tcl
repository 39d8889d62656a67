# Clock arrival of the port registers against the mean arrival of all registers of core_clk, at each corner
#   PORT_SKEW_DB and PORT_SKEW_SDC (database and constraints in the results folder), PORT_SKEW_SPEF (optional; estimated from placement without it),
#   PORT_SKEW_REPORT (report file)
# A report, not a check: the arrival at each register is the sign-off's SDC helper's, midway between early and
# late, and a port register is one that an input of the header, metadata or configuration ports reaches
# through logic, or that reaches such an output.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_SKEW_DB) $::env(PORT_SKEW_SDC)
source /opt/signoff/sdc.tcl
if {[info exists ::env(PORT_SKEW_SPEF)] && $::env(PORT_SKEW_SPEF) ne ""} {
  foreach corner [sta::scenes] { read_spef -corner $corner $::env(PORT_SKEW_SPEF) }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $::env(BACKEND_SDC)]]
source $::env(BACKEND_SDC)
cd $here
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_skew_lib.tcl]
set report [open $::env(PORT_SKEW_REPORT) w]
port_skew::report $report
close $report
puts [exec cat $::env(PORT_SKEW_REPORT)]
