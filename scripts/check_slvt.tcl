# SLVT share of the standard cells, and no SLVT cell in the clock network

set failures 0
set share_limit 25.0

proc result {ok item detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

if {![info exists ::env(ODB)]} {
  set ::env(ODB) build/flow/results/asap7/lobatse_tr/base/3_place.odb
}
if {![file readable $::env(ODB)]} {
  puts "FAIL  inputs                 ODB = $::env(ODB) is not readable"
  puts "check_slvt: failed"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Standard cells with a function: macros, taps, fill and decaps are left out,
# tie cells count
proc is_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_slvt {inst} {
  return [string match *_SL [[$inst getMaster] getName]]
}

# Share
set cells 0
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
  if {![is_counted $inst]} {
    continue
  }
  incr cells
  if {[is_slvt $inst]} {
    incr slvt
  } elseif {[string match *_L [[$inst getMaster] getName]]} {
    incr lvt
  }
}
if {$cells == 0} {
  result 0 slvt_share "no standard cells in $::env(ODB)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $share_limit}] slvt_share \
    [format "%d SLVT of %d standard cells, %.2f%%, at most %.0f%% (LVT %d, %.2f%%)" \
      $slvt $cells $share $share_limit $lvt [expr {100.0 * $lvt / $cells}]]
}

# Clock network: every cell between a clock port and the clock pins of the
# registers and macros, clock gates included
proc clock_cells {net depth} {
  upvar visited visited
  set found {}
  if {$depth == 0 || [info exists visited($net)]} {
    return $found
  }
  set visited($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_cells [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

foreach port {clk s_axi_aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 clock_slvt "clock port $port not found or unconnected"
    continue
  }
  set tree [lsort -unique [clock_cells [$bterm getNet] 64]]
  set gates 0
  set bad {}
  foreach inst $tree {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
    if {[is_slvt $inst]} {
      lappend bad "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  set detail "$port, [llength $tree] cells on clock nets ($gates clock gates, [expr {[llength $tree] - $gates}] others), [llength $bad] SLVT"
  if {[llength $bad]} {
    append detail ": [join [lrange $bad 0 4] {, }]"
  }
  result [expr {[llength $bad] == 0}] clock_slvt $detail
}

if {$failures > 0} {
  puts "check_slvt: $failures failed"
  exit 1
}
puts "check_slvt: all passed"
