# After global placement: clone high-fanout registers, then stitch the chains
source $::env(PROJECT_FLOW)/clone.tcl
source $::env(PROJECT_FLOW)/scan_stitch.tcl
