# Partition instances without parameters
# The black box keeps the partition's parameters and even its genvars on every instance, and the netlist
# reader of OpenROAD rejects parameters on a cell that has no module.
set dump [tee -q -s result.string dump t:ldu_link]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:ldu_link
}
