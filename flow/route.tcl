# ------------------------------------------------------------------------------
# route.tcl    Global route, antenna repair and detailed route
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $thread_count

read_scenes
read_db $backend_dir/cts.odb
set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------------------
# Reserved pads
# ------------------------------------------------------------------------------

# The reserved analog pads have no port, so their pad pin and the bond pad
# that abuts it are both left without a net, and the router counts the touch
# as a short. A net of their own joins the two; it is special, because the
# pins already touch and a routed wire only breaks the pad's spacing.
set block [ord::get_db_block]
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set bond_pin [$bond findITerm pad]
  if {[$bond_pin getNet] ne "NULL"} {
    continue
  }
  set pad_name [regsub {^IO_BOND_} [$bond getName] {}]
  set pad_pin  [[$block findInst $pad_name] findITerm pad]
  set net [odb::dbNet_create $block ${pad_name}_bond]
  $net setSpecial
  $bond_pin connect $net
  $pad_pin connect $net
  puts "route: joined [$bond getName] to $pad_name"
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# TopMetal1 carries signals between the grid's stripes; the keep-out's
# obstructions hold every layer below it out of the process monitor corner.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $backend_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $backend_dir/reports/route_drc.rpt
check_antennas -report_file $backend_dir/reports/route_antenna.rpt

global_connect
write_db  $backend_dir/route.odb
write_def $backend_dir/route.def

estimate_parasitics -global_routing
report_stage route
