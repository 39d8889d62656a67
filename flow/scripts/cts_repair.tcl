# Clock tree completion and timing repair

set block [ord::get_db_block]

# SRAM clock pins
# Each SRAM hangs on the input net of the nearest leaf buffer of the free-running register branch, one
# buffer ahead of the registers that drive its inputs, so it is clocked slightly early from the register
# tree. The branch that clocks the clock gates carries balancing delay and came 250 ps late. The path back to
# the clock port is traced, so that an SRAM can never end up behind a clock gate.
set leaf_buffers {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*" [$net getName]]} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { dict set leaf_buffers [$term getInst] [$net getName] }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry name root
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  dict for {buffer net_name} $leaf_buffers {
    if {![string match "clknet_leaf_*_${root}_regs" $net_name]} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  if {$best eq ""} {
    utl::error FLW 1101 "No leaf buffer of $root found for $name"
  }
  set input_net ""
  foreach term [$best getITerms] {
    if {[$term isInputSignal]} { set input_net [$term getNet] }
  }

  # Trace to the port through buffers alone
  set net $input_net
  set stages 0
  while {[$net getName] ne $root} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match "*BUF*" [[$driver getMaster] getName]] || [incr stages] > 40} {
      utl::error FLW 1102 "Clock net [$input_net getName] for $name does not lead back to $root through buffers"
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }

  $iterm connect $input_net
  puts "Clock pin $name/clk on [$input_net getName], $stages buffers from $root ([expr {$best_distance / 1000.0}] um from [$best getName])"
}

# Constraints with the tree built
# Port delays now count from the registers' mean clock arrival. The scan controls stay free, as in every
# flow stage, so the shift paths are repaired along with the functional ones.
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $::env(BACKEND_SDC)]]
source $::env(BACKEND_SDC)
cd $here
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
