# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, then setup and hold repair on them
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $thread_count

read_scenes
read_db $::env(PLACE_DB)
read_modes

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The trees are built in shift mode, where scan_clk reaches every register
# through the three test clock muxes, so the core, link and SPI trees come out
# balanced against each other; scan shift and the port checks need that. The
# kit's fanout limit of 8 holds on clock nets too, so no cluster may have more
# sinks. The skew bound keeps the link port registers near the mean. The slew
# aim sets the buffers ahead of the clock gates, which run in every workload:
# at 0.2 ns (slow corner) idle clock power fell from 1.52 to 1.24 mW, but on
# the placement with the pm_pad ports the builder then chose 69 sg13g2_buf_16
# and the quarter-load ratio reached 40.0%. At 0.22 ns (about 0.147 ns
# typical, against sign-off's 0.15) it chose 25, and the ECO stage sizes up
# the few leaves that pass the limit.
set_mode shift
set_cts_config -sink_clustering_size $cts_cluster_size -apply_ndr none
build_clock_tree -sink_clustering_size $cts_cluster_size -apply_ndr none

# ------------------------------------------------------------------------------
# Early clocks for SRAMs and irq
# ------------------------------------------------------------------------------

# Connects a clock pin to the net ahead of its leaf buffer, and removes the
# buffer if that leaves it without loads. The pin stays where it is if the
# net ahead would pass the fanout limit.
proc clock_ahead {clock_pin} {
  set leaf_net [$clock_pin getNet]
  set buffer   [[$leaf_net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    return
  }
  set upper_net [[$buffer findITerm A] getNet]
  set leaf_loads [expr {[llength [$leaf_net getITerms]] - 1}]
  set upper_loads [expr {[llength [$upper_net getITerms]] - 1}]
  if {$leaf_loads > 1 && $upper_loads >= $::cts_cluster_size} {
    puts "cts: [[$clock_pin getInst] getName] kept at its leaf, the net ahead is full"
    return
  }
  $clock_pin disconnect
  $clock_pin connect $upper_net

  if {$leaf_loads == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
  }

  # A pin left alone on a long wire from a small buffer breaks the clock slew
  # limit: the irq register sat 710 um from a buf_2, at 167 ps typical against
  # 150. That driver alone is sized up, since a stronger driver of a shared net
  # moves every sink behind it and widens the skew.
  set driver [$upper_net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set reach [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
  if {[llength [$upper_net getITerms]] == 2 && $reach > $::clock_ahead_reach && \
      [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $::clock_ahead_driver]
    puts "cts: [[$driver getInst] getName] sized up for a pin [format %.0f $reach] um away"
  }
  puts "cts: [[$clock_pin getInst] getName] clocked ahead of its leaf buffer"
}

set clock_ahead_driver sg13g2_buf_8
set clock_ahead_reach  200
set test_clock_delay     sg13g2_dlygate4sd1_1
set test_clock_tolerance 0.1
set test_clock_delays    12

# A macro's read data leaves late in the period, so its clock must not come
# after its read registers', which the tree balances it with at a leaf.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  clock_ahead [$inst findITerm A_CLK]
}

# The irq budget counts from the mean arrival, and the pad alone takes most
# of it, so the irq register is clocked ahead of the mean.
foreach pin [get_fanin -to [get_ports irq] -startpoints_only] {
  if {[get_property $pin is_clock]} {
    clock_ahead [[ord::get_db_block] findITerm [get_full_name $pin]]
  }
}

# ------------------------------------------------------------------------------
# Test clock balance
# ------------------------------------------------------------------------------

# In shift mode scan_clk reaches the three trees through their test clock
# muxes (input A1), and the builder brought the link tree's registers 0.37 ns
# before the core tree's on average, which took scan_clk's skew past 0.7 ns
# once routed. Delay cells ahead of the link and SPI muxes' scan inputs bring
# each tree's mean arrival up to the core tree's.
proc has_liberty_cell {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  return [expr {$lib_cell ne "" && $lib_cell ne "NULL"}]
}

proc mean_arrival {mux} {
  set total 0.0
  set count 0
  foreach pin [get_fanout -from [get_pins $mux/X] -endpoints_only] {
    # A port or a bond pad's pin has no Liberty cell and is no register's
    # clock pin; OpenROAD's timer crashes when asked if it is a clock.
    if {![has_liberty_cell $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin is_clock] && [string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no register clock pin behind $mux"
  }
  return [expr {$total / $count}]
}

set_mode shift
estimate_parasitics -placement
set core_mean [mean_arrival u_core.u_core_clock_mux.u_mux]
foreach tree {link spi} {
  set mux u_core.u_${tree}_clock_mux.u_mux
  set mean [mean_arrival $mux]
  set count 0
  while {$core_mean - $mean > $test_clock_tolerance && $count < $test_clock_delays} {
    insert_buffer -buffer_cell $test_clock_delay -load_pins [get_pins $mux/A1] \
      -buffer_name ${tree}_scan_delay -net_name ${tree}_scan_delay
    estimate_parasitics -placement
    set mean [mean_arrival $mux]
    incr count
  }
  puts [format "cts: %s tree mean %.3f ns against the core tree's %.3f after %d delay cells" \
    $tree $mean $core_mean $count]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach mode $mode_names {
  read_sdc -mode $mode $constraints_dir/$mode.sdc
}
set_mode func
estimate_parasitics -placement
report_stage cts_tree

repair_design -slew_margin 10 -cap_margin 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db  $backend_dir/cts.odb
write_def $backend_dir/cts.def

report_stage cts
