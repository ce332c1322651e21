# scan shift mode, times in ps and loads in fF as in the ASAP7 Liberty

# clocks, both driven from the tester clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock pins may be 20 ps apart at chip level, so that skew is added
# to the uncertainty between the clocks in both directions
set_clock_uncertainty -from clk -to s_axi_aclk -setup 50
set_clock_uncertainty -from s_axi_aclk -to clk -setup 50
set_clock_uncertainty -from clk -to s_axi_aclk -hold 28
set_clock_uncertainty -from s_axi_aclk -to clk -hold 28

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeregfile_128x64 has a typical view only, so its delays are derated by 10%
# at every corner in place of the 5% above, and its setup checks grow by 10%
# (an early derate would shorten its hold checks, so none is set)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# scan_en is timed as a signal of the tester clock, not held, since a scan test
# switches it between the shift and the capture cycles. High, it selects the
# scan input of every scan flip-flop, opens every clock gate and holds the macro
# enables low, so this mode times the shift paths, the capture paths and the
# paths from scan_en to those pins.

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival s_axi_aclk]

# test ports
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports, held by the tester
set_input_delay {*}$core -max 5000 [get_ports {rst_n pi_*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n pi_*}]
set_output_delay {*}$core -max 5000 [get_ports {po_* res_*}]
set_output_delay {*}$core -min 0 [get_ports {po_* res_*}]

set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$register_port -max 5000 $axi_inputs
set_input_delay {*}$register_port -min 0 $axi_inputs
set_output_delay {*}$register_port -max 5000 $axi_outputs
set_output_delay {*}$register_port -min 0 $axi_outputs
