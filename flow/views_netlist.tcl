# Netlist of the routed block, with or without supply pins

read_db $::env(ODB)

if {$::env(POWER_PINS)} {
  # Every cell, for LVS and power-aware simulation
  write_verilog -include_pwr_gnd $::env(OUT)
} else {
  # Cells without signal pins (taps, fill, decaps) are left out
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(OUT)
}
