# Match partition power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps across the SRAMs, and M6 straps that are the block's supply pins
# The M5 straps start 1.74 um in, on an M5 track, so that no pair stands
# within 0.5 um of an SRAM column's pin edge, where every M4 pin stub turns to
# M5 or M3.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.740
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps above them
define_pdn_grid -name slice_ram -macro -cells $::env(SLICE_RAM) -orient {R0 MY MX R180} \
  -voltage_domains CORE -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slice_ram -layers {M4 M5}
