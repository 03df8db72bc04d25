# Bad cloning database: the clones of one register are merged back into it

read_db $::env(ODB)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The net that carries the register's value to its loads, after its own
# output inverter if it has one
proc value_net {inst} {
  set net [output_net $inst]
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [string match INV* [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $inputs 0] getInst]]
  }
  return $net
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers with clones, by the loads they would have merged
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone[0-9]+$} [$inst getName] -> base]} {
    lappend clones($base) $inst
  }
}
set best ""
set best_loads 0
foreach base [lsort [array names clones]] {
  set original [$block findInst $base]
  if {$original eq "NULL"} {
    continue
  }
  set total [llength [functional_loads [value_net $original]]]
  foreach clone $clones($base) {
    incr total [llength [functional_loads [value_net $clone]]]
  }
  if {$total >= 40 && ($best eq "" || $total < $best_loads)} {
    set best $base
    set best_loads $total
  }
}
if {$best eq ""} {
  error "no register whose clones merge to 40 loads or more"
}

# The clones stay on their scan chains and lose their functional loads
set target [value_net [$block findInst $best]]
foreach clone $clones($best) {
  foreach iterm [functional_loads [value_net $clone]] {
    $iterm disconnect
    $iterm connect $target
  }
}
puts "merged [llength $clones($best)] clones into $best, $best_loads functional loads"
write_db $::env(OUT)
