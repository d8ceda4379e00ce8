# ------------------------------------------------------------------------------
# board.sdc    Board loads, pad drive and on-chip variation
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Pad drive and board loads
# ------------------------------------------------------------------------------

set_input_transition 1.0 [all_inputs]

set_load 10.0 [get_ports {link_out_data[*] link_out_fs link_out_clk}]
set_load  5.0 [get_ports {spi_sclk spi_cs_n spi_io[*] irq}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The analog pads' Liberty is the same at every corner, so it is derated as a
# typical-only view. They carry no digital signal, so this changes no path.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# ------------------------------------------------------------------------------
# Process monitor pads
# ------------------------------------------------------------------------------

# The analog pad's Liberty gives its pad pin an arc from itself to itself, so
# with pm_pad on that pin the port's net loops through the pad. The pin is an
# analog connection to the bond pad with no digital function, so the arc is
# cut here rather than by the timer.
set_disable_timing -from pad -to pad [get_lib_cells */sg13g2_IOPadAnalog]
