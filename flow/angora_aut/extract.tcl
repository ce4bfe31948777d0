# Angora cluster parasitics

source flow/angora_aut/session.tcl

set input $::env(EXTRACT_ODB)
set output $::env(EXTRACT_SPEF)
progress "reading $input"
read_db $input

# Extract with the PDK rules, which apply to all corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $output
progress "wrote $output"
