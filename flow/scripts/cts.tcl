# Clock tree preparation

# Clock wires
# The platform estimates clock wires at the M1-M2 average (51 ohm/um); the trunks run on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, which
# doubles the hold buffers on their inputs. Their clock pins are taken off the clock nets here and hung on
# the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock pins taken off the tree: [llength $::macro_clock_pins]"
