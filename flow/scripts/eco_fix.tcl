# Timing ECO on the rerouted database: the last violations, with the other wires kept
# Fifth ECO step, after eco_vt.tcl, run by the flow's 'run' step:
#   ECO_IN (database from eco_vt.tcl, in RESULTS_DIR), ECO_SPEF (extraction of its wires, written by
#   eco_route.tcl; the threshold swaps move no wire), ECO_OUT (database to write), ECO_REPORT (report file,
#   appended to), ECO_FIX_SPEF (extraction of the written database).
# eco_route.tcl routes every net again, clock nets too, so the paths that eco.tcl left at its margins move:
# on run X the mask table's SRAMs, clocked through the SRAM repeater, went from +15.0 ps of hold at FF on
# eco.tcl's estimate to -12.1 ps, and a port input into the header output's staging clock gate to -6.1 ps of
# setup at SS (-2.1 ps after the swaps). This step repairs the endpoints left under its margins on the
# extraction, with buffers, sizing and hold buffers, and routes only the nets whose pins changed: every other
# wire stays as routed, so the extraction of the unchanged nets stays valid and the repair's estimate covers
# only the few nets it touched.
#
# New and resized cells are legalized with the others locked, and with one site of padding on each side, so
# that no routed pin beside them loses its access points (an ECO route on run N stopped on DRT-1231 at a scan
# flop beside new cells).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set ::eco_scripts [file dirname [file normalize [info script]]]
set report [open $::env(ECO_REPORT) a]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Margins over the extraction: setup 10 ps at SS (release 1.0 signed off at +4.7 ps; the repair's estimate of
# the new nets and their neighbours' coupling take up the rest), hold 12 ps at FF (the top's 10 ps and 2 ps for
# the new nets' estimate). Both are far below eco.tcl's, because only the repaired nets are routed again.
set setup_margin [expr {[info exists ::env(ECO_FIX_SETUP_MARGIN)] ? $::env(ECO_FIX_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_FIX_HOLD_MARGIN)] ? $::env(ECO_FIX_HOLD_MARGIN) : 12}]

# Constraints as in the other ECO steps: the scan controls free, so shift paths are repaired too
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $::env(BACKEND_SDC)]]
source $::env(BACKEND_SDC)
cd $here
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

proc read_corners {{changed {}}} {
  set spef $::env(ECO_SPEF)
  if {[llength $changed]} {
    set names [file join $::env(RESULTS_DIR) eco_fix_changed_nets.txt]
    set file [open $names w]
    puts $file [join $changed \n]
    close $file
    set spef [file join $::env(RESULTS_DIR) eco_fix_unchanged.spef]
    note [exec python3 [file join $::eco_scripts spef_drop_nets.py] $::env(ECO_SPEF) $names $spef]
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc net_signature {block} {
  set signature {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    foreach term [$net getBTerms] {
      lappend pins "port:[$term getName]"
    }
    dict set signature [$net getName] [lsort $pins]
  }
  return $signature
}

proc changed_nets {before block} {
  set changed {}
  dict for {name pins} [net_signature $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
  }
  return $changed
}

proc inst_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc summary {tag} {
  foreach corner [sta::scenes] {
    foreach {check side} {setup -max hold -min} {
      note [format "%s %s %s wns %.1f tns %.1f" $tag $corner $check \
        [sta::worst_slack -scene $corner $side] [sta::total_negative_slack -scene $corner $side]]
    }
  }
}

proc endpoints_under {tag} {
  foreach {side margin corner} [list max $::setup_margin slow min $::hold_margin fast] {
    set paths [find_timing_paths -path_delay $side -slack_max $margin -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1]
    note [format "%s: %d endpoints under %s ps of %s slack" $tag [llength $paths] $margin \
      [expr {$side eq "max" ? "setup" : "hold"}]]
    foreach path [lrange $paths 0 9] {
      note [format "  %.1f ps %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

read_corners
summary "fix before"
endpoints_under "fix before"

set before [net_signature $block]
set masters_before [inst_masters $block]

remove_fillers
global_route -start_incremental

# Setup, then hold, on the endpoints under the margins. The resizer prices the nets it changes by the
# placement estimate and keeps the extraction of every other net.
estimate_parasitics -placement
read_corners
if {[sta::worst_slack -max] < $setup_margin} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
      -verbose} message]} {
    note "fix: setup repair stopped: $message"
  }
}
read_corners [changed_nets $before $block]
repair_timing -hold -hold_margin $hold_margin -verbose
read_corners [changed_nets $before $block]

# Legalize the new and resized cells only, with a site of padding on each side
set locked {}
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_insts $name
  }
}
note "fix: cells added or resized: [llength $new_insts] ([join [lrange $new_insts 0 19] { }])"
if {[llength $new_insts]} {
  set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [changed_nets $before $block]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "fix: nets routed again: [llength $changed] ([join [lrange $changed 0 19] { }])"
read_corners $changed
summary "fix repaired"
global_route -end_incremental -congestion_iterations 30

# Only the nets without wires are routed; the others keep theirs
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_fix_drc.rpt -droute_end_iter 30 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

# Extracted timing of the written database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_FIX_SPEF)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_FIX_SPEF)
}
summary "fix routed"
endpoints_under "fix routed"
note [format "fix routed max_slew_violations %d max_cap_violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
