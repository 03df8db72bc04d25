# Floorplan and scan targets on a placed database
# openroad -exit -no_init scripts/check_floorplan.tcl from the project's root;
# ODB, SYNTH_ODB and CONFIG name other inputs, and SCAN=0 leaves the chains out
# for a database from before stitching

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

# Inputs default to the flow's global placement, as CI builds it
set results build/flow/results/asap7/lobatse_tr/base
set defaults [list ODB $results/3_3_place_gp.odb SYNTH_ODB $results/1_synth.odb CONFIG flow/config.mk]
foreach {name default} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
  if {![file readable $::env($name)]} {
    puts "FAIL  inputs                 $name = $::env($name) is not readable"
    exit 1
  }
}
set check_scan [expr {![info exists ::env(SCAN)] || $::env(SCAN) ne "0"}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core [$block getCoreArea]
set core_xmin [um [$core xMin]]
set core_ymin [um [$core yMin]]
set core_xmax [um [$core xMax]]
set core_ymax [um [$core yMax]]
set core_area [expr {($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]

# Flow settings
set config [read [open $::env(CONFIG)]]
proc setting {config name} {
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $config -> value]} {
    return $value
  }
  return ""
}
set top_layer [setting $config MAX_ROUTING_LAYER]
result [expr {$top_layer eq "M7"}] max_routing_layer "MAX_ROUTING_LAYER = '$top_layer', wanted M7"

# Starting utilization: synthesized cells and macros over the core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $synth_area / $core_area}]
result [expr {abs($utilization - 54.0) <= 1.0}] start_utilization \
  [format "%.2f%% (%.1f um2 of %.1f um2), wanted 54 +- 1" $utilization $synth_area $core_area]

# Outline
set aspect [expr {$die_w / $die_h}]
result [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] outline_aspect \
  [format "%.3f x %.3f um, %.4f, wanted 1.5 +- 1%%" $die_w $die_h $aspect]

# Macros: place, orientation and keep-out
set flush 0.3
set quarter [expr {($core_xmax - $core_xmin) / 4.0}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set windows {}
set history {}
foreach inst $macros {
  set box [$inst getBBox]
  set xmin [um [$box xMin]]
  set ymin [um [$box yMin]]
  set xmax [um [$box xMax]]
  set ymax [um [$box yMax]]
  set name [$inst getName]
  set orient [$inst getOrient]
  set at_south [expr {abs($ymin - $core_ymin) <= $flush}]
  set at_north [expr {abs($core_ymax - $ymax) <= $flush}]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      lappend windows $name
      set ok [expr {$orient eq "MY" && abs($xmin - $core_xmin) <= $flush && ($at_south || $at_north)}]
      result $ok macro_place "$name $orient at ([format %.3f $xmin], [format %.3f $ymin]), wanted MY flush west at a corner"
    }
    fakeregfile_128x64 {
      lappend history $name
      set ok [expr {$orient in {R0 MX} && $xmin >= $core_xmax - $quarter - 0.01 && ($at_south || $at_north)}]
      result $ok macro_place "$name $orient at ([format %.3f $xmin], [format %.3f $ymin]), wanted R0 or MX in the east quarter, flush north or south"
    }
    default {
      result 0 macro_place "$name is an unexpected macro"
    }
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 macro_halo "$name has no halo"
    continue
  }
  set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  set least [tcl::mathfunc::min {*}$sides]
  set keep_xmin [expr {[$box xMin] - round(($least - 0.05) * $dbu)}]
  set keep_ymin [expr {[$box yMin] - round(($least - 0.05) * $dbu)}]
  set keep_xmax [expr {[$box xMax] + round(($least - 0.05) * $dbu)}]
  set keep_ymax [expr {[$box yMax] + round(($least - 0.05) * $dbu)}]
  set intruders 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $keep_xmax && [$rbox xMax] > $keep_xmin && [$rbox yMin] < $keep_ymax && [$rbox yMax] > $keep_ymin} {
      incr intruders
    }
  }
  result [expr {$least >= 1.5 && $least <= 3.0 && $intruders == 0}] macro_halo \
    "$name halo [join [lmap side $sides {format %.2f $side}] /] um, $intruders rows inside it"
}
result [expr {[llength $windows] == 2 && [llength $history] == 3}] macro_count \
  "[llength $windows] fakeregfile_64x64, [llength $history] fakeregfile_128x64, wanted 2 and 3"

# Pins by interface: patterns, edge, span of the edge (a third, or between
# the window macros) and layers
set window_gap_low 0.0
set window_gap_high $die_h
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    if {[um [$box yMin]] < $die_h / 2} {
      set window_gap_low [expr {max($window_gap_low, [um [$box yMax]])}]
    } else {
      set window_gap_high [expr {min($window_gap_high, [um [$box yMin]])}]
    }
  }
}
set third_w [expr {$die_w / 3.0}]
set pin_rules {
  {{in_valid in_data* in_ready} west windows {M4 M6}}
  {{out_* ret_* dec_*} east all {M4 M6}}
  {{s_axi_*} north 0 {}}
  {{pt_out*} north 1 {M7}}
  {{scan_out*} north 2 {}}
  {{clk rst_n scan_en test_mode scan_in*} south 0 {}}
  {{pt_in*} south 1 {M7}}
}
set misplaced {}
set placed_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set rule ""
  foreach candidate $pin_rules {
    foreach pattern [lindex $candidate 0] {
      if {[string match $pattern $name] && $rule eq ""} {
        set rule $candidate
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$rule eq "" || [llength $bpins] == 0} {
    lappend misplaced "$name (no rule or no pin)"
    continue
  }
  lassign $rule patterns edge span layers
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side ""
  if {$x <= 0.2} { set side west }
  if {$x >= $die_w - 0.2} { set side east }
  if {$y <= 0.2} { set side south }
  if {$y >= $die_h - 0.2} { set side north }
  set ok [expr {$side eq $edge}]
  if {$ok && $span eq "windows"} {
    set ok [expr {$y >= $window_gap_low && $y <= $window_gap_high}]
  } elseif {$ok && $span ne "all"} {
    set ok [expr {$x >= $span * $third_w - 0.01 && $x <= ($span + 1) * $third_w + 0.01}]
  }
  if {$ok && [llength $layers]} {
    set ok [expr {$layer in $layers}]
  }
  if {$ok && [scan [string range $layer 1 end] %d] > 7} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced [format "%s on %s %s at (%.2f, %.2f)" $name $side $layer $x $y]
  }
  incr placed_pins
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "$placed_pins signal pins, [llength $misplaced] off their interface's edge, third or layer [lrange $misplaced 0 4]"
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq "M9"}] supply_pins "block supply pins on '$supply_layers', wanted M9"

# Scan
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set term [[$iterm getInst] findITerm $pin]
          if {$term ne "NULL"} {
            set next [$term getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Nets reached through buffers and delay cells that repair may have put on a chain
proc through_buffers {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend nets {*}[through_buffers $below]
      }
    }
  }
  return $nets
}

# The chain's last QN reaches its port through a few buffers or inverters
proc reaches_port {net name depth} {
  if {$name in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL" && [reaches_port $below $name [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match *sync* [$inst getName]]} {
    incr plain
  }
  if {[string match SDF* $master_name]} {
    incr scan_flops
  }
}
result [expr {$plain == 0 && $scan_flops > 0}] scan_swap "$scan_flops scan flops, $plain plain flops outside the synchronizers"

if {!$check_scan} {
  puts "SKIP  scan_chains            SCAN=0, the database is from before stitching"
} else {
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set wanted [expr {$chain == 15 ? "s_axi_aclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set problem ""
    while {$net ne "NULL" && $problem eq ""} {
      set next ""
      foreach reached [through_buffers $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            if {$next ne ""} {
              set problem "fork at [$net getName]"
            }
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      if {[string match *sync* [$next getName]]} {
        set problem "synchronizer [$next getName] in the chain"
      }
      if {[clock_source [[$next findITerm CLK] getNet]] ne $wanted} {
        set problem "[$next getName] is not on $wanted"
      }
      incr length
      if {$length > 100000} {
        set problem "loop"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$problem eq "" && ($net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]" 4])} {
      set problem "does not end on scan_out\[$chain\]"
    }
    result [expr {$problem eq "" && $length > 0}] scan_chain "chain $chain on $wanted, $length flops $problem"
    incr chained $length
    lappend lengths $length
  }
  set clk_lengths [lrange $lengths 0 14]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  result [expr {$spread <= 1}] scan_balance "clk chains of [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops"
  result [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops in a chain"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed[expr {$check_scan ? "" : ", scan chains not checked"}]"
