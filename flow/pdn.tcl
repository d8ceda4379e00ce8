# ------------------------------------------------------------------------------
# pdn.tcl    Core power grid, SRAM straps and pad connections
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 runs north-south and also carries signals; TopMetal2 is for
# power alone.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_strap_width \
  -pitch $top1_strap_pitch -offset [expr {$top1_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_strap_width \
  -pitch $top2_strap_pitch -offset [expr {$top2_strap_pitch / 4.0}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns; Metal5
# straps cross them and meet the TopMetal1 stripes above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} \
  -grid_over_boundary -voltage_domains CORE -starts_with POWER -halo 1

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The kit's supply pads have no pin on their core-side edge, so the ring's
# own pad connection finds nothing; the links are drawn by script.
source $::env(FLOW_DIR)/pad_links.tcl
