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

# The irq budget counts from the mean arrival, and the pad alone takes most
# of it, so the irq register is clocked ahead of the mean.
foreach pin [get_fanin -to [get_ports irq] -startpoints_only] {
  if {[get_property $pin is_clock]} {
    clock_ahead [[ord::get_db_block] findITerm [get_full_name $pin]]
  }
}

# The tree balances each SRAM's two clock pins with the registers, on
# branches of their own that run in every workload. Each SRAM instead takes
# its clock from the nearest net of the core tree ahead of the clock gates
# that is early enough, through a short chain of delay cells beside its clock
# pins. A macro's read data leaves late in the period, so its clock must come
# before its read registers' (by sram_lead at the estimate, which routing
# makes earlier still).
set sram_lead 0.1
# Cells of a chain and their delays at the slow corner with a light load
set chain_cells {
  sg13g2_dlygate4sd3_1 0.54
  sg13g2_dlygate4sd2_1 0.26
  sg13g2_dlygate4sd1_1 0.18
  sg13g2_buf_1         0.075
}
set chain_rounds    4
set chain_tolerance 0.05

# Nets of the tree from a root net through its buffers, up to the gates
proc tree_nets {root_net} {
  set nets {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Removes the buffers that a moved clock pin leaves without loads
proc prune_clock_net {net} {
  while {[llength [$net getITerms]] == 1} {
    set buffer [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return
    }
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc net_arrival {net} {
  return [pin_arrival [$net getFirstOutput]]
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found ix iy
    if {!$found} {
      continue
    }
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc earliest_read_register {inst} {
  set earliest ""
  foreach endpoint [get_fanout -from [get_pins -of_objects [get_cells [$inst getName]] \
                      -filter "name =~ A_DOUT*"] -endpoints_only] {
    set register [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [get_property [lindex $clock_pin 0] arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# The nearest net of the tree, with room for one more load, that leaves time
# for at least the shortest cell of a chain
proc early_source {nets x y aim excluded} {
  set best ""
  foreach net $nets {
    if {[llength [$net getITerms]] - 1 >= $::cts_cluster_size || $net in $excluded} {
      continue
    }
    if {[net_arrival $net] + [lindex $::chain_cells end] > $aim} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no net of the core tree is early enough for a clock at $aim ns"
  }
  return [list $best $best_distance]
}

# Cells whose delays add up to about the given time: the longest cell as
# often as it fits, then the best one or two cells for the rest
proc delay_chain {delay} {
  set chain {}
  lassign [lrange $::chain_cells 0 1] longest longest_delay
  while {$delay > 2 * $longest_delay} {
    lappend chain $longest
    set delay [expr {$delay - $longest_delay}]
  }
  set best ""
  foreach {first first_delay} $::chain_cells {
    set options [list [list $first] $first_delay]
    foreach {second second_delay} $::chain_cells {
      lappend options [list $first $second] [expr {$first_delay + $second_delay}]
    }
    foreach {cells cells_delay} $options {
      if {$best eq "" || abs($cells_delay - $delay) < $best_error} {
        set best $cells
        set best_error [expr {abs($cells_delay - $delay)}]
      }
    }
  }
  return [concat $chain $best]
}

proc nominal_delay {chain} {
  set total 0.0
  foreach cell $chain {
    set total [expr {$total + [dict get $::chain_cells $cell]}]
  }
  return $total
}

# Builds the chain from the source net to the clock pins, with its cells at
# the pins; returns the chain's cells and nets.
proc hang_clock {name pins source chain x y round} {
  set block [ord::get_db_block]
  set net $source
  set cells {}
  set nets {}
  set index 0
  foreach cell $chain {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] \
      ${name}_clock_delay_${round}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clock_${round}_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend cells $buffer
    lappend nets $net
    incr index
  }
  foreach pin $pins {
    $pin connect $net
  }
  return [list $cells $nets]
}

proc unhang_clock {pins cells nets} {
  foreach pin $pins {
    $pin disconnect
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    $iterm disconnect
    prune_clock_net $net
  }
}

set_mode func
estimate_parasitics -placement
set core_nets [tree_nets [[[ord::get_db_block] findITerm u_core.u_core_clock_mux.u_mux/X] getNet]]

# The irq register's net keeps its own timing
set irq_nets {}
foreach pin [get_fanin -to [get_ports irq] -startpoints_only] {
  if {[get_property $pin is_clock]} {
    lappend irq_nets [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  }
}
set early [dict create]
foreach inst $macros {
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
  set aim [expr {[earliest_read_register $inst] - $sram_lead}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  lassign [early_source $core_nets $x $y $aim $irq_nets] source distance
  set chain [delay_chain [expr {$aim - [net_arrival $source]}]]
  lassign [hang_clock $name $pins $source $chain $x $y 0] cells nets
  dict set early $name [list $pins $aim $source $chain $cells $nets $x $y [concat $irq_nets $source]]
  puts [format "cts: %s from %s (%.3f ns, %.0f um)" $name [$source getName] \
    [net_arrival $source] [ord::dbu_to_microns $distance]]
}

# A chain's delay depends on the slews of the tree and on the wire to its
# source, so each chain is measured once placed and built again, scaled by
# the ratio of its measured to its nominal delay. A chain of one buffer that
# is still late moves to the next source, since the new wire slowed its own.
for {set round 1} {$round <= $chain_rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set rebuilt 0
  dict for {name item} $early {
    lassign $item pins aim source chain cells nets x y excluded
    set source_arrival [net_arrival $source]
    set arrival [pin_arrival [lindex $pins 0]]
    puts [format "cts: round %d %s clocked at %.3f ns from %s through %s, aimed at %.3f" \
      $round $name $arrival [$source getName] $chain $aim]
    if {abs($arrival - $aim) <= $chain_tolerance || $round == $chain_rounds} {
      continue
    }
    unhang_clock $pins $cells $nets
    if {$arrival > $aim && $chain eq [lrange $chain_cells end-1 end-1]} {
      lassign [early_source $core_nets $x $y $aim $excluded] source distance
      lappend excluded $source
      set chain [delay_chain [expr {$aim - [net_arrival $source]}]]
    } else {
      set scale [expr {max(0.5, ($arrival - $source_arrival) / [nominal_delay $chain])}]
      set chain [delay_chain [expr {($aim - $source_arrival) / $scale}]]
    }
    lassign [hang_clock $name $pins $source $chain $x $y $round] cells nets
    dict set early $name [list $pins $aim $source $chain $cells $nets $x $y $excluded]
    incr rebuilt
  }
  if {$rebuilt == 0} {
    break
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
