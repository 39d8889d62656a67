# Global route judgement, ahead of detailed route

# Overflow
# The stock step stops only on overflow left after its congestion iterations; the repairs after it reroute
# incrementally, so the final report of every pass is read here. The numbered reports are snapshots taken
# during the congestion iterations and are left out.
set overflow 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "Overflow markers in [file tail $report]: $markers"
  incr overflow $markers
}
if {$overflow > 0} {
  utl::error FLW 1201 "Global route left $overflow overflowed cells"
}

# Timing on global-route parasitics
set report [open $::env(REPORTS_DIR)/grt_timing.rpt w]
foreach name [sta::scenes] {
  foreach {check side} {setup -max hold -min} {
    set worst [sta::worst_slack -scene $name $side]
    set total [sta::total_negative_slack -scene $name $side]
    puts $report [format "%s %s wns %.1f tns %.1f" $name $check $worst $total]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/grt_timing.rpt]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
