# Angora tile well taps

source flow/common/session.tcl

load_stage $::env(BUILD_DIR)/2_floorplan.odb 0

# Tap and end-cap every row
# Taps are placed 50 um apart in a row and staggered by 25 um between rows. No cell then lies more
# than 25 um from a tap in its row, against the 30 um rule of the kit.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

set taps [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] $tap_cell]]
progress "$taps tap and end-cap cells"

save_stage 3_tapcell
