# Notch keep-out and scan flop replacement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set x0 [expr {round($notch_x0 * $dbu)}]
set y0 [expr {round($notch_y0 * $dbu)}]
set x1 [expr {round($notch_x1 * $dbu)}]
set y1 [expr {round($notch_y1 * $dbu)}]

# Rows stop at the notch
# The row just under the notch goes too in the east arm. Its top rail would lie on the notch edge, where the
# routing blockage removes every via to it, and the rail would float.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 - $row_height || [$box xMax] <= $x0} continue
  set name [$row getName]
  set site [$row getSite]
  set spacing [$row getSpacing]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($x0 - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# Placement and routing blockages
# The notch belongs to the parser's TCAM, so nothing of ours is placed or routed there on any layer.
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}
puts "Notch keep-out at $notch_x0 $notch_y0 $notch_x1 $notch_y1 um"

source [file join [file dirname [info script]] scan_replace.tcl]
