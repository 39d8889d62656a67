# Timing ECO on the rerouted database: threshold swaps
# Fourth of the five ECO steps (eco_extract.tcl, eco.tcl, eco_route.tcl, eco_vt.tcl, eco_fix.tcl), run by the flow's 'run' step:
#   ECO_IN (rerouted database, in RESULTS_DIR), ECO_SPEF (its extraction, written by eco_route.tcl after
#   the database), ECO_OUT (database to write), ECO_REPORT (report file, appended to).
# Setup endpoints within ECO_SETUP_MARGIN (ps) of a miss get the cells of their worst path swapped from LVT
# to SLVT. The two flavours of every ASAP7 cell have the same layout, so the wires stay as routed and the
# extraction stays valid. The route after the repair moves the parasitics of paths that the repair did not
# touch (17.8 ps on the worst path in run P), and this round takes up what it leaves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

# Constraints as in the repair, with the extraction of the rerouted wires
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $::env(BACKEND_SDC)]]
source $::env(BACKEND_SDC)
cd $here
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc summary {tag} {
  foreach corner [sta::scenes] {
    foreach {check side} {setup -max hold -min} {
      puts $::report [format "%s %s %s wns %.1f tns %.1f" $tag $corner $check \
        [sta::worst_slack -scene $corner $side] [sta::total_negative_slack -scene $corner $side]]
    }
  }
  flush $::report
}
summary "before swaps"

# Swaps, worst paths first, until no path is within the margin or no cell on them is left to swap
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -sort_by_slack \
    -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$faster eq ""} continue
      replace_cell $inst [lindex $faster 0]
      incr changed
    }
  }
  puts $report [format "round %d: %d paths within %.1f ps, %d cells swapped, setup wns %.1f" \
    $round [llength $paths] $margin $changed [sta::worst_slack -max]]
  flush $report
  incr swapped $changed
  if {!$changed} break
}
puts $report "cells swapped to SLVT: $swapped"
summary "after swaps"
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
