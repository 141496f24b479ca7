# Zamora-TM functional mode
# Also the flow's constraints. bist.sdc reads this file and holds the BIST
# enable on top.

#-------------------------------------------------------------------------
# clocks
#-------------------------------------------------------------------------
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_in -period 10.0 [get_ports in_clk]
create_clock -name clk_eg -period 10.0 [get_ports eg_osc]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

# eg_clk is clk_eg inverted and delayed in the core, and the framers time
# the egress outputs against it.
create_generated_clock -name clk_eg_fwd -source [get_ports eg_osc] -divide_by 1 -invert \
    [get_ports eg_clk]

# setup uncertainty 3% of each period, hold 50 ps
set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_in clk_eg clk_eg_fwd}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode switches every domain to clk_core at its clock mux. Holding it
# low leaves each register on its own clock. scan_en stays free, so shift
# paths are timed and repaired here too.
set_case_analysis 0 [get_ports test_mode]

# The clock network is traced without case analysis, so clk_core would still
# reach the other domains through each mux's test input. That input carries
# no clock in this mode.
set_disable_timing -from A1 -to X [get_cells -hierarchical *u_clock_reset.*_mux.u_mux]

# Board drivers on every input, clocks too. The timing views leave them out,
# since a driving cell would be counted into every arc of the model.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
}

# 5% on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

#-------------------------------------------------------------------------
# clk_in: ingress from the SAR
#-------------------------------------------------------------------------
set ingress_inputs [get_ports {in_data[*] in_soc in_enb_n}]
set_input_delay -clock clk_in -max 5.0 $ingress_inputs
set_input_delay -clock clk_in -min 0.5 $ingress_inputs

# The SAR samples in_clav on its next rising edge. The boards give no figure
# for the SAR's own input, so in_clav takes the 4.0 ns that the framers ask of
# a UTOPIA output on these boards. The pad alone takes about 3.9 ns into 7 pF
# at the slow corner, so this budget is missed (signoff/pending).
set_output_delay -clock clk_in -max 4.0 [get_ports in_clav]
set_output_delay -clock clk_in -min -1.0 [get_ports in_clav]

#-------------------------------------------------------------------------
# clk_eg_fwd: egress to the framers
#-------------------------------------------------------------------------
set egress_outputs [get_ports {eg_data[*] eg_soc eg_enb_n[*]}]
set_output_delay -clock clk_eg_fwd -max 4.0 $egress_outputs
set_output_delay -clock clk_eg_fwd -min -1.0 $egress_outputs
set_load 8.0 [get_ports {eg_data[*] eg_soc eg_enb_n[*] eg_clk}]

# eg_clk is clk_eg_fwd itself, and its timing is checked at the egress outputs.
# This delay only keeps the clock port from counting as unconstrained.
set_output_delay -clock clk_eg 0.0 [get_ports eg_clk]

#-------------------------------------------------------------------------
# clk_spi: host interface
#-------------------------------------------------------------------------
set_input_delay -clock clk_spi -max 15.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 15.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
set_load 7.0 [get_ports {spi_miso in_clav irq_n}]

#-------------------------------------------------------------------------
# clk_core: test pins
#-------------------------------------------------------------------------
# scan_en only moves in test, where every register runs on clk_core at 50 ns.
# It is timed here so that its tree is built and repaired like any other net.
set_input_delay -clock clk_core -max 1.7 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]

# The scan enable must settle within one 50 ns test cycle whichever domain a
# flop has in operation, so this bound replaces the crossing bounds below.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

#-------------------------------------------------------------------------
# asynchronous pins
#-------------------------------------------------------------------------
# Each asynchronous input gets a delay against the clock that takes it, so
# that it is timed at all, and the bound below replaces that check.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock clk_eg 0.0 [get_ports {eg_clav[*]}]

# rst_n reaches only reset synchronizers and the SPI reset. The bound keeps
# its skew across the domains within one core period.
set_max_delay -ignore_clock_latency 8.474 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# eg_clav goes through two-flop synchronizers on clk_eg. The bound keeps
# both bits within one egress period of each other.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {eg_clav[*]}]
set_false_path -hold -from [get_ports {eg_clav[*]}]

# irq_n is a level that the host reads without a clock.
set_max_delay -ignore_clock_latency 8.474 -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]

#-------------------------------------------------------------------------
# clock domain crossings
#-------------------------------------------------------------------------
# The ingress cell FIFO passes Johnson pointers through two-flop
# synchronizers and holds the cell still while its pointer crosses. The bound
# is the faster clock's period, so the data settles before the pointer does.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]
# The read pointer and flush handshake cross back the same way.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_core] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]

# The egress cell FIFOs work the same way.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_core] -to [get_clocks clk_eg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_eg]
# Read pointers, flush handshakes and the launch latency, which the host
# reads only while traffic is stopped.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_eg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_eg] -to [get_clocks clk_core]

# SPI requests and answers cross as toggle handshakes, and their fields stay
# still until the other side has taken them.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
