# Angora cluster taps and power grid

source flow/angora_aut/session.tcl

load_top_stage $::env(BUILD_DIR)/2_2_port_buffers.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap and end-cap every row
# Taps stand 50 um apart in a row and are staggered by 25 um between rows, so no cell lies more than
# 25 um from a tap of its own row, against the kit's rule of 30 um.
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
# Bumps stand on a 50 um grid from (25, 10) um at the die's lower-left corner, VDD there, and VDD and
# VSS alternate along rows and columns, so the die's two rows give each rail a bump every 50 um along
# the row. Pads are 16 um square.
set bump_origin 25.0
set bump_pitch 50.0
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]

# Rails and straps
# M7 straps (0.544 um, a pair every 10.8 um) cross every M6 supply strap of each tile and every rail
# stack of the bands. M8 spreads the bump current along the row, 50 um either way from a bump column,
# and takes most of the drop. The IR run with the real bumps at the first placement read 1.80% at 1.25
# times the peak estimate with a pair every 8 um, so the pair now repeats every 6 um. Their 1.4 um
# spacing stays above the 1.0 um that the technology asks of wide M8.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0

# M9 under the bump columns
# Each column gets four straps, VDD and VSS alternating over 13.6 um, inside the 16 um pad, so that a
# pad of either supply, in any row, lands on two straps of its own. The offsets are strap centres.
set strap_width 1.6
set strap_spacing 2.4
set strap_pitch [expr {$strap_width + $strap_spacing}]
foreach centre [list [expr {-1.5 * $strap_pitch}] [expr {0.5 * $strap_pitch}]] {
    add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
        -offset [expr {$bump_origin + $centre - $core_x}] -starts_with POWER
}

# Vias
# Vias between M6 and M7 and between M8 and M9 are spread to the sign-off deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles, fed from M7 down to their M6 straps
define_pdn_grid -name tiles -macro -cells angora_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_3_grid
