# Constraint and supply checks on a placed database, one mode per session
#   CHECK_ODB=... CHECK_SDC=... openroad -exit -no_splash flow/scripts/check_place.tcl
# Fails on an SDC warning, an unconstrained endpoint or another check_setup finding, and an instance whose
# supply pin is left open or a supply net that check_power_grid rejects. Then reports slack at the slow corner.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Slow corner libraries, as the flow reads them
proc setting {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*)\$" $text -> value]} { error "$name is not set in $path" }
  return [string trim $value]
}
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt [setting flow/config.mk ASAP7_USE_VT] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] { read_liberty $lib }
  }
}
foreach lib [setting $::env(FLOW_BUILD)/macros.mk ADDITIONAL_LIBS] { read_liberty $lib }
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl

# Constraints
# Every warning while the SDC is read is a failure, a name that matches nothing above all.
sta::redirect_string_begin
set status [catch { read_sdc $::env(CHECK_SDC) } message]
set text [sta::redirect_string_end]
if {$status} { fail "$::env(CHECK_SDC) stops: $message" }
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} { fail "$::env(CHECK_SDC): $line" }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed in shift mode. For check_setup only, the held enable moves from the scan_en port to the scan flops.
set scan_en_pin [sta::get_port_pin [get_ports scan_en]]
if {[sta::pin_case_logic_value $scan_en_pin] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
if {[string trim $text] ne ""} {
  fail "check_setup with $::env(CHECK_SDC):\n$text"
}

# Supplies
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open} { fail "$open supply pins are open, such as $example" }

# After global placement most cells are not yet on a row, so their rail pins touch no rail. Those cells
# leave this session's database before the grid check, which then covers the grid, macros, taps and every
# cell that already sits on a row in the row's orientation.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_flipped {}
foreach row [$block getRows] {
  dict set row_flipped [lindex [$row getOrigin] 1] [expr {[$row getOrient] in {MX R180}}]
}
set off_grid 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  if {($x - [$core xMin]) % 54 || ![dict exists $row_flipped $y] || [dict get $row_flipped $y] != $flipped} {
    $inst setPlacementStatus UNPLACED
    incr off_grid
  }
}
if {$off_grid} { puts "NOTE $off_grid cells off their rows are left out of check_power_grid" }

# The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { fail "check_power_grid -net $net: $message" }
}

# Slack at the slow corner, with placement parasitics
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: all checks passed"
