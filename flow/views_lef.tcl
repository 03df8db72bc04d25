# Abstract of the routed block

read_db $::env(ODB)

# A port without a pin shape would be left out of the abstract
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "views_lef.tcl: port [$bterm getName] has no pin shape"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(OUT)
