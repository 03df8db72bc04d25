# Parasitics of the routed block

read_db $::env(ODB)

# The platform's rules hold a single process corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)

# Without wires (a database before detailed routing) write_spef writes
# nothing and says so only in an INFO message
if {![file exists $::env(OUT)]} {
  error "views_spef.tcl: nothing was extracted from $::env(ODB)"
}
