# Flat SS timing through the SRAMs, with the functional constraints as written

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Keep the driving cells of the functional constraints, which the timing
# views leave out. Without them clk and s_axi_aclk switch with no slew and no
# driver delay, and the crossings into the SRAMs move by tens of picoseconds.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# SRAM instances, at least one of each master that the flow names
set sram_cells {}
set placed {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $::env(SRAMS)} {
    lappend sram_cells $cell
    dict incr placed $master
  }
}
foreach master $::env(SRAMS) {
  if {![dict exists $placed $master]} {
    error "views_sram.tcl: no instance of $master in the block"
  }
}

set report [open $::env(OUT) w]
if {![llength $sram_cells]} {
  puts $report "worst slack at SS through the SRAMs: none, the flow names no SRAM"
  close $report
  return
}

# Worst path of each kind, with its two ends
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set slacks {}
foreach {label side option objects} [list "setup into" max -to $sram_inputs "hold into" min -to $sram_inputs \
                                          "setup from" max -from $sram_cells "hold from" min -from $sram_cells] {
  set end [lindex [find_timing_paths $option $objects -path_delay $side -group_path_count 1] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    close $report
    error "views_sram.tcl: no constrained path $label the SRAMs"
  }
  set figure [format "%s the SRAMs %.1f ps" $label [sta::time_sta_ui [$end slack]]]
  lappend slacks $figure
  puts $report "$figure, from [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
}
puts $report "worst slack at SS through the SRAMs: [join $slacks {, }]"
puts $report ""
close $report

# Worst paths in full
report_checks -path_delay max -to $sram_inputs -fields {slew cap input_pins} \
  -format full_clock_expanded -digits 2 >> $::env(OUT)
report_checks -path_delay max -from $sram_cells -fields {slew cap input_pins} \
  -format full_clock_expanded -digits 2 >> $::env(OUT)
