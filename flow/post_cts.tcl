# Clock tree completion and timing repair with propagated clocks

source $::env(PROJECT_FLOW)/clock_report.tcl
set block [ord::get_db_block]

# SRAMs onto the register tree
# Each SRAM clock pin goes to the nearest register leaf below its own net, so
# the SRAMs see about the same latency as the registers around them. The walk
# stops at clock gates, which keeps a free-running SRAM clock ungated.
set leaves_of {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [lindex [clock_tree_walk [$block findNet $net_name] 0] 2]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest [$block findNet $net_name]
  set best_distance inf
  foreach leaf [dict get $leaves_of $net_name] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  $iterm connect $nearest
  puts [format "post_cts.tcl: %s/%s on %s, driver %s dbu away" $inst_name $pin_name \
    [$nearest getName] $best_distance]
}

# Constraints with the tree in place
# The SDC takes its port budgets from the mean register latency once
# ::clock_tree_built is set. SDC_FILE is no longer defined at this stage, so
# the path comes in FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# AXI clock balance
# The tree builder balances each clock on its own, and the small axi_clk tree
# comes out far shorter than the clk tree, while the crossings between them
# are timed as synchronous. A chain of buffers is put at the s_axi_aclk root
# so that the mean register latencies agree at the slow corner. The first
# buffer also sharpens the slew at the root and adds less than the rest, so
# the chain is sized from the delay of the second one.
proc mean_register_latency {clock} {
  estimate_parasitics -placement
  return [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
}

proc add_axi_delay_buffer {index} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm s_axi_aclk] getNet]
  set loads [$port_net getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] axi_clock_delay_$index]
  set net [odb::dbNet_create $block axi_clock_delay_net_$index]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set clk_latency [mean_register_latency clk]
set shortfall [expr {$clk_latency - [mean_register_latency axi_clk]}]
add_axi_delay_buffer 0
set first [mean_register_latency axi_clk]
add_axi_delay_buffer 1
set second [mean_register_latency axi_clk]
if {$second <= $first} {
  error "post_cts.tcl: the second delay buffer on s_axi_aclk added no delay"
}
set count [expr {2 + max(0, round(($clk_latency - $second) / ($second - $first)))}]
for {set index 2} {$index < $count} {incr index} {
  add_axi_delay_buffer $index
}
puts [format "post_cts.tcl: axi_clk %s ps short of clk, %d delay buffers of %s ps" \
  [sta::format_time $shortfall 1] $count [sta::format_time [expr {$second - $first}] 1]]
detailed_placement
puts "post_cts.tcl: axi_clk [sta::format_time [expr {$clk_latency - [mean_register_latency axi_clk]}] 1] ps short of clk after balance"

# Port budgets again, now against the balanced trees
source $::env(FLOW_SDC)
report_corner_slack "post_cts.tcl before repair"

# Timing repair
# SLVT goes back on the list for data paths only. The tree is left as built.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack "post_cts.tcl after repair"
report_clock_tree
report_design_area
