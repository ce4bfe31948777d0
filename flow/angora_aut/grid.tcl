# Angora cluster taps and power grid

source flow/angora_aut/session.tcl

load_top_stage $::env(BUILD_DIR)/2_2_port_buffers.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add taps and end caps
# Taps are 50 um apart in a row and staggered by 25 um between rows. No cell is then more than 25 um
# from a tap in its row, against the PDK rule of 30 um.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] $tap_cell]]
progress "$taps tap and end-cap cells"

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps are on a 50 um grid from (25, 10) um at the lower-left corner of the die, with VDD there. VDD
# and VSS alternate along rows and columns, and the two bump rows give each rail a bump every 50 um
# along the row. Pads are 16 um square.
set bump_origin 25.0
set bump_pitch 50.0
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]

# Rails and straps
# M7 straps (0.544 um, the widest that M7 allows, a pair every 5.4 um) cross each M6 supply strap of
# the tiles and each rail stack of the bands. M8 (1.9 um, a pair every 6 um) spreads the bump current
# along the row, and its 1.1 um spacing stays above the 1.0 um that the technology requires for wide
# M8. With two bump rows the drop was between the grid and the tile pins and in M9 above the pads. The
# sign-off run with M7 pairs every 10.8 um, 1.6 um M8 and 1.6 um M9 read 2.74% on VSS against 2.0%.
# The same analysis on trial grids of this floorplan read 2.33% with the wider and added M9 below,
# 1.81% with M7 pairs every 5.4 um as well, and 1.67% with the wider M8 too.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0

# M9 under the bump columns and between them
# Each column gets four 3 um straps, VDD and VSS alternating over 15.6 um, inside the 16 um pad, so that
# a pad of either supply, in any row, lands on two straps of its net. Eight 1.6 um straps, alternating,
# fill the 34.4 um between columns and carry the current up and down the die. Each group is added in one
# command, because pdngen drops a strap of a later command that comes within about 2 um of a strap of
# the other supply from an earlier one. Split into two commands, the column group lost one VDD strap per
# column.
set column_width 3.0
set column_spacing 1.2
set column_span [expr {4 * $column_width + 3 * $column_spacing}]
add_pdn_stripe -grid top -layer M9 -width $column_width -spacing $column_spacing -pitch $bump_pitch \
    -offset [expr {$bump_origin - $column_span / 2 + $column_width / 2 - $core_x}] -nets {VDD VSS VDD VSS}
set between_width 1.6
set between_spacing 2.4
set between_span [expr {8 * $between_width + 7 * $between_spacing}]
add_pdn_stripe -grid top -layer M9 -width $between_width -spacing $between_spacing -pitch $bump_pitch \
    -offset [expr {$bump_origin + $bump_pitch / 2 - $between_span / 2 + $between_width / 2 - $core_x}] \
    -nets {VDD VSS VDD VSS VDD VSS VDD VSS}

# Vias
# Connections that make V6 or V9 cuts spread them to the cut spacing of the sign-off deck. At the
# default pitch the band stacks from M2 to M7 made V6 cuts 34 nm apart, against the 45 nm that V6.S
# requires.
# Join the M1 and M2 rails at TOP_RAIL_CUT_PITCH where it is set
# With a cut every 36 nm, the band rails carried 1.86 million V1 cuts in run A13, which cost the
# detailed router about 4.5 GB. Release 1.0 keeps the default.
if {$::env(TOP_RAIL_CUT_PITCH) eq "default"} {
    add_pdn_connect -grid top -layers {M1 M2}
} else {
    add_pdn_connect -grid top -layers {M1 M2} -cut_pitch $::env(TOP_RAIL_CUT_PITCH)
}

# Limit the band stacks from M2 to M7 to TOP_RAIL_STACK_CUTS cuts across the strap where it is set
# A full stack leaves an M3 pad 0.5 um wide on the rail under each M7 strap. In trial A4-8 each of the
# 59 violations that the ECO's route carried into its stubborn iterations was an M3 wire against such a
# pad, and there the router grew by about 0.6 GB for each violation until the machine stopped it.
if {$::env(TOP_RAIL_STACK_CUTS) eq "default"} {
    add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
} else {
    add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns $::env(TOP_RAIL_STACK_CUTS)
}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles, fed from M7 down to their M6 straps
define_pdn_grid -name tiles -macro -cells angora_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_3_grid
