# Angora tile parasitics

source flow/common/session.tcl

set input $::env(EXTRACT_ODB)
set output $::env(EXTRACT_SPEF)
load_stage $input 0

# Extract with the kit's rules, which hold for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output
progress "wrote $output"
