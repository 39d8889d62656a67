# SLVT share of the standard cells, at most 25%
#   CHECK_ODB=... openroad -exit -no_splash scripts/check_slvt.tcl
# Taps, fillers and decaps are left out of the count, and macros too.

read_db $::env(CHECK_ODB)
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    puts "FAIL [$inst getName] ([$master getName]) has no threshold voltage in its name"
    exit 1
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT %d of %d cells (%.1f%%), LVT %d, RVT %d" [dict get $counts SL] $total $share [dict get $counts L] [dict get $counts R]]
if {$share > 25.0} {
  puts "FAIL SLVT share is over 25%"
  exit 1
}
puts "check_slvt: passed"
