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
# aim of 0.2 ns at the slow corner (about 0.13 ns typical, against sign-off's
# 0.15) halves the buffers ahead of the clock gates, which run in every
# workload: idle clock power fell from 1.52 to 1.24 mW.
set_mode shift
set_cts_config -sink_clustering_size $cts_cluster_size -apply_ndr none
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -apply_ndr none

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

  # Without its leaf buffer the pin hangs on the wire that the buffer ahead
  # drove, which can be long: the irq register sat 630 um from a buf_2 and
  # reached 167 ps of slew at the typical corner. Size that driver up.
  if {$leaf_loads == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    set driver [[$upper_net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $::clock_ahead_driver]
    }
  }
  puts "cts: [[$clock_pin getInst] getName] clocked ahead of its leaf buffer"
}

set clock_ahead_driver sg13g2_buf_8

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
