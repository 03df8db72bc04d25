# Bad SLVT databases. CASE=share swaps logic cells to SLVT until they are 30%
# of the standard cells. CASE=clock puts an SLVT buffer ahead of a clock gate.

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|ICG)} [$master getName]]}]
}

if {$::env(CASE) eq "share"} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set wanted [expr {int(0.30 * $cells) + 1}]
  set swapped 0
  foreach inst [$block getInsts] {
    if {$slvt >= $wanted} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![is_logic $inst] || ![regsub {_(R|L)$} $name _SL twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr slvt
      incr swapped
    }
  }
  puts "swapped $swapped cells, $slvt SLVT of $cells"
} else {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
  }
  set clock [$gate findITerm CLK]
  set source [$clock getNet]
  set buffered [odb::dbNet_create $block "[$gate getName]_clk_slvt"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] "[$gate getName]_clk_buffer"]
  $clock disconnect
  $clock connect $buffered
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffered
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SLVT clock buffer [$buffer getName] ahead of [$gate getName]"
}
write_db $::env(OUT)
