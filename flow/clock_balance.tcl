# Register latencies and the AXI delay chain, for the tree and ECO stages

# Mean slow-corner latency of a clock's registers, or of the named ones
proc mean_register_latency {clock {instances {}}} {
  set latencies [lindex [::clock_arrival::measure $clock] 1]
  set values {}
  dict for {pin corners} $latencies {
    if {[llength $instances] == 0 || [dict exists $instances [get_full_name [$pin instance]]]} {
      lappend values [dict get $corners slow]
    }
  }
  if {[llength $values] == 0} {
    error "clock_balance.tcl: no $clock register latency to measure"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers at one end of the paths from one clock to the other
proc crossing_registers {from to side} {
  set instances {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end $side]
    dict set instances [get_full_name [$pin instance]] 1
  }
  return $instances
}

# Chain buffers are added and taken away at the s_axi_aclk port
proc add_axi_delay_buffer {} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst axi_clock_delay_$index] ne "NULL" || [$block findNet axi_clock_delay_net_$index] ne "NULL"} {
    incr index
  }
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
  return $buffer
}

proc remove_axi_delay_buffer {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm s_axi_aclk] getNet]
  set loads [$port_net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match axi_clock_delay_* [$buffer getName]]} {
    error "clock_balance.tcl: s_axi_aclk does not drive a chain buffer alone"
  }
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Clock pins of the registers on paths from and to the data ports
proc port_register_clock_pins {clock} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![string match {clk} [get_full_name $port]] && ![string match {s_axi_aclk} [get_full_name $port]]
        && ![string match {scan_*} [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match {scan_*} [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set registers {}
  foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach path_end [find_timing_paths -to $data_outputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      dict set pins $pin $corners
    }
  }
  return $pins
}

# A buffer of its own ahead of one register's clock pin
proc delay_register_clock {pin} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set index 0
  while {[$block findInst port_clock_delay_$index] ne "NULL" || [$block findNet port_clock_delay_net_$index] ne "NULL"} {
    incr index
  }
  set leaf_net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_clock_delay_$index]
  set net [odb::dbNet_create $block port_clock_delay_net_$index]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
