# Clock tree setup, before clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um, well above the M5 that
# carries the trunks, which overstates insertion delay and buffering
set_wire_rc -clock -layer M5

# The tree is built from RVT buffers (CTS_BUF_LIST). SLVT is barred here as
# well because repair_clock_nets picks its own buffers, and post_cts.tcl lifts
# the bar again before timing repair.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# SRAM clock pins
# The LEF marks rclk and wclk as signal pins, so they are found by name. The
# tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so their clock pins are taken off the net here
# and post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {rclk wclk}} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts.tcl: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
