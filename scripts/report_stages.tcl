# Worst path into each pipeline stage of the two fixed-latency paths
# ODB, SDC and OUT from the environment; SPEF when the database is routed

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*{_RVT_,_LVT_,_SLVT_}SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set period [get_property [get_clocks clk] period]
set out [open $::env(OUT) w]
puts $out "period_ps $period"

# Stage patterns
# Stage N holds the registers named after it. Synthesis names a register that
# drives a module output after that output, so those are listed by their port
# names. The phase register closes the decision path, one edge after EPS.
set renamed {
  sample 7 {*u_interpolator.out_data* *u_interpolator.out_valid* *u_interpolator.out_slip*}
  decision 5 {*u_mueller_muller.error* *u_mueller_muller.error_valid*}
  decision 9 {*u_loop_filter.integrator*}
  decision 10 {*u_loop_filter.eps*}
  decision 11 {*u_phase.*}
}
set stages {}
for {set stage 0} {$stage <= 7} {incr stage} {
  lappend stages sample $stage [list "*sample_stage${stage}_*"]
}
for {set stage 0} {$stage <= 11} {incr stage} {
  lappend stages decision $stage [list "*decision_stage${stage}_*"]
}
set named {}
foreach {path stage patterns} $stages {
  foreach {renamed_path renamed_stage extra} $renamed {
    if {$renamed_path eq $path && $renamed_stage == $stage} {
      set patterns [concat $patterns $extra]
    }
  }
  lappend named $path $stage $patterns
}
set stages $named

# Worst path from any register into each stage
set registers [all_registers -clock_pins]
foreach {path stage patterns} $stages {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  set pins {}
  foreach cell $cells {
    set data [get_pins -quiet -of_objects $cell -filter "direction == input"]
    foreach pin $data {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    puts $out "$path $stage none"
    continue
  }
  set paths [find_timing_paths -from $registers -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$path $stage none"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $out [format "%s %d %.1f" $path $stage [expr {$period - $slack}]]
}
close $out
