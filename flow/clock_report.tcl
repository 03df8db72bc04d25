# Clock tree walk and slack summaries for the clock tree and global route hooks

# Buffers and clock gates below a clock net, and the nets among them that
# clock registers. With through_gates 0 the walk stops at clock gates, so
# that only ungated leaves are returned.
proc clock_tree_walk {root {through_gates 1}} {
  set buffers {}
  set gates {}
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        if {!$through_gates} {
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
          set has_registers 1
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
    if {$has_registers} {
      lappend leaves $net
    }
  }
  return [list $buffers $gates $leaves]
}

proc report_corner_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set line [format "%s %-4s" $label $corner]
    foreach {name min_max} {setup max hold min} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
      append line [format "  %s WNS %8s TNS %10s" $name $worst $total]
    }
    puts $line
  }
}

# Buffer count, Vt and register latency of each clock tree. Latency is
# read at every register clock pin, so SRAMs are listed on their own.
proc report_clock_tree {} {
  set block [ord::get_db_block]
  foreach port {clk s_axi_aclk} {
    lassign [clock_tree_walk [[$block findBTerm $port] getNet]] buffers gates leaves
    set masters {}
    foreach inst [concat $buffers $gates] {
      dict incr masters [[$inst getMaster] getName]
    }
    set slvt [llength [dict filter $masters key *_SL]]
    puts [format "clock tree %-10s %5d buffers, %4d gates, %4d leaf nets, %d SLVT masters: %s" \
      $port [llength $buffers] [llength $gates] [llength $leaves] $slvt $masters]
  }

  set dummy_loads {}
  foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
      dict incr dummy_loads [[$inst getMaster] getName]
    }
  }
  puts "clock tree dummy loads: $dummy_loads"

  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts [format "clock latency %-8s %-4s %6d registers  min %6s  mean %6s  max %6s  spread %6s" \
        $clock $corner [llength $values] \
        [sta::format_time [lindex $values 0] 1] \
        [sta::format_time [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] 1] \
        [sta::format_time [lindex $values end] 1] \
        [sta::format_time [expr {[lindex $values end] - [lindex $values 0]}] 1]]
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {wclk rclk} {
      set pin [lindex [get_pins "[$inst getName]/$port"] 0]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      dict for {clock corners} $arrivals {
        dict for {corner time} $corners {
          puts [format "clock latency %-8s %-4s %s/%s %s" $clock $corner \
            [$inst getName] $port [sta::format_time $time 1]]
        }
      }
    }
  }

  foreach corner $::env(CORNERS) {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}
