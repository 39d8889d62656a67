# Timing ECO on the rerouted database: the last violations, with the other wires kept
# Fifth ECO step, after eco_vt.tcl, run by the flow's 'run' step in two phases (ECO_FIX_PHASE):
#   pick:   reads ECO_IN (database from eco_vt.tcl, in RESULTS_DIR) with ECO_SPEF (extraction of its wires,
#           written by eco_route.tcl; the threshold swaps move no wire) and writes 5_4_eco_fix.sdc, the flow's
#           constraints with each port timed from the sign-off's register for the check (below).
#   repair: reads ECO_IN with 5_4_eco_fix.sdc and ECO_SPEF, repairs, routes the changed nets and writes ECO_OUT,
#           with its extraction in ECO_FIX_SPEF; ECO_REPORT is appended to. ECO_FIX_ACCESS names pins that a
#           previous attempt's router found without an access point (DRT-1231): the nets of their cells are
#           routed again too (flow/backend.mk runs the phase again with each such pin added).
# eco_route.tcl routes every net again, clock nets too, so the paths that eco.tcl left at its margins move:
# on run X the mask table's SRAMs, clocked through the SRAM repeater, went from +15.0 ps of hold at FF on
# eco.tcl's estimate to -12.1 ps, and a port input into the header output's staging clock gate ended at
# -2.85 ps of setup at SS in the sign-off. This step repairs the endpoints left under its margins on the
# extraction and routes only the nets whose pins changed: every other wire stays as routed, so the
# extraction of the unchanged nets stays valid and the repair's estimate covers only the nets it touched.
#
# Port references: the constraints time each port from the register whose clock arrives nearest the mean
# (at_mean_arrival). The sign-off times one corner at a time, after its extraction, and picks the register
# nearest that corner's mean; the flow's sessions read the constraints before any extraction and with both
# corners loaded. On run X the flow timed hdr_out_ready from a register 10.2 ps earlier at SS than the
# sign-off's (u_issue_register.execute_fields[95]), and read +7.4 ps where the sign-off read -2.85 ps. The pick
# phase gives every max delay the register nearest the slow corner's mean and every min delay the one
# nearest the fast corner's, on the extraction, as the sign-off does at SS and FF.
#
# New and resized cells are legalized with the others locked, and with one site of padding on each side.

source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_FIX_PHASE)
if {$phase ni {pick repair}} { error "eco_fix: ECO_FIX_PHASE is pick or repair, not $phase" }
load_design $::env(ECO_IN) [expr {$phase eq "pick" ? "5_route.sdc" : "5_4_eco_fix.sdc"}]

set block [ord::get_db_block]
set ::eco_scripts [file dirname [file normalize [info script]]]
set report [open $::env(ECO_REPORT) a]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Margins over the extraction: setup 10 ps at SS, hold 12 ps at FF (the top's 10 ps and 2 ps for the new nets'
# estimate), far below eco.tcl's 20 ps, because only the repaired nets are routed again. The repair's estimate
# of the nets it changes reads high on the mask table's read into the metadata select: with a 10 ps margin the
# path went from -2.1 ps to +10.4 ps on the estimate and +3.0 ps routed (run X2); with 17 ps, to +17.3 ps on
# the estimate and +0.1 ps routed (run X3), so a larger margin buys nothing there and the margin stays 10 ps.
set setup_margin [expr {[info exists ::env(ECO_FIX_SETUP_MARGIN)] ? $::env(ECO_FIX_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_FIX_HOLD_MARGIN)] ? $::env(ECO_FIX_HOLD_MARGIN) : 12}]

# The flow's constraints as written after global route (clocks, port delays, exceptions, no case analysis, so
# that shift paths are repaired too), with the derates of the shared constraints, which write_sdc leaves out
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $::env(BACKEND_SDC)]]
source constraints/issue_unit_common.sdc
cd $here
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

# The register nearest each corner's mean arrival, as at_mean_arrival picks it with that corner alone loaded
proc corner_references {} {
  set picks {}
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [dict keys $means] {
      set ranked {}
      dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
          [sta::get_full_name $pin]]
      }
      if {![llength $ranked]} { error "eco_fix: no register of $name timed at $corner" }
      dict set picks $name $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
  }
  return $picks
}

read_corners
if {$phase eq "pick"} {
  source /opt/signoff/sdc.tcl
  set picks [corner_references]
  dict for {clock corners} $picks {
    dict for {corner pin} $corners { note "fix: $clock ports from $pin for [expr {$corner eq {slow} ? {max} : {min}}] delays" }
  }
  set handle [open [file join $::env(RESULTS_DIR) 5_route.sdc]]
  set lines [split [read $handle] \n]
  close $handle
  set out [open [file join $::env(RESULTS_DIR) 5_4_eco_fix.sdc] w]
  set moved 0
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -(max|min) .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> kind clock side pin]} {
      set pick [dict get $picks $clock [expr {$side eq "max" ? "slow" : "fast"}]]
      set line [string map [list "\{$pin\}" "\{$pick\}"] $line]
      incr moved
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> kind clock pin] && [string first "-add_delay" $line] >= 0} {
      # A delay for both checks (the resets): one line for each, with its corner's register
      set clock_words "-clock \[get_clocks \{$clock\}\]"
      foreach side {max min} corner {slow fast} {
        set pick [dict get $picks $clock $corner]
        puts $out [string map [list "\{$pin\}" "\{$pick\}" $clock_words "$clock_words -$side"] $line]
      }
      incr moved
      continue
    } elseif {[string first "-reference_pin" $line] >= 0} {
      error "eco_fix: a line with a reference pin that does not parse: $line"
    }
    puts $out $line
  }
  close $out
  if {!$moved} { error "eco_fix: no port delay with a reference pin in 5_route.sdc" }
  note "fix: port delays given the corners' references: $moved"
  close $report
  exit
}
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
# The sign-off holds scan_en and test_mode by case analysis in both modes, so no setup path from them is timed
# there; here they are free (for the shift paths' hold), and their setup paths are left out of this repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# First, an endpoint under the margin gets a buffer beside a weak driver: on its path, the net whose load pin
# sees the largest slew, where that slew is over 150 ps and the driver is not a buffer. On run X the staging
# clock gate's enable came over a 31 fF wire from a NAND2x2, at a 252 ps slew, with 58.9 ps of wire and a
# 58.7 ps setup time at the gate.
set buffer_master BUFx4f_ASAP7_75t_SL
set fixed_nets {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1] {
  set worst 0
  set worst_net ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property $previous direction] eq "output"} {
      set slew [get_property $pin slew_max]
      set driver_cell [get_property [get_cells -of_objects $previous] ref_name]
      if {$slew > $worst && ![regexp {^(BUF|INV|HB)} $driver_cell]} {
        set worst $slew
        set worst_net [get_full_name [get_nets -of_objects $pin]]
        set driver $previous
      }
    }
    set previous $pin
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$worst <= 150 || $worst_net eq "" || [lsearch -exact $fixed_nets $worst_net] >= 0} {
    note [format "fix: %s at %.1f ps, worst slew from a logic driver %.1f ps, no buffer" $endpoint \
      [get_property $path slack] $worst]
    continue
  }
  set net [$block findNet $worst_net]
  if {[llength [$net getBTerms]]} {
    note [format "fix: %s at %.1f ps, slew %.1f ps on %s, a port's net: no buffer" $endpoint \
      [get_property $path slack] $worst $worst_net]
    continue
  }
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set driver_term [$driver_inst findITerm [get_property $driver lib_pin_name]]
  set count [llength $fixed_nets]
  set new_net [odb::dbNet_create $block "eco_fix_net_$count"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "eco_fix_buffer_$count"]
  foreach term [$net getITerms] {
    if {$term eq $driver_term} continue
    $term disconnect
    $term connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend fixed_nets $worst_net
  note [format "fix: %s at %.1f ps, slew %.1f ps on %s from %s: buffer beside the driver" $endpoint \
    [get_property $path slack] $worst $worst_net [get_full_name $driver]]
}
# Then sizing, threshold and pin swaps: the resizer's own buffering stops on a routed database (RSZ-0074,
# run X's first try of this step).
estimate_parasitics -placement
read_corners [changed_nets $before $block]
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}
estimate_parasitics -placement
read_corners [changed_nets $before $block]
repair_timing -hold -hold_margin $hold_margin -verbose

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
# Cells whose pins a previous attempt's router found without an access point: their nets are routed again
set access_nets {}
if {[info exists ::env(ECO_FIX_ACCESS)] && [file exists $::env(ECO_FIX_ACCESS)]} {
  set handle [open $::env(ECO_FIX_ACCESS)]
  foreach pin_name [split [string trim [read $handle]] \n] {
    if {$pin_name eq ""} continue
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] }
    if {$inst eq "NULL"} { error "eco_fix: no cell $inst_name (pin $pin_name in $::env(ECO_FIX_ACCESS))" }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend access_nets [$net getName]
    }
  }
  close $handle
}
set access_nets [lsort -unique $access_nets]
note "fix: nets of cells with a pin left without access routed again: [llength $access_nets] ([join $access_nets { }])"
estimate_parasitics -placement
read_corners [lsort -unique [concat $changed $access_nets]]
summary "fix repaired"
endpoints_under "fix repaired"
# ECO_FIX_PROBE=1 stops here, before any routing, and writes nothing: for judging the repair on its estimate
if {[info exists ::env(ECO_FIX_PROBE)] && $::env(ECO_FIX_PROBE)} {
  close $report
  exit
}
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
