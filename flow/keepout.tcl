# ------------------------------------------------------------------------------
# keepout.tcl    Process monitor keep-out at the core's south-west corner
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

set keepout_x0 [$core xMin]
set keepout_y0 [$core yMin]
set keepout_x1 [expr {$keepout_x0 + [ord::microns_to_dbu $keepout_size]}]
set keepout_y1 [expr {$keepout_y0 + [ord::microns_to_dbu $keepout_size]}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Rows are cut back to the keep-out's east edge, so that neither cells nor
# the Metal1 rails that follow the rows enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box yMax] <= $keepout_y0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set origin_y   [lindex [$row getOrigin] 1]
  set orient     [$row getOrient]
  set skip       [expr {($keepout_x1 - [$box xMin] + $site_width - 1) / $site_width}]
  set start      [expr {[$box xMin] + $skip * $site_width}]
  set sites      [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_width
  }
}

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}
