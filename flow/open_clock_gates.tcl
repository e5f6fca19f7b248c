# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1 by case analysis (scan_en in
# shift), which leaves every register behind it untimed. Sign-off times them, so we hold such an enable
# at 0 on the cell's own pin instead: with the other enable free the clock then propagates as gated.
suppress_message STA 1521
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach enable {SE ENA} {
    set pin [get_pins -of_objects $icg -filter "lib_pin_name == $enable"]
    if { [sta::pin_sim_logic_value $pin] == 1 } {
      set_case_analysis 0 $pin
    }
  }
}
unsuppress_message STA 1521
