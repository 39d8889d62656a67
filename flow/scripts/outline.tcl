# Outline from the synthesized area
# The bounding box is 6.48 n by 4.32 n um (3:2), so that its half height and third width fall on the row,
# site and M4 track grids together. The core is inset 2.16 um on every side, and the notch is the north-east
# third by half. We take the n whose standard cells, taps and macros fill 46% of the L, counting every flop
# as its scan twin, since the floorplan swaps them before tap insertion.

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc area {master} {
  upvar dbu dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set cell_area [expr {$cell_area + [area [$db findMaster SDFH$suffix]]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# Taps: an end cap at each row end and a tap every 50 um along a row, with the rows of the notch cut short.
set tap_area [area [$db findMaster TAPCELL_ASAP7_75t_L]]
set margin 2.16
set target 0.46
set best {}
for {set n 10} {$n <= 80} {incr n} {
  set width [expr {6.48 * $n}]
  set height [expr {4.32 * $n}]
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {$height - 2 * $margin}]
  set notch_width [expr {$width / 3.0 - $margin}]
  set notch_height [expr {$height / 2.0 - $margin}]
  set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
  set rows [expr {$core_height / 0.27}]
  set taps [expr {$rows * 2 + $l_area / 0.27 / 50.0}]
  set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set utilization [expr {$used / $l_area}]
  set miss [expr {abs($utilization - $target)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $n $width $height $utilization [expr {$taps * $tap_area}] $l_area]
  }
}
lassign $best miss n width height utilization taps_total l_area

set out [open $::env(OUTLINE_MK) w]
puts $out "# Written by flow/scripts/outline.tcl (make outline) from the synthesized netlist, fixed at RTL freeze"
puts $out [format "# cells %.1f um2 with scan flops, taps %.1f um2, macros %.1f um2, L %.1f um2, utilization %.1f%%" \
  $cell_area $taps_total $macro_area $l_area [expr {100 * $utilization}]]
puts $out "export OUTLINE_STEP = $n"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $width $height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts $out [format "export NOTCH_AREA = %.2f %.2f %.2f %.2f" [expr {$width * 2 / 3.0}] [expr {$height / 2.0}] $width $height]
close $out
puts [format "Outline %.2f x %.2f um (n = %d), utilization of the L %.1f%%" $width $height $n [expr {100 * $utilization}]]
