# ------------------------------------------------------------------------------
# capture.sdc    Scan capture mode constraints
# ------------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every domain runs on scan_clk through its test clock mux, as in shift, so a
# path between the functional domains starts and ends on this one clock and
# is timed for setup and hold.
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
# Capture: every scan flop takes its functional input and every clock gate
# follows its own enable, as in func.
set_case_analysis 0 [get_ports scan_en]
# The kit's scan flops put no SCE condition on their SCD checks, so scan_en low
# leaves every chain timed. The flops ignore SCD then (shift times those
# paths), so those checks are off.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

source [file join $constraints_dir board.sdc]

# ------------------------------------------------------------------------------
# Tester inputs and strobes (scan_clk), with the shift budgets
# ------------------------------------------------------------------------------

# With scan_en low the link and SPI inputs reach their functional registers,
# which now run on scan_clk; the tester drives them as in shift.
set tester_inputs [get_ports {link_in_data[*] link_in_fs field_marker spi_cs_n spi_io[*]}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min  1.0 $tester_inputs

# The outputs carry their functional values, strobed by the tester.
set tester_outputs [get_ports {link_out_data[*] link_out_fs irq spi_io[*]}]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min  0.0 $tester_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# With the synchronizers bypassed rst_n reaches every flop directly. The tester
# releases it with scan_clk stopped, so it is bounded to one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# No scan_clk edge comes near the release, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
