# ------------------------------------------------------------------------------
# utilization.tcl    Core utilization less the keep-out
# ------------------------------------------------------------------------------

# Cells and macros over the core area less the 300 x 300 um keep-out. The
# starting (unplaced) layout must be within a point of 53%; a placed one
# only reports, and must not fall below 52%.
set target      53.0
set tolerance   1.0
set keepout_um  300.0

proc fail {message} {
  puts "FAIL  utilization: $message"
  exit 2
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database or DEF given in CHECK_DB"
}
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
  source $::env(FLOW_DIR)/config.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {[catch {read_def $database} message]} {
    fail "cannot read $database: $message"
  }
} elseif {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "$database has no core area (no rows)"
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc um2 {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set placed     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$master getName]
  set area   [um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore] && $type ne "CORE_SPACER" && ![string match -nocase *fill* $name] \
      && ![string match -nocase *decap* $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$cells == 0} {
  fail "$database holds no standard cells"
}

set core_area   [um2 [$core dx] [$core dy]]
set usable_area [expr {$core_area - $keepout_um * $keepout_um}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable_area}]
set starting    [expr {$placed == 0}]

puts [format "database      %s (%s)" $database [expr {$starting ? "unplaced, starting" : "placed"}]]
puts [format "core          %.1f x %.1f um, %.0f um2, %.0f um2 less the keep-out" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area $usable_area]
puts [format "cells         %d, %.0f um2" $cells $cell_area]
puts [format "macros        %d, %.0f um2" $macros $macro_area]
puts [format "utilization   %.1f%%" $utilization]
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$starting} {
  set passed [expr {abs($utilization - $target) <= $tolerance}]
  set rule   [format "starting target %.0f%% +- %.0f" $target $tolerance]
} else {
  set passed [expr {$utilization >= $target - $tolerance}]
  set rule   [format "placed, at least %.0f%%" [expr {$target - $tolerance}]]
}
set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts [format "%s  utilization: %.1f%% of the core less the keep-out (%s)" $verdict $utilization $rule]
exit [expr {$passed ? 0 : 1}]
