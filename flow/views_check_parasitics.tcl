# Netlist, SPEF and one mode's constraints as the chip reads them, at SS

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Every net of the netlist must be annotated. A driver whose net has no load
# (an unused input bit or SRAM read bit, a clock tree dummy load) has no wire
# to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  puts $annotation
  error "views_check_parasitics.tcl: report_parasitic_annotation gave no counts"
}

# Drivers are looked up by their exact name in the database. A pattern with
# escaped brackets misses bus bits (s_axi_araddr[0], u_macro/rdata_out[17]),
# and OpenSTA gives a port no net of its own, so a port's loads and an
# output port as a load were both missed.
set block [ord::get_db_block]
set unloaded 0
set missing {}
set unknown {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set slash [string last / $name]
  if {$slash < 0} {
    set driver [$block findBTerm $name]
  } else {
    set driver NULL
    set instance [$block findInst [string range $name 0 $slash-1]]
    if {$instance ne "NULL"} {
      set driver [$instance findITerm [string range $name $slash+1 end]]
    }
  }
  if {$driver eq "NULL"} {
    lappend unknown $name
    continue
  }
  set loads 0
  set net [$driver getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm getIoType] in {INPUT INOUT}} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {$bterm ne $driver && [$bterm getIoType] in {OUTPUT INOUT}} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "views_check_parasitics.tcl: $unannotated drivers unannotated, $unloaded of them without a load,\
  $partial partly annotated"
if {[llength $unknown]} {
  error "views_check_parasitics.tcl: [llength $unknown] unannotated drivers are not in the netlist\
    ([join [lrange $unknown 0 9] {, }])"
}
if {[llength $missing] || $partial} {
  error "views_check_parasitics.tcl: [llength $missing] drivers with loads lack parasitics\
    ([join [lrange $missing 0 9] {, }]), $partial partly annotated"
}

# The mode's constraints must read without a message
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  error "views_check_parasitics.tcl: $::env(SDC): $message"
}
if {[regexp -line {^(\[?(WARNING|ERROR)|Warning|Error).*$} $messages line]} {
  error "views_check_parasitics.tcl: $::env(SDC): $line"
}

report_clock_properties
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
puts "views_check_parasitics.tcl: passed"
