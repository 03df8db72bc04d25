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
# The platform's rules hold one RC corner, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/eco_before.spef
read_spef -corner slow $::env(REPORTS_DIR)/eco_before.spef
read_spef -corner fast $::env(REPORTS_DIR)/eco_before.spef

source $::env(PROJECT_FLOW)/clock_report.tcl
report_corner_slack "eco.tcl before"

# Cells as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SRAM clock buffers
# The clock tree stage hangs each SRAM's clock pins on the nearest register
# leaf, up to 27 um away, and that wire slowed the leaf's edge for its
# registers. Each SRAM now takes its clock from a buffer of its own, placed
# at the leaf's driver.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm wclk] getNet]
  if {$net eq "NULL" || [[$inst findITerm rclk] getNet] ne $net} {
    error "eco.tcl: [$inst getName] has its two clock pins on different nets"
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

# Repair
# The same cells as in the flow, with SLVT allowed for setup. New and
# resized cells are placed among the locked cells of the routed block.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route
global_route -start_incremental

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
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_corner_slack "eco.tcl repaired"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
# Every signal net on a new, resized or moved cell loses its wires, so the
# router connects it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco.tcl: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# Routing, fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_ODB)
