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

# Nets that would stop the incremental detailed route with DRT-1231. In the router's first iteration each
# worker takes, from the wires already in the database, every pin of a net that a wire touches at an end
# point inside the worker, and then finds none of that pin's access points there when the pin reaches across
# the worker's edge. The routed partition of run R17 stops so with no edit at all, on the SE pin of
# u_tx_framer.g_entry[3].entry[68], the pin that stopped R16's first round: the router had cut an M2 wire
# along that pin's own M2 shape at the edge between two workers (x = 15.960 um, 28 routing cells of 0.570 um)
# while the access point lay 3 nm to the left. Such a net loses its wires and is routed again like a new
# one, from its global routing guides. The first iteration's workers are 7 global routing cells square from
# the grid's origin; a pin's access point is its preferred one in the database, from the flow's pin access.
proc eco_boundary_nets { block } {
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  # first iteration: workers of 7 global routing cells, offset 0
  set step_x [expr { [lindex $gx 1] - [lindex $gx 0] }]
  set step_y [expr { [lindex $gy 1] - [lindex $gy 0] }]
  set ox [lindex $gx 0]
  set oy [lindex $gy 0]
  set wx [expr { 7 * $step_x }]
  set wy [expr { 7 * $step_y }]
  set flagged {}
  set candidates 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    # pins of the net that reach across a worker boundary, with their access point
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr { ([$box xMin] - $ox) / $wx }]
      set x1 [expr { ([$box xMax] - $ox) / $wx }]
      set y0 [expr { ([$box yMin] - $oy) / $wy }]
      set y1 [expr { ([$box yMax] - $oy) / $wy }]
      if { $x0 == $x1 && $y0 == $y1 && ([$box xMin] - $ox) % $wx != 0 && ([$box yMin] - $oy) % $wy != 0 } {
        continue
      }
      set aps [$iterm getPrefAccessPoints]
      if { [llength $aps] == 0 } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$inst getLocation] lx ly
      set w [$master getWidth]
      set h [$master getHeight]
      lassign [[lindex $aps 0] getPoint] ax ay
      switch [$inst getOrient] {
        R0 { set px [expr { $lx + $ax }]; set py [expr { $ly + $ay }] }
        MX { set px [expr { $lx + $ax }]; set py [expr { $ly + $h - $ay }] }
        MY { set px [expr { $lx + $w - $ax }]; set py [expr { $ly + $ay }] }
        R180 { set px [expr { $lx + $w - $ax }]; set py [expr { $ly + $h - $ay }] }
        default { continue }
      }
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $px $py]
    }
    if { $pins == {} } {
      continue
    }
    incr candidates
    set dec [odb::dbWireDecoder]
    $dec begin [$net getWire]
    set op [$dec peek]
    set hit 0
    while { $op != 12 && !$hit } {
      if { $op == 4 || $op == 5 } {
        lassign [$dec getPoint] x y
        foreach pin $pins {
          lassign $pin bx0 by0 bx1 by1 px py
          if { $x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1 } {
            continue
          }
          # workers that hold the point (two on a boundary) against those that hold the access point
          foreach {v a o s} [list $x $px $ox $wx $y $py $oy $wy] {
            set vk [expr { ($v - $o) / $s }]
            set ak [expr { ($a - $o) / $s }]
            set vset [list $vk]
            if { ($v - $o) % $s == 0 } { lappend vset [expr { $vk - 1 }] }
            set aset [list $ak]
            if { ($a - $o) % $s == 0 } { lappend aset [expr { $ak - 1 }] }
            foreach k $vset {
              if { [lsearch -exact $aset $k] < 0 } { set hit 1 }
            }
          }
          if { $hit } { break }
        }
      }
      set op [$dec next]
    }
    $dec -delete
    if { $hit } {
      dict set flagged [$net getName] $net
    }
  }
  puts "eco: $candidates nets with a pin across a first-iteration worker boundary, [dict size $flagged] of them wired to it in a worker without its access point"
  return $flagged
}

# The touched nets lose their wires and are routed again, with the nets that eco_boundary_nets finds. If the
# incremental detailed route still stops on a pin without an access point (DRT-1231), the nets of the cell
# that the message names lose their wires and the incremental route runs again, up to twice; after that the
# route runs once more with every signal wire removed and the global routing guides kept. Returns "none",
# "incremental", "incremental after N retries" or "full", with the number of nets cleared for the pins.
proc eco_route { block touched drc_report } {
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  if { [dict size $touched] == 0 } {
    global_route -end_incremental
    return "none"
  }
  set boundary [eco_boundary_nets $block]
  set cleared 0
  dict for {name net} $boundary {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: $cleared more nets routed again for pins across a worker edge"
  global_route -end_incremental
  for { set attempt 0 } { $attempt < 3 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $drc_report -verbose 1 } message] } {
      set how [expr { $attempt == 0 ? "incremental" : "incremental after $attempt retries" }]
      return "$how, $cleared nets for pins across a worker edge"
    }
    if { $attempt == 2 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> inst_name] } {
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
    set named 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr named
      }
    }
    puts "eco: incremental detailed route stopped ($message); $named nets on $inst_name lose their wires, route again"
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
