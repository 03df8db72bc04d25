# Port arcs of the slow timing view against flat timing of the routed block

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Arcs of the view: {pin {type,related {table {index values}}}} and {pin capacitance}
set arcs {}
set capacitance {}
set pin ""
set view [open $::env(LIBERTY)]
while {[gets $view line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set index {}
  } elseif {[regexp {^\s*(bus|pg_pin)\s*\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> values]} {
    set index [split [string map {" " ""} $values] ,]
  } elseif {[regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values] && [info exists table] && $related ne ""} {
    dict set arcs $pin $type,$related $table [list $index [split [string map {" " ""} $values] ,]]
    unset table
  }
}
close $view
if {![dict size $arcs]} {
  error "views_arcs.tcl: no timing arcs found in $::env(LIBERTY)"
}

# A scalar, or a table on the output load, linear between and beyond its points
proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# SRAM masters, whose view is typical only
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
proc on_macro {pin} {
  set instance [$pin instance]
  return [expr {$instance ne "NULL" && [[$instance cell] name] in $::macros}]
}

# Clock name and edge of a path, from its tag
proc path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc clock_ports {clock} {
  set ports {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend ports [get_full_name $source]
  }
  return [lsort $ports]
}

# Setup and hold of an input as write_timing_model takes them: data delay from
# the port against the capture latency, plus the register's own check, worst over
# the endpoints of each capture clock edge. Returns {type,related {rf {value span sram}}},
# where the span adds up the delays that the derates scale.
proc input_checks {port} {
  set found {}
  foreach rf {rise fall} {
    foreach {side type} {max setup min hold} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side \
        -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        set sense [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set value [ps [expr {$data - $latency + [$end margin]}]]
        } else {
          set value [ps [expr {$latency - $data + [$end margin]}]]
        }
        set key ${type}_$sense,[join [clock_ports $clock]]
        if {![dict exists $found $key $rf] || $value > [lindex [dict get $found $key $rf] 0]} {
          set span [ps [expr {abs($data) + abs($latency) + abs([$end margin])}]]
          dict set found $key $rf [list $value $span [on_macro [$path pin]]]
        }
      }
    }
  }
  return $found
}

# Time of the launch edge of a register path. Timing puts the launch edge of a
# clock that is faster than the capture clock in a later period (clk launches
# at 889 ps for an s_axi_aclk capture at 1778 ps). The data arrival carries that
# offset and the path's own arrival does not, and the offset must be whole
# periods of the launch clock.
proc launch_time {end path clock edge} {
  set clock_object [sta::find_clock $clock]
  set offset [expr {[$end data_arrival_time] - [$path arrival]}]
  set periods [expr {$offset / [$clock_object period]}]
  if {abs($periods - round($periods)) > 1e-3} {
    error "views_arcs.tcl: launch offset [ps $offset] ps of the path to [get_full_name [$end pin]]\
      is not a whole number of $clock periods"
  }
  return [expr {[$clock_object time $edge] + $offset}]
}

# Clock to output as the latest arrival at the port after the launch edge. Paths
# from input ports are combinational arcs of the view and are left out.
proc output_delays {port} {
  set found {}
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 50 -endpoint_path_count 50]
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set path [$end path]
      if {[[[$path start_path] pin] is_top_level_port]} continue
      set launch [path_clock $path]
      if {![llength $launch]} continue
      lassign $launch clock edge
      set value [ps [expr {[$end data_arrival_time] - [launch_time $end $path $clock $edge]}]]
      set key [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}],[join [clock_ports $clock]]
      if {![dict exists $found $key $rf] || $value > [lindex [dict get $found $key $rf] 0]} {
        dict set found $key $rf [list $value $value [on_macro [[$path start_path] pin]]]
      }
    }
  }
  return $found
}

# Sample of the ports, spread evenly over each direction in name order
set sample_size $::env(SAMPLE)
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[clock_ports [get_name $clock]]
}
set inputs {}
set outputs {}
set port_objects {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set port_objects $name $port
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $clock_sources} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}
proc spread {names size} {
  set names [lsort -dictionary $names]
  if {$size <= 0 || [llength $names] <= $size} {
    return $names
  }
  set picked {}
  for {set i 0} {$i < $size} {incr i} {
    lappend picked [lindex $names [expr {$i * [llength $names] / $size}]]
  }
  return $picked
}
set ports [concat [spread $inputs $sample_size] [spread $outputs $sample_size]]

# Worst slacks at the SRAMs as this session times them, without input drivers
set sram_slacks {}
set sram_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macros} {
    lappend sram_cells $cell
  }
}
if {[llength $sram_cells]} {
  set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
  foreach {label side option objects} [list "setup into" max -to $sram_inputs "hold into" min -to $sram_inputs \
                                            "setup from" max -from $sram_cells "hold from" min -from $sram_cells] {
    set end [lindex [find_timing_paths $option $objects -path_delay $side -group_path_count 1] 0]
    if {$end ne "" && ![$end is_unconstrained]} {
      lappend sram_slacks [format "%s the SRAMs %.1f ps" $label [ps [$end slack]]]
    }
  }
}

# Flat figures with the constraints as written, then without the derates,
# which write_timing_model leaves out
set flat {}
foreach port $ports {
  set object [dict get $port_objects $port]
  dict set flat $port [expr {$port in $inputs ? [input_checks $object] : [output_delays $object]}]
}
unset_timing_derate
set underated {}
foreach port $ports {
  set object [dict get $port_objects $port]
  dict set underated $port [expr {$port in $inputs ? [input_checks $object] : [output_delays $object]}]
}

# Comparison, one line per arc and transition
set tolerance $::env(TOLERANCE)
set report [open $::env(OUT) w]
puts $report [format "%-24s %-30s %-4s %9s %9s %9s %8s %8s %8s  %s" \
  port arc edge view flat underated diff exact allowed sram]
set compared 0
set missing 0
set worst {diff 0 exact 0 excess -1e9 line ""}
set sram_arcs {}
foreach port $ports {
  dict for {key transitions} [dict get $flat $port] {
    dict for {rf entry} $transitions {
      lassign $entry value span sram
      set underated_value [lindex [dict get $underated $port $key $rf] 0]
      set table [expr {$port in $inputs ? "${rf}_constraint" : "cell_$rf"}]
      if {![dict exists $arcs $port $key $table]} {
        puts $report [format "%-24s %-30s %-4s %9s %9.2f %9.2f" $port $key $rf missing $value $underated_value]
        incr missing
        continue
      }
      set load 0
      if {$port ni $inputs} {
        set load [expr {[dict get $capacitance $port] + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [dict get $port_objects $port] max]]}]
      }
      set view_value [table_value [dict get $arcs $port $key $table] $load]
      set diff [expr {$view_value - $value}]
      set exact [expr {$view_value - $underated_value}]
      set allowed [expr {$tolerance + ($sram ? 0.10 : 0.05) * $span}]
      set line [format "%-24s %-30s %-4s %9.2f %9.2f %9.2f %8.2f %8.2f %8.2f  %s" \
        $port $key $rf $view_value $value $underated_value $diff $exact $allowed [expr {$sram ? "sram" : ""}]]
      puts $report $line
      incr compared
      if {$sram} {
        dict set sram_arcs $port 1
      }
      if {abs($diff) > abs([dict get $worst diff])} {
        dict set worst diff $diff
      }
      if {abs($exact) > abs([dict get $worst exact])} {
        dict set worst exact $exact
      }
      if {abs($diff) - $allowed > [dict get $worst excess]} {
        dict set worst excess [expr {abs($diff) - $allowed}]
        dict set worst line $line
      }
    }
  }
}
# Arcs of the view that the flat timing did not give
set uncompared 0
foreach port $ports {
  if {![dict exists $arcs $port]} continue
  dict for {key tables} [dict get $arcs $port] {
    foreach table [dict keys $tables] {
      if {![regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $table -> first second]} continue
      set rf [expr {$first ne "" ? $first : $second}]
      if {![dict exists $flat $port $key $rf] && [string match *,* $key]
          && [lindex [split $key ,] 0] in {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge}} {
        puts $report [format "%-24s %-30s %-4s %9s" $port $key $rf "not in flat timing"]
        incr uncompared
      }
    }
  }
}

puts $report ""
puts $report "ports [llength $ports] of [expr {[llength $inputs] + [llength $outputs]}], arcs compared $compared,\
  missing from the view $missing, in the view only $uncompared"
puts $report [format "worst difference to flat %.2f ps, to flat without derates %.2f ps" [dict get $worst diff] [dict get $worst exact]]
puts $report "allowance $tolerance ps plus 5% of the span, 10% on an SRAM path"
puts $report "closest to its allowance: [dict get $worst line]"
puts $report "resting on the SRAM model: [lsort -dictionary [dict keys $sram_arcs]]"
puts $report "worst slack at SS with the SRAM model, without input drivers: [join $sram_slacks {, }]"
close $report

puts [format "views_arcs.tcl: %d arcs, worst difference %.2f ps (%.2f ps without derates)" \
  $compared [dict get $worst diff] [dict get $worst exact]]
if {!$compared} {
  error "views_arcs.tcl: no arc was compared"
}
if {$missing} {
  error "views_arcs.tcl: $missing arcs of the flat timing are missing from the view"
}
if {[dict get $worst excess] > 0} {
  error "views_arcs.tcl: beyond the allowance: [dict get $worst line]"
}
