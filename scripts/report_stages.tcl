# Worst register-to-register path of each pipeline stage on the two fixed-latency paths
# Usage: openroad -exit -no_init scripts/report_stages.tcl with ODB, SDC, SPEF (optional), OUT in the environment

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_db $::env(ODB)

# Liberty at SS
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*.lib*] {
  read_liberty $lib
}
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set period [get_property [get_clocks clk] period]
set out [open $::env(OUT) w]
puts $out "period_ps $period"

proc stage_cells {pattern} {
  return [get_cells -hierarchical -quiet $pattern]
}

# Each stage N is the worst path that ends on registers of stage N and
# starts on registers of stage N - 1. Its delay is the period less its slack.
foreach {path prefix first last} {sample sample_stage 1 12 decision decision_stage 1 12} {
  for {set stage $first} {$stage <= $last} {incr stage} {
    set from [stage_cells "*${prefix}[expr {$stage - 1}]_*"]
    set to [stage_cells "*${prefix}${stage}_*"]
    if {[llength $from] == 0 || [llength $to] == 0} {
      continue
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "$path $stage none"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $out [format "%s %d %.1f" $path $stage [expr {$period - $slack}]]
  }
}
close $out
