# Detailed routing of the timing ECO's nets, on the database that eco.tcl saved

read_db $::env(ODB)
set block [ord::get_db_block]

proc net_pins {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Both DRT-1231 stops of run eco_closure_3 were on scan-enable pins of scan
# flops, in leaf nets of the scan-enable tree that the ECO had not touched,
# and a net whose stored wires were destroyed before the router started never
# stopped it again. With ECO_FRESH_SCAN_ENABLE = 1 every net that reaches a
# scan flop's SE pin loses its wires here and is routed from its guides in
# this session, in place of a restart of about 25 to 45 minutes for each net
# that the router meets. The restart below stays for any other net.
set fresh 0
if {$::env(ECO_FRESH_SCAN_ENABLE)} {
  set fresh_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
      error "eco_route.tcl: scan flop [$inst getName] has no SE pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set fresh_nets [$net getName] $net
    }
  }
  if {![dict size $fresh_nets]} {
    error "eco_route.tcl: no scan-enable nets found"
  }
  dict for {name net} $fresh_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr fresh
    }
  }
  puts "eco_route.tcl: $fresh of [dict size $fresh_nets] scan-enable nets routed again from their guides"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [net_pins $net] > 1} {
    incr unrouted
    if {![llength [$net getGuides]]} {
      error "eco_route.tcl: [$net getName] has neither wires nor guides"
    }
  }
}
puts "eco_route.tcl: $unrouted nets to route"

# Nets with wires count as routed, so the router's first pass connects only
# the nets without wires, and the passes after it repair violations where
# they occur. Each pass walks the whole die (about 16 minutes at 14 threads
# on this block, however few nets changed). In a new session the router also
# marks about 320 spacing violations on M1 and M2 of the unmodified routed
# database. On closure_3 they stayed through the first three passes and went
# in the fourth, so the passes are capped at ECO_DROUTE_ITER = 4. What is left
# goes to eco_route_drc.rpt, and sign-off's routing and DRC checks judge the
# result.
#
# An untouched net can lose its pin access to a new neighbour, and the router
# then stops with DRT-1231. Such a net loses its wires, its name goes to
# RESTART_NETS, and the stage exits so that make starts it again in a new
# process, at most three times. A second detailed_route in the same session
# doubled the markers on closure_2 and closure_3, so the router is never
# started twice in one session.
set restart_file $::env(RESTART_NETS)
if {[file exists $restart_file]} {
  set channel [open $restart_file]
  set restart_nets [split [string trim [read $channel]] \n]
  close $channel
  foreach name $restart_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco_route.tcl: $name routed again after DRT-1231"
    }
  }
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(ECO_DROUTE_ITER) -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error $message
  }
  set channel [open $restart_file a]
  foreach {match pin} $pins {
    set name [[[$block findITerm $pin] getNet] getName]
    puts $channel $name
    puts "eco_route.tcl: $name loses its wires for $pin"
  }
  close $channel
  exit 3
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [net_pins $net] > 1} {
    puts "eco_route.tcl: [$net getName] has no wires"
    incr open
  }
}
if {$open} {
  error "eco_route.tcl: $open nets left without wires"
}

# Fill and supplies
# The clock tree's cells have been dont_touch since the tree stage, and
# global_connect passes over such cells without a message, so their supply
# pins would stay on no net. Every repair is done by now.
unset_dont_touch [get_cells *]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_ODB)
