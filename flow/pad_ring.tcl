# ------------------------------------------------------------------------------
# pad_ring.tcl    Pad ring: 22 pads a side, corners, fillers, bond pads
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Pad order by side
# ------------------------------------------------------------------------------

# West and east run south to north, north and south run west to east. Signal
# pads are named by their port, supply pads by kind. The process monitor's
# reserved analog pads, pm_pad[0] and pm_pad[1], sit next to the keep-out at
# the south-west corner.
set link_in  {}
set link_out {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend link_in  "link_in_data\[$bit\]"
  lappend link_out "link_out_data\[$bit\]"
}

set side_pads(west) [concat \
  pm_pad\[0\] iovdd vdd vss [lrange $link_in 0 7] link_in_clk link_in_fs [lrange $link_in 8 15]]

set side_pads(north) {
  iovss field_marker rst_n iovdd iovss vdd vss iovdd iovss vdd core_clk vss
  iovdd spi_sclk spi_cs_n spi_io[0] spi_io[1] spi_io[2] spi_io[3] iovss irq iovdd
}

set side_pads(east) [concat \
  vdd vss [lrange $link_out 0 7] iovdd link_out_clk link_out_fs iovss [lrange $link_out 8 15]]

set side_pads(south) {
  pm_pad[1] iovdd iovss iovdd iovss vdd vss iovdd iovss test_mode scan_clk scan_en
  iovdd iovss iovdd iovss iovdd iovss iovdd iovss iovdd iovss
}

# ------------------------------------------------------------------------------
# Pad instances by query
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

set supply_kind {
  sg13g2_IOPadVdd   vdd
  sg13g2_IOPadVss   vss
  sg13g2_IOPadIOVdd iovdd
  sg13g2_IOPadIOVss iovss
}

set pad_by_port [dict create]
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      dict set pad_by_port [$bterm getName] [$iterm getInst]
    }
  }
}

# Pads of one supply kind are alike and are taken in name order, side by
# side in the order of the names' side letters. Every signal pad, the
# reserved analog pads too, is claimed by its port; one that no port claims
# is an error.
set free_pads [dict create vdd {} vss {} iovdd {} iovss {}]
set port_pads [dict values $pad_by_port]
set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}
foreach name [lsort -dictionary $pad_names] {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_kind $master]} {
    dict lappend free_pads [dict get $supply_kind $master] $inst
  } elseif {[lsearch -exact $port_pads $inst] < 0} {
    error "pad ring: no port reaches the pad pin of $name"
  }
}

proc take_pad {name} {
  global pad_by_port free_pads
  if {[dict exists $pad_by_port $name]} {
    return [dict get $pad_by_port $name]
  }
  set list [dict get $free_pads $name]
  if {[llength $list] == 0} {
    error "pad ring: no pad left for $name"
  }
  dict set free_pads $name [lrange $list 1 end]
  return [lindex $list 0]
}

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name PadSite       -width 1           -height $pad_height
make_fake_io_site -name PadCornerSite -width $pad_height -height $pad_height

set ring_offset [expr {$seal_ring_width + $bond_pad_size}]
make_io_sites -horizontal_site PadSite -vertical_site PadSite \
  -corner_site PadCornerSite -offset $ring_offset

# Pads are spread in whole microns, so that the gaps take the kit's fillers
# and no two supply pads abut.
set die_side    [expr {[ord::dbu_to_microns [[$block getDieArea] dx]]}]
set row_start   [expr {$ring_offset + $pad_height}]
set row_length  [expr {$die_side - 2 * $row_start}]
set spare       [expr {$row_length - $pads_per_side * $pad_width}]
set pad_step    [expr {$pad_width + int(floor($spare / ($pads_per_side + 1)))}]
set first_pad   [expr {$row_start + \
  floor(($row_length - ($pads_per_side - 1) * $pad_step - $pad_width) / 2.0)}]
if {$pad_step - $pad_width < $pad_spacing_least} {
  error "pad ring: a side of $row_length um cannot hold $pads_per_side pads"
}

foreach side {east north south west} row {IO_EAST IO_NORTH IO_SOUTH IO_WEST} {
  if {[llength $side_pads($side)] != $pads_per_side} {
    error "pad ring: $side side lists [llength $side_pads($side)] pads"
  }
  set location $first_pad
  foreach name $side_pads($side) {
    set inst [take_pad $name]
    place_pad -row $row -location $location [$inst getName]
    set location [expr {$location + $pad_step}]
  }
}

foreach kind [dict keys $free_pads] {
  if {[llength [dict get $free_pads $kind]] > 0} {
    error "pad ring: [llength [dict get $free_pads $kind]] $kind pads left unplaced"
  }
}

# ------------------------------------------------------------------------------
# Corners, fillers, bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_names

remove_io_rows
