# Scan flop replacement
# The stock scan_replace crashes on ASAP7, so each DFFHQN is swapped for its scan twin SDFH by hand. Both
# have only QN and the same function with SE low. The first stage of every synchronizer stays a plain flop,
# because a chain must never end on it.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set first_stages [split $::env(SCAN_EXCLUDE)]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $first_stages {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name ($name)."
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched after global placement, SI takes the flop's own QN, which keeps 6,700
  # loads off scan_en during placement.
  [$scan_flop findITerm SI] connect [expr {[dict get $nets QN] ne "NULL" ? [dict get $nets QN] : $scan_enable}]
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  incr replaced
}

# Every pattern must match a first stage, or the list has drifted from the RTL.
foreach pattern $first_stages {
  if {[lsearch -glob $kept $pattern] < 0} {
    utl::error FLW 902 "Scan exclusion $pattern matches no plain flop."
  }
}
puts "Scan replacement: $replaced flops swapped to SDFH, [llength $kept] synchronizer first stages kept: $kept"
