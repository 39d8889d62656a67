# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0

# Spread pins evenly over one edge between two coordinates, cycling through the layers given.
proc spread_pins {names edge from to layers} {
  upvar die_width die_width die_height die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along]; set size {0.192 0.024} }
      east { set location [list $die_width $along]; set size {0.192 0.024} }
      south { set location [list $along 0]; set size {0.024 0.192} }
      north { set location [list $along $die_height]; set size {0.024 0.192} }
    }
    if {$layer in {M6 M7}} { set size [string map {0.024 0.032} $size] }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Bits of a bus from one index to the other, in either direction
proc bus {name from to} {
  set bits {}
  set step [expr {$to >= $from ? 1 : -1}]
  for {set i $from} {$i != $to + $step} {incr i $step} { lappend bits "$name\[$i\]" }
  return $bits
}

# Header input, west edge
# The entry table sits at the middle of the west edge, so no M4 pin is put in front of it. The first-beat
# type and the handshake take the pins either side of it.
set middle [expr {$die_height / 2.0}]
set gap 7.0
spread_pins [bus hdr_in_data 511 256] west [expr {$middle + $gap + 2.0}] $core_y1 M4
spread_pins [concat hdr_in_valid hdr_in_ready [bus hdr_in_type 5 3]] west [expr {$middle + $gap}] [expr {$middle + $gap + 2.0}] M4
spread_pins [bus hdr_in_type 2 0] west [expr {$middle - $gap - 2.0}] [expr {$middle - $gap}] M4
spread_pins [bus hdr_in_data 255 0] west $core_y0 [expr {$middle - $gap - 2.0}] M4

# Header output, east edge below the notch
spread_pins [concat [bus hdr_out_data 0 511] hdr_out_valid hdr_out_ready] east $core_y0 [expr {$notch_y0 - 1.0}] {M4 M6}

# Metadata, clocks and test, south edge
# core_clk and core_rst_n enter below the centroid of the L, which lies at 13/30 of the width.
set centroid [expr {$die_width * 13.0 / 30.0}]
set scan_end [expr {$core_x0 + 12.0}]
spread_pins [concat scan_en test_mode [bus scan_in 8 0] [bus scan_out 8 0]] south $core_x0 $scan_end {M5 M7}
spread_pins [concat [bus meta_out_data 0 127] meta_out_valid meta_out_ready] south [expr {$scan_end + 2.0}] [expr {$centroid - 2.0}] {M5 M7}
spread_pins {core_clk core_rst_n} south [expr {$centroid - 1.0}] [expr {$centroid + 1.0}] M5
spread_pins [bus meta_out_data 128 255] south [expr {$centroid + 2.0}] $core_x1 {M5 M7}

# Register port, north edge west of the notch
# The register port logic sits in the north-west corner, beside the instruction store, so its pins take the
# western sixth of the width.
spread_pins [concat cfg_clk cfg_rst_n cfg_req cfg_write [bus cfg_addr 15 0] [bus cfg_wdata 31 0] cfg_ack [bus cfg_rdata 31 0]] \
  north $core_x0 [expr {$die_width / 6.0}] {M5 M7}

# Every port must have found its place above
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 920 "Port [$bterm getName] has no pin."
  }
}
