# Angora tile power grid

source flow/common/session.tcl

load_stage $::env(BUILD_DIR)/3_tapcell.odb 0

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 straps are the supply pins of the tile, where the top connects its M7 straps. The M5 straps
# are placed at half the stock pitch of the kit. With the stock 5.4 um the routed tile dropped 3.9 mV
# (0.55%) on VSS under its clock drivers, mostly along the thin rails between straps, against a limit
# of 0.4%.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage 4_pdn
