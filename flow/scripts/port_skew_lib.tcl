# Port registers and their clock arrival against the mean of all registers of core_clk (shared by the clock
# tree hook and the port-skew report)

namespace eval port_skew {
  variable clock core_clk
  variable port_patterns {hdr_in_* hdr_out_* meta_out_* cfg_*}

  # Clock pins of the registers of core_clk on port paths
  proc port_register_pins {} {
    variable port_patterns
    set inputs {}
    set outputs {}
    foreach pattern $port_patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
      }
    }
    set found {}
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] { dict set found [get_full_name $inst] 1 }
    foreach inst [get_fanin -to $outputs -startpoints_only -only_cells -flat] { dict set found [get_full_name $inst] 1 }
    return [dict keys $found]
  }

  # {pin {corner ps}} for every register of the clock, and {corner ps} of their means
  proc arrivals {} {
    variable clock
    lassign [::clock_arrival::measure $clock] name pins means
    set table {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict set table [sta::get_full_name $pin] $corner [expr {$time * 1e12}] }
    }
    return [list $table [dict map {corner time} $means { expr {$time * 1e12} }]]
  }

  # Port registers with their arrival and offset from the mean: {pin corner arrival offset}
  proc offsets {} {
    lassign [arrivals] table means
    set ports [port_register_pins]
    set rows {}
    foreach inst $ports {
      set pin "$inst/CLK"
      if {![dict exists $table $pin]} continue
      dict for {corner time} [dict get $table $pin] {
        lappend rows [list $pin $corner $time [expr {$time - [dict get $means $corner]}]]
      }
    }
    return [list $rows $means]
  }

  proc report {channel {limit 57.14}} {
    lassign [offsets] rows means
    set count [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
    puts $channel "Port registers of core_clk with an arrival: $count"
    dict for {corner mean} $means {
      set mine [lsearch -all -inline -index 1 $rows $corner]
      set early [lindex [lsort -real -index 3 $mine] 0]
      set late [lindex [lsort -real -index 3 $mine] end]
      set over [llength [lmap row $mine { if {abs([lindex $row 3]) > $limit} { set row } else continue }]]
      puts $channel [format "%-8s mean %6.1f ps  earliest %+6.1f ps %s  latest %+6.1f ps %s  over %.1f ps: %d" \
        $corner $mean [lindex $early 3] [lindex $early 0] [lindex $late 3] [lindex $late 0] $limit $over]
    }
    # Offsets by clock net of the port registers, the 12 farthest from the mean at each corner
    dict for {corner mean} $means {
      set groups {}
      foreach row [lsearch -all -inline -index 1 $rows $corner] {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $row 0]]]]
        dict lappend groups $net [lindex $row 3]
      }
      set ranked {}
      dict for {net values} $groups {
        set lo [tcl::mathfunc::min {*}$values]
        set hi [tcl::mathfunc::max {*}$values]
        lappend ranked [list [expr {max(abs($lo), abs($hi))}] $net $lo $hi [llength $values]]
      }
      puts $channel "$corner: clock nets of port registers, farthest from the mean"
      foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 11] {
        lassign $entry far net lo hi n
        puts $channel [format "  %-40s %3d registers  %+6.1f to %+6.1f ps" $net $n $lo $hi]
      }
    }
  }
}

# Balancing of the port registers' clock nets on a routed database (used by eco.tcl)
# A port register must lie within 5% of the period of the mean arrival of all registers at every corner. The
# extraction of the routed wires is the baseline. An edit of the tree is judged by the change that it makes
# on the placement estimate, added to the extracted offsets: the estimate alone put the header output's far
# leaf 48 ps earlier than its extraction (run R), because the leaf's 75 um branch wire is slower than the
# estimate prices it, while an edit's change is read the same way before and after it.
namespace eval port_skew {
  variable edits 0

  # Offsets of the port registers as {pin {corner ps}}
  proc offset_table {} {
    lassign [offsets] rows means
    set table {}
    foreach row $rows {
      lassign $row pin corner time offset
      dict set table $pin $corner $offset
    }
    return $table
  }

  proc clock_net_of {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { error "port_skew: no pin $pin_name" }
    return [[[sta::sta_to_db_pin $pin] getNet] getName]
  }

  # {net {lo hi}}: the offsets of each clock net's port registers
  proc group_range {predicted} {
    set groups {}
    dict for {pin corners} $predicted {
      set net [clock_net_of $pin]
      dict for {corner offset} $corners {
        if {![dict exists $groups $net]} {
          dict set groups $net [list $offset $offset]
        } else {
          lassign [dict get $groups $net] lo hi
          dict set groups $net [list [expr {min($lo, $offset)}] [expr {max($hi, $offset)}]]
        }
      }
    }
    return $groups
  }

  proc driver_of {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { return $term }
    }
    return ""
  }

  proc input_of {inst} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL"} { return $term }
    }
    return ""
  }

  proc output_of {inst} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { return $term }
    }
    return ""
  }

  proc new_buffer {master_name x y} {
    variable edits
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "port_skew: no $master_name in the libraries" }
    incr edits
    set inst [odb::dbInst_create $block $master "port_skew_buffer_$edits"]
    set net [odb::dbNet_create $block "port_skew_net_$edits"]
    $net setSigType CLOCK
    [output_of $inst] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return [list $inst $net]
  }

  # Delay stage on a leaf net: a new buffer beside the leaf's driver takes over all of its loads.
  # Each edit returns the command that undoes it.
  proc add_delay {net_name master_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    lassign [new_buffer $master_name $x $y] buffer new_net
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      $term disconnect
      $term connect $new_net
      lappend loads $term
    }
    [input_of $buffer] connect $net
    return [list [namespace current]::undo_move $loads $net $buffer $new_net]
  }

  # Repeater on the branch to a late leaf's driver: a new buffer halfway between the branch's driver and the
  # leaf's driver drives the leaf's driver alone
  proc add_repeater {net_name master_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set leaf [[driver_of $net] getInst]
    set leaf_input [input_of $leaf]
    set branch [$leaf_input getNet]
    set parent [[driver_of $branch] getInst]
    lassign [$leaf getLocation] x1 y1
    lassign [$parent getLocation] x2 y2
    lassign [new_buffer $master_name [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] buffer new_net
    $leaf_input disconnect
    $leaf_input connect $new_net
    [input_of $buffer] connect $branch
    return [list [namespace current]::undo_move [list $leaf_input] $branch $buffer $new_net]
  }

  # A late leaf's driver hung one level up, on the net that drives its branch's driver, where a buffer
  # drives that net (never a clock gate's output)
  proc add_skip {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set leaf [[driver_of $net] getInst]
    set leaf_input [input_of $leaf]
    set branch [$leaf_input getNet]
    set parent [[driver_of $branch] getInst]
    set upper [[input_of $parent] getNet]
    set upper_driver [driver_of $upper]
    if {$upper_driver eq "" || ![string match "BUF*" [[[$upper_driver getInst] getMaster] getName]]} { return "" }
    $leaf_input disconnect
    $leaf_input connect $upper
    return [list [namespace current]::undo_reconnect $leaf_input $branch]
  }

  proc undo_move {loads net buffer new_net} {
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
  }

  proc undo_reconnect {term net} {
    $term disconnect
    $term connect $net
  }

  # Extracted offsets plus the estimate's change since the baseline estimate
  proc predict {extracted estimated_before} {
    estimate_parasitics -placement
    set now [offset_table]
    set predicted {}
    dict for {pin corners} $extracted {
      dict for {corner offset} $corners {
        if {![dict exists $now $pin $corner] || ![dict exists $estimated_before $pin $corner]} continue
        dict set predicted $pin $corner \
          [expr {$offset + [dict get $now $pin $corner] - [dict get $estimated_before $pin $corner]}]
      }
    }
    return $predicted
  }

  proc worst_of {predicted {pins ""}} {
    set worst 0
    dict for {pin corners} $predicted {
      if {$pins ne "" && ![dict exists $pins $pin]} continue
      dict for {corner offset} $corners { set worst [expr {max($worst, abs($offset))}] }
    }
    return $worst
  }

  # Worst slew (ps) at the clock pins of the registers, at any loaded corner
  proc clock_pin_slew {pins} {
    set worst 0
    foreach name [dict keys $pins] {
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
  }

  # The clock net whose port registers lie farthest from the mean is edited by the candidate that brings
  # them nearest the mean without taking any port register beyond the worst before it (or the target);
  # until every port register lies within target (ps), or no candidate helps. An edit may leave no clock
  # pin of the group slower than max_slew (ps). read_extraction reads the
  # extraction of the routed wires again at the end; log takes one line.
  proc balance {target max_slew read_extraction log} {
    set extracted [offset_table]
    estimate_parasitics -placement
    set estimated [offset_table]
    set predicted $extracted
    set done {}
    {*}$log [format "port skew before balancing: worst %.1f ps over %d port registers" \
      [worst_of $predicted] [dict size $predicted]]
    for {set round 1} {$round <= 12} {incr round} {
      set groups [group_range $predicted]
      set worst_net ""
      set worst 0
      dict for {net range} $groups {
        if {$net in $done} continue
        lassign $range lo hi
        set far [expr {max(-$lo, $hi)}]
        if {$far > $worst} { set worst $far; set worst_net $net }
      }
      if {$worst_net eq "" || $worst <= $target} break
      lappend done $worst_net
      set overall [worst_of $predicted]
      lassign [dict get $groups $worst_net] lo hi
      {*}$log [format "port skew round %d: %s, port registers %+.1f to %+.1f ps" $round $worst_net $lo $hi]
      # The group's registers, wherever an edit hangs them
      set members {}
      dict for {pin corners} $predicted {
        if {[clock_net_of $pin] eq $worst_net} { dict set members $pin 1 }
      }
      if {-$lo > $hi} {
        set candidates {}
        # On run R's routed database BUFx4f gave the most delay of BUFx24, x12, x6f and x4f on every leaf
        foreach master {BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
          lappend candidates [list add_delay $worst_net $master]
        }
      } else {
        set candidates [list [list add_skip $worst_net]]
        lappend candidates [list add_repeater $worst_net BUFx24_ASAP7_75t_L]
      }
      set best ""
      set best_far $worst
      foreach candidate $candidates {
        set undo [{*}$candidate]
        if {$undo eq ""} continue
        set trial [predict $extracted $estimated]
        set group_far [worst_of $trial $members]
        set trial_worst [worst_of $trial]
        set slew [clock_pin_slew $members]
        {*}$log [format "  %s: group %.1f ps, all port registers %.1f ps, clock pin slew %.1f ps" \
          $candidate $group_far $trial_worst $slew]
        if {$group_far < $best_far && $trial_worst <= max($overall, $target) && $slew <= $max_slew} {
          set best_far $group_far
          set best $candidate
        }
        {*}$undo
      }
      if {$best eq ""} {
        {*}$log "  no candidate helps; the net is left as it is"
        continue
      }
      {*}$best
      set predicted [predict $extracted $estimated]
      {*}$log [format "  applied %s: all port registers %.1f ps" $best [worst_of $predicted]]
    }
    {*}$log [format "port skew predicted after balancing: worst %.1f ps" [worst_of $predicted]]
    {*}$read_extraction
  }
}
