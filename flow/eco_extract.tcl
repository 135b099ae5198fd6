# Extraction for the engineering change round

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/detail_route.odb

# Extract the routed parasitics
# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
