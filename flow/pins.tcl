# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set third [expr {$width / 3.0}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Sample input on the west edge between the window macros, equalizer side on
# the east edge
set south_top 0.0
set north_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set ymin [expr {[$box yMin] / double($dbu)}]
  set ymax [expr {[$box yMax] / double($dbu)}]
  if {$ymin < $height / 2} {
    set south_top [expr {max($south_top, $ymax)}]
  } else {
    set north_bottom [expr {min($north_bottom, $ymin)}]
  }
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $south_top $north_bottom] \
  -pin_names [port_names $block {in_valid in_data* in_ready}]
set_io_pin_constraint -region right:* -pin_names [port_names $block {out_* ret_* dec_*}]

# AXI in the west third of the north edge, scan outputs in the east third
set_io_pin_constraint -region [format "top:0-%.3f" $third] -pin_names [port_names $block {s_axi_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {2 * $third}] $width] \
  -pin_names [port_names $block {scan_out*}]

# Clock, resets and test controls in the west third of the south edge
set_io_pin_constraint -region [format "bottom:0-%.3f" $third] \
  -pin_names [port_names $block {clk rst_n scan_en test_mode scan_in*}]

# Pass-through pins
# Spread evenly over the middle third of the south and north edges on M7, so
# that the 256 wires cross the datapath apart rather than in one bundle
set pitch 0.064
set offset 0.016
set count 256
set step [expr {max(1, int($third / $count / $pitch)) * $pitch}]
set start [expr {$offset + ceil(($third + ($third - $step * ($count - 1)) / 2.0 - $offset) / $pitch) * $pitch}]
for {set bit 0} {$bit < $count} {incr bit} {
  set x [expr {$start + $bit * $step}]
  place_pin -pin_name "pt_in\[$bit\]" -layer M7 -location [list $x 0] -pin_size {0.032 0.096} -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer M7 -location [list $x $height] -pin_size {0.032 0.096} -force_to_die_boundary
}

puts [format "pins: %d pass-through pins on M7 from x = %.3f to %.3f um, %.3f um apart" \
  [expr {2 * $count}] $start [expr {$start + ($count - 1) * $step}] $step]
