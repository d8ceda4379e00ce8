# ------------------------------------------------------------------------------
# handoff_parasitics.tcl    Nominal extraction of the final layout
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
set_thread_count $thread_count

read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

restore_via_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_OUTPUT)
exit 0
