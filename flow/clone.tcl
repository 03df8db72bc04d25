# Register cloning: loads split by location into groups of at most CLONE_MAX_FANOUT

set block [ord::get_db_block]
set limit $::env(CLONE_MAX_FANOUT)

# Resets and configuration are quasi-static, so repair buffers them instead
set excluded {*sync* *reset* u_registers.*}

proc load_terms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Buffer names below a net and the number of other loads they reach
proc buffer_tree {net} {
  set names {}
  set leaves 0
  foreach iterm [load_terms $net] {
    set inst [$iterm getInst]
    set below [[output_term $inst] getNet]
    if {[string match BUF* [[$inst getMaster] getName]] && $below ne "NULL"} {
      lassign [buffer_tree $below] under count
      lappend names [$inst getName] {*}$under
      incr leaves $count
    } else {
      incr leaves
    }
  }
  return [list $names $leaves]
}

# Halve along the longer side until each group fits
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

proc copy_cell {block inst name} {
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  return $copy
}

# Flops outside the synchronizers, resets and configuration
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend candidates $inst
  }
}

set cloned 0
set clones 0
set unbuffered 0
set worst_before 0
foreach inst $candidates {
  set driver $inst
  set net [[output_term $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }

  # A flop whose QN feeds one inverter is cloned together with it
  set inverter ""
  set loads [load_terms $net]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    set only [[lindex $loads 0] getInst]
    if {[string match INV* [[$only getMaster] getName]] && [[output_term $only] getNet] ne "NULL"} {
      set inverter $only
      set driver $only
      set net [[output_term $only] getNet]
    }
  }

  # Synthesis buffers wide fanout, so a tree that ends on too many loads is
  # taken out first and the flop then drives those loads itself
  lassign [buffer_tree $net] buffers leaves
  if {$leaves <= $limit} {
    continue
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
    incr unbuffered [llength $buffers]
    set net [[output_term $driver] getNet]
  }
  set loads [load_terms $net]
  if {[llength $loads] <= $limit} {
    continue
  }
  set worst_before [expr {max($worst_before, [llength $loads])}]

  set groups [split_loads $loads $limit]
  set name [$inst getName]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set copy [copy_cell $block $inst "${name}_clone$index"]
    set copy_net [odb::dbNet_create $block "${name}_clone${index}_q"]
    [output_term $copy] connect $copy_net
    set cells [list $copy]
    if {$inverter ne ""} {
      set copy_inverter [odb::dbInst_create $block [$inverter getMaster] "${name}_clone${index}_inv"]
      [$copy_inverter findITerm A] connect $copy_net
      set copy_net [odb::dbNet_create $block "${name}_clone${index}_qi"]
      [output_term $copy_inverter] connect $copy_net
      lappend cells $copy_inverter
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach cell $cells {
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
    }
    incr clones
  }
  incr cloned
}

if {$clones > 0} {
  global_connect
  detailed_placement
}

puts "clone: $cloned registers above $limit loads (worst $worst_before), $unbuffered buffers taken out,\
$clones clones added and legalized"
