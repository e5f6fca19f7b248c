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

# Nets that would stop the incremental detailed route with DRT-1231. In each of the router's first three
# iterations every worker takes, from the wires already in the database, each pin of a net that a wire
# touches at an end point inside the worker, and finds none of that pin's access points there when the pin
# reaches across the worker's edge. The routed partition of run R17 stops so with no edit at all, on the SE
# pin of u_tx_framer.g_entry[3].entry[68], the pin that stopped R16's first round: the router had cut an M2
# wire along that pin's own M2 shape at the edge between two workers (x = 15.960 um, 28 routing cells of
# 0.570 um) while the access point lay 3 nm to the left. With the nets found for the first iteration's
# workers cleared, R17's round stopped in the third iteration on the D pin of g_entry[2].entry[102], whose
# net this search finds for that iteration's workers. Such a net loses its wires and is routed again like a
# new one, from its global routing guides. The three iterations have workers of 7 global routing cells,
# shifted by 0, -2 and -5 cells (the router's schedule; its later iterations open only workers with a
# violation). A pin's access point is its preferred one in the database, from the flow's pin access.
proc eco_boundary_nets { block { offsets {0 -2 -5} } } {
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set sx [expr { [lindex $gx 1] - [lindex $gx 0] }]
  set sy [expr { [lindex $gy 1] - [lindex $gy 0] }]
  set ox [lindex $gx 0]
  set oy [lindex $gy 0]
  set flagged {}
  set candidates 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      # pins within one global routing cell, off its edges, sit inside one worker of every iteration
      if { ([$box xMin] - $ox) / $sx == ([$box xMax] - $ox) / $sx && ([$box yMin] - $oy) / $sy == ([$box yMax] - $oy) / $sy
           && ([$box xMin] - $ox) % $sx != 0 && ([$box yMin] - $oy) % $sy != 0 } {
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
          foreach {v a o s} [list $x $px $ox $sx $y $py $oy $sy] {
            foreach offset $offsets {
              set vset [eco_workers $v $o $s $offset]
              set aset [eco_workers $a $o $s $offset]
              foreach k $vset {
                if { [lsearch -exact $aset $k] < 0 } { set hit 1 }
              }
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
  puts "eco: $candidates nets with a pin across a global routing cell edge, [dict size $flagged] of them wired to it in a worker without its access point"
  return $flagged
}
# Workers of 7 global routing cells that hold coordinate v (two on their common edge), offset in cells
proc eco_workers { v origin step offset } {
  set cell [expr { ($v - $origin) / $step }]
  set k [expr { int(floor(($cell - $offset) / 7.0)) }]
  set workers [list $k]
  if { ($v - $origin) % $step == 0 && ($cell - $offset) % 7 == 0 } {
    lappend workers [expr { $k - 1 }]
  }
  return $workers
}

# Nets that eco_boundary_nets finds lose their wires; returns how many
proc eco_clear_boundary_nets { block } {
  set cleared 0
  dict for {name net} [eco_boundary_nets $block] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: $cleared more nets routed again for pins across a worker edge"
  return $cleared
}

# The touched nets lose their wires and are routed again, with the nets that eco_boundary_nets finds. If the
# incremental detailed route still stops on a pin without an access point (DRT-1231), the nets of the cell
# that the message names lose their wires and the incremental route runs again, up to twice; after that the
# route runs once more with every signal wire removed and the global routing guides kept. With boundary_first
# 0 only the touched nets are routed at first, and the worker-edge search clears its nets after the two
# retries instead, ahead of the full route. Returns "none", "incremental", "incremental after N retries" or
# "full", with the number of nets cleared for the pins.
proc eco_route { block touched drc_report { boundary_first 1 } } {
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
  set cleared 0
  if { $boundary_first } {
    set cleared [eco_clear_boundary_nets $block]
  }
  global_route -end_incremental
  set boundary_done $boundary_first
  set retries 0
  for { set attempt 0 } { $attempt < 4 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $drc_report -verbose 1 } message] } {
      set how [expr { $attempt == 0 ? "incremental" : "incremental after $attempt retries" }]
      return "$how, $cleared nets for pins across a worker edge"
    }
    if { ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> inst_name] } {
      break
    }
    if { $retries == 2 } {
      if { $boundary_done } {
        break
      }
      set cleared [eco_clear_boundary_nets $block]
      set boundary_done 1
      puts "eco: incremental detailed route stopped ($message) twice more; $cleared nets for pins across a worker edge lose their wires, route again"
      continue
    }
    incr retries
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
