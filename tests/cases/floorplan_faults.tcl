# ------------------------------------------------------------------------------
# floorplan_faults.tcl    Placed chip with four faults for the floorplan check
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
read_libraries
read_db $::env(BUILD_DIR)/place.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# A cell dropped into the keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$core xMin] + 1000}] [expr {[$core yMin] + 1000}]
    break
  }
}

# A bank turned to face the wrong way
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [$inst getOrient] eq "MX" \
      && [[$inst getBBox] yMin] > [$core yMin]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# A broken scan link
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    $scan_in disconnect
    break
  }
}

# A reserved pad without its bond pad
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"
      && [[[$inst findITerm pad] getNet] getName] eq "pm_pad\[1\]"} {
    odb::dbInst_destroy $inst
    break
  }
}

write_db $::env(FAULT_DB)
