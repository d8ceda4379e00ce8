# kerrville_xpt bist mode constraints. Generated from the final layout by flow/handoff_timing.tcl; do not edit.
# Each exception's reason is given in constraints/bist.sdc.
###############################################################################
# Created by write_sdc
###############################################################################
current_design kerrville_xpt
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 8.6950 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2610 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name link_in_clk -period 10.1720 [get_ports {link_in_clk}]
set_clock_uncertainty -setup 0.3060 link_in_clk
set_clock_uncertainty -hold 0.0500 link_in_clk
set_propagated_clock [get_clocks {link_in_clk}]
create_clock -name spi_sclk -period 40.0000 [get_ports {spi_sclk}]
set_clock_uncertainty -setup 1.2000 spi_sclk
set_clock_uncertainty -hold 0.0500 spi_sclk
set_propagated_clock [get_clocks {spi_sclk}]
create_generated_clock -name link_out_clk -source [get_ports {link_in_clk}] -divide_by 1 [get_ports {link_out_clk}]
set_clock_uncertainty -setup 0.3060 link_out_clk
set_clock_uncertainty -hold 0.0500 link_out_clk
set_propagated_clock [get_clocks {link_out_clk}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {field_marker}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {field_marker}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[0]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[0]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[10]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[10]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[11]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[11]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[12]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[12]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[13]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[13]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[14]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[14]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[15]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[15]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[1]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[1]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[2]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[2]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[3]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[3]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[4]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[4]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[5]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[5]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[6]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[6]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[7]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[7]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[8]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[8]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_data[9]}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_data[9]}]
set_input_delay 1.0000 -clock [get_clocks {link_in_clk}] -min -add_delay [get_ports {link_in_fs}]
set_input_delay 4.6000 -clock [get_clocks {link_in_clk}] -max -add_delay [get_ports {link_in_fs}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[0]}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[0]}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[1]}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[1]}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[2]}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[2]}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[3]}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[3]}]
# The irq budget counts from the mean arrival of core_clk at the registers:
# slow_1p08V_125C 2.605 ns, typ_1p20V_25C 1.635 ns, fast_1p32V_m40C 1.071 ns.
# The reference pin is the register nearest that mean at every corner.
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_core.u_path_engine.u_frontier.g_need[9].need_bits[23]$_DFFE_PN0P_/CLK}] [get_ports {irq}]
set_output_delay 4.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_core.u_path_engine.u_frontier.g_need[9].need_bits[23]$_DFFE_PN0P_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[0]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[10]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[11]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[12]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[13]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[14]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[15]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[1]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[2]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[3]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[4]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[5]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[6]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[7]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[8]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_data[9]}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {link_out_clk}] -min -add_delay [get_ports {link_out_fs}]
set_output_delay 4.1000 -clock [get_clocks {link_out_clk}] -max -add_delay [get_ports {link_out_fs}]
set_output_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[0]}]
set_output_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[0]}]
set_output_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[1]}]
set_output_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[1]}]
set_output_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[2]}]
set_output_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[2]}]
set_output_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_io[3]}]
set_output_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_io[3]}]
set_disable_timing -from {pad} -to {pad} [get_lib_cells {*/sg13g2_IOPadAnalog}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfbbp_1}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbp_1}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbp_2}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbpq_1}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbpq_2}]
set_multicycle_path -hold\
    -from [get_ports {spi_cs_n}]\
    -to [list [get_ports {spi_io[0]}]\
           [get_ports {spi_io[1]}]\
           [get_ports {spi_io[2]}]\
           [get_ports {spi_io[3]}]] 1
set_multicycle_path -setup\
    -from [get_ports {spi_cs_n}]\
    -to [list [get_ports {spi_io[0]}]\
           [get_ports {spi_io[1]}]\
           [get_ports {spi_io[2]}]\
           [get_ports {spi_io[3]}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {link_in_clk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {spi_sclk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_clocks {link_in_clk}]\
    -to [get_clocks {core_clk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_clocks {link_in_clk}]\
    -to [get_clocks {spi_sclk}] 10.1720
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {core_clk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {link_in_clk}] 10.1720
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}]\
    -to [list [get_ports {spi_io[0]}]\
           [get_ports {spi_io[1]}]\
           [get_ports {spi_io[2]}]\
           [get_ports {spi_io[3]}]] 40.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_clocks {link_in_clk}]\
           [get_clocks {spi_sclk}]]
set_false_path -hold\
    -from [get_clocks {link_in_clk}]\
    -to [get_clocks {spi_sclk}]
set_false_path -hold\
    -from [list [get_clocks {link_in_clk}]\
           [get_clocks {spi_sclk}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {link_in_clk}]
set_false_path -hold\
    -from [get_ports {rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {irq}]
set_load -pin_load 10.0000 [get_ports {link_out_clk}]
set_load -pin_load 10.0000 [get_ports {link_out_fs}]
set_load -pin_load 5.0000 [get_ports {spi_cs_n}]
set_load -pin_load 5.0000 [get_ports {spi_sclk}]
set_load -pin_load 10.0000 [get_ports {link_out_data[15]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[14]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[13]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[12]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[11]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[10]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[9]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[8]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[7]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[6]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[5]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[4]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[3]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[2]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[1]}]
set_load -pin_load 10.0000 [get_ports {link_out_data[0]}]
set_load -pin_load 5.0000 [get_ports {spi_io[3]}]
set_load -pin_load 5.0000 [get_ports {spi_io[2]}]
set_load -pin_load 5.0000 [get_ports {spi_io[1]}]
set_load -pin_load 5.0000 [get_ports {spi_io[0]}]
set_input_transition 1.0000 [get_ports {core_clk}]
set_input_transition 1.0000 [get_ports {field_marker}]
set_input_transition 1.0000 [get_ports {link_in_clk}]
set_input_transition 1.0000 [get_ports {link_in_fs}]
set_input_transition 1.0000 [get_ports {rst_n}]
set_input_transition 1.0000 [get_ports {scan_clk}]
set_input_transition 1.0000 [get_ports {scan_en}]
set_input_transition 1.0000 [get_ports {spi_cs_n}]
set_input_transition 1.0000 [get_ports {spi_sclk}]
set_input_transition 1.0000 [get_ports {test_mode}]
set_input_transition 1.0000 [get_ports {link_in_data[15]}]
set_input_transition 1.0000 [get_ports {link_in_data[14]}]
set_input_transition 1.0000 [get_ports {link_in_data[13]}]
set_input_transition 1.0000 [get_ports {link_in_data[12]}]
set_input_transition 1.0000 [get_ports {link_in_data[11]}]
set_input_transition 1.0000 [get_ports {link_in_data[10]}]
set_input_transition 1.0000 [get_ports {link_in_data[9]}]
set_input_transition 1.0000 [get_ports {link_in_data[8]}]
set_input_transition 1.0000 [get_ports {link_in_data[7]}]
set_input_transition 1.0000 [get_ports {link_in_data[6]}]
set_input_transition 1.0000 [get_ports {link_in_data[5]}]
set_input_transition 1.0000 [get_ports {link_in_data[4]}]
set_input_transition 1.0000 [get_ports {link_in_data[3]}]
set_input_transition 1.0000 [get_ports {link_in_data[2]}]
set_input_transition 1.0000 [get_ports {link_in_data[1]}]
set_input_transition 1.0000 [get_ports {link_in_data[0]}]
set_input_transition 1.0000 [get_ports {pm_pad[1]}]
set_input_transition 1.0000 [get_ports {pm_pad[0]}]
set_input_transition 1.0000 [get_ports {spi_io[3]}]
set_input_transition 1.0000 [get_ports {spi_io[2]}]
set_input_transition 1.0000 [get_ports {spi_io[1]}]
set_input_transition 1.0000 [get_ports {spi_io[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {*/sg13g2_IOPadAnalog}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {*/sg13g2_IOPadAnalog}]
###############################################################################
# Design Rules
###############################################################################
