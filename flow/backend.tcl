# ------------------------------------------------------------------------------
# backend.tcl    Settings and reports of the clock tree to GDS stages
# ------------------------------------------------------------------------------

set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both; the SRAMs' fast view
# is characterized at -55 C. Scan capture is repaired beside func and shift,
# so that its hold paths between the domains, which func bounds only by a
# maximum delay, get their delay where func can spare it.
set corner_names {slow fast}
set mode_names   {func shift capture}
set constraints_dir [file normalize $::env(FLOW_DIR)/../constraints]
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set cts_cluster_size 8
set cts_max_skew     0.3
set cts_max_slew     0.22
set hold_margin      0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_layer_adjustments {
  Metal2    0.65
  Metal3    0.5
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
set route_iterations      64
set routed_setup_margin   0.05
set antenna_cell          sg13g2_antennanp
set decap_cells           {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

# Every library is read once; a scene then pairs a mode's constraints with
# one corner's libraries, so that repairs see every mode at both corners.
proc read_scenes {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach corner $::corner_names {
    lassign [dict get $::corner_suffixes $corner] cell_corner pad_corner sram_corner
    set libraries [list \
      $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
      $::pad_dir/lib/sg13g2_io_$pad_corner.lib]
    foreach master $::sram_masters {
      lappend libraries $::sram_dir/lib/${master}_$sram_corner.lib
    }
    foreach library $libraries {
      read_liberty $library
    }
    set ::corner_libraries($corner) $libraries
  }
}

proc read_modes {} {
  foreach mode $::mode_names {
    read_sdc -mode $mode $::constraints_dir/$mode.sdc
  }
  foreach mode $::mode_names {
    foreach corner $::corner_names {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
    }
  }
  set_mode [lindex $::mode_names 0]
  source $::rc_script
  set_dont_use $::dont_use
}

proc worst_slack {delay clock scene} {
  set paths [find_timing_paths -path_delay $delay -to $clock -scenes $scene \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set fails [llength $paths]
  if {$worst eq ""} {
    set paths [find_timing_paths -path_delay $delay -to $clock -scenes $scene]
    if {[llength $paths] > 0} {
      set worst [get_property [lindex $paths 0] slack]
    }
  }
  return [list $worst $total $fails]
}

proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return -
}

# Each SRAM's clock arrival against the earliest register that its read data
# reaches; the macro must not be clocked later than those registers.
proc report_macro_clocks {channel} {
  puts $channel "\nSRAM clock against its read data registers (func, latest arrival)"
  foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set clock_pin [get_pins -of_objects $inst -filter "name == A_CLK"]
    set macro_arrival [get_property $clock_pin arrival_max_rise]
    set earliest ""
    foreach endpoint [get_fanout -from [get_pins -of_objects $inst -filter "name =~ A_DOUT*"] \
                        -endpoints_only] {
      set register [get_cells -of_objects $endpoint]
      set register_clock [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
      if {$register_clock eq ""} {
        continue
      }
      set arrival [get_property [lindex $register_clock 0] arrival_max_rise]
      if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
    puts $channel [format "%-70s %8s %8s %8s" [get_full_name $inst] [figure $macro_arrival] \
      [figure $earliest] [expr {$earliest ne "" ? [figure [expr {$earliest - $macro_arrival}]] : "-"}]]
  }
}

# Setup at slow, hold at both corners, and the tree's spread, by mode and
# clock; the summary goes to STAGE_summary.rpt.
proc report_stage {stage} {
  set reports $::backend_dir/reports
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "%-6s %-13s %9s %9s %6s %9s %9s %6s" mode clock \
    setup_wns setup_tns fails hold_slow hold_fast fails]
  foreach mode $::mode_names {
    set_mode $mode
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      lassign [worst_slack max $clock ${mode}_slow] setup_worst setup_total setup_fails
      lassign [worst_slack min $clock ${mode}_slow] hold_slow hold_total_slow fails_slow
      lassign [worst_slack min $clock ${mode}_fast] hold_fast hold_total_fast fails_fast
      puts $summary [format "%-6s %-13s %9s %9s %6d %9s %9s %6d" $mode $name \
        [figure $setup_worst] [figure $setup_total] $setup_fails [figure $hold_slow] \
        [figure $hold_fast] [expr {$fails_slow + $fails_fast}]]
    }
    foreach corner $::corner_names {
      utl::teeStringBegin
      report_clock_latency -scenes ${mode}_$corner -digits 3
      puts $summary "\n${mode}_$corner latency at register clock pins, derated\n[utl::teeStringEnd]"
    }
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 10 -digits 3 \
      -fields {slew cap fanout} > $reports/${stage}_${mode}_setup.rpt
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -digits 3 \
      > $reports/${stage}_${mode}_hold.rpt
  }
  set_mode [lindex $::mode_names 0]
  report_macro_clocks $summary
  close $summary
  report_design_area
  report_design_area > $reports/${stage}_area.rpt
  puts [exec cat $reports/${stage}_summary.rpt]
}
