# ------------------------------------------------------------------------------
# macros.tcl    SRAM placement from the data flow
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set core     [$block getCoreArea]
set core_x0  [ord::dbu_to_microns [$core xMin]]
set core_y0  [ord::dbu_to_microns [$core yMin]]
set core_x1  [ord::dbu_to_microns [$core xMax]]
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
}

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------

set macros_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros_of [[$inst getMaster] getName] $inst
  }
}

proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  set sorted {}
  foreach name [lsort -dictionary $names] {
    lappend sorted [[ord::get_db_block] findInst $name]
  }
  return $sorted
}

set wide_macros [dict get $macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set maps        [by_name [dict get $macros_of RM_IHPSG13_1P_512x16_c2_bm_bist]]
set mirror      [dict get $macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $wide_macros] != 6 || [llength $maps] != 4 || [llength $mirror] != 1} {
  error "macros: expected 6, 4 and 1 SRAMs, found [llength $wide_macros],\
    [llength $maps] and [llength $mirror]"
}

# ------------------------------------------------------------------------------
# Banks from the link inputs
# ------------------------------------------------------------------------------

# Sample words reach only the banks, so a forward trace from each link input
# pad, stopped at macros and clock or reset pins, tells banks from route
# tables and gives each bank its link group.
set control_pins {CLK RESET_B GATE GATE_N SCE}

proc macros_reached {start_net} {
  global control_pins
  set seen    [dict create]
  set reached {}
  set queue   [list $start_net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        if {[lsearch -exact $reached $inst] < 0} {
          lappend reached $inst
        }
        continue
      }
      if {[lsearch -exact $control_pins [[$iterm getMTerm] getName]] >= 0} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $reached
}

set bank_group [dict create]
for {set link 15} {$link >= 0} {incr link -1} {
  set pad_net [$block findNet "link_in_data\[$link\]"]
  foreach iterm [$pad_net getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {[[$iterm getMTerm] getName] ne "pad" || $core_side eq "NULL"} {
      continue
    }
    foreach inst [macros_reached [$core_side getNet]] {
      if {[lsearch -exact $wide_macros $inst] >= 0} {
        dict set bank_group [$inst getName] [expr {$link / 4}]
      }
    }
  }
}

set banks {}
foreach group {0 1 2 3} {
  set names [dict keys [dict filter $bank_group value $group]]
  if {[llength $names] != 1} {
    error "macros: link group $group reaches [llength $names] banks ($names)"
  }
  lappend banks [$block findInst [lindex $names 0]]
}
set route_tables {}
foreach inst [by_name $wide_macros] {
  if {[lsearch -exact $banks $inst] < 0} {
    lappend route_tables $inst
  }
}
puts "macros: banks [lmap inst $banks {$inst getName}]"
puts "macros: route tables [lmap inst $route_tables {$inst getName}]"
puts "macros: maps [lmap inst $maps {$inst getName}]"

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc on_rows {y} {
  global core_y0 row_height
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

proc on_sites {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The kit's SRAMs have every signal pin on the bottom edge: R0 faces them
# south, MX north. Each pair of a column faces its pins across one channel.
lassign [macro_size $mirror] mirror_width mirror_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $maps 0]] map_width map_height
lassign [macro_size [lindex $route_tables 0]] table_width table_height

set mirror_x [on_sites [expr {($core_x0 + $core_x1 - $mirror_width) / 2}]]
set mirror_y [expr {$rows_top - $mirror_height}]
place_sram $mirror $mirror_x $mirror_y R0

set column_low  [on_rows [expr {$core_y0 + $keepout_size + $keepout_clearance}]]
set column_high [expr {$mirror_y - $mirror_clearance}]
set pair_height [expr {2 * $bank_height + $pin_channel}]
set upper_pair  [on_rows [expr {$column_high - $pair_height - $row_height / 2}]]
if {$upper_pair < $column_low + $pair_height} {
  error "macros: the core is too low for two pairs of banks"
}

set bank_x [on_sites [expr {$core_x0 + $macro_edge_inset}]]
set map_x  [on_sites [expr {$core_x1 - $macro_edge_inset - $map_width}]]
foreach {index pair_y} [list 0 $column_low 2 $upper_pair] {
  set facing_y [expr {$pair_y + $bank_height + $pin_channel}]
  place_sram [lindex $banks $index]           $bank_x $pair_y   MX
  place_sram [lindex $banks [expr {$index + 1}]] $bank_x $facing_y R0
  place_sram [lindex $maps $index]            $map_x  $pair_y   MX
  place_sram [lindex $maps [expr {$index + 1}]]  $map_x  $facing_y R0
}

set table_x [on_sites [expr {$core_x0 + $keepout_size + $keepout_clearance}]]
foreach table $route_tables {
  place_sram $table $table_x $core_y0 MX
  set table_x [on_sites [expr {$table_x + $table_width + $table_spacing}]]
}
if {$table_x - $table_spacing > $map_x - $keepout_clearance} {
  error "macros: the route tables run into the map column"
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
