# ------------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints
# ------------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# The link tree still drives its output pad, now from scan_clk, so the pin is a
# clock here too and no data is timed against it.
create_generated_clock -name link_out_clk -source [get_ports scan_clk] \
    -divide_by 1 [get_ports link_out_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.306 [get_clocks link_out_clk]
set_clock_uncertainty -hold  0.050 [get_clocks link_out_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Test clocking: every test clock mux passes scan_clk, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input, every clock gate is open and the
# link outputs carry the chain ends.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir board.sdc]

# ------------------------------------------------------------------------------
# Scan chains through the link pins (scan_clk)
# ------------------------------------------------------------------------------

set scan_inputs [get_ports {link_in_data[*] link_in_fs field_marker spi_cs_n spi_io[*]}]
set_input_delay -clock scan_clk -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -min  1.0 $scan_inputs

set scan_outputs [get_ports {link_out_data[*] link_out_fs irq spi_io[*]}]
set_output_delay -clock scan_clk -max 10.0 $scan_outputs
set_output_delay -clock scan_clk -min  0.0 $scan_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# With the synchronizers bypassed rst_n reaches every flop directly. The tester
# releases it with scan_clk stopped, so it is bounded to one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# No scan_clk edge comes near the release, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
