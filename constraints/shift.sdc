# Scan shift at 100 MHz (times in ps, loads in fF)

# The tester drives clk and pclk from one source, so they share one waveform and every chain step
# between them, lockup latches included, is timed for setup and hold.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/derate.sdc

# The chains shift: scan_en selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# every port at half the tester period
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set tap_edge [at_mean_arrival tck]

# core and scan ports; the resets pass their synchronizers while the TAP selects scan
set core_inputs [get_ports {smp_in_valid smp_in_data[*] frame_ref rpt_ready scan_en scan_in[*] rst_n}]
set core_outputs [get_ports {fwd_valid fwd_data[*] rpt_valid rpt_data[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] presetn}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# JTAG, half the TCK period; TDO leaves on the rising edge
set_input_delay {*}$tap_edge -max 20000 [get_ports {jtag_tms jtag_tdi trst_n}]
set_input_delay {*}$tap_edge -min 0 [get_ports {jtag_tms jtag_tdi trst_n}]
set_output_delay {*}$tap_edge -max 20000 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap_edge -min 0 [get_ports {jtag_tdo jtag_tdo_en}]

# TAP and the tester clocks: scan_mode is a static level of the SCAN instruction, and BIST status
# passes synchronizers. One tester period bounds both.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk pclk}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk pclk}] ;# asynchronous clocks have no hold relation
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck] ;# asynchronous clocks have no hold relation
