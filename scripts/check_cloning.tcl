# Register fanout after cloning, on a placed or routed database

set failures 0
set limit 24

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
  puts "check_cloning: failed"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Sinks below a net. Buffers are looked through, because repair puts buffer
# trees between a register and its loads, and the register is charged with the
# loads at the leaves. An inverter is looked through only when it is the
# register's sole load (the output inverter of a DFFHQx4 that scan swap
# replaced, cloned with its flop). Any other inverter is logic and counts as
# one load, unless through_logic is set for the informative figure.
proc sinks {iterms bterms} {
  set count [llength $bterms]
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc loads {net through_logic {first 1}} {
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  set sole [expr {[sinks $iterms $bterms] == 1}]
  set count [llength $bterms]
  foreach iterm $iterms {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below [output_net $inst]
    set follow [regexp {^(BUF|HB)} $master]
    if {[string match INV* $master] && ($through_logic || ($first && $sole))} {
      set follow 1
    }
    if {$follow && $below ne "NULL"} {
      incr count [loads $below $through_logic 0]
    } else {
      incr count
    }
  }
  return $count
}

# Synchronizer flops (reset and data) and the configuration block u_registers
# are left out, since their fanout is quasi-static and is buffered by repair
set registers 0
set excluded_sync 0
set excluded_config 0
set fanouts {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  incr registers
  set name [$inst getName]
  if {[string match *sync* $name]} {
    incr excluded_sync
    continue
  }
  if {[string match u_registers.* $name]} {
    incr excluded_config
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  lappend fanouts [list $name [loads $net 0] [sinks [$net getITerms] [$net getBTerms]] [loads $net 1]]
}
set checked [llength $fanouts]
result [expr {$checked > 0}] registers \
  "$registers registers, $excluded_sync synchronizer flops and $excluded_config in u_registers excluded, $checked checked"
if {$checked == 0} {
  puts "check_cloning: failed"
  exit 1
}

# Worst fanout
set fanouts [lsort -integer -decreasing -index 1 $fanouts]
set over {}
foreach item $fanouts {
  if {[lindex $item 1] > $limit} {
    lappend over $item
  }
}
lassign [lindex $fanouts 0] worst_name worst_loads worst_direct
set direct [tcl::mathfunc::max {*}[lmap item $fanouts {lindex $item 2}]]
result [expr {[llength $over] == 0}] register_fanout \
  "worst $worst_loads loads ($worst_name), [llength $over] registers above $limit, largest direct net $direct pins"
foreach item [lrange $over 0 9] {
  puts [format "      %-22s %s drives %d loads" over_limit [lindex $item 0] [lindex $item 1]]
}

# Loads behind logic inverters, reported but not judged
lassign [lindex [lsort -integer -decreasing -index 3 $fanouts] 0] name - - cone
puts "      inverted_cone          worst $cone loads through logic inverters too ($name), not judged"

# Clones against their originals
# signoff's rtl check finds no partner for a cloned register, so each clone
# is compared here with the register it was copied from: the same cell
# function, and the same sources on every input but the scan input, looking
# up through buffers and through the clock tree. Its output inverter, where
# the original has one, must be the same kind of cell.
proc cell_function {inst} {
  set function [[$inst getMaster] getName]
  regexp {^([A-Z0-9]+?)x[p0-9]+_} [[$inst getMaster] getName] -> function
  return $function
}

proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc sole_inverter {inst} {
  set net [output_net $inst]
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend inputs [$iterm getInst]
    }
  }
  if {[llength $inputs] == 1 && [string match INV* [[[lindex $inputs 0] getMaster] getName]]} {
    return [lindex $inputs 0]
  }
  return ""
}

set clones 0
set mismatches {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || ![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> base]} {
    continue
  }
  incr clones
  set original [$block findInst $base]
  if {$original eq "NULL"} {
    lappend mismatches "[$inst getName] has no original"
    continue
  }
  if {[cell_function $inst] ne [cell_function $original]} {
    lappend mismatches "[$inst getName] is a [cell_function $inst], its original a [cell_function $original]"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "SI"} {
      continue
    }
    set other [$original findITerm $pin]
    if {[$iterm getNet] eq "NULL" || $other eq "NULL" || [$other getNet] eq "NULL"
        || [source_net [$iterm getNet]] ne [source_net [$other getNet]]} {
      lappend mismatches "[$inst getName]/$pin has another source than its original"
    }
  }
  set inverter [sole_inverter $inst]
  set original_inverter [sole_inverter $original]
  if {($inverter eq "") != ($original_inverter eq "")
      || ($inverter ne "" && [cell_function $inverter] ne [cell_function $original_inverter])} {
    lappend mismatches "[$inst getName] differs from its original in its output inverter"
  }
}
result [expr {[llength $mismatches] == 0}] clone_identity \
  "$clones clones, [llength $mismatches] differ from their originals in function or input sources"
foreach line [lrange $mismatches 0 9] {
  puts "      clone_mismatch         $line"
}

if {$failures > 0} {
  puts "check_cloning: $failures failed"
  exit 1
}
puts "check_cloning: all passed"
