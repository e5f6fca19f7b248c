# Trunk and branches of clk_core down to one tap a partition, then the tree builder below the taps
#
# The trunk runs from the west pin up the corridor beside the west fence and along the first rows of the
# band to the middle of the strip. From there a binary tree in the same rows reaches a tap above each
# partition's clock pin. Every path from the middle to a tap has the same buffers and the same length of
# wire (3.5 partition pitches), so the branches match at every corner without delay cells. Each tap drives
# its partition's clock pin and that link's own top registers (fabric slices, and the fenced logic
# nearest to it) through a tree of the tree builder, which cts_post.tcl delays to the partition's own
# insertion delay from its view.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder skips a net that holds a cell of its own buffer list, so the trunk and branches use
# a master that the list leaves out.
set ::tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::leaf_buffer BUFx12f_ASAP7_75t_L
set trunk_step 80.0
set row_offset 1.5

proc tree_buffer { block name x y input } {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::tree_master $name]
  set width [$::tree_master getWidth]
  set height [$::tree_master getHeight]
  $inst setLocation [expr { round($x * $dbu - $width / 2) }] [expr { round($y * $dbu - $height / 2) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Partitions and their clock pins
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ldu_link" } {
    continue
  }
  regexp {g_link\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set box [[$inst findITerm clk_core] getBBox]
  dict set pins $index [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { [$box yMax] / double($dbu) }] \
                          [$inst findITerm clk_core]]
}
set links [lsort -integer [dict keys $pins]]
if { $links != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 940 "expected partitions 0 to 7, found $links"
}
set x0 [lindex [dict get $pins 0] 0]
set pitch [expr { [lindex [dict get $pins 1] 0] - $x0 }]
set tree_y [expr { [lindex [dict get $pins 0] 1] + $row_offset }]
set middle [expr { $x0 + 3.5 * $pitch }]

# Lockup latches into a partition's scan_in take clk_core itself, and so the tap beside them. The
# stitcher put each on the clock of the flop before it, often a gated slice entry 50 to 100 ps behind
# the tap's other registers, which left the latch's half cycle into the partition 81 ps short at 1 GHz
# (run R6).
set source [$block findNet clk_core]
set end_latches 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if { $output == "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [[$iterm getInst] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $source
      incr end_latches
      break
    }
  }
}
utl::info FLW 948 "$end_latches lockup latches into partition scan inputs on clk_core"

# Sinks of clk_core, each to the tap of the nearest partition
set sinks {}
foreach iterm [$source getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "ldu_link" } {
    continue
  }
  lassign [$inst getLocation] x y
  set link [expr { max(0, min(7, int(round(($x / double($dbu) - $x0) / $pitch)))) }]
  dict lappend sinks $link $iterm
}
foreach iterm [$source getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
  }
}

# Trunk: up the corridor, then along the band to the middle
set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set west_box [[[lindex [dict get $pins 0] 2] getInst] getBBox]
set corridor_x [expr { [$west_box xMin] / double($dbu) - 14.0 }]
set points [list [list $corridor_x [expr { $port_y + 1.0 }]]]
set rise [expr { $tree_y - $port_y }]
set steps [expr { int(ceil($rise / $trunk_step)) }]
for { set step 1 } { $step <= $steps } { incr step } {
  lappend points [list $corridor_x [expr { $port_y + $rise * $step / $steps }]]
}
set run [expr { $middle - $corridor_x }]
set steps [expr { int(ceil($run / $trunk_step)) }]
for { set step 1 } { $step <= $steps } { incr step } {
  lappend points [list [expr { $corridor_x + $run * $step / $steps }] $tree_y]
}
set net $source
set index 0
foreach point $points {
  set net [tree_buffer $block trunk_$index {*}$point $net]
  incr index
}
utl::info FLW 941 [format "clk_core trunk: %d buffers, %.0f um from the pin to the middle at x %.1f" \
  [llength $points] [expr { $rise + $run + 1.0 }] $middle]

# Branches: repeater, two levels of halves, taps; each path 3.5 pitches long
set root $net
set taps {}
foreach side {0 1} {
  set sign [expr { $side ? 1 : -1 }]
  set repeater [tree_buffer $block branch_$side [expr { $middle + $sign * $pitch }] $tree_y $root]
  set half [tree_buffer $block branch_${side}_half [expr { $middle + $sign * 2 * $pitch }] $tree_y $repeater]
  foreach quarter {0 1} {
    set pair [expr { 4 * $side + 2 * $quarter }]
    set pair_x [expr { $x0 + ($pair + 0.5) * $pitch }]
    set pair_net [tree_buffer $block branch_${side}_pair_$quarter $pair_x $tree_y $half]
    foreach link [list $pair [expr { $pair + 1 }]] {
      lassign [dict get $pins $link] pin_x pin_y pin
      set tap [tree_buffer $block tap_$link $pin_x $tree_y $pair_net]
      $pin connect [tree_buffer $block tap_${link}_partition $pin_x $tree_y $pair_net]
      foreach iterm [dict get $sinks $link] {
        $iterm connect $tap
      }
      lappend taps $tap
      utl::info FLW 942 [format "tap %d at x %.1f: partition clock pin beside %d top sinks" $link $pin_x \
        [llength [dict get $sinks $link]]]
    }
  }
}

# Tree builder on the register nets only: the taps, the nets behind clock gates and the other clocks.
# Listed nets keep the trunk and branches as they are. The flow clones clock inverters after this hook
# and renames their nets, so those (the falling-edge TDO flops) stay off the list.
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [string match clknet_trunk_* [$net getName]] || [string match clknet_branch_* [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if { ([regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]] && $pin == "CLK")
         || ([$master isBlock] && $pin == "clk_ring") } {
      lappend clock_nets [$net getName]
      break
    }
  }
}
utl::info FLW 943 "[llength $clock_nets] nets handed to the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
                       -buf_list $::leaf_buffer -root_buf $::leaf_buffer -clk_nets [join $clock_nets " "]]

# Clock wire estimate on M5 (19 ohm/um against the platform's 51), where the leaf nets are routed
set_wire_rc -clock -layer M5
