# ------------------------------------------------------------------------------
# layout_hooks.tcl    laypnr's own commands and options for the layout steps
# ------------------------------------------------------------------------------

# flow/config.tcl sources this file after its OpenROAD defaults, when
# LAYOUT_HOOKS names it (tools.mk). Each procedure replaces the default of the
# same name; the settings they read stay in flow/config.tcl and
# flow/backend.tcl.

# Tracks moved into step with the rows where they miss the cells' pins
proc align_tracks_to_rows {} {
  align_tracks
}

# The placer's draw is pinned by the flow's seed.
proc place_globally {args} {
  global_placement {*}$args -random_seed $::place_seed
}

# The tree builder spends skew on timing unless -max_skew bounds it; -max_slew
# is the flow's slew aim for the tree's buffers.
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args -max_skew $::cts_max_skew -max_slew $::cts_max_slew
}

proc report_late_endpoints {file} {
  report_failing_paths -format tsv -file $file.tsv
}

# Estimates then foretell extraction from the kit's rules.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair on extracted wires with routing in the loop. The slew and capacitance
# limits are left to the repair on global routes (-skip_design): this repair
# of them stopped with an internal error.
proc repair_on_extracted_wires {rules setup_margin hold_margin route_iterations} {
  repair_routed_timing -rounds 3 -skip_design -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $route_iterations]
}
