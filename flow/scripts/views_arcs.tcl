# Port arcs at one corner, of the routed netlist (VIEW_MODEL=netlist) or of a Liberty view, as slacks in OpenSTA

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set results $::env(VIEW_RESULTS)
set model $::env(VIEW_MODEL)
set work $views/work

# Ports and their clocks
# Every data port has a delay on one clock in the final SDC. The ports held by case analysis get no arc.
set case_ports {scan_en test_mode}
set stream [open $results/6_final.sdc]
set port_clock [dict create]
set port_direction [dict create]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line -> direction]} continue
  if {![regexp {^set_\w+ \S+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^ \}]+)\}\]$} $line -> clock port]} {
    error "6_final.sdc: unparsed port delay: $line"
  }
  if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
    error "$port has delays on [dict get $port_clock $port] and $clock"
  }
  dict set port_clock $port $clock
  dict set port_direction $port $direction
}
close $stream
foreach port $case_ports {
  dict unset port_clock $port
}
if {[dict size $port_clock] == 0} {
  error "6_final.sdc: no port delays"
}

# Operating point of the view
# write_timing_model takes the output load from the SDC and no input transition. The outputs are also timed
# with no load and at every load of the view's indexes.
set stream [open $work/model_constraints.sdc]
set sdc_loads [regexp -all -inline -line {^set_load -pin_load (\S+) } [read $stream]]
close $stream
set operating_load [lsort -unique -real [dict values [dict create {*}$sdc_loads]]]
if {[llength $operating_load] != 1} {
  error "model_constraints.sdc: expected one output load, found '$operating_load'"
}
set operating_load [format %g $operating_load]
set loads {}
foreach load [concat 0 $::env(VIEW_LOADS)] {
  if {[format %g $load] != $operating_load} {
    lappend loads [format %g $load]
  }
}
set loads [concat $operating_load [lsort -unique -real $loads]]

proc constrain {} {
  global work port_clock port_direction case_ports
  read_sdc $work/model_constraints.sdc
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports $case_ports]
  set_clock_latency -source 0 [all_clocks]
  dict for {port clock} $port_clock {
    if {[dict get $port_direction $port] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Design
if {$model eq "netlist"} {
  set stream [open $work/libraries_$corner.txt]
  set libraries [split [string trim [read $stream]] \n]
  close $stream
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $results/6_final.v
  link_design issue_unit
  read_spef $results/6_final.spef
  constrain
} else {
  # Wrapper around the view, with the ports of the netlist
  set stream [open $results/6_final.v]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[[0-9:]+\]\s*)?(\S+)\s*;\s*$} $line -> direction name]} {
      lappend declarations $line
      lappend names $name
    } elseif {[llength $names]} {
      break
    }
  }
  close $stream
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set wrapper $work/view_top_[file rootname [file tail $model]].v
  set stream [open $wrapper w]
  puts $stream "module view_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  issue_unit u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  read_liberty $model
  read_verilog $wrapper
  link_design view_top
  constrain

  # A view carries its own margins, so the block's derates must not be applied on top of it.
  unset_timing_derate
}

# Slack of one side, empty where the port has no constrained path
proc slack {port property} {
  set value [get_property [get_ports $port] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [format %.4f $value]
}

set table [open $::env(VIEW_OUTPUT) w]
puts $table "# kind port clock transition point value sram"
puts $table "# The point is the input transition (ps) of a check, the output load (fF) of an output."
puts $table "# operating load $operating_load"

# Ports whose paths reach an SRAM, whose Liberty is typical only
set sram_ports {}
if {$model eq "netlist"} {
  dict for {port clock} $port_clock {
    if {[dict get $port_direction $port] eq "input"} {
      set cells [get_fanout -from [get_ports $port] -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[string match fakeram7_* [get_property $cell ref_name]]} {
        lappend sram_ports $port
        break
      }
    }
  }
}

# Input checks at each input transition of VIEW_SLEWS, starting from none
# A slower input edge moves the data later, which write_timing_model does not see, since it times the
# inputs with no transition.
set input_ports {}
dict for {port clock} $port_clock {
  if {[dict get $port_direction $port] eq "input"} {
    lappend input_ports $port
  }
}
foreach slew [lsort -unique -real $::env(VIEW_SLEWS)] {
  if {$slew != 0} {
    set_input_transition $slew [get_ports $input_ports]
    if {$model eq "netlist"} {
      read_spef $results/6_final.spef
    }
  }
  foreach port $input_ports {
    set clock [dict get $port_clock $port]
    set sram [expr {$port in $sram_ports}]
    foreach {kind side} {setup max hold min} {
      foreach transition {rise fall} {
        set value [slack $port slack_${side}_$transition]
        if {$value eq ""} {
          set value -
        }
        puts $table [join [list $kind $port $clock $transition [format %g $slew] $value $sram] \t]
      }
    }
  }
}

# Clock-to-output at the operating point, then at the other loads
# OpenSTA keeps the reduced parasitics of a net once its delays are found, so a later set_load leaves the
# output's delay as it was (cfg_rdata[4] at SS kept 224.7 ps from 5 fF to 1.44 fF). The SPEF is read again after
# each new load for the netlist. The view has no parasitics.
foreach load $loads {
  if {$load != $operating_load} {
    set_load -pin_load $load [all_outputs]
    if {$model eq "netlist"} {
      read_spef $results/6_final.spef
    }
  }
  dict for {port clock} $port_clock {
    if {[dict get $port_direction $port] ne "output"} continue
    set sram [expr {$port in $sram_ports}]
    foreach {kind side} {late max early min} {
      foreach transition {rise fall} {
        set value [slack $port slack_${side}_$transition]
        if {$value eq ""} {
          error "$port: no constrained $kind path at $load fF"
        }
        puts $table [join [list $kind $port $clock $transition $load $value $sram] \t]
        set slew [get_property [get_ports $port] slew_${side}_$transition]
        puts $table [join [list slew_$kind $port $clock $transition $load [format %.4f $slew] $sram] \t]
      }
    }
  }
}

# Clock insertion at the registers, with the derates, for the view's clock tree arcs
if {$model eq "netlist"} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> transition]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      puts $table [join [list tree_max $clock $clock $transition - $late 0] \t]
      puts $table [join [list tree_min $clock $clock $transition - $early 0] \t]
      incr found
    }
  }
  if {$found != 4} {
    error "report_clock_latency: found $found latency lines, expected 4:\n$text"
  }
}
close $table
puts "[dict size $port_clock] ports at $corner, input transitions $::env(VIEW_SLEWS) ps, loads $loads fF,\
  [llength $sram_ports] reaching an SRAM"
