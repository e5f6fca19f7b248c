# Clock wire estimate on M5 (19 ohm/um against the platform's 51), where the tree is routed
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree builder's macro tree. cts_post.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net before the tree"
