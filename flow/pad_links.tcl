# ------------------------------------------------------------------------------
# pad_links.tcl    Straps from the core ring into the core supply pads
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set top1  [$tech findLayer TopMetal1]
set top2  [$tech findLayer TopMetal2]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# The ring's span on one side, {near far} as seen from the core; links drawn
# earlier lie further out, so the nearest span is the ring.
proc ring_span {net side} {
  global core top1 top2
  set layer [expr {$side in {north south} ? $top2 : $top1}]
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      switch $side {
        north { if {[$box yMin] >= [$core yMax]} { lappend spans [list [$box yMin] [$box yMax]] } }
        south { if {[$box yMax] <= [$core yMin]} { lappend spans [list [$box yMax] [$box yMin]] } }
        east  { if {[$box xMin] >= [$core xMax]} { lappend spans [list [$box xMin] [$box xMax]] } }
        west  { if {[$box xMax] <= [$core xMin]} { lappend spans [list [$box xMax] [$box xMin]] } }
      }
    }
  }
  if {[llength $spans] == 0} {
    error "pad links: no $side ring segment of [$net getName]"
  }
  set nearest [lindex $spans 0]
  foreach span $spans {
    if {[core_distance $span $side] < [core_distance $nearest $side]} {
      set nearest $span
    }
  }
  return $nearest
}

proc core_distance {span side} {
  global core
  switch $side {
    north { return [expr {[lindex $span 0] - [$core yMax]}] }
    south { return [expr {[$core yMin] - [lindex $span 0]}] }
    east  { return [expr {[lindex $span 0] - [$core xMax]}] }
    west  { return [expr {[$core xMin] - [lindex $span 0]}] }
  }
}

proc pad_side {inst} {
  global die
  set box [$inst getBBox]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
  set best [lindex $gaps 0]
  set least [lindex $gaps 1]
  foreach {side gap} $gaps {
    if {$gap < $least} {
      set best $side
      set least $gap
    }
  }
  return $best
}

proc core_edge {inst side} {
  set box [$inst getBBox]
  switch $side {
    north { return [$box yMin] }
    south { return [$box yMax] }
    east  { return [$box xMin] }
    west  { return [$box xMax] }
  }
}

# One box from depth "from" to depth "to", measured from the pad's core-side
# edge (negative towards the core), 20 um wide along the pad. It slides
# along the pad, within the VDD pad's TopMetal2 pin, until it clears the
# other net's stripes on its layer.
proc link_box {swire layer inst side from to} {
  global block
  set box  [$inst getBBox]
  set edge [core_edge $inst $side]
  set sign [expr {$side in {north east} ? -1 : 1}]
  set a    [expr {$edge - $sign * $from}]
  set b    [expr {$edge - $sign * $to}]
  set low  [expr {min($a, $b)}]
  set high [expr {max($a, $b)}]
  set other [$block findNet [expr {[[$swire getNet] getName] eq "VDD" ? "VSS" : "VDD"}]]
  set across [expr {$side in {north south}}]
  set start [expr {$across ? [$box xMin] : [$box yMin]}]
  set width [dbu 20]
  set margin [dbu 4]
  foreach step {0 -4 4 -8 8 -12 12 -16 16 -20 20 -22 22} {
    set from_along [expr {$start + ([dbu 80] - $width) / 2 + [dbu $step]}]
    set to_along   [expr {$from_along + $width}]
    set clear 1
    foreach other_wire [$other getSWires] {
      foreach shape [$other_wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {$across} {
          set hit [expr {[$shape xMin] < $to_along + $margin && [$shape xMax] > $from_along - $margin \
            && [$shape yMin] < $high && [$shape yMax] > $low}]
        } else {
          set hit [expr {[$shape yMin] < $to_along + $margin && [$shape yMax] > $from_along - $margin \
            && [$shape xMin] < $high && [$shape xMax] > $low}]
        }
        if {$hit} {
          set clear 0
        }
      }
    }
    if {$clear} {
      if {$across} {
        return [odb::dbSBox_create $swire $layer $from_along $low $to_along $high STRIPE]
      }
      return [odb::dbSBox_create $swire $layer $low $from_along $high $to_along STRIPE]
    }
  }
  error "pad links: no clear place for a link into [$inst getName]"
}

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

# The kit's supply pads keep their core buses inside the cell: VSS on
# TopMetal1 from 2 to 20 um in, VDD on TopMetal2 from 23.5 to 38.5 um in,
# behind VSS. VDD is the inner ring, so a VDD link crosses the VSS ring on
# the layer that VSS does not use on that side: on TopMetal2 at the west and
# east sides, and on a TopMetal1 bridge at the north and south sides.
set links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set side [pad_side $inst]
  set edge [core_edge $inst $side]
  if {$master eq "sg13g2_IOPadVss"} {
    set net   [$block findNet VSS]
    set swire [odb::dbSWire_create $net ROUTED]
    set ring  [ring_span $net $side]
    set reach [expr {abs([lindex $ring 0] - $edge)}]
    link_box $swire $top1 $inst $side [expr {-$reach}] [dbu 19]
  } else {
    set net   [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    set ring  [ring_span $net $side]
    set reach [expr {abs([lindex $ring 0] - $edge)}]
    if {$side in {east west}} {
      link_box $swire $top2 $inst $side [expr {-$reach}] [dbu 37]
    } else {
      set outer [ring_span [$block findNet VSS] $side]
      set clear [expr {abs([lindex $outer 1] - $edge)}]
      link_box $swire $top1 $inst $side [expr {-$reach}] [expr {-[dbu 2]}]
      link_box $swire $top2 $inst $side [expr {-$clear + [dbu 2]}] [dbu 37]
    }
  }
  incr links
}
puts "pad links: $links core supply pads joined to the ring"

# Vias where the links cross their own ring and bridge
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}
pdngen

# That connection also puts a TopVia2 array into each core supply bond pad,
# under its opening, where the kit recommends no TopVia2 (Pad.kR), and one
# into the VDD pad's own TopMetal1 and TopMetal2 buses, over the pad cell's
# own TopVia2 at another pitch, where the two arrays break the TopVia2 width
# and space (TV2.a, TV2.b). The bond pad's cell and the pad cell join their
# metals themselves, and a link meets a pad bus on the bus's own layer, so
# every via array inside a bond pad or a pad cell is removed.
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bondpad_70x70" || [string match sg13g2_IOPad* $master]} {
    lappend pad_boxes [$inst getBBox]
  }
}
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach pad $pad_boxes {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] \
            && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pad links: $removed via arrays removed from bond pads and pad cells"
