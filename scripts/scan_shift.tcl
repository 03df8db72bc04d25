# Scan chains traced from each scan_in port, and the netlist for the shift run

if {![info exists ::env(ODB)] || ![info exists ::env(OUT)]} {
  puts "FAIL  inputs                 ODB and OUT must be set"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# SI pins and ports reached from a net through buffers, delay cells and inverters
proc successors {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth > 0 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[successors $below [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
}

# Chains
set lengths {}
set chained {}
set failures 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set problem ""
  set ended 0
  while {$problem eq "" && !$ended} {
    if {$net eq "NULL"} {
      set problem "open after $length flops"
      break
    }
    set flops {}
    set ports {}
    foreach item [successors $net 8] {
      lassign $item kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {$object eq $port} {
        lappend ports $object
      }
    }
    if {[llength $flops] > 1} {
      set problem "fork at [$net getName] into [llength $flops] SI pins"
    } elseif {[llength $flops] == 1 && [llength $ports]} {
      set problem "[$net getName] reaches both $port and an SI pin"
    } elseif {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[info exists seen($flop)]} {
        set problem "loop at [$flop getName]"
      } else {
        set seen($flop) $chain
        lappend chained $flop
        incr length
        set net [[$flop findITerm QN] getNet]
      }
    } elseif {[llength $ports]} {
      set ended 1
    } else {
      set problem "[$net getName] reaches neither an SI pin nor $port after $length flops"
    }
  }
  if {$problem eq "" && $length == 0} {
    set problem "scan_in\[$chain\] reaches $port with no flop between"
  }
  if {$problem eq ""} {
    puts [format "PASS  %-22s chain %d traced, %d flops" chain_trace $chain $length]
    lappend lengths $length
  } else {
    puts [format "FAIL  %-22s chain %d %s" chain_trace $chain $problem]
    lappend lengths -1
    incr failures
  }
}

# Every scan flop on exactly one chain
set off {}
foreach inst $scan_flops {
  if {![info exists seen($inst)]} {
    lappend off $inst
    incr off_masters([[$inst getMaster] getName])
  }
}
set detail "[llength $chained] of [llength $scan_flops] scan flops on a chain"
if {[llength $off]} {
  set masters [lmap name [lsort [array names off_masters]] {format "%s %d" $name $off_masters($name)}]
  append detail ", [llength $off] off the chains ([join $masters {, }]), for example [[lindex $off 0] getName]"
}
puts [format "%s  %-22s %s" [expr {[llength $off] ? "FAIL" : "PASS"}] chain_coverage $detail]
if {[llength $off]} {
  incr failures
}

set out [open $::env(OUT)/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  puts $out "$chain [lindex $lengths $chain]"
}
close $out

# Physical-only cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)/netlist.v
puts "scan_trace: $failures failed"
