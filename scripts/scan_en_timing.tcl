# Timing of scan_en in the shift mode on a routed database, one corner a session
#   make scan-en-timing CORNER=SS|FF ODB=... SPEF=... REPORT=...
#
# The shift constraints time scan_en as an input of the test clock with its
# 4 ns budget. This reports the worst setup and hold path from scan_en and the
# number of endpoints that it reaches, with the sign-off parasitics of the
# database. It is a measurement: it stops with an error when an input is
# missing or no path is found, and it passes or fails nothing.

foreach var {CORNER ODB SPEF SDC REPORT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "scan_en_timing.tcl: $var is not set"
  }
}
if {$::env(CORNER) ni {SS FF}} {
  error "scan_en_timing.tcl: CORNER is SS or FF, not $::env(CORNER)"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libs [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_*{_RVT_,_LVT_,_SLVT_}$::env(CORNER)_nldm_2*.lib*] \
  [glob $platform/lib/NLDM/fakeregfile_*.lib]]
foreach file [concat $libs [list $::env(ODB) $::env(SPEF) $::env(SDC)]] {
  if {![file readable $file]} {
    error "scan_en_timing.tcl: $file cannot be read"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port budgets start from the mean latency of the port registers, which
# the constraints take only from propagated clocks
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
puts $out "scan_en in the shift mode, corner $::env(CORNER)"
puts $out "database $::env(ODB)"
puts $out "parasitics $::env(SPEF)"
puts $out "constraints $::env(SDC)"

set port [get_ports scan_en]
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    close $out
    error "scan_en_timing.tcl: no $label path from scan_en"
  }
  set worst [get_property [lindex $ends 0] slack]
  puts $out [format "%s: %d endpoints, worst slack %.1f ps at %s" $label [llength $ends] \
               $worst [get_full_name [get_property [lindex $ends 0] endpoint]]]
}
close $out

report_checks -from $port -path_delay max -format full_clock_expanded -digits 1
report_checks -from $port -path_delay min -format full_clock_expanded -digits 1
puts [exec cat $::env(REPORT)]
