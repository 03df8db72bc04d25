# Constraints for global route with the built tree

# The ports' budgets follow the mean register latency, as after the tree, and
# the clock wires are estimated on M5 as in the tree stage
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_SDC)
