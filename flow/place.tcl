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
# timing; the second starts from it with the chains in place. Routability
# inflation is left off; with global-route overflow near zero it changed
# nothing here.
place_globally -density $place_density
stitch_scan_chains

place_globally -incremental -timing_driven -density $place_density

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
write_verilog -remove_cells {bondpad_70x70} $build_dir/$design_top.place.v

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
report_late_endpoints $reports/place_failing

# Congestion from a trial global route; the saved database holds no routes.
set_global_routing_layer_adjustment Metal2-TopMetal1 $route_adjustment
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/place_congestion.rpt

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

# The stage fails on a constraint that matches nothing, an unconstrained
# endpoint, a misplaced macro or an unconnected supply pin; the database is
# then kept as place.failed.odb for inspection.
set faults {}
if {[regexp {not found|does nothing} $sdc_messages]} {
  lappend faults "constraints that match nothing"
}

# A forwarded clock's own output port is a clock source, not an endpoint. An
# analog port (pm_pad) reaches only its analog pad's pad pin and bond pad, and
# the board constraints cut the pad's self arc, so it is no endpoint either.
proc analog_port {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  set pads 0
  foreach iterm [$net getITerms] {
    switch [[[$iterm getInst] getMaster] getName] {
      sg13g2_IOPadAnalog { incr pads }
      bondpad_70x70      { }
      default            { return 0 }
    }
  }
  return [expr {$pads == 1}]
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained {}
foreach line [split [utl::teeStringEnd] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && ([sta::is_clock_src [sta::get_port_pin $port]] || [analog_port $port])} {
    continue
  }
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  lappend faults "unconstrained endpoints [lrange $unconstrained 0 4]"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "macro [$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins unconnected"
}

if {[llength $faults] > 0} {
  file rename -force $build_dir/place.odb $build_dir/place.failed.odb
  error "place: [join $faults {; }]"
}
