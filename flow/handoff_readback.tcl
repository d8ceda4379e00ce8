# ------------------------------------------------------------------------------
# handoff_readback.tcl    Abstract read back as a placed block
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl

set abstract $::env(HANDOFF_ABSTRACT)
set report   [open $::env(HANDOFF_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

read_lef $tech_lef
read_lef $abstract
set db     [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  say "FAIL  abstract: $abstract holds no macro $design_top"
  close $report
  exit 2
}

# ------------------------------------------------------------------------------
# One instance on a larger die
# ------------------------------------------------------------------------------

# Each pin gets a net of its own, so that the router looks for its access.
set margin [expr {100 * [[$db getTech] getDbUnitsPerMicron]}]
set chip   [odb::dbChip_create $db]
set block  [odb::dbBlock_create $chip readback]
$block setDieArea [odb::Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] \
  [expr {[$master getHeight] + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_$design_top]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
foreach mterm [$master getMTerms] {
  [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $block [$mterm getName]]
}

make_tracks
pin_access

# ------------------------------------------------------------------------------
# Pins against the obstructions
# ------------------------------------------------------------------------------

proc overlap {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

# A pin shape may meet no obstruction on its own layer. The router gives
# access points to signal pins only, so supply pins are judged by shape.
say "abstract    $abstract"
say ""
say [format "%-18s %-7s %-10s %7s %8s %14s" pin use layer shapes covered "access points"]
set covered_pins {}
set unreached {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set count 0
  set covered 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      incr count
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer && [overlap $box $obstruction]} {
          incr covered
          break
        }
      }
    }
  }
  set use [string tolower [$mterm getSigType]]
  set points -
  if {$use ni {power ground}} {
    set points [llength [[$inst findITerm $name] getPrefAccessPoints]]
    if {$points == 0} {
      lappend unreached $name
    }
  }
  if {$covered > 0} {
    lappend covered_pins $name
  }
  say [format "%-18s %-7s %-10s %7d %8d %14s" $name $use [join [lsort -unique $layers] ,] \
    $count $covered $points]
}

say ""
set problems {}
if {[llength $covered_pins] > 0} {
  lappend problems "[llength $covered_pins] pins lie under an obstruction on their own layer"
}
if {[llength $unreached] > 0} {
  lappend problems "[llength $unreached] signal pins have no access point"
}
if {[llength $problems] > 0} {
  say "FAIL  abstract: [join $problems {; }]"
  close $report
  exit 1
}
say "PASS  abstract: [llength [$master getMTerms]] pins clear of the obstructions on their layers,\
  every signal pin with an access point"
close $report
exit 0
