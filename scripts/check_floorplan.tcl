# ------------------------------------------------------------------------------
# check_floorplan.tcl    Placed chip against the floorplan and scan targets
# ------------------------------------------------------------------------------

set failures 0
set checks   0

proc result {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ------------------------------------------------------------------------------
# Design and settings
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/scan.tcl
read_libraries
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

result settings \
  [expr {$core_utilization == 0.53 && $keepout_size == 300 && $scan_chain_count == 16 \
      && $signal_layers eq "Metal1-TopMetal1" && $pads_per_side == 22}] \
  "utilization $core_utilization, keep-out $keepout_size um, $scan_chain_count chains,\
  signal layers $signal_layers"

# ------------------------------------------------------------------------------
# Die, core and utilization
# ------------------------------------------------------------------------------

set core_edge [expr {$seal_ring_width + $bond_pad_size + $pad_height + $core_gap}]
set die_side  [um [$die dx]]
result die_and_core \
  [expr {[$die dx] == [$die dy] && abs([um [$core xMin]] - $core_edge) < 4 \
      && abs($die_side - [um [$core xMax]] - $core_edge) < 4}] \
  [format "die %.1f um, core %.1f x %.1f um at %.1f um from the edge" \
    $die_side [um [$core dx]] [um [$core dy]] [um [$core xMin]]]

set keepout_x0 [$core xMin]
set keepout_y0 [$core yMin]
set keepout_x1 [expr {$keepout_x0 + [ord::microns_to_dbu $keepout_size]}]
set keepout_y1 [expr {$keepout_y0 + [ord::microns_to_dbu $keepout_size]}]

set cell_area  0.0
set macro_area 0.0
set in_keepout {}
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} {
      incr unplaced
    } elseif {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
      lappend in_keepout [$inst getName]
    }
  }
}
set usable [expr {[um [$core dx]] * [um [$core dy]] - $keepout_size * $keepout_size}]
set utilization [expr {($cell_area + $macro_area) / $usable}]

# Placement adds buffers and repairs, so the placed figure may exceed the
# starting one by up to 12 points; a die wider than the pad ring needs must
# not leave the core emptier than the target.
set pad_die [expr {2 * ($seal_ring_width + $bond_pad_size + $pad_height) \
  + $pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_spacing_least}]
set sized_by_cells [expr {$die_side > 10 * ceil($pad_die / 10.0)}]
result utilization \
  [expr {$utilization <= $core_utilization + 0.12 && ($utilization >= $core_utilization - 0.01 || !$sized_by_cells)}] \
  [format "%.1f%% of the core less the keep-out (cells %.0f um2, macros %.0f um2), die sized by %s" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$sized_by_cells ? "cells" : "pads"}]]

result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

result keepout_cells [expr {[llength $in_keepout] == 0}] \
  "[llength $in_keepout] cells in the keep-out [lrange $in_keepout 0 2]"

set rows_in 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    incr rows_in
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
result keepout_placement [expr {$rows_in == 0 && $blocked}] \
  "$rows_in rows in it, placement blockage [expr {$blocked ? "covers it" : "missing"}]"

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set missing {}
foreach layer $low_layers {
  if {[lsearch -exact $obstructed $layer] < 0} {
    lappend missing $layer
  }
}

# Supply wires below TopMetal1 must stay out too.
set low_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [lsearch -exact $low_layers [$layer getName]] >= 0 \
          && [overlaps $shape $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        incr low_wires
      }
    }
  }
}
result keepout_routing [expr {[llength $missing] == 0 && $low_wires == 0}] \
  "blockages missing on {$missing}, $low_wires supply shapes below TopMetal1 in it"

# ------------------------------------------------------------------------------
# Pads and pin sides
# ------------------------------------------------------------------------------

proc pad_side {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $least} {
      set best $side
      set least $distance
    }
  }
  return $best
}

set port_sides {
  link_in_data* west  link_in_clk west  link_in_fs west
  core_clk north rst_n north field_marker north spi_sclk north spi_cs_n north spi_io* north irq north
  link_out_data* east link_out_clk east link_out_fs east
  test_mode south scan_en south scan_clk south
  pm_pad?0? west pm_pad?1? south
}
set wrong_side {}
set port_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pad NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} {
    continue
  }
  incr port_count
  foreach {pattern side} $port_sides {
    if {[string match $pattern $port] && [pad_side $pad] ne $side} {
      lappend wrong_side "$port on [pad_side $pad]"
    }
  }
}
result pin_sides [expr {$port_count == 51 && [llength $wrong_side] == 0}] \
  "$port_count signal pads, [llength $wrong_side] on a wrong side [lrange $wrong_side 0 3]"

# Pad counts by side, with a core supply pair on each
set side_count [dict create west 0 north 0 east 0 south 0]
set supply_sides [dict create sg13g2_IOPadVdd {} sg13g2_IOPadVss {}]
set reserved {}
set unbonded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [pad_side $inst]
  dict incr side_count $side
  if {[dict exists $supply_sides $master]} {
    dict lappend supply_sides $master $side
  }
  if {$master eq "sg13g2_IOPadAnalog"} {
    lappend reserved $inst
  }
  # A reserved pad is bonded: its pad pin carries its pm_pad port's net, and
  # a bond pad on that net abuts it.
  if {$master eq "sg13g2_IOPadAnalog"} {
    set pad_net [[$inst findITerm pad] getNet]
    if {$pad_net eq "NULL" || [llength [$pad_net getBTerms]] != 1
        || ![string match pm_pad* [[lindex [$pad_net getBTerms] 0] getName]]} {
      lappend unbonded [$inst getName]
    } else {
      set bonded 0
      foreach iterm [$pad_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
          set bonded 1
        }
      }
      if {!$bonded} {
        lappend unbonded [$inst getName]
      }
    }
  }
}
set supply_ok 1
foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set sides [dict get $supply_sides $master]
  if {[llength $sides] != 5 || [llength [lsort -unique $sides]] != 4} {
    set supply_ok 0
  }
}
set counts_ok 1
foreach side {west north east south} {
  if {[dict get $side_count $side] != $pads_per_side} {
    set counts_ok 0
  }
}
result pad_ring [expr {$counts_ok && $supply_ok}] \
  "pads by side $side_count, core VDD on [dict get $supply_sides sg13g2_IOPadVdd],\
  VSS on [dict get $supply_sides sg13g2_IOPadVss]"

# Each core supply pad must carry a wire of its own net from the ring.
set unlinked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set box [$inst getBBox]
  set linked 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [overlaps $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set linked 1
      }
    }
  }
  if {!$linked} {
    lappend unlinked [$inst getName]
  }
}
result supply_pads [expr {[llength $unlinked] == 0}] "[llength $unlinked] core supply pads without a ring link $unlinked"

set reserved_ok [expr {[llength $reserved] == 2 && [llength $unbonded] == 0}]
foreach inst $reserved {
  set box [$inst getBBox]
  if {[pad_side $inst] eq "west"} {
    set reserved_ok [expr {$reserved_ok && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0 - [ord::microns_to_dbu 100]}]
  } else {
    set reserved_ok [expr {$reserved_ok && [$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 - [ord::microns_to_dbu 100]}]
  }
}
result reserved_pads $reserved_ok "[llength $reserved] reserved pads, each beside the keep-out; without a pm_pad port and bond pad: {$unbonded}"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's SRAMs have their signal pins on the bottom edge: R0 faces south.
proc facing {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    default { return sideways }
  }
}

set wide {}
set maps {}
set mirror {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend wide $inst }
    RM_IHPSG13_1P_512x16_c2_bm_bist { lappend maps $inst }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend mirror $inst }
  }
}
proc by_y {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}
set wide [by_y $wide]
set maps [by_y $maps]
result macro_count [expr {[llength $wide] == 6 && [llength $maps] == 4 && [llength $mirror] == 1}] \
  "[llength $wide] 512x32, [llength $maps] 512x16, [llength $mirror] 256x64"

set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set box [[lindex $mirror 0] getBBox]
result mirror_place \
  [expr {[facing [lindex $mirror 0]] eq "south" && [$box yMax] >= $rows_top \
      && abs(([$box xMin] + [$box xMax]) / 2 - $core_middle) < [ord::microns_to_dbu 5]}] \
  [format "pins face %s, top at %.2f um, rows end at %.2f um" \
    [facing [lindex $mirror 0]] [um [$box yMax]] [um $rows_top]]

# The two lowest 512x32 macros are the route tables, the rest the banks.
set tables [lrange $wide 0 1]
set banks  [lrange $wide 2 end]
set tables_ok 1
foreach table $tables {
  set box [$table getBBox]
  if {[facing $table] ne "north" || [$box yMin] != [$core yMin] || [$box xMin] < $keepout_x1} {
    set tables_ok 0
  }
}
result route_tables_place $tables_ok \
  "[lmap table $tables {facing $table}] facing, flush with the south edge east of the keep-out"

# Banks sit in from the west edge and maps in from the east edge, each pair
# facing its pins across one channel.
proc column_check {name insts edge} {
  global core pin_channel macro_edge_inset keepout_y1
  set first [[lindex $insts 0] getBBox]
  set ok 1
  set offsets {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$edge eq "west"} {
      set offset [um [expr {[$box xMin] - [$core xMin]}]]
    } else {
      set offset [um [expr {[$core xMax] - [$box xMax]}]]
    }
    lappend offsets [format %.1f $offset]
    if {[$box xMin] != [$first xMin] || abs($offset - $macro_edge_inset) > 20 || [$box yMin] < $keepout_y1} {
      set ok 0
    }
  }
  set channels {}
  foreach {lower upper} $insts {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    lappend channels [format %.1f $gap]
    if {[facing $lower] ne "north" || [facing $upper] ne "south" || abs($gap - $pin_channel) > 1} {
      set ok 0
    }
  }
  result $name $ok "$edge edge offsets {$offsets} um, facing pairs across {$channels} um"
}
column_check banks_place $banks west
column_check maps_place  $maps  east

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set plain_flops 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_twins [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set all_scan [llength [scan_flops]]

# Repair may buffer the links, so buffers are followed to the next cell.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin    [[$iterm getMTerm] getName]
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_latch) \
          || ($pin eq "A1" && [string match *mux2* $master])} {
        return $iterm
      }
      if {[passes_through $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

set lengths {}
set chain_faults {}
set latches 0
set seen 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [pad_core_net "link_in_data\[$chain\]" p2c]
  set length 0
  set last NULL
  set previous_domain ""
  set latched 0
  while {1} {
    set iterm [next_in_chain $net]
    if {$iterm eq "NULL"} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $lockup_latch} {
      incr latches
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[string match *mux2* $master]} {
      set pad_net [pad_core_net "link_out_data\[$chain\]" c2p]
      if {[catch {data_source_inst $pad_net} select] || $select ne $inst} {
        lappend chain_faults "chain $chain ends at [$inst getName], not at its output pad"
      }
      break
    }
    set domain [clock_domain $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
      lappend chain_faults "chain $chain changes clock at [$inst getName] without a lockup latch"
    }
    set previous_domain $domain
    set latched 0
    set last $inst
    incr length
    incr seen
    set net [[$inst findITerm Q] getNet]
    if {$length > $all_scan} {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  if {$last ne "NULL"} {
    set source [data_source [$last findITerm D]]
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL" \
        && [clock_domain $source] ne [clock_domain $last]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
result scan_chains \
  [expr {[llength $chain_faults] == 0 && $plain_flops == 0 && $seen == $all_scan && $longest - $shortest <= 1}] \
  "$scan_chain_count chains of $shortest to $longest flops, $seen of $all_scan scan flops,\
  $plain_flops plain flops, $latches lockup latches; [lrange $chain_faults 0 2]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# TopMetal2 carries power alone: no signal layer setting may reach it.
set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {"$low-$high" eq $signal_layers && $signal_layers eq "Metal1-TopMetal1" \
    && ![string match *TopMetal2* $clock_layers]}] \
  "signal layers $low-$high in the design, $signal_layers in the settings, clock $clock_layers"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
