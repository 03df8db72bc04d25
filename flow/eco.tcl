# Timing ECO on the routed block, with extracted parasitics

# Corners and design
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The flow's final report extracted this database with the platform's
# rcx_patterns.rules. Extraction in this session leaves the routed wires in a
# state that the detailed router reads as thousands of violations, so the
# stage reads that SPEF instead. The rules hold one RC corner, so both
# corners read the same file.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

source $::env(PROJECT_FLOW)/clock_report.tcl
report_corner_slack "eco.tcl before"

# Cells and nets as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Global routes
# The routed block still holds the guides of the flow's global route, the
# same as its route.guide. grt::have_routes makes the global router rebuild
# its routes from them and stretch each route to its pins. Routes built by
# read_guides, or by global_route -start_incremental on its own, miss some
# pins, and repair_timing then stops in its first move with RSZ-0074. A full
# global_route changes nothing here, because it skips every routed net.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
set guide_file [open $::env(GUIDES)]
set file_nets [regexp -all -line {^[^ ()]+$} [read $guide_file]]
close $guide_file
puts "eco.tcl: $guided nets with guides in the database, $file_nets in [file tail $::env(GUIDES)]"
if {$guided != $file_nets || ![grt::have_routes]} {
  error "eco.tcl: the routed database does not hold the flow's guides"
}
remove_fillers
global_route -start_incremental

# SRAM clock buffers
# Each SRAM takes its clock from a buffer of its own. The tree stage builds
# them, and a database from an older flow, whose SRAM clock pins hang on a
# register leaf, gets them here, at the leaf's driver.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm wclk] getNet]
  if {$net eq "NULL" || [[$inst findITerm rclk] getNet] ne $net} {
    error "eco.tcl: [$inst getName] has its two clock pins on different nets"
  }
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -load_pins [get_pins [list [$inst getName]/wclk [$inst getName]/rclk]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer_$sram_buffers -net_name sram_clock_net_$sram_buffers
  incr sram_buffers
}
puts "eco.tcl: $sram_buffers SRAM clock buffers"

# Port buffers
# Stitching and hold repair left some scan inputs on a delay cell or a flop
# pin straight from the port, so each input port that meets anything but a
# buffer gets one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
    incr port_buffers
  }
}
puts "eco.tcl: $port_buffers input ports buffered"

# AXI clock balance
# The tree stage set the delay chain at the s_axi_aclk root on estimated
# wires. With extracted parasitics the chain is set again, by whole buffers,
# so that setup on the crossings into clk and back out of it both reach the
# repair margin where the other side has room. Hold repair below then pays
# for whatever the move costs the other way.
source $::env(PROJECT_FLOW)/clock_balance.tcl

proc crossing_slack {from to} {
  set path_end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  return [$path_end slack]
}

proc axi_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm s_axi_aclk] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axi_clock_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc pin_arrival {pin_name} {
  set pin [lindex [get_pins $pin_name] 0]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] axi_clk slow]
}

set chain [axi_chain]
if {[llength $chain] < 2} {
  error "eco.tcl: the s_axi_aclk delay chain has [llength $chain] buffers"
}
set step [expr {([pin_arrival [[lindex $chain end] getName]/A] - [pin_arrival [[lindex $chain 0] getName]/A]) \
  / ([llength $chain] - 1)}]
set into_clk [crossing_slack axi_clk clk]
set out_of_clk [crossing_slack clk axi_clk]
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set shift 0
if {$into_clk < $margin} {
  set shift [expr {-max(0, min(int(ceil(($margin - $into_clk) / $step)), int(floor(($out_of_clk - $margin) / $step))))}]
} elseif {$out_of_clk < $margin} {
  set shift [expr {max(0, min(int(ceil(($margin - $out_of_clk) / $step)), int(floor(($into_clk - $margin) / $step))))}]
}
set shift [expr {max($shift, 1 - [llength $chain])}]
puts [format "eco.tcl: setup %s ps into clk, %s ps out of clk, chain of %d buffers of %s ps, %+d" \
  [sta::format_time $into_clk 1] [sta::format_time $out_of_clk 1] [llength $chain] \
  [sta::format_time $step 1] $shift]
for {set count 0} {$count < abs($shift)} {incr count} {
  if {$shift > 0} {
    add_axi_delay_buffer
  } else {
    remove_axi_delay_buffer
  }
}

# Port registers
# The chip times the ports against the mean clk latency, and a port register
# must stay within 5% of the period of it. Run closure_2 had one south
# pass-through register 49.4 ps early at SS, on a short branch of the tree
# near the die's edge. Each port register more than the step's threshold
# early gets up to three buffers of its own ahead of its clock pin. A late
# one is only reported, since delaying the rest of the tree would move the
# mean and every crossing with it.
set threshold [expr {$::env(ECO_PORT_SKEW) * 1e-12}]
for {set round 0} {$round < 3} {incr round} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set early {}
  set late 0
  dict for {pin corners} [port_register_clock_pins clk] {
    set offset [expr {[dict get $corners slow] - $mean}]
    if {$offset < -$threshold} {
      lappend early $pin
    } elseif {$offset > $threshold} {
      incr late
    }
  }
  puts "eco.tcl: [llength $early] port registers early and $late late by more than\
    [sta::format_time $threshold 1] ps against the mean clk latency of [sta::format_time $mean 1] ps"
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    puts "eco.tcl: [[delay_register_clock $pin] getName] ahead of [get_full_name $pin]"
  }
}

# Repair
# The same cells as in the flow, with SLVT allowed for setup. Unchanged nets
# keep their extracted parasitics, and changed nets get global-route
# estimates. repair_timing picks that source only on a fully routed block,
# and the SRAM and port buffers' nets have no wires yet, so it is set here.
# Without it the changed nets get no wire load at all (EST-0027). New and
# resized cells are placed among the locked cells of the routed block.
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src detailed_routing
# Slew and capacitance on the extracted wires. Run closure_2's extracted scan
# enable tree reached 333 ps at SS on 21 clone pins against the limit of
# 320 ps, which the estimate of the flow had not shown. The margin is a share
# of the limit. The scan-enable nets are routed again from their guides after
# this repair, and with a margin of 3% six clone SE pins reached 323 ps in
# sign-off, so the slew margin is 10%.
repair_design -slew_margin 10 -cap_margin 3 -verbose
report_corner_slack "eco.tcl after repair_design"
# Setup is repaired by threshold-voltage swaps and gate sizing only. On
# closure_3's routed database the full move set made the worst slack worse,
# from -13.0 to -23.2 ps: each pin swap and buffer gives its nets estimated
# wires in place of extracted ones, and the estimate was off by more than
# the move gained (20 pin swaps took the worst slack to -46.8 ps on the way).
# A swap of threshold voltage keeps the cell's pins where they were (the
# ASAP7 VT variants differ only in their implant layers), so its nets keep
# their wires and their extracted parasitics.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# A master whose pins have the shapes of the one before it (a swap of
# threshold voltage) leaves the cell's wires as they were.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Capture registers
# repair_timing swaps the threshold voltage of the cells along a failing path
# but not of the register at its end. On closure_3 the worst path after it
# had SLVT cells all the way and an RVT register with 43 ps of setup time.
# Each register at a failing endpoint tries the faster variants with the same
# pins and keeps the first that raises both its own slack and the worst one.
proc faster_variants {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return {}
  }
  set names [expr {$vt eq "R" ? [list ${stem}SL ${stem}L] : [list ${stem}SL]}]
  set variants {}
  foreach name $names {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL" || [pin_shapes $cell] ne [pin_shapes $master]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend variants $name
    }
  }
  return $variants
}

proc endpoint_slack {pin} {
  return [[lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}

# The endpoints are kept by name, since a swap rebuilds the timing graph
# under the paths that found them.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set swaps 0
foreach name $endpoints {
  set pin [sta::find_pin $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set original [[$inst getMaster] getName]
  set slack [endpoint_slack $pin]
  set worst [sta::worst_slack -max]
  foreach variant [faster_variants [$inst getMaster]] {
    replace_cell [$inst getName] $variant
    if {[endpoint_slack $pin] > $slack && [sta::worst_slack -max] >= $worst} {
      puts [format "eco.tcl: %s %s to %s, slack %s to %s ps" [$inst getName] $original $variant \
        [sta::format_time $slack 1] [sta::format_time [endpoint_slack $pin] 1]]
      incr swaps
      break
    }
    replace_cell [$inst getName] $original
  }
}
puts "eco.tcl: $swaps capture registers swapped to a faster threshold voltage"
report_corner_slack "eco.tcl after capture registers"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_corner_slack "eco.tcl repaired"

proc same_cell {inst record} {
  lassign $record master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    return 0
  }
  if {[[$inst getMaster] getName] eq $master} {
    return 1
  }
  set old [[ord::get_db] findMaster $master]
  return [expr {$old ne "NULL" && [pin_shapes $old] eq [pin_shapes [$inst getMaster]]}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_cell $inst [dict get $before $name]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A routed net loses its wires when its pins changed (added, removed or
# swapped) or one of its cells was resized or moved. New nets have no wires
# yet. The incremental global route gives new guides to those of both kinds
# whose pins changed gcells, and every other net keeps the flow's guides.
set added 0
set swapped 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {![same_cell $inst [dict get $before $name]]} {
    dict set moved $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set touched {}
set unrouted 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [net_pins $net]] > 1} {
      incr unrouted
      if {[dict exists $pins_before [$net getName]]} {
        incr rerouted
      }
    }
    continue
  }
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [string range $pin 0 [string last / $pin]-1]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco.tcl: $added cells added, [dict size $moved] resized or moved, $swapped swapped to a master with the same pins"
puts "eco.tcl: [expr {[llength $touched] + $unrouted}] nets to route, [expr {[llength $touched] + $rerouted}] of them routed before"

# The kept wires take their tracks off the global router's capacity, so a
# crowded gcell edge can overflow where new buffers cluster. The overflow is
# reported and left to the detailed router.
global_route -end_incremental -allow_congestion -verbose

set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco.tcl: $unguided unrouted nets without guides"
}

# The detailed routing, fill and supplies are the next step's (eco_route.tcl),
# so that it can start again from this database.
write_db $::env(OUT_ODB)
