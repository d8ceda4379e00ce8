# ------------------------------------------------------------------------------
# finish.tcl    Filler cells, parasitics and the final views
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $thread_count

read_scenes
read_db $backend_dir/route.odb
set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $backend_dir/reports/finish_drc.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

set final $backend_dir/$design_top.final
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells [concat bondpad_70x70 $fill_cells] $final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_stage final
