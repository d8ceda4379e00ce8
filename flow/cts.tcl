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
# sinks. The skew bound keeps the link port registers near the mean.
set_mode shift
set_cts_config -sink_clustering_size $cts_cluster_size -apply_ndr none
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -apply_ndr none

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# A macro's read data leaves late in the period, so its clock must not come
# after its read registers'. The tree balances it with them at a leaf, so each
# macro is moved one level up, past its leaf buffer, which goes if it drives
# nothing else.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set clock_pin [$inst findITerm A_CLK]
  set leaf_net  [$clock_pin getNet]
  set buffer    [[$leaf_net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm A] getNet]
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
  }
  puts "cts: [$inst getName] clocked ahead of its leaf buffer"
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
