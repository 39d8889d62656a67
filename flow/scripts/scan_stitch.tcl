# Scan chain stitching by location
# Eight chains on core_clk and one on cfg_clk, never mixing clocks. The flops of each clock are ordered
# along a snake over horizontal bands, and that order is cut into chains of equal length, so each chain
# keeps to one region. SDFH has only QN, so every chain inverts at each stage.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {round(10.8 * $dbu)}]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { set next [[$inst findITerm CLK] getNet] }
      if {[string match BUF* $master]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  return ""
}

# Scan flops by clock, in snake order
set flops {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$clock'."
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $along $inst]
}
foreach clock {core_clk cfg_clk} {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
  dict set flops $clock [lmap entry $ordered { lindex $entry 2 }]
}

# Rewire one chain from its scan_in port through the flops to its scan_out port.
# The scan_out ports were tied low in the RTL, so the tie cell goes once no port is left on its net.
proc stitch {chain insts} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
  }
  return [llength $insts]
}

set core [dict get $flops core_clk]
set count [llength $core]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend lengths [stitch $chain [lrange $core $first $last]]
}
lappend lengths [stitch 8 [dict get $flops cfg_clk]]
puts "Scan chains stitched: $lengths flops"

source [file join [file dirname [info script]] supplies.tcl]
