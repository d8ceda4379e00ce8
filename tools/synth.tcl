# ------------------------------------------------------------------------------
# synth.tcl    Chip synthesis to the kit's cells with gatesyn
# ------------------------------------------------------------------------------

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set threads    $::env(THREADS)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow standard cells come first, because the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Pads would otherwise be taken as buffers, and the kit's flow keeps these
# four cells out of logic.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}

# The analog pad's Liberty arcs are out of gatesyn's range (MAP-001), so
# it is read as a black box from a stub and its Liberty is left out.
read_rtl -top $top -language 1800-2017 -blackbox sg13g2_IOPadAnalog {*}$parameters \
  {*}$::env(RTL_FILES) [file dirname [info script]]/analog_pad.v

# Registers pair by name with the RTL, and none is replaced by its
# complement, so that equivalence and the register checks can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $top

# Supply and reserved pads drive nothing, and an always-enabled clock gate
# would be folded away, so both are held as instantiated.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
