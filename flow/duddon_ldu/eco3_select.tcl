# Third ECO round on the top, selection: flat timing of the second round's top with every partition, at SS
# in the functional mode, for the scan lockup latches that feed a partition's scan input
# (flow/duddon_ldu/eco3.tcl says why). Run by OpenSTA (sta), as the project's flat timing check is.
#
# For each such latch it reads the flat setup slack of its worst path and its skew across levels, the
# capture register's clock arrival less the latch's, each the mean of the early and late rising arrival, as
# the flat check counts them. A latch below SLACK_TARGET_PS takes its clock from a net higher up its tap's
# tree: the first net whose gain brings the slack to the target, as long as the skew stays within
# SKEW_CAP_PS (the flat check's limit is 100 ps). A net's gain is the latch's arrival less the arrival at
# the input of the buffer that the net drives; the wire from that net to the latch is not counted, so the
# gain is an upper bound, and the skew too. The capture and mbist modes time these paths with the same
# clock as this one (R31: the same -3.6 ps on the same path in all three).
#
# Output (SELECTION): one line a latch to move, "latch net gain_ps slack_ps skew_ps", and comment lines with
# every latch's figures.
# Environment: PLATFORM_DIR, TOP_NETLIST, TOP_SPEF, LINK_NETLIST, LINK_SPEF, SDC_FILES, SDC_VARS, SELECTION

set slack_target 10.0
set skew_cap 98.0

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*]
    if { $found eq "" } {
      error "eco3_select: no SS Liberty for $group $vt"
    }
    foreach lib $found {
      read_liberty $lib
    }
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design duddon_ldu
set partitions [get_cells -hierarchical -filter "ref_name == ldu_link"]
if { [llength $partitions] != 8 } {
  error "eco3_select: [llength $partitions] partitions, not 8"
}
# The top's parasitics first, then the partition's once per copy (a read with -path adds to the top's networks)
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(LINK_SPEF)
}
set ::clock_tree_built 1
foreach {name value} $::env(SDC_VARS) {
  set $name $value
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Rising clk_core arrivals at a pin (ps): {early late}
proc arrivals { pin } {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq "clk_core" } {
        lappend times [expr { 1e12 * [$path arrival] }]
      }
    }
    $paths finish
  }
  if { $times eq "" } {
    error "eco3_select: no propagated rising clk_core arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc mean { pair } {
  return [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
}

set names {}
foreach cell [get_cells scan_lockup_*] {
  lappend names [get_full_name $cell]
}
if { $names eq "" } {
  error "eco3_select: no scan lockup latch"
}
set out [open $::env(SELECTION) w]
puts $out "# latch net gain_ps slack_ps skew_ps (flat, SS, func; target slack $slack_target ps, skew cap $skew_cap ps)"
set fed 0
set moves 0
set short 0
foreach latch [lsort $names] {
  set ends [find_timing_paths -from [get_pins $latch/Q] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if { $ends eq "" } {
    continue
  }
  set path_end [lindex $ends 0]
  set end [get_full_name [$path_end pin]]
  if { ![regexp {^g_link\[[0-7]\]\.u_link/} $end] } {
    continue
  }
  incr fed
  set slack [expr { 1e12 * [$path_end slack] }]
  set here [arrivals [get_pins $latch/CLK]]
  set skew [expr { [mean [arrivals [[$path_end target_clk_path] pin]]] - [mean $here] }]
  puts $out [format "# %s slack %.1f skew %.1f end %s" $latch $slack $skew $end]
  if { $slack >= $slack_target } {
    continue
  }
  # Candidate nets up the latch's tree, through buffers only
  set net [get_nets -of_objects [get_pins $latch/CLK]]
  set choice ""
  while { 1 } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || ![string match BUF* [get_property [$driver instance] ref_name]] } {
      break
    }
    set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
    set above [arrivals $input]
    set late_gain [expr { [lindex $here 1] - [lindex $above 1] }]
    set mean_gain [expr { [mean $here] - [mean $above] }]
    if { $skew + $mean_gain > $skew_cap } {
      break
    }
    set net [get_nets -of_objects $input]
    set choice [list [get_full_name $net] $mean_gain [expr { $slack + $late_gain }] [expr { $skew + $mean_gain }]]
    if { $slack + $late_gain >= $slack_target } {
      break
    }
  }
  if { $choice eq "" } {
    puts $out [format "# %s: no net above it keeps the skew within %.0f ps, left as it is" $latch $skew_cap]
    incr short
    continue
  }
  lassign $choice net gain new_slack new_skew
  if { $new_slack < $slack_target } {
    incr short
  }
  puts $out [format "%s %s %.1f %.1f %.1f" $latch $net $gain $new_slack $new_skew]
  puts [format "eco3_select: %s from %s, %.1f ps earlier: slack %.1f -> %.1f ps, skew %.1f -> %.1f ps" \
          $latch $net $gain $slack $new_slack $skew $new_skew]
  incr moves
}
close $out
if { $fed == 0 } {
  error "eco3_select: no scan lockup latch reaches a partition"
}
puts "eco3_select: $fed latches feed a partition, $moves to move, $short short of the target"
