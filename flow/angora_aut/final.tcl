# Angora cluster fill and final views

source flow/angora_aut/session.tcl

progress "reading $::env(BUILD_DIR)/5_4_fast_hold.odb"
read_db $::env(BUILD_DIR)/5_4_fast_hold.odb
set block [ord::get_db_block]
set final $::env(BUILD_DIR)/final
file mkdir $final

# Fill the rows
# Use fill cells only, because decap cells placed after routing can break the spacing to the wires.
# Each threshold flavour needs fill of the same flavour beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the database, the DEF for the stream and the netlist
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v
progress "wrote $final/6_final.odb, 6_final.def and 6_final.v"
