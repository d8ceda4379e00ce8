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
# Bond pads
# ------------------------------------------------------------------------------

# Every bond pad abuts its pad's pad pin and must share its net: a bond pad
# with no net would count as a short against the pin that it touches. The
# reserved analog pads carry their pm_pad ports for this reason.
set block [ord::get_db_block]
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] eq "bondpad_70x70" && [[$bond findITerm pad] getNet] eq "NULL"} {
    error "route: bond pad [$bond getName] has no net"
  }
}

# Signal ports stand on their bond pads' TopMetal2, but TopMetal2 carries
# only supplies, so each signal pin is moved to the bond pad's TopMetal1.
set top_signal_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $top_signal_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# ------------------------------------------------------------------------------
# Antenna diodes at the SRAM inputs
# ------------------------------------------------------------------------------

# The SRAMs' LEF gives each input pin metal of its own, which sign-off's
# antenna check adds to the routed wire and the router's repair does not, so
# a short wire on Metal2 already broke the ratio there. Every SRAM signal
# input gets a diode beside its pin before the route.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - [$diode_master getHeight]}]
    } else {
      set y [$macro_box yMax]
    }
    set diode [odb::dbInst_create $block $diode_master antenna_sram_$diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
  }
}
puts "route: $diode_count antenna diodes at SRAM inputs"
detailed_placement
global_connect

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

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Global routes read the long pad input wires and their delay cells
# optimistically, so setup is repaired again on extracted parasitics. The
# limits were repaired on global routes; the router's own repair of them on
# extracted wires stopped with an internal error.
set extraction_rules $platform_dir/rcx_patterns.rules
use_extraction_rules $extraction_rules
repair_on_extracted_wires $extraction_rules $routed_setup_margin $hold_margin $route_iterations

# Sign-off's antenna check read 209 against the limit of 200 on a macro input
# that the router's own check passed, so a margin is kept.
repair_antennas $antenna_cell -ratio_margin 15
detailed_route -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $backend_dir/reports/route_drc.rpt
check_antennas -report_file $backend_dir/reports/route_antenna.rpt

global_connect
write_db  $backend_dir/route.odb
write_def $backend_dir/route.def

extract_parasitics -ext_model_file $extraction_rules
write_spef $backend_dir/route.spef
read_spef $backend_dir/route.spef
report_stage route
