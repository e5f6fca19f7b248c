# Shared steps of the ECO stages (flow/ldu_link/eco.tcl, flow/duddon_ldu/eco.tcl): legalization that moves
# only new and resized cells, the nets routed again, detailed routing, and fill.

# detailed_route's Tcl error carries only the message code (DRT-1231), so eco_route could not read which
# pin had no access point and went straight to the full route (about 80 minutes at the top, 36 in the
# partition's run R16). This wrapper logs the router's output as before and, on an error, raises the last
# "[ERROR DRT-...]" line of that output. Both levels' ECO stages source this file after OpenROAD's own
# commands are defined, and the wrapper is installed once.
if { [info commands detailed_route_unwrapped] == "" } {
  rename detailed_route detailed_route_unwrapped
  proc detailed_route { args } {
    utl::teeStringBegin
    set failed [catch { detailed_route_unwrapped {*}$args } message]
    set log [utl::teeStringEnd]
    if { $failed } {
      set errors [regexp -all -inline -line {^\[ERROR DRT-[0-9]+\].*$} $log]
      if { [llength $errors] > 0 } {
        set message [lindex $errors end]
      }
      return -code error $message
    }
    return $message
  }
}

# Cells and places before the edits
proc eco_snapshot { block } {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Legalization with every cell that the ECO left alone LOCKED, so that only new and resized cells move and
# the routed neighbourhood stays as it was; the locked cells are PLACED again afterwards.
proc eco_legalize { block before } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $locked] cells held in place while new and resized cells were legalized"
}

# Nets on every new, resized or moved cell, with those named in extra
proc eco_touched_nets { block before extra } {
  set touched $extra
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] != $now } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  return $touched
}

# The touched nets lose their wires and are routed again. The incremental detailed route can stop on a pin
# without an access point (DRT-1231), on a cell that the ECO did not touch; the nets on that class of pins
# then lose their wires and the incremental route runs again (below), and after four such retries the route
# runs once more with every signal wire removed and the global routing guides kept, which recomputes pin
# access for all cells. Returns "none", "incremental", "incremental after N retries (classes)" or "full".
proc eco_route { block touched drc_report } {
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  if { [dict size $touched] == 0 } {
    return "none"
  }
  # A pin without an access point (DRT-1231) names its cell and pin. In runs R15 and R16 the pins so named were
  # the scan pins (SE, SI) of scan flops whose nets the ECO had not touched, a different flop at each retry,
  # so one class of pins goes at once: every net on a pin of that name, on cells of the named cell's family
  # (its master's name up to the drive strength), loses its wires, with the named cell's own nets, and the
  # incremental route runs again, at most four times, before the full route below. Clock nets keep theirs.
  set classes {}
  for { set attempt 0 } { $attempt < 5 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $drc_report -verbose 1 } message] } {
      return [expr { $attempt == 0 ? "incremental" : "incremental after $attempt retries ([join $classes {, }])" }]
    }
    if { $attempt == 4 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $message -> inst_name pin_name] } {
      break
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst == "NULL" } {
      puts "eco: no cell $inst_name in the database"
      break
    }
    set family [regsub {x[0-9]+[0-9a-z]*_ASAP7_.*$} [[$inst getMaster] getName] ""]
    lappend classes "$family*/$pin_name"
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [$iterm getNet] 1
    }
    set pins 0
    foreach other [$block getInsts] {
      if { [string first $family [[$other getMaster] getName]] != 0 } {
        continue
      }
      set iterm [$other findITerm $pin_name]
      if { $iterm != "NULL" } {
        dict set nets [$iterm getNet] 1
        incr pins
      }
    }
    set cleared 0
    foreach net [dict keys $nets] {
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [$net getWire] == "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco: incremental detailed route stopped ($message); $cleared nets on $inst_name and on $pins $family*/$pin_name pins lose their wires, route again"
  }
  puts "eco: incremental detailed route stopped ($message); every signal wire removed, full detailed route"
  set removed 0
  set unguided 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      incr unguided
    }
  }
  puts "eco: $removed signal nets' wires removed, $unguided nets without a global routing guide"
  # Without guides the detailed router has nothing to follow: global routing again, in full
  if { $unguided > 0 } {
    global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt
  }
  detailed_route -output_drc $drc_report -verbose 1
  return "full"
}

# Fill as the flow has it, decaps included, in every Vt
proc eco_fill {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${base}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}
