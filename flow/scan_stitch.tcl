# Scan chain stitching by placement, between global and detailed placement. With SCAN_GATE_ORDER = 1 the
# flops of one clock gate stay together along a chain. A chain that ends at a scan_out port ends on a reset flop.
#
# Sourced as POST_GLOBAL_PLACE_TCL, or run alone:
#   SCAN_STITCH_INPUT=in.odb SCAN_STITCH_OUTPUT=out.odb openroad -exit flow/scan_stitch.tcl

if { [info exists ::env(SCAN_STITCH_INPUT)] } {
  read_db $::env(SCAN_STITCH_INPUT)
}
set block [ord::get_db_block]
set db [ord::get_db]

# A database that the flow has stitched already passes through unchanged
set stitched 0
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    set stitched 1
    break
  }
}
if { $stitched } {
  if { ![info exists ::env(SCAN_STITCH_OUTPUT)] } {
    utl::error FLW 919 "scan chains are stitched already"
  }
  utl::info FLW 919 "scan chains are stitched already, database copied unchanged"
  write_db $::env(SCAN_STITCH_OUTPUT)
  exit 0
}

# Source of a clock net as {port inverted}, through buffers, inverters and clock gates
proc scan_clock_source { net } {
  set inverted 0
  for { set depth 0 } { $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "" } {
      return [list "undriven [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set input CLK
    } elseif { [regexp {^(BUF|HB[0-9]|CKINV|INV)} $master] } {
      set input A
      if { [regexp {INV} $master] } {
        set inverted [expr { !$inverted }]
      }
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    set net [[$inst findITerm $input] getNet]
    if { $net == "NULL" } {
      return [list "open [$inst getName]/$input" $inverted]
    }
  }
  return [list "too deep [$net getName]" $inverted]
}

proc scan_center { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Clock gate behind a clock net: the first ICG on the way to the clock port, through buffers and
# inverters, or the port itself for an ungated flop
proc scan_gate_of { net } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      return [$inst getName]
    }
    if { ![regexp {^(BUF|HB[0-9]|CKINV|INV)} $master] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return "open"
    }
  }
  return "deep"
}

# Serpentine order kept per clock gate: the gates take turns in the order in which they first show in
# the serpentine of the whole chain, and each runs its own serpentine from where the last one ended.
# Hops between flops of one gate share the gate's branch of the tree; hops between gates cross branches.
proc scan_gate_order { items start end } {
  set order [scan_serpentine $items $start $end]
  set groups [dict create]
  foreach item $order {
    dict lappend groups [lindex $item 5] $item
  }
  if { [dict size $groups] < 2 } {
    return $order
  }
  set result {}
  set from $start
  dict for {gate members} $groups {
    set part [scan_serpentine $members $from $end]
    lappend result {*}$part
    set from [lrange [lindex $part end] 1 2]
  }
  return $result
}

# Port driving a net, through port buffers
proc scan_port_of { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] && [regexp {^(BUF|HB[0-9])} [$master getName]] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if { $next == "" || $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

# Serpentine order over columns of equal count, from the side of start to the side of end.
# Items are {inst x y ...}. A column runs from north to south or back; an even column count
# ends on the side where the chain began.
proc scan_serpentine { items start end } {
  set count [llength $items]
  if { $count < 2 } {
    return $items
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set xmin [tcl::mathfunc::min {*}$xs]
  set xmax [tcl::mathfunc::max {*}$xs]
  set ymin [tcl::mathfunc::min {*}$ys]
  set ymax [tcl::mathfunc::max {*}$ys]
  set width [expr { max($xmax - $xmin, 1) }]
  set height [expr { max($ymax - $ymin, 1) }]
  set middle_y [expr { ($ymin + $ymax) / 2.0 }]
  set middle_x [expr { ($xmin + $xmax) / 2.0 }]

  # Columns about two flop pitches wide
  set pitch [expr { sqrt(double($width) * $height / $count) }]
  set columns [expr { max(1, int(round($width / (2.0 * $pitch)))) }]
  set start_north [expr { [lindex $start 1] >= $middle_y }]
  set end_north [expr { [lindex $end 1] >= $middle_y }]
  if { ($start_north == $end_north) != ($columns % 2 == 0) } {
    incr columns
  }
  set columns [expr { min($columns, $count) }]

  set by_x [lsort -integer -index 1 $items]
  if { [lindex $start 0] > $middle_x } {
    set by_x [lreverse $by_x]
  }
  set order {}
  set south_first [expr { !$start_north }]
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * $count / $columns }]
    set last [expr { ($column + 1) * $count / $columns - 1 }]
    set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
    if { !$south_first } {
      set slice [lreverse $slice]
    }
    lappend order {*}$slice
    set south_first [expr { !$south_first }]
  }
  return $order
}

# Segments of one clock domain each. A chain begins and ends in the domain of the scan ports, which are
# timed against it, and the flops of any other domain go in as one block where that domain first shows
# in the placement order. A synchronizer's first stage is kept off the end of a segment, because the
# lockup latch or port behind it would be a second load on the synchronizer.
proc scan_segments { order port_domain } {
  set main {}
  set others {}
  set anchors {}
  foreach item $order {
    set domain [lindex $item 3]
    if { $domain == $port_domain } {
      lappend main $item
    } else {
      if { ![dict exists $anchors $domain] } {
        dict set anchors $domain [llength $main]
      }
      dict lappend others $domain $item
    }
  }

  set arranged {}
  set last_anchor [expr { max([llength $main] - 1, 0) }]
  for { set position 0 } { $position <= [llength $main] } { incr position } {
    dict for {domain members} $others {
      set anchor [expr { min(max([dict get $anchors $domain], 1), $last_anchor) }]
      if { $anchor == $position } {
        lappend arranged {*}$members
      }
    }
    if { $position < [llength $main] } {
      lappend arranged [lindex $main $position]
    }
  }

  set segments {}
  set members {}
  foreach item $arranged {
    if { $members != {} && [lindex $item 3] != [lindex $members end 3] } {
      lappend segments $members
      set members {}
    }
    lappend members $item
  }
  lappend segments $members

  set result {}
  foreach members $segments {
    set last [expr { [llength $members] - 1 }]
    if { [lindex $members end 4] } {
      for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
        if { ![lindex $members $index 4] } {
          break
        }
      }
      if { $index < 0 } {
        utl::error FLW 913 "a scan segment of [lindex $members 0 3] holds only synchronizer first stages"
      }
      set moved [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $moved
    }
    lappend result $members
  }
  return $result
}

# A chain that ends at a scan_out port ends on a flop that reset sets, so that the port is known once the
# block is out of reset: a synchronously or asynchronously reset flop on the ungated scan-port clock, not
# a synchronizer's first stage, the one of the last segment nearest the chain's end, so that both new hops
# stay short. Without it the port showed the unknown state of a data flop until the first shift.
proc scan_reset_end { segments port_domain end_point } {
  set members [lindex $segments end]
  if { [lindex $members 0 3] != $port_domain } {
    utl::warn FLW 920 "a chain ends in [lindex $members 0 3], not on a reset flop of $port_domain"
    return $segments
  }
  set best -1
  set best_distance 0
  for { set index 0 } { $index < [llength $members] } { incr index } {
    set item [lindex $members $index]
    set name [[lindex $item 0] getName]
    if { [regexp {\$_(SDFF|SDFFE|SDFFCE|DFF_P[NP][01]|DFFE_P[NP][01]P)_} $name] && ![lindex $item 4] && \
         [lindex $item 5] == $port_domain } {
      set distance [expr { abs([lindex $item 1] - [lindex $end_point 0]) + abs([lindex $item 2] - [lindex $end_point 1]) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
  }
  if { $best < 0 } {
    utl::warn FLW 920 "no reset flop of $port_domain to end a chain on"
    return $segments
  }
  set item [lindex $members $best]
  set members [lreplace $members $best $best]
  lappend members $item
  utl::info FLW 921 [format "chain ends on %s, %d places from the end, %.1f um from the chain's end" \
    [[lindex $item 0] getName] [expr { [llength $members] - 1 - $best }] \
    [expr { double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
  return [lreplace $segments end end $members]
}

# Net on an output pin, created when the pin is open
proc scan_output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Scan flops
set exclude {^u_tap\.}
if { [info exists ::env(SCAN_EXCLUDE)] && $::env(SCAN_EXCLUDE) != "" } {
  set exclude "$exclude|$::env(SCAN_EXCLUDE)"
}
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master -> edge] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp $exclude $name] } {
    incr excluded
    continue
  }
  lassign [scan_clock_source [[$inst findITerm CLK] getNet]] source inverted
  if { ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $source] } {
    utl::error FLW 911 "scan flop $name has no clock port behind it ($source)"
  }
  if { ($edge == "L") != $inverted } {
    set source "$source falling"
  }
  lassign [scan_center $inst] x y
  lappend flops [list $inst $x $y $source [regexp {stage1_q} $name] [scan_gate_of [[$inst findITerm CLK] getNet]]]
}
set flop_count [llength $flops]

# Chain ends: scan_in[k] starts chain k. It ends at scan_out[k], or, where scan_in[k] feeds a partition,
# at that partition's scan input, whose own chain then runs to scan_out[k].
set starts {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    dict set starts $chain $bterm
  }
}
set chain_count [dict size $starts]
if { [info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) != $chain_count } {
  utl::error FLW 912 "SCAN_CHAINS is $::env(SCAN_CHAINS) but the block has $chain_count scan_in ports"
}

set partition_inputs {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> partition_chain] } {
      continue
    }
    set net [$iterm getNet]
    set port [expr { $net == "NULL" ? "" : [scan_port_of $net] }]
    if { $port == "" || ![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain] } {
      utl::error FLW 914 "[$inst getName] scan_in\[$partition_chain\] is not fed by a scan_in port"
    }
    dict set partition_inputs $chain [list $inst $partition_chain $iterm]
  }
}

# Lengths of the partitions' own chains, to even out the full chains at the top
set partition_lengths {}
if { [info exists ::env(SCAN_PARTITION_LENGTHS)] } {
  set partition_lengths $::env(SCAN_PARTITION_LENGTHS)
}

# Full length of a chain: its own flops plus the partition chain behind it
set total $flop_count
set chains [lsort -integer [dict keys $starts]]
foreach chain $chains {
  set own($chain) 0
  if { [dict exists $partition_inputs $chain] && [llength $partition_lengths] > 0 } {
    set own($chain) [lindex $partition_lengths [lindex [dict get $partition_inputs $chain] 1]]
  }
  incr total $own($chain)
}
set mean [expr { double($total) / $chain_count }]

# Full lengths may differ by SCAN_BALANCE of a chain (1.5%, inside the specification's 2%), so that the
# flops above a partition stay with it as far as possible
set balance [expr { [info exists ::env(SCAN_BALANCE)] ? $::env(SCAN_BALANCE) : 0.015 }]
set slack [expr { int($balance * $mean / 2) }]

# Groups: the chains that feed one partition, west to east
set groups {}
set extents {}
foreach chain $chains {
  set key 0
  set extent {0 0}
  if { [dict exists $partition_inputs $chain] } {
    set box [[lindex [dict get $partition_inputs $chain] 0] getBBox]
    set key [$box xMin]
    set extent [list [$box xMin] [$box xMax]]
  }
  dict lappend groups $key $chain
  dict set extents $key $extent
}
set keys [lsort -integer [dict keys $groups]]

# Group sizes: the flops above each partition, up to the middle of the channels, moved across a channel
# only as far as the balance needs
set by_x [lsort -integer -index 1 $flops]
set limits {}
foreach key $keys {
  set low 0
  set high 0
  foreach chain [dict get $groups $key] {
    incr low [expr { max(0, int(ceil($mean - $slack)) - $own($chain)) }]
    incr high [expr { max(0, int(floor($mean + $slack)) - $own($chain)) }]
  }
  dict set limits $key [list $low $high]
}
set sizes {}
set taken 0
set position 0
foreach key $keys next [lrange $keys 1 end] {
  if { $next == "" } {
    dict set sizes $key [expr { $flop_count - $taken }]
    break
  }
  set boundary [expr { ([lindex [dict get $extents $key] 1] + [lindex [dict get $extents $next] 0]) / 2 }]
  while { $position < $flop_count && [lindex $by_x $position 1] < $boundary } {
    incr position
  }
  lassign [dict get $limits $key] low high
  set rest_low 0
  set rest_high 0
  foreach later [lrange $keys [expr { [lsearch $keys $key] + 1 }] end] {
    incr rest_low [lindex [dict get $limits $later] 0]
    incr rest_high [lindex [dict get $limits $later] 1]
  }
  set size [expr { min(max($position - $taken, $low), $high) }]
  set size [expr { min(max($size, $flop_count - $taken - $rest_high), $flop_count - $taken - $rest_low) }]
  dict set sizes $key $size
  incr taken $size
}

# Shares inside a group, evening out the full lengths
foreach key $keys {
  set members [dict get $groups $key]
  set sum [dict get $sizes $key]
  foreach chain $members {
    incr sum $own($chain)
  }
  foreach chain $members {
    set share($chain) [expr { max(0, $sum / [llength $members] - $own($chain)) }]
  }
  set left [dict get $sizes $key]
  foreach chain $members {
    incr left [expr { -$share($chain) }]
  }
  while { $left != 0 } {
    set step [expr { $left > 0 ? 1 : -1 }]
    set pick [lindex [lsort -command [list apply {{step share own a b} {
      set sa [expr { [dict get $share $a] + [dict get $own $a] }]
      set sb [expr { [dict get $share $b] + [dict get $own $b] }]
      expr { $step * ($sa - $sb) }
    }} $step [array get share] [array get own]] $members] 0]
    incr share($pick) $step
    incr left [expr { -$step }]
  }
}

# Domain of the scan ports, which start and end every chain
set port_domain [expr { [info exists ::env(SCAN_PORT_CLOCK)] ? $::env(SCAN_PORT_CLOCK) : "clk_core" }]

# Regions: each group takes its strip of flops in x order, and a strip is cut in x order among its chains,
# ordered by the x of their scan_in ports. Flops of other clock domains in a strip all go to the chain that
# would hold most of them, to save crossings.
set remaining $by_x
set assigned {}
foreach key $keys {
  set members [dict get $groups $key]
  set size [dict get $sizes $key]
  set strip [lrange $remaining 0 [expr { $size - 1 }]]
  set remaining [lrange $remaining $size end]
  set members [lsort -command [list apply {{starts a b} {
    expr { [lindex [scan_center [dict get $starts $a]] 0] - [lindex [scan_center [dict get $starts $b]] 0] }
  }} $starts] $members]

  set main {}
  set others {}
  foreach item $strip {
    if { [lindex $item 3] == $port_domain } {
      lappend main $item
    } else {
      lappend others $item
    }
  }
  set target ""
  set most 0
  set first 0
  foreach chain $members {
    set count 0
    foreach item [lrange $strip $first [expr { $first + $share($chain) - 1 }]] {
      if { [lindex $item 3] != $port_domain } {
        incr count
      }
    }
    if { $count > $most && $share($chain) >= [llength $others] } {
      set target $chain
      set most $count
    }
    incr first $share($chain)
  }
  if { $target == "" } {
    set main $strip
    set others {}
  }
  foreach chain $members {
    set take $share($chain)
    set part {}
    if { $chain == $target } {
      set part $others
      incr take [expr { -[llength $others] }]
    }
    lappend part {*}[lrange $main 0 [expr { $take - 1 }]]
    set main [lrange $main $take end]
    dict set assigned $chain $part
  }
}

# Lockup latch: open while the launching clock is low, so that it holds the launched bit through the
# launching clock's high phase and the next flop can take it half a shift cycle late or early.
set lockup_name [expr { [info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "DLLx1_ASAP7_75t_R" }]
set lockup_master [$db findMaster $lockup_name]
if { $lockup_master == "NULL" } {
  utl::error FLW 915 "lockup latch $lockup_name not found"
}

# Order: SCAN_GATE_ORDER = 1 keeps each clock gate's flops together along the serpentine (scan_gate_order)
set gate_order [expr { [info exists ::env(SCAN_GATE_ORDER)] && $::env(SCAN_GATE_ORDER) == "1" }]

# Stitch
set tie_nets {}
set latches 0
set report {}
foreach chain $chains {
  set start [dict get $starts $chain]
  if { [dict exists $partition_inputs $chain] } {
    set sink [lindex [dict get $partition_inputs $chain] 2]
    set previous [$sink getNet]
    $sink disconnect
  } else {
    set sink ""
    set previous [$start getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $start connect $previous
    }
  }
  set end_point [scan_center [expr { $sink != "" ? $sink : [$block findBTerm "scan_out\[$chain\]"] }]]
  if { $gate_order } {
    set order [scan_gate_order [dict get $assigned $chain] [scan_center $start] $end_point]
  } else {
    set order [scan_serpentine [dict get $assigned $chain] [scan_center $start] $end_point]
  }

  set segment_index 0
  set domains {}
  set segments [scan_segments $order $port_domain]
  if { $sink == "" } {
    set segments [scan_reset_end $segments $port_domain $end_point]
  }
  foreach segment $segments {
    foreach item $segment {
      set inst [lindex $item 0]
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if { $old != "NULL" } {
        $scan_input disconnect
        dict set tie_nets [$old getName] $old
      }
      $scan_input connect $previous
      set previous [scan_output_net $block [$inst findITerm QN] "scan_q_[$inst getId]"]
    }

    # Latch behind every segment: a clock domain ends, or the chain leaves the level
    set launch [lindex $segment end 0]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$segment_index"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_${segment_index}_q"]
    [$latch findITerm Q] connect $previous
    set location [$launch getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    incr latches
    incr segment_index
    lappend domains "[lindex $segment 0 3] [llength $segment]"
  }

  # The last latch stands at the chain's end, so that the long hop, if any, comes before it and has the
  # whole low phase
  set core [$block getCoreArea]
  set master_width [$lockup_master getWidth]
  set master_height [$lockup_master getHeight]
  set x [expr { min(max([lindex $end_point 0], [$core xMin]), [$core xMax] - $master_width) }]
  set y [expr { min(max([lindex $end_point 1], [$core yMin]), [$core yMax] - $master_height) }]
  $latch setLocation $x $y

  # Chain end
  if { $sink != "" } {
    $sink connect $previous
  } else {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if { $out_net == "NULL" } {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        if { ![regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } {
          utl::error FLW 916 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
    }

    # The last latch drives the port net itself
    set latch_out [$latch findITerm Q]
    $latch_out disconnect
    odb::dbNet_destroy $previous
    $latch_out connect $out_net
  }
  lappend report [format "chain %2d: %5d flops, segments %s" $chain [llength $order] [join $domains ", "]]
}

# Tie cells left without a load
set ties 0
dict for {name net} $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [$net getBTerms] == "" } {
    foreach driver $drivers {
      if { [regexp {^TIE} [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        incr ties
      }
    }
    odb::dbNet_destroy $net
  }
}

foreach line $report {
  utl::info FLW 917 $line
}
utl::info FLW 918 "scan: $flop_count flops on $chain_count chains, $latches lockup latches, $ties tie cells removed, $excluded scan flops left out"

if { [info exists ::env(SCAN_STITCH_OUTPUT)] } {
  write_db $::env(SCAN_STITCH_OUTPUT)
}
