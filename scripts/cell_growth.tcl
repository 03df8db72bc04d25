# Placed cells of a layout database against the synthesized netlist, by origin
# Usage: SYNTH_ODB=... ODB=... openroad -exit -no_init scripts/cell_growth.tcl

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_names [dict create]
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  dict set synth_names [$inst getName] 1
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Origin by name, in the order the flow adds cells
set origins {
  scan        {*_q_inv scan_in_buffer_* scan_out_driver_*}
  tap         {TAP_* PHY_*}
  register_clone {*_clone*}
  clock_tree  {clkbuf_* clkload* sram_clock_buffer_* axi_clock_delay_* port_clock_delay_*}
  hold        {hold*}
  port        {input* output* port_buffer_*}
  repair      {place* cts* grt* route* eco* clone* rebuffer* split* wire* max_length* max_cap* load_slew* gain* buffer*}
}
set counts [dict create synthesized 0]
foreach {origin patterns} $origins {
  dict set counts $origin 0
}
dict set counts tie 0
dict set counts other 0
set others [dict create]
set fill 0
set kept 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill
    continue
  }
  if {[dict exists $synth_names $name]} {
    dict incr counts synthesized
    incr kept
    continue
  }
  set found other
  foreach {origin patterns} $origins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $origin
        break
      }
    }
    if {$found ne "other"} break
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set found tie
  }
  dict incr counts $found
  if {$found eq "other"} {
    regsub {[0-9_\[\].].*$} $name {} prefix
    dict incr others $prefix
  }
}

set total 0
dict for {origin count} $counts {
  incr total $count
}
puts [format "%-28s %8d" "synthesized netlist" [dict size $synth_names]]
puts [format "%-28s %8d" "synthesized, removed" [expr {[dict size $synth_names] - $kept}]]
dict for {origin count} $counts {
  puts [format "%-28s %8d" $origin $count]
}
puts [format "%-28s %8d" "placed cells" $total]
puts [format "%-28s %8d" "fill and decap (not counted)" $fill]
foreach {prefix count} [lrange [lsort -stride 2 -integer -index 1 -decreasing $others] 0 9] {
  puts [format "  other %-20s %8d" $prefix $count]
}

# Hold buffers by the first cell past the chain of buffers and inverters
# that they sit in
proc hold_sink {inst depth} {
  if {$depth > 40} {
    return "chain over 40 buffers"
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    return "output port"
  }
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set other [$sink getInst]
    if {[string match hold* [$other getName]] || [regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} {
      return [hold_sink $other [expr {$depth + 1}]]
    }
    if {[[$other getMaster] isBlock]} {
      return "SRAM input"
    }
    if {[string match *DF* [[$other getMaster] getName]]} {
      return "register [[$sink getMTerm] getName]"
    }
    return "logic gate"
  }
  return "no sink"
}

set sinks [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr sinks [hold_sink $inst 0]
  }
}
foreach {sink count} [lsort -stride 2 -integer -index 1 -decreasing $sinks] {
  puts [format "  hold before %-16s %8d" $sink $count]
}
