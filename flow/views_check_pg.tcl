# Netlist with supply pins, linked against the platform as LVS and power-aware simulation read it

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# No Liberty is read. The SRAM Liberty has no pg_pin groups, so the linker
# would take the SRAM cells without VDD and VSS and drop their connections
# with only a warning. A pin that the LEF master lacks fails the check instead.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  error "views_check_pg.tcl: $message"
}
set dropped [regexp -all -inline -line {^.*STA-0201.*$} $messages]
if {[llength $dropped]} {
  error "views_check_pg.tcl: [llength $dropped] pins of the netlist are not on their cells\
    ([join [lrange $dropped 0 3] {, }])"
}

# Every supply pin of every cell is connected, to a supply port of the block
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set open {}
set supplies {}
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open "[$instance getName]/[[$iterm getMTerm] getName]"
    } else {
      dict incr supplies "$type [$net getName]"
    }
  }
}
dict for {key count} $supplies {
  puts "views_check_pg.tcl: $count $key pins on net [lindex $key 1]"
}
puts "views_check_pg.tcl: [llength [$block getInsts]] cells"
if {[llength $open]} {
  error "views_check_pg.tcl: [llength $open] supply pins unconnected ([join [lrange $open 0 9] {, }])"
}
foreach key [dict keys $supplies] {
  if {[lindex $key 1] ni $ports} {
    error "views_check_pg.tcl: supply net [lindex $key 1] is no port of the block"
  }
}
if {[llength [lsort -unique [lmap key [dict keys $supplies] {lindex $key 0}]]] < 2} {
  error "views_check_pg.tcl: the netlist lacks power or ground connections"
}
puts "views_check_pg.tcl: passed"
