# ------------------------------------------------------------------------------
# handoff.tcl    Package views read from the final database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $thread_count

set package $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
file mkdir $package $work

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ------------------------------------------------------------------------------
# Netlist with supplies
# ------------------------------------------------------------------------------

# The same cells as the final netlist: bond pads, decaps and fillers hold no
# logic and are left out.
set removed {bondpad_70x70}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^sg13g2_(decap|fill)_\d+$} [$cell getName]]} {
      lappend removed [$cell getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $removed $package/$design_top.pg.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the chip uses is blocked over the die, bond pads and all;
# the package's abstract then has each pin's shape cut out of its layer.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# ------------------------------------------------------------------------------
# Pinout
# ------------------------------------------------------------------------------

set die [$block getDieArea]

proc pad_side {inst} {
  global die
  set box [$inst getBBox]
  set gaps [dict create \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
  set side south
  dict for {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  return $side
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_pads $inst
  }
}

# The bond pad of a pad cell lies against its outer edge, within the cell's
# width.
proc bond_pad {inst side} {
  global bond_pads
  set box [$inst getBBox]
  foreach bond $bond_pads {
    set outline [$bond getBBox]
    lassign [centre $outline] x y
    switch $side {
      west  { set touch [expr {[$outline xMax] == [$box xMin] && $y > [$box yMin] && $y < [$box yMax]}] }
      east  { set touch [expr {[$outline xMin] == [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}] }
      south { set touch [expr {[$outline yMax] == [$box yMin] && $x > [$box xMin] && $x < [$box xMax]}] }
      north { set touch [expr {[$outline yMin] == [$box yMax] && $x > [$box xMin] && $x < [$box xMax]}] }
    }
    if {$touch} {
      return $bond
    }
  }
  return NULL
}

proc supply_pair {inst power ground} {
  set nets {}
  foreach pin [list $power $ground] {
    set iterm [$inst findITerm $pin]
    lappend nets [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : "-"}]
  }
  return [join $nets /]
}

# A port whose net holds no cell but its pad and bond pad, and whose pad
# drives or reads nothing on its other signal pins, is joined to nothing
# inside the chip.
proc joined_inside {inst bond net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm getInst] ne $bond} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $other ne "NULL" && $other ne $net
        && [llength [$other getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# West and east run south to north, north and south west to east, as the
# pads are named; pad numbers run clockwise from the south end of the west
# side, as for a bonding diagram.
set pads {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set side [pad_side $inst]
  lassign [centre [$inst getBBox]] x y
  dict lappend pads $side [list [expr {$side in {west east} ? $y : $x}] $inst]
}

set rows {}
set unjoined {}
foreach side {west north east south} {
  set order 0
  set along [lsort -integer -index 0 [dict get $pads $side]]
  set numbered {}
  foreach item $along {
    incr order
    lappend numbered [list $order [lindex $item 1]]
  }
  if {$side in {east south}} {
    set numbered [lreverse $numbered]
  }
  foreach item $numbered {
    lassign $item order inst
    set bond [bond_pad $inst $side]
    set direction none
    set signal reserved
    set bond_x ""
    set bond_y ""
    if {$bond ne "NULL"} {
      set net [[$bond findITerm pad] getNet]
      set signal [$net getName]
      lassign [centre [$bond getBBox]] bond_x bond_y
      set bond_x [microns $bond_x]
      set bond_y [microns $bond_y]
      set bterm [$block findBTerm $signal]
      switch [$net getSigType] {
        POWER   { set direction power }
        GROUND  { set direction ground }
        default { set direction [string tolower [$bterm getIoType]] }
      }
      if {[string match *Analog [[$inst getMaster] getName]]} {
        set direction analog
      }
      if {$direction ni {power ground} && ![joined_inside $inst $bond $net]} {
        lappend unjoined $signal
      }
    }
    if {$signal in {VDD VSS}} {
      set domain [supply_pair $inst vdd vss]
    } else {
      set domain [supply_pair $inst iovdd iovss]
    }
    lappend rows [list $side $order [$inst getName] [[$inst getMaster] getName] $signal \
      $direction $domain $bond_x $bond_y]
  }
}

set csv [open $package/$design_top.pinout.csv w]
puts $csv "# $design_top pinout. Generated from the final layout by flow/handoff.tcl; do not edit."
if {[llength $unjoined] > 0} {
  puts $csv "# Each of these reaches only its pad's pad pin and bond pad, and connects to\
    nothing inside the chip: [join $unjoined {, }]"
}
puts $csv "pad,side,order,instance,cell,signal,direction,domain,bond_x_um,bond_y_um"
set number 0
foreach row $rows {
  puts $csv [join [concat [incr number] $row] ,]
}
close $csv
puts "handoff: $number pads in the pinout, [llength $unjoined] joined to nothing inside ([join $unjoined {, }])"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The next element of a chain behind a net: a scan flop's SCD or a lockup
# latch's D, through buffers and delay cells that repair may have added.
proc chain_successor {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        return $inst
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

# The port that a chain end reaches: through buffers to the output select,
# then through buffers to a pad's core pin.
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[passes_through $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc scan_out_port {flop} {
  foreach load [buffered_loads [[$flop findITerm Q] getNet]] {
    set select [$load getInst]
    foreach output [$select getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach reached [buffered_loads [$output getNet]] {
        if {[[$reached getMTerm] getName] eq "c2p"} {
          return [[[[$reached getInst] findITerm pad] getNet] getName]
        }
      }
    }
  }
  return ""
}

set order   [open $package/$design_top.scan.csv w]
set summary [open $package/$design_top.scan.rpt w]
puts $order "# $design_top scan chain order. Generated from the final layout by flow/handoff.tcl; do not edit."
puts $order "chain,position,instance,cell"
puts $summary "$design_top scan chains, read from the final layout by flow/handoff.tcl"
puts $summary "Shift with test_mode and scan_en high on scan_clk; the position order is in $design_top.scan.csv.\n"
puts $summary [format "%-5s  %-20s  %-20s  %6s  %7s  %-s" chain scan_in scan_out flops latches "first and last flop"]
set total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in "link_in_data\[$chain\]"
  set element [chain_successor [pad_core_net $scan_in p2c]]
  set flops   0
  set latches 0
  set first   ""
  set last    NULL
  while {$element ne "NULL"} {
    set name [string map {\\ {}} [$element getName]]
    if {[string match scan_lockup_* $name]} {
      incr latches
    } else {
      incr flops
      if {$first eq ""} {
        set first $name
      }
      set last $element
    }
    puts $order "$chain,[expr {$flops + $latches}],$name,[[$element getMaster] getName]"
    set element [chain_successor [[$element findITerm Q] getNet]]
  }
  if {$last eq "NULL"} {
    error "handoff: scan chain $chain holds no flop behind $scan_in"
  }
  set scan_out [scan_out_port $last]
  if {$scan_out eq ""} {
    error "handoff: scan chain $chain reaches no output pad"
  }
  puts $summary [format "%-5d  %-20s  %-20s  %6d  %7d  %s, %s" $chain $scan_in $scan_out $flops \
    $latches $first [string map {\\ {}} [$last getName]]]
  incr total $flops
}
puts $summary "\n$total flops in $scan_chain_count chains"
close $order
close $summary
puts "handoff: $total flops in $scan_chain_count scan chains"
exit 0
