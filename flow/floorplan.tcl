# SRAM placement by master name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO_UM)

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# The macro pins sit on M4 at 0.096 um steps from 0.108 um, so an origin on a
# multiple of 0.048 um in y puts every pin on an M4 track in R0 and MY
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc put_macro {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %-3s at (%.3f, %.3f)-(%.3f, %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set windows [macros_of $block fakeregfile_64x64]
set history [macros_of $block fakeregfile_128x64]
if {[llength $windows] != 2 || [llength $history] != 3} {
  error "floorplan: expected 2 fakeregfile_64x64 and 3 fakeregfile_128x64, found [llength $windows] and [llength $history]"
}

# Window macros
# Flush with the west edge at the south-west and north-west corners. MY turns
# their pins, which face west in R0, toward the core.
set window_height [expr {[[[lindex $windows 0] getMaster] getHeight] / double($dbu)}]
set north_y [on_grid [expr {$core_ymax - $window_height}] 0.048]
put_macro [lindex $windows 0] $core_xmin $core_ymin MY $halo
put_macro [lindex $windows 1] $core_xmin $north_y MY $halo

# History macros
# 3 x 33.6 um does not fit in one column, so two columns stand in the east
# quarter with a routing channel between them. The pins stay on the west side
# (R0), facing the MM detector, and the band-edge history takes the west
# column, nearest its detector.
set band_edge [lsearch -all -glob [lmap inst $history {$inst getName}] *band_edge*]
if {[llength $band_edge] == 1} {
  set history [concat [lreplace $history $band_edge $band_edge] [lindex $history $band_edge]]
}
set history_width [expr {[[[lindex $history 0] getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[[lindex $history 0] getMaster] getHeight] / double($dbu)}]
set quarter [expr {($core_xmax - $core_xmin) / 4.0}]
set channel [expr {max(4.0, min(12.0, $quarter - 2 * $history_width - 4.0))}]
# One grid step east, so that rounding keeps the column inside the quarter
set west_column [on_grid [expr {$core_xmax - $quarter + 0.054}] 0.054]
set east_column [on_grid [expr {$west_column + $history_width + $channel}] 0.054]
set north_y [on_grid [expr {$core_ymax - $history_height}] 0.048]
put_macro [lindex $history 0] $east_column $north_y R0 $halo
put_macro [lindex $history 1] $east_column $core_ymin R0 $halo
put_macro [lindex $history 2] $west_column $core_ymin R0 $halo

puts "floorplan: placed [expr {[llength $windows] + [llength $history]}] macros, halo $halo um"
