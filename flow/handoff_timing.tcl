# ------------------------------------------------------------------------------
# handoff_timing.tcl    Timing model or mode constraints for the package
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
set_thread_count $thread_count

set step       $::env(HANDOFF_STEP)
set output     $::env(HANDOFF_OUTPUT)
set spef_stem  $::env(HANDOFF_SPEF)
set mode       $::env(HANDOFF_MODE)
set constraints_dir [file normalize $::env(FLOW_DIR)/../constraints]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The sign-off corners, each with its cell, pad and SRAM suffix. The SRAMs'
# only fast view is characterized at -55 C.
set corner_suffixes {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc corner_libraries {corner} {
  lassign [dict get $::corner_suffixes $corner] cell_corner pad_corner sram_corner
  set libraries [list \
    $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
    $::pad_dir/lib/sg13g2_io_$pad_corner.lib]
  foreach master $::sram_masters {
    lappend libraries $::sram_dir/lib/${master}_$sram_corner.lib
  }
  return $libraries
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# One corner and one mode a session: with several corners loaded, every
# corner's model gets the slow clock-to-output. The mode constraints set no
# driving cell, so no port's arcs carry a slow-library driver.
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1
  read_sdc $constraints_dir/$mode.sdc
  read_spef ${spef_stem}_$corner.spef
  report_checks -path_delay max -group_path_count 1 -digits 3
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $output
  exit 0
}

# ------------------------------------------------------------------------------
# Constraints of one mode at every corner
# ------------------------------------------------------------------------------

# With the three corners loaded, at_mean_arrival picks the register nearest
# the mean clock arrival at all of them, so the written reference pin holds
# at every corner.
foreach corner [dict keys $corner_suffixes] {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}
read_db $::env(HANDOFF_DB)
foreach corner [dict keys $corner_suffixes] {
  read_spef -name $corner ${spef_stem}_$corner.spef
  define_scene $corner -liberty [corner_libraries $corner] -spef $corner
}
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
write_sdc -digits 4 $output

# The irq budget counts from the mean arrival of core_clk, which the
# written constraints give only as a reference pin.
set means [open [file rootname $output].means w]
if {[llength [get_clocks -quiet core_clk]] > 0} {
  foreach corner [dict keys $corner_suffixes] {
    puts $means "core_clk $corner [format %.3f [mean_clock_arrival core_clk $corner]]"
  }
}
close $means
exit 0
