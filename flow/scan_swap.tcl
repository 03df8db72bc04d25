# Scan swap: every plain flop becomes SDFHx1, synchronizer flops stay plain

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQ* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync* $name]} {
    incr kept
    continue
  }

  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output_term [$inst findITerm QN]
  set invert 0
  if {$output_term eq "NULL"} {
    set output_term [$inst findITerm Q]
    set invert 1
  }
  set output [$output_term getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped

  if {$output eq "NULL"} {
    continue
  }

  # DFFHQx4 gives Q and SDFHx1 only QN, so such a flop gets an inverter
  if {$invert} {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inv"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  } else {
    [$scan_flop findITerm QN] connect $output
  }
}

puts "scan_swap: $swapped flops swapped to SDFHx1, $inverted with an output inverter, $kept synchronizer flops kept"
