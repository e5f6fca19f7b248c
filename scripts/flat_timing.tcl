# Flat timing of duddon_ldu with every ldu_link copy, one mode at one corner (run by flat_timing.py)

# Liberty of the corner, as the platform lists it, and the macros' single typical view
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Netlists, top last
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design duddon_ldu
set partitions [get_cells -hierarchical -filter "ref_name == ldu_link"]
puts "flat: partitions [llength $partitions]"

# Levels
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}

proc level_of {name} {
  foreach partition $::partition_names {
    if { [string first "$partition/" $name] == 0 } {
      return $partition
    }
  }
  return top
}

# Parasitics of each level, the partition's once per copy
# The top goes first. A read with -path adds to the network that the top's read made for a net crossing
# the partition's edge, while a top read starts that network afresh and drops the partition's part.
if { $::env(TOP_SPEF) ne "" } {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(LINK_SPEF)
  }

  # Nets without parasitics
  # OpenSTA counts every output without a network, the clock tree's dummy loads (clkload*) too, whose
  # outputs drive nothing. Those are counted apart. A driver whose network lacks some of its loads
  # (partially annotated) counts as missing.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set partial {}
  set floating 0
  set section ""
  foreach line [split $annotation \n] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> found(missing)] } {
      set section missing
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found(partial)] } {
      set section partial
    } elseif { [regexp {^ (\S+)$} $line -> name] && $section eq "missing" } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if { $net in {"" NULL} || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
                                 && [get_ports -quiet -of_objects $net -filter "direction == output"] eq "") } {
        incr floating
      } else {
        lappend missing $name
      }
    } elseif { [regexp {^ (\S+)$} $line -> name] && $section eq "partial" } {
      lappend partial $name
    } elseif { $line ne "" && ![regexp {^  \S+$} $line] } {
      error "unreadable annotation report line: $line"
    }
  }
  if { ![info exists found(missing)] || ![info exists found(partial)]
       || [llength $missing] + $floating != $found(missing) || [llength $partial] != $found(partial) } {
    error "annotation report does not add up: [string range $annotation 0 400]"
  }
  puts "flat: parasitics missing [llength $missing] partial [llength $partial] floating $floating"
  foreach name [lrange [concat $missing $partial] 0 9] {
    puts "flat: unannotated $name"
  }
}

# Port budgets from the top's own registers
# at_mean_arrival is replaced by one that ranks only the registers outside the partitions, with the sign-off
# procedures' own measure and rule, because the top's sign-off sees each partition as a macro and ranks the top's
# registers alone. Ranking both levels would move every port budget to a later edge. The SDC sources those procedures
# again, which restores their procedure, so the replacement is put back after every source.
proc top_mean_arrival {clock} {
  if { ![namespace exists ::clock_arrival] } {
    error "at_mean_arrival called before /opt/signoff/sdc.tcl was sourced"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    if { [[sta::find_clock $name] is_propagated] } {
      error "at_mean_arrival: $name reaches no register"
    }
    puts "flat: reference $name ideal"
    return [list -clock $name]
  }

  set own {}
  dict for {pin corners} $pins {
    if { [level_of [get_full_name $pin]] eq "top" } {
      dict set own $pin $corners
    }
  }
  if { ![dict size $own] } {
    error "at_mean_arrival: $name reaches no register of the top"
  }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set own_means [dict map {corner values} $times { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]

  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising $name] } {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr { max($off, abs($time - [dict get $own_means $corner])) }]
    }
    lappend ranked [list $off [get_full_name $pin] $pin [dict get $rising $name]]
  }
  if { ![llength $ranked] } {
    error "at_mean_arrival: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin arrivals
  set ::clock_arrival::chosen($name,$label) $pin

  dict for {corner time} $arrivals {
    puts [format "flat: reference %s %s %s arrival %.1f mean %.1f registers %d flat mean %.1f registers %d" \
            $name $corner $label [expr { 1e12 * $time }] [expr { 1e12 * [dict get $own_means $corner] }] \
            [dict size $own] [expr { 1e12 * [dict get $means $corner] }] [dict size $pins]]
  }
  return [list -clock $name -reference_pin $pin]
}

proc install_top_reference {args} {
  proc ::at_mean_arrival {clock} {
    return [top_mean_arrival $clock]
  }
}

install_top_reference
trace add execution source leave install_top_reference

# Constraints of the mode, with the variables that sign-off sets, and clocks through the built tree
if { $::env(PROPAGATE) } {
  set ::clock_tree_built 1
}
foreach {name value} $::env(SDC_VARS) {
  set $name $value
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1 (scan_en in shift), which would leave
# the registers behind it untimed. As in the flow, such an enable is held at 0 on the cell's own pin instead, but
# all pins are collected first because every set_case_analysis costs a full logic update on the flat design.
set held {}
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach enable {SE ENA} {
    set pin [get_pins -of_objects $icg -filter "lib_pin_name == $enable"]
    if { [sta::pin_sim_logic_value $pin] == 1 } {
      lappend held $pin
    }
  }
}
if { $held ne "" } {
  set_case_analysis 0 $held
}
if { $::env(PROPAGATE) } {
  set_propagated_clock [all_clocks]
}

# The macros sit inside the partitions, so the top's SDC does not carry their 10% derate for a typical-only view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Slack
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -digits 1 >> $::env(REPORT)
puts [format "flat: setup wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
puts [format "flat: hold wns %.1f tns %.1f" [worst_slack -min] [total_negative_slack -min]]

# Clock pins and arrivals
# Skew is the capture register's clock arrival less the launch register's. Each arrival is the mean of the early
# and late rising arrival at the clock pin, which takes out most of the derate.
proc clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if { [get_property $other direction] eq "input" && [sta::is_clock $other] } {
      return $other
    }
  }
  error "no clock pin on [get_full_name [$pin instance]]"
}

proc mean_arrival {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { $times eq "" } {
    error "no propagated rising $clock arrival at [get_full_name $pin]"
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
}

# Paths across the partitions' edges, the worst ten of each group in the report
set boundary [get_pins -of_objects $partitions]
foreach side {max min} {
  report_checks -through $boundary -path_delay $side -group_path_count 10 -digits 1 \
    -fields {slew cap input_pins fanout} >> $::env(REPORT)
}

# Worst slack and skew across levels
# Skew is taken on the worst setup and hold path into every endpoint behind a partition's edge, between
# registers of different levels on one clock. Ideal clocks have no skew to measure, and OpenSTA's arrivals
# on their pins are not the ones it times with. Each search frees the path ends of the one before.
# A clock gate's CLK pin sits one or more buffer levels above the registers that it gates, so its arrival
# is no register's: paths that end on one are timed by their slack, and their skew is reported apart.
set worst 0.0
set worst_path ""
set count 0
set gate_worst 0.0
set gate_path ""
set gate_count 0
foreach side {max min} check {setup hold} {
  set boundary_slack ""
  foreach path_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set start_path [[$path_end path] start_path]
    set start [get_full_name [$start_path pin]]
    set end [get_full_name [$path_end pin]]
    set slack [expr { 1e12 * [$path_end slack] }]
    if { $boundary_slack eq "" || $slack < $boundary_slack } {
      set boundary_slack $slack
      set boundary_path "$start -> $end"
    }

    if { !$::env(PROPAGATE) || [string first / $start] < 0 || [string first / $end] < 0
         || [level_of $start] eq [level_of $end] } {
      continue
    }
    set target [$path_end target_clk]
    if { $target eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) } [$start_path tag] -> clock]
         || $clock ne [get_name $target] } {
      continue
    }
    if { ![info exists launch($start)] } {
      set launch($start) [clock_pin [$start_path pin]]
    }
    set capture [[$path_end target_clk_path] pin]
    foreach pin [list $launch($start) $capture] {
      if { ![info exists arrival($clock,$pin)] } {
        set arrival($clock,$pin) [mean_arrival $pin $clock]
      }
    }
    set skew [expr { 1e12 * ($arrival($clock,$capture) - $arrival($clock,$launch($start))) }]
    if { [string match ICG* [get_property [$capture instance] ref_name]] } {
      incr gate_count
      if { abs($skew) >= abs($gate_worst) } {
        set gate_worst $skew
        set gate_path "[get_full_name $launch($start)] -> [get_full_name $capture]"
      }
      continue
    }
    incr count
    if { abs($skew) >= abs($worst) } {
      set worst $skew
      set worst_path "[get_full_name $launch($start)] -> [get_full_name $capture]"
    }
    incr clock_count($clock)
    if { ![info exists clock_worst($clock)] || abs($skew) >= abs($clock_worst($clock)) } {
      set clock_worst($clock) $skew
      set clock_path($clock) "[get_full_name $launch($start)] -> [get_full_name $capture]"
    }
  }
  if { $boundary_slack eq "" } {
    error "no $check path through a partition's pins"
  }
  puts [format "flat: boundary %s %.1f %s" $check $boundary_slack $boundary_path]
}

if { !$::env(PROPAGATE) } {
  puts "flat: skew not measured with ideal clocks"
} else {
  puts [format "flat: skew paths %d worst %.1f %s" $count $worst $worst_path]
  puts [format "flat: gate skew paths %d worst %.1f %s" $gate_count $gate_worst $gate_path]
  foreach clock [lsort [array names clock_worst]] {
    puts [format "flat: clock skew %s paths %d worst %.1f %s" $clock $clock_count($clock) $clock_worst($clock) \
            $clock_path($clock)]
  }

  # Mean clock arrival at the registers of those paths, by clock and level
  foreach key [array names arrival] {
    lassign [split $key ,] clock pin
    lappend level_arrivals($clock,[level_of [get_full_name $pin]]) $arrival($key)
  }
  foreach key [lsort -dictionary [array names level_arrivals]] {
    lassign [split $key ,] clock level
    set times $level_arrivals($key)
    puts [format "flat: arrival %s %s %.1f %d" $clock $level \
            [expr { 1e12 * [tcl::mathop::+ {*}$times] / [llength $times] }] [llength $times]]
  }
}

# Slew at register clock pins against the SDC's clock-path limit
if { $::env(CLOCK_SLEW_LIMIT) ne "" } {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "flat: clock_slew worst %.1f limit %s %s" $worst_slew $::env(CLOCK_SLEW_LIMIT) $worst_pin]
}
puts "flat: end"
