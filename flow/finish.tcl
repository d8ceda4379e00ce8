# ------------------------------------------------------------------------------
# finish.tcl    Filler cells, parasitics and the final views
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $thread_count

read_scenes
read_db $backend_dir/eco.odb
set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# The chip is short of GatPoly and Activ for the density rules (13% and 31%
# against 15% and 35%), and a decap cell carries about half again as much of
# both as a plain filler, so decaps go first. Their Metal1 covers the cell,
# so the router then clears any wire that comes too close.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
detailed_route -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $backend_dir/reports/finish_drc.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

set final $backend_dir/$design_top.final
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells [concat bondpad_70x70 $decap_cells $fill_cells] $final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_stage final
