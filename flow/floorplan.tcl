# ------------------------------------------------------------------------------
# floorplan.tcl    Die, core, pads, macros, keep-out, scan flops, grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $thread_count

read_libraries
read_verilog $::env(NETLIST_FILE)
link_design $design_top
set_timing_setup

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Size from utilization
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them below.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_flop_twins $name]} {
    set master [$db findMaster [dict get $scan_flop_twins $name]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_edge     [expr {$seal_ring_width + $bond_pad_size + $pad_height + $core_gap}]
set keepout_area  [expr {$keepout_size * $keepout_size}]
set core_for_util [expr {sqrt(($cell_area + $macro_area) / $core_utilization + $keepout_area)}]
set die_for_util  [expr {$core_for_util + 2 * $core_edge}]
set die_for_pads  [expr {2 * ($seal_ring_width + $bond_pad_size + $pad_height) \
  + $pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_spacing_least}]

# Round up to 10 um, so that pads and fillers stay on whole microns.
set die_side  [expr {10 * int(ceil(max($die_for_util, $die_for_pads) / 10.0))}]
set core_side [expr {$die_side - 2 * $core_edge}]
set core_top  [expr {$die_side - $core_edge}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_edge $core_edge $core_top $core_top]

set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
puts [format "floorplan: cells %.0f um2 (scan), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core for %.0f%% %.1f um, pads need a die of %.1f um" \
  [expr {100 * $core_utilization}] $core_for_util $die_for_pads]
puts [format "floorplan: die %.1f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_side [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

foreach {layer pitches} $track_pitches {
  make_tracks $layer -x_pitch [lindex $pitches 0] -y_pitch [lindex $pitches 1]
}
align_tracks_to_rows
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Pads, macros, keep-out
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/pad_ring.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/keepout.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The swap runs ahead of the grid, which must see the final cells.
swap_scan_flops

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/pdn.tcl

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
