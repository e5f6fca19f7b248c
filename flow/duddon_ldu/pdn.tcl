# Top power grid: rails, M5-M7 straps and the M8-M9 mesh that the bumps feed

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# pdngen cuts the rails and the M5 and M6 stripes at the partitions, whose abstracts block M1-M6, so only
# the M7 straps cross them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 pairs every 5.4 um: at 10.8 um the partitions' current crowded into the M6-M7 vias at every other
# partition strap and dropped 2.44% (VDD) and 2.65% (VSS) at their M6 pins (run R6).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Mesh
# VDD and VSS straps alternate every 2.5 um on both layers, 1.8 um wide (the deck's limit is 2 um), so
# that each bump of the 50 um array lands on straps of its own net. With 1.6 um straps every 10 um the
# current from the bumps to the partitions crowded into M8 and M9 and dropped 2.0% at their M6 pins
# (run R8); at this density a drop analysis of the placed top with the partitions' power gave 1.37%.
# pdngen's default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 0.7 -pitch 5.0 -offset 1.92
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 0.7 -pitch 5.0 -offset 3.12
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the M7 straps. The halo, inside which the core grid's M5 and M6 straps
# stop, is half the rows' 1.08 um: with a halo as wide as the rows', the straps ended just past the rail on
# the edge of the first row, which then had no via over 700 um and dropped 9.8% (VSS, run R2).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ldu_link -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
