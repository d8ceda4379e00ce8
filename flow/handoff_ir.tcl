# ------------------------------------------------------------------------------
# handoff_ir.tcl    Static drop of the core rails for one workload
# ------------------------------------------------------------------------------

# Sourced by the power analysis once a workload's activity is read, so the
# drop is taken at exactly the power that it reports.

set block  [ord::get_db_block]
set stem   [file rootname [file rootname $::env(POWER_REPORT)]]

# Core supply at the typical corner
set supply 1.2

# ------------------------------------------------------------------------------
# Pad power
# ------------------------------------------------------------------------------

# Liberty gives a pad one figure for its core and I/O supplies together, and
# nearly all of it is the I/O driver on IOVDD, so the pads draw nothing from
# the core rails here.
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Each rail is fed where its links from the core ring end inside the core
# supply pads.
proc feed_points {net_name master volts file} {
  global block
  set net [$block findNet $net_name]
  set channel [open $file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pad [$inst getBBox]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set x0 [expr {max([$box xMin], [$pad xMin])}]
        set y0 [expr {max([$box yMin], [$pad yMin])}]
        set x1 [expr {min([$box xMax], [$pad xMax])}]
        set y1 [expr {min([$box yMax], [$pad yMax])}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]] $volts]
        incr count
      }
    }
  }
  close $channel
  if {$count == 0} {
    error "handoff_ir: no $net_name wire reaches a $master pad"
  }
  puts "handoff_ir: $net_name fed at $count points"
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

foreach {net_name master volts} [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0] {
  feed_points $net_name $master $volts $stem.$net_name.sources
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $stem.$net_name.sources -voltage_file $stem.$net_name.voltage.csv
}
