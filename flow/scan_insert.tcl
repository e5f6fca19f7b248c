# Scan flops in place of plain flops, before placement so that its timing sees them

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 901 "scan_en port missing or unconnected"
}
set scan_enable_net [$scan_enable_port getNet]

# Scan inputs stay tied low until stitching after global placement connects them in placement order.
# One tie net is split per load by repair_tie_fanout below.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm $tie_pin] connect $tie_net

# Swap to the SDFH or SDFL of the same drive and Vt, under the same name. The TAP's flops have an
# asynchronous clear and no scan twin; SCAN_EXCLUDE (a pattern on instance names) keeps the rest of such a
# block out of scan too, because the TAP must run while the chains shift.
set exclude [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "" }]
set swapped 0
set kept 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $exclude != "" && [regexp {^DFF} $master_name]
       && [regexp $exclude [string map {\\ ""} [$inst getName]]] } {
    incr excluded
  } elseif { [regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "no scan twin for $master_name ([$inst getName])"
    }
    # swapMaster refuses a master with more pins, so the scan flop replaces the instance
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    set inst $scan_inst
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm SI] connect $tie_net
    incr swapped
  } elseif { [regexp {^DFF.*ASAP7} $master_name] } {
    if { ![regexp {^DFFASRHQN} $master_name] } {
      utl::error FLW 904 "flop [$inst getName] ($master_name) has no scan rule"
    }
    incr kept
  }
}
utl::info FLW 905 "scan: $swapped flops swapped to scan flops, $kept asynchronous and $excluded excluded flops left unscanned"

if { $swapped > 0 } {
  set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_lib/$tie_cell/$tie_pin
} else {
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
}
