# Core at 1.35 GHz, APB and TAP asynchronous to it (times in ps, loads in fF). The 1.5 GHz grade's
# files (func_1500.sdc, mbist_1500.sdc) set core_period_ps to 666.7 before they source this file.
if {![info exists core_period_ps]} {
  set core_period_ps 740.7
}

# clocks
create_clock -name clk -period $core_period_ps [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/derate.sdc

# Scan shift is off: the scan muxes and the clock gates' test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]

# The TAP holds no SCAN instruction outside scan test, so the reset synchronizers' bypass is closed
# (scan_mode is the inverse of this flop's QN).
set_case_analysis 1 [get_pins {u_tap.scan_mode*/QN}]

source constraints/boundary.sdc

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set tap_edge [at_mean_arrival tck]

# west: samples and frame reference from the abutting front end
set_input_delay {*}$core_edge -max 300 [get_ports {smp_in_valid smp_in_data[*] frame_ref}]
set_input_delay {*}$core_edge -min 0 [get_ports {smp_in_valid smp_in_data[*] frame_ref}]

# east: forwarded samples and reports across the channel
set_output_delay {*}$core_edge -max 370 [get_ports {fwd_valid fwd_data[*] rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {fwd_valid fwd_data[*] rpt_valid rpt_data[*]}]
set_input_delay {*}$core_edge -max 370 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]

# north: APB
set_input_delay {*}$apb_edge -max 4500 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb_edge -max 4500 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# north: JTAG, half the TCK period each way; TDO leaves on the rising edge
set_input_delay {*}$tap_edge -max 20000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_edge -max 20000 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap_edge -min 0 [get_ports {jtag_tdo jtag_tdo_en}]

# south: the scan ports have no functional budget. While scan_en is low, scan_in reaches only the
# deselected scan inputs of the first flop of each chain, and scan_out shows the last flop, which
# nothing outside samples in this mode. One core period bounds both.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}] ;# the tester holds scan_in steady outside shift
set_max_delay $core_period_ps -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}] ;# nothing samples scan_out outside shift

# Resets are asynchronous at the pins and enter through two-flop synchronizers. Their paths,
# the scan-mode bypass of the synchronizers included, are bounded by one core period.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}] ;# no removal check at the synchronizers

# trst_n clears the TAP asynchronously and may come and go while tck is stopped, so its release is not
# timed against tck. From Test-Logic-Reset the first tck edge after the release can change only state
# bit 0 and jtag_tdo, with jtag_tdo_en at 0, so a flop still held and one that took its next value both
# leave a legal state. The assertion is bounded by half the TCK period.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n] ;# no removal check, as above

# clk and APB: register and coefficient handshakes. Toggles pass two-flop synchronizers and the
# words they qualify are held until the acknowledge, so one core period bounds the skew.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous clocks have no hold relation
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous clocks have no hold relation

# clk and TAP: BIST start and select into the core, done and fail back, all through
# synchronizers. One core period bounds the skew between the status bits, far below a tck period, so
# at most one tck sample mixes two runs, and the TAP shows done only when two samples in a row hold it.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk] ;# asynchronous clocks have no hold relation
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck] ;# asynchronous clocks have no hold relation

