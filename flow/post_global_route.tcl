# Clock tree and slack after global route

source $::env(PROJECT_FLOW)/clock_report.tcl
report_corner_slack "post_global_route.tcl"
report_clock_tree
