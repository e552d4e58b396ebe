# Power grid of mdd_cluster

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top rails and straps
# M1 and M2 rails and M5 straps feed the top's rows, as in the partition. M6
# and M7 straps run over the whole core, partitions included, at the widest
# legal width (0.608 um) and a 2.16 um pitch. Each bump then lands on seven or
# eight M7 straps of its net, and each partition's M5 pins are met every
# 2.16 um by nine-row V5 arrays. Narrower straps at 5.4 and 10.8 um left 3.5%
# of static drop at the top and 3.1% flat (run cluster-route-05); the top's
# signals use under 5% of M6 and M7.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.128 -pitch 2.16 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand closer than the spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Partitions
# Their supply pins are the M5 straps of their own grid. The top's M6 straps
# land on them across the whole outline.
define_pdn_grid -name partition -macro -voltage_domains CORE -cells {mdd_decoder} -halo {1 1}
add_pdn_connect -grid partition -layers {M5 M6}
