# Landing checks of a placed partition in one mode (environment: DATABASE, MODE, CONSTRAINTS, OUT_DIR)

source [file dirname [info script]]/../flow/read_libs.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set mode $::env(MODE)
set findings {}

# Constraints
# read_sdc only warns about a name that matches nothing, so its messages are kept and read back.
set sdc_mode $mode
if { $mode == "shift" } {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 5000
}
file mkdir $::env(OUT_DIR)/checks
set sdc_log $::env(OUT_DIR)/checks/$mode.sdc.log
sta::redirect_file_begin $sdc_log
set files {}
if { $mode != "flow" } {
  lappend files $::env(CONSTRAINTS)/$mode.sdc
}
lappend files $::env(CONSTRAINTS)/flow.sdc
foreach file $files {
  if { [catch { read_sdc $file } message] } {
    lappend findings "$file: $message"
  }
}
sta::redirect_file_end
set stream [open $sdc_log]
foreach line [split [read $stream] "\n"] {
  if { [regexp {not found|no valid objects|matched no|matches no} $line] } {
    lappend findings "constraint matches nothing: $line"
  }
}
close $stream

# Endpoints
source [file dirname [info script]]/../flow/open_clock_gates.tcl
set setup_log $::env(OUT_DIR)/checks/$mode.check_setup.log
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose > $setup_log
set stream [open $setup_log]
set text [read $stream]
close $stream
if { [regexp {There (is|are) (\d+) unconstrained endpoint} $text -> _ count] } {
  lappend findings "$count unconstrained endpoints (see $setup_log)"
}
if { [regexp {There (is|are) (\d+) unclocked register} $text -> _ count] } {
  lappend findings "$count unclocked registers (see $setup_log)"
}
if { [regexp {There (is|are) (\d+) combinational loop} $text -> _ count] } {
  lappend findings "$count combinational loops (see $setup_log)"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    lappend findings "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  set grid [expr { round([ord::microns_to_dbu 0.001]) }]
  if { $x % $grid || $y % $grid } {
    lappend findings "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst || [$other getName] < $name } {
      continue
    }
    set second [$other getBBox]
    if { [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
         && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax] } {
      lappend findings "macros $name and [$other getName] overlap"
    }
  }
}

# Supply pins: every power and ground pin on a supply net, and the grid reaches every macro.
# Buffers added by placement join the supply at the flow's next global_connect, which applies the rules
# stored with the grid, so the check applies them first.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 5 } {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $unconnected > 5 } {
  lappend findings "[expr { $unconnected - 5 }] more unconnected supply pins"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend findings "power grid $net: $message"
  }
}

if { [llength $findings] > 0 } {
  foreach finding $findings {
    puts "flow-checks $mode: FAIL $finding"
  }
  exit 1
}
puts "flow-checks $mode: pass ([llength $macros] macros)"
