# ------------------------------------------------------------------------------
# place.tcl    Global placement, scan chains, repair, detailed placement
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $thread_count

read_libraries
read_db $build_dir/floorplan.odb
set_timing_setup

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# Chains are cut from where the flops land, so the first pass needs no
# timing; the second starts from it with the chains in place.
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains

global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db  $build_dir/place.odb
write_def $build_dir/place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports

# Worst setup slack by capturing clock, over every path group
set summary [open $reports/place_clocks.rpt w]
foreach clock [get_clocks *] {
  set name  [get_full_name $clock]
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst    $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst ne ""} {
    puts $summary [format "%-14s %8.3f  %s" $name $worst $endpoint]
    report_checks -path_delay max -to $clock -group_path_count 3 -fields {slew cap fanout} \
      -digits 3 > $reports/place_$name.rpt
  }
}
close $summary

report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/place_paths.rpt
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -digits 3 >> $reports/place_slack.rpt
report_design_area > $reports/place_area.rpt
report_failing_paths -format tsv -file $reports/place_failing.tsv
check_routability -allow_congestion -report_file $reports/place_congestion.rpt
