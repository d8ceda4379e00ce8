# ------------------------------------------------------------------------------
# eco.tcl    Limit, setup, hold and clock slew repair on the routed database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $thread_count

# Sign-off times every mode at the typical corner too, and holds clock pin
# slew there, so this stage adds it.
set corner_names {slow typ fast}
read_scenes
read_db $backend_dir/route.odb
set ::clock_tree_built 1
read_modes

set extraction_rules $platform_dir/rcx_patterns.rules
use_extraction_rules $extraction_rules

# The flow's own extraction read the worst setup path 0.27 ns early against
# sign-off, which extracts with the kit's via resistance and scales the
# capacitance by corner. This stage times on the same parasitics.
restore_via_resistance
set eco_work $backend_dir/eco_work
file mkdir $eco_work

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The routed repair aims 0.1 ns of hold slack on the flow's own extraction.
# On sign-off's parasitics a delay cell goes only where under 0.03 ns is left.
# ECO_HOLD_MARGIN raises it to exercise the stage on a clean database.
set eco_hold_margin  0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set eco_rounds       3
set eco_short_delay  sg13g2_dlygate4sd1_1
set eco_long_delay   sg13g2_dlygate4sd3_1
set eco_long_miss    0.15
# Sign-off holds register clock pins to 0.15 ns at the typical corner. This
# stage reads the worst slew over its corners, the slow one, where the pins
# run about 1.5 times their typical slew.
set eco_clock_slew   0.2
# A sized leaf loads the net ahead of it and slows its sibling leaves, so
# the leaves of one gated branch can pass the aim one after another: in run
# rel17 the four leaves of one branch took five rounds.
set eco_slew_rounds  8
# The SRAMs' clock pins hang ahead of the leaves, on longer nets, and are held
# under their Liberty limit of 0.595 ns at the slow corner.
set eco_macro_slew   0.5

# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------

proc all_scenes {} {
  set scenes {}
  foreach mode $::mode_names {
    foreach corner $::corner_names {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

# One extraction, scaled for each corner as sign-off scales it
proc extract_corners {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::eco_work/nominal.spef
  set scales $::env(CORNER_RC_SCALES)
  foreach corner $::corner_names {
    if {![dict exists $scales $corner]} {
      error "eco: no capacitance scale for the $corner corner"
    }
    exec $::env(PYTHON) $::env(FLOW_DIR)/../scripts/handoff_spef.py $::eco_work/nominal.spef \
      $::eco_work/$corner.spef --scale [dict get $scales $corner]
    foreach mode $::mode_names {
      read_spef -corner ${mode}_$corner $::eco_work/$corner.spef
    }
  }
}

# Worst hold slack below the margin at each register or macro pin, over every
# mode and corner; ports are reported, since no delay inside the chip mends
# an output's hold.
proc hold_misses {} {
  set misses [dict create]
  set ::eco_port_misses {}
  foreach scene [all_scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::eco_hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin   [get_property $path endpoint]
      set name  [get_full_name $pin]
      set slack [get_property $path slack]
      if {[get_ports -quiet $name] ne ""} {
        if {$slack < 0} {
          lappend ::eco_port_misses "$name $scene [format %.3f $slack]"
        }
        continue
      }
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

proc worst_setup {} {
  set worst ""
  foreach scene [all_scenes] {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Only new and resized cells move: the others are locked while they are placed.
# Their nets lose their old wires and are routed again.
proc route_changes {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::route_iterations -verbose 1 \
    -output_drc $::backend_dir/reports/eco_drc.rpt
  extract_corners
}

# Instances that are new, or have another master or place than before
proc changed_cells {before} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend cells $name
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

extract_corners
set setup_before [worst_setup]
set report [open $backend_dir/reports/eco.rpt w]
puts $report "worst setup before the ECO [format %.3f $setup_before] ns, hold margin $eco_hold_margin ns"

# ------------------------------------------------------------------------------
# Slew and capacitance limits
# ------------------------------------------------------------------------------

# The limits were repaired on global routes. The detailed route can run
# longer, the second antenna repair adds diodes and their wires, and the slow
# corner reads 1.12 times the nominal capacitance, so a driver near its limit
# there can pass the routed stages and break it at sign-off. On sign-off's
# parasitics, every driver within this share of its slew or capacitance limit
# is repaired here, ahead of setup and hold, which then see its new cells; the
# share leaves room for the filler stage's routing after this one.
set eco_limit_margin 10
if {[info exists ::env(ECO_LIMIT_MARGIN)]} {
  set eco_limit_margin $::env(ECO_LIMIT_MARGIN)
}

# Pins over their slew, capacitance or fanout limit in any mode and corner,
# read from the timer's report; pad cell pins stand apart, since the board
# loads them beyond their Liberty limits by design.
proc limit_violators {} {
  set file $::eco_work/limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $file
  set pins {}
  set pad_pins {}
  set kind ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set kind $line
      continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
        lappend pad_pins $pin
      } else {
        lappend pins [list $kind $pin $limit $value]
      }
      continue
    }
    close $channel
    error "eco: line of the limit report not understood: $line"
  }
  close $channel
  return [list $pins [llength [lsort -unique $pad_pins]]]
}

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
lassign [limit_violators] limit_pins limit_pads
puts $report "limits before the ECO: [llength $limit_pins] pins over a limit, $limit_pads pad cell pins apart"
foreach row $limit_pins {
  puts $report [format "  %-16s %-70s %8s %8s" {*}$row]
}
global_route -start_incremental
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
set limited [changed_cells $before]
foreach name $limited {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  limits %-59s %-20s at %.2f %.2f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {[llength $limited] > 0} {
  route_changes $limited
} else {
  global_route -end_incremental
}
lassign [limit_violators] limit_pins limit_pads
puts $report "limits after repair: [llength $limited] cells new or changed for a margin of\
 $eco_limit_margin %, [llength $limit_pins] pins over a limit"

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Cells on paths under the aim are sized up in place, without new buffers,
# so that only they and their nets change. Release 1.0 signed off with
# 0.300 ns of setup slack, which is kept as the aim.
set eco_setup_margin 0.3
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -skip_last_gasp
set sized [changed_cells $before]
foreach name $sized {
  set inst [[ord::get_db_block] findInst $name]
  puts $report [format "  setup %-60s %s" $name [[$inst getMaster] getName]]
}
if {[llength $sized] > 0} {
  route_changes $sized
} else {
  global_route -end_incremental
}
set setup_sized [worst_setup]
puts $report "worst setup after sizing [format %.3f $setup_sized] ns, [llength $sized] cells changed, aim $eco_setup_margin ns"

set inserted 0
set eco_buffers {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [hold_misses]
  puts $report "round $round: [dict size $misses] register or macro pins, [llength $eco_port_misses] ports under the margin"
  foreach miss $eco_port_misses {
    puts $report "  port $miss"
  }
  if {[dict size $misses] == 0} {
    break
  }

  # A delay cell goes right ahead of the capturing pin, so that only the
  # failing path and its siblings into that pin are slowed.
  global_route -start_incremental
  set round_buffers {}
  dict for {name slack} $misses {
    set cell [expr {$slack < $eco_hold_margin - $eco_long_miss ? $eco_long_delay : $eco_short_delay}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                  -buffer_name eco_hold -net_name eco_hold]
    puts $report [format "  %-70s %8.3f %s %s" $name $slack $cell [get_full_name $buffer]]
    lappend eco_buffers [get_full_name $buffer]
    lappend round_buffers [get_full_name $buffer]
    incr inserted
  }
  route_changes $round_buffers
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# A leaf driver whose registers lie far apart can pass sign-off's clock pin
# slew limit. Such a driver alone is sized up one step, which moves only its
# own sinks' arrivals.
proc slow_clock_drivers {} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set aim $::eco_clock_slew
    if {[[[[[ord::get_db_block] findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
      set aim $::eco_macro_slew
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $aim} {
      continue
    }
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    set driver [[$net getFirstOutput] getInst]
    set name [$driver getName]
    if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
      dict set drivers $name $slew
    }
  }
  return $drivers
}

set_mode func
set resized {}
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  set drivers [slow_clock_drivers]
  puts $report "clock slew round $round: [dict size $drivers] clock drivers with a register pin over $eco_clock_slew ns or an SRAM pin over $eco_macro_slew ns"
  if {[dict size $drivers] == 0} {
    break
  }
  global_route -start_incremental
  set round_cells {}
  dict for {name slew} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size] || $size >= 16} {
      error "eco: clock driver $name ($master) cannot be sized up"
    }
    set larger ${kind}_[expr {$size * 2}]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts $report [format "  %-60s %6.3f %s -> %s" $name $slew $master $larger]
    lappend resized $name
    lappend round_cells $name
  }
  route_changes $round_cells
}

# The delay must stay within every maximum-delay bound of func: each new
# cell's latest path is timed in every mode and corner, and the stage stops
# if one misses or the worst setup got worse.
set through_worst ""
foreach buffer $eco_buffers {
  foreach scene [all_scenes] {
    foreach path [find_timing_paths -path_delay max -scenes $scene \
                    -through [get_pins $buffer/X] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$through_worst eq "" || $slack < $through_worst} {
        set through_worst $slack
      }
    }
  }
}
puts $report "latest path through a delay cell: [expr {$through_worst eq "" ? "none" : [format %.3f $through_worst]}] ns"
set setup_after [worst_setup]
set misses [hold_misses]
set drivers [slow_clock_drivers]
puts $report "worst setup after the ECO [format %.3f $setup_after] ns, $inserted delay cells,\
 [llength $resized] clock drivers sized up; [dict size $misses] pins and [llength $eco_port_misses] ports\
 under the hold margin, [dict size $drivers] clock drivers over the slew aim"
lassign [limit_violators] limit_pins limit_pads
puts $report "limits after the ECO: [llength $limit_pins] pins over a limit, $limit_pads pad cell pins apart"
foreach row $limit_pins {
  puts $report [format "  %-16s %-70s %8s %8s" {*}$row]
}
close $report
puts [exec cat $backend_dir/reports/eco.rpt]

if {[llength $limit_pins] > 0} {
  error "eco: [llength $limit_pins] pins over their slew, capacitance or fanout limit after the ECO"
}

if {$setup_after < 0 || ($through_worst ne "" && $through_worst < 0)
    || ($inserted > 0 && $setup_after < $setup_sized - 0.05)} {
  error "eco: the delay cells took setup from [format %.3f $setup_sized] to [format %.3f $setup_after] ns"
}
if {[dict size $drivers] > 0} {
  error "eco: [dict size $drivers] clock drivers still over the slew aim after $eco_slew_rounds rounds"
}
if {[dict size $misses] > 0 || [llength $eco_port_misses] > 0} {
  error "eco: [dict size $misses] pins and [llength $eco_port_misses] ports under the hold margin after $eco_rounds rounds"
}

global_connect
write_db  $backend_dir/eco.odb
write_def $backend_dir/eco.def
report_stage eco
