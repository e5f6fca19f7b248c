# Netlist of a database without its physical-only cells (taps, fillers, decaps), for simulation

read_db $::env(SCAN_DATABASE)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] == "SIGNAL" } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
