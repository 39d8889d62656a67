# Timing ECO on the routed database
# Run by the flow's 'run' step after detailed routing and fill:
#   ECO_IN (routed database, in RESULTS_DIR), ECO_OUT (database to write), ECO_REPORT (report file).
# The routed design is extracted at both corners, repaired in place, and only the nets whose pins were added,
# removed or moved are routed again; every other wire stays as routed. Fillers are removed and placed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# Constraints as in every flow stage after the tree: the scan controls free, so shift paths are repaired too
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $::env(BACKEND_SDC)]]
source $::env(BACKEND_SDC)
cd $here
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Extraction at each corner, from the routed wires
proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_${tag}.spef
  read_corners $tag
}
proc read_corners {tag} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${tag}.spef
  }
}

proc timing_summary {report tag} {
  foreach corner [sta::scenes] {
    foreach {check side} {setup -max hold -min} {
      set line [format "%s %s %s wns %.1f tns %.1f" $tag $corner $check \
        [sta::worst_slack -scene $corner $side] [sta::total_negative_slack -scene $corner $side]]
      puts $line
      puts $report $line
      flush $report
    }
  }
}

# Each net's pins and their positions
proc net_signature {block} {
  set signature {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set signature [$net getName] [lsort $pins]
  }
  return $signature
}

extract_corners before
timing_summary $report before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

if {$setup_before >= 0 && $hold_before >= 0} {
  puts $report "no violation: nothing changed"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# Repair
# The resizer rebuilds a changed net's parasitics from the placement estimate: rebuilding them from global
# routes fails on a routed database (RSZ-0074), so there is no rebuffering. Every unchanged net keeps its
# extracted parasitics.
# The global router must hold routes for its callbacks on every resize (a crash otherwise).
set before [net_signature $block]
remove_fillers
global_route -congestion_iterations 30
estimate_parasitics -placement
read_corners before
# Setup by sizing, threshold and pin swaps; hold by delay buffers at the loads. On the routed database of
# run M, setup repair stopped after 190 moves on RSZ-0074 all the same; such a stop is written to the report
# and the hold repair goes on.
if {$setup_before < 0} {
  if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose} message]} {
    puts $report "setup repair stopped: $message"
  }
}
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# Wires of every changed net are removed, all nets get fresh guides, and the detailed router takes the nets
# without wires
set after [net_signature $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts $report "nets routed again: $changed of [dict size $after]"
flush $report
global_route -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners after
timing_summary $report after
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
