# Lobatse-TR timing views: the functional mode without input drivers (ps, fF)

# write_timing_model would add the driving cell of the clock ports to every
# arc of the view, and the chip times its own drivers. OpenSTA has no command
# that removes a driving cell, so set_driving_cell does nothing while the
# functional constraints are read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] lobatse_tr.func.sdc]
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
