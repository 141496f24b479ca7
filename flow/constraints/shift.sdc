# Zamora-TM scan shift and capture

#-------------------------------------------------------------------------
# clocks
#-------------------------------------------------------------------------
# In test mode clk_core reaches every register through the clock muxes.
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# setup uncertainty 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode on, so every register runs on clk_core and every asynchronous
# reset follows rst_n. scan_en is left free, so that both the shift cycles
# and the capture cycle are timed. In capture every domain crossing is a
# path on clk_core.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high and the functional clocks low while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports {in_clk eg_osc spi_sclk}]

# board drivers on every input, clocks too
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# 5% on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

#-------------------------------------------------------------------------
# tester pins
#-------------------------------------------------------------------------
# The tester changes its inputs 10 ns after each rising edge of clk_core and
# strobes the outputs 10 ns before the next one. The fixed input change keeps
# the clock tree's 4 ns of insertion from reading as a hold miss at the
# first flops. Scan data enters on in_data[5:0] and leaves on eg_data[5:0].
set tester_inputs [get_ports {in_data[*] in_soc in_enb_n eg_clav[*] spi_mosi spi_cs_n scan_en}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 10.0 $tester_inputs

set tester_outputs [get_ports {eg_data[*] eg_soc eg_enb_n[*] in_clav spi_miso irq_n}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# eg_clk carries clk_core here, and the tester does not strobe it. This delay
# only keeps the clock port from counting as unconstrained.
set_output_delay -clock clk_core 0.0 [get_ports eg_clk]

# board loads as in operation
set_load 8.0 [get_ports {eg_data[*] eg_soc eg_enb_n[*] eg_clk}]
set_load 7.0 [get_ports {spi_miso in_clav irq_n}]
