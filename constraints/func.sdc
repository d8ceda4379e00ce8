# ------------------------------------------------------------------------------
# func.sdc    Functional mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk    -period  8.695 [get_ports core_clk]
create_clock -name link_in_clk -period 10.172 [get_ports link_in_clk]
create_clock -name spi_sclk    -period 40.000 [get_ports spi_sclk]

# The transmit branch of the link tree leaves through its own output pad, so the
# receiver's clock is generated on that port and the link outputs count from it.
create_generated_clock -name link_out_clk -source [get_ports link_in_clk] \
    -divide_by 1 [get_ports link_out_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 0.306 [get_clocks {link_in_clk link_out_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {link_in_clk link_out_clk}]
set_clock_uncertainty -setup 1.200 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.050 [get_clocks spi_sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional clocking: every test clock mux passes its pad clock and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop captures its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The kit's scan flops put no SCE condition on their SCD checks, so scan_en low
# leaves every chain timed. The flops ignore SCD then, so those checks are off.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

source [file join $constraints_dir board.sdc]

# ------------------------------------------------------------------------------
# Input links and marker (link_in_clk)
# ------------------------------------------------------------------------------

set link_inputs [get_ports {link_in_data[*] link_in_fs field_marker}]
set_input_delay -clock link_in_clk -max 4.6 $link_inputs
set_input_delay -clock link_in_clk -min 1.0 $link_inputs

# ------------------------------------------------------------------------------
# Output links (link_out_clk)
# ------------------------------------------------------------------------------

set link_outputs [get_ports {link_out_data[*] link_out_fs}]
set_output_delay -clock link_out_clk -max 4.1 $link_outputs
set_output_delay -clock link_out_clk -min 0.0 $link_outputs

# ------------------------------------------------------------------------------
# Quad SPI (spi_sclk)
# ------------------------------------------------------------------------------

set_input_delay  -clock spi_sclk -max 20.0 [get_ports {spi_cs_n spi_io[*]}]
set_input_delay  -clock spi_sclk -min  0.0 [get_ports {spi_cs_n spi_io[*]}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports {spi_io[*]}]
set_output_delay -clock spi_sclk -min  0.0 [get_ports {spi_io[*]}]

# spi_cs_n high turns the spi_io drivers off with no spi_sclk edge. The host
# keeps spi_cs_n high for a whole spi_sclk period before it drives spi_io again,
# so the release gets a second period. The testbench asserts both sides: the
# chip lets go of spi_io within one period and the host waits that long.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports {spi_io[*]}]
# The release keeps its hold check on the launching edge.
set_multicycle_path 1 -hold  -from [get_ports spi_cs_n] -to [get_ports {spi_io[*]}]

# ------------------------------------------------------------------------------
# Interrupt (core_clk)
# ------------------------------------------------------------------------------

# The host takes its copy of core_clk from the same board distribution, so irq
# counts from the mean arrival of core_clk at the registers, not from the pin.
set core_registers [at_mean_arrival core_clk]
set_output_delay {*}$core_registers -max 4.0 [get_ports irq]
set_output_delay {*}$core_registers -min 0.0 [get_ports irq]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through the core and link reset
# synchronizers, or while spi_cs_n holds the SPI domain idle, so it has no
# input delay and is bounded to one core period instead.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# A release near a clock edge is resolved by the synchronizers' second stage.
set_false_path -hold -from [get_ports rst_n]

# rst_n low also turns the spi_io drivers off with no clock. Counted with the
# 20 ns SPI output budget, that release is bounded to one spi_sclk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {spi_io[*]}]

# ------------------------------------------------------------------------------
# Crossings between core_clk, link_in_clk and spi_sclk
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing is a sync_2ff flag or data
# held stable until such a flag arrives, so each path is bounded by the shorter
# period of its pair and needs no hold check.

# Link words, marker and group state into the core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks link_in_clk] -to [get_clocks core_clk]
# Link to core: synchronized, so no hold check
set_false_path -hold -from [get_clocks link_in_clk] -to [get_clocks core_clk]

# Staged output words and page state into the link domain
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_in_clk]
# Core to link: synchronized, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_in_clk]

# Register writes, core reset and requests from the SPI slave into the core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# SPI to core: synchronized, so no hold check
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# Read data, ready and status from the core into the SPI slave
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# Core to SPI: synchronized, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# Link reset from RESET_CONTROL into the link reset synchronizer
set_max_delay 10.172 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks link_in_clk]
# SPI to link: synchronized, so no hold check
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks link_in_clk]

# Link ready from the link domain into SPI_STATUS
set_max_delay 10.172 -ignore_clock_latency -from [get_clocks link_in_clk] -to [get_clocks spi_sclk]
# Link to SPI: synchronized, so no hold check
set_false_path -hold -from [get_clocks link_in_clk] -to [get_clocks spi_sclk]
