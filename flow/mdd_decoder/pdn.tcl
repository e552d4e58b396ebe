# Power grid of mdd_decoder

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and M5 straps
# The M5 straps reach the block edge and are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM macros
# The macros' supply pins are M4 bars, so the core straps drop onto them.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} -halo {2 2}
add_pdn_connect -grid sram -layers {M4 M5}
