# Bad cloning database: one clone takes its data from another register's source

read_db $::env(ODB)
set block [ord::get_db_block]

set clone ""
set other ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$clone eq "" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [regexp {_clone[0-9]+$} $name]} {
    set clone $inst
  } elseif {$other eq "" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![string match *clone* $name]} {
    set other $inst
  }
}
if {$clone eq "" || $other eq ""} {
  error "rewire_clone.tcl: no clone or no other register"
}
set data [$clone findITerm D]
$data disconnect
$data connect [[$other findITerm D] getNet]
puts "rewired [$clone getName]/D to the data of [$other getName]"
write_db $::env(OUT)
