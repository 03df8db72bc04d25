# Bad scan databases. CASE=skip takes one flop of chain 4 off the chain.
# CASE=damage inverts chain 7, shorts chain 11 from scan_in to scan_out and
# opens chain 13.

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_in_net {block chain} {
  return [[$block findBTerm "scan_in\[$chain\]"] getNet]
}

proc port_driver {block name} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on $name"
}

# The SI pin loaded by a net, through repair buffers
proc next_si {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_si [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc nth_si {block chain count} {
  set si [next_si [scan_in_net $block $chain]]
  for {set index 1} {$index < $count} {incr index} {
    set si [next_si [[[$si getInst] findITerm QN] getNet]]
  }
  return $si
}

set case $::env(CASE)

# Chain 4: the tenth flop is bypassed and its SI left open
if {$case eq "skip"} {
  set skipped [nth_si $block 4 10]
  set after [next_si [[[$skipped getInst] findITerm QN] getNet]]
  set previous [$skipped getNet]
  $skipped disconnect
  $after disconnect
  $after connect $previous
  puts "chain 4 skips [[$skipped getInst] getName]"
  write_db $::env(OUT)
  exit
}

# Chain 7: its end buffer and end inverter change places
set driver [port_driver $block "scan_out\[7\]"]
set master [[$driver getMaster] getName]
set other [expr {[string match BUF* $master] ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
$driver swapMaster [$db findMaster $other]
puts "chain 7 ends on $other instead of $master"

# Chain 11: the end driver reads scan_in
set driver [port_driver $block "scan_out\[11\]"]
set input [$driver findITerm A]
$input disconnect
$input connect [scan_in_net $block 11]
puts "chain 11 shorted through [$driver getName]"

# Chain 13: the twentieth SI pin is left open
set opened [nth_si $block 13 20]
$opened disconnect
puts "chain 13 open at [[$opened getInst] getName]"

write_db $::env(OUT)
