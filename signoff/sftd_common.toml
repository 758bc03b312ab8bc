# Kazanlak-SFTD: what both speed grades and their ECO configurations share (macro models, scan, crossings,
# rebuilt views). Each configuration names its own files, since included files can't override each other.

# clk and pclk are one tester waveform in scan shift and capture, and asynchronous otherwise
related_clocks = [["clk", "pclk"]]

# behavioural models of the kit's fakeram macros, written for this block
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv", "rtl/models/sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv", "rtl/models/sram_model.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv", "rtl/models/sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en is held low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each step of a scan chain between the clk and pclk domains, transparent while their launching clock is low"


# resets: rst_n and presetn enter every domain through two-flop reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, synchronized into each domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_tap.scan_mode"]
modes = ["capture"]
reason = "in scan capture the tester drives the resets through the synchronizers' bypass, on its own 10 ns clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's state, instruction and mode registers are cleared asynchronously by trst_n, which must act with tck stopped, and its release is not timed against tck in func and mbist: from Test-Logic-Reset the first tck edge after the release can change only state bit 0 and jtag_tdo, with jtag_tdo_en at 0, so a flop still held and one that took its next value both leave a legal state (proved by the project's TAP release check)"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode"]
reason = "the SCAN instruction is loaded before scan test and held; outside it scan_mode stays 0"

# register and coefficient handshakes between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_req_toggle", "u_apb.coef_req_toggle"]
reason = "request toggles of the register and coefficient handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack_toggle", "u_regs.coef_ack_toggle"]
reason = "acknowledge toggles of the register and coefficient handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_write", "u_apb.reg_addr", "u_apb.reg_wdata", "u_apb.coef_addr", "u_apb.coef_stage"]
reason = "request words held by the APB side until the acknowledge; the core takes them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_err"]
reason = "response held by the core until the next request; the APB side takes it on the synchronized acknowledge toggle"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_sel", "u_tap.bist_start"]
gated_by = ["u_tap.scan_mode"]
reason = "BIST select level and start toggle from the TAP; the select's synchronizer is cleared by the core reset, whose bypass scan_mode selects"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.status_fail"]
gated_by = ["u_tap.state"]
reason = "BIST status, stable once a run has ended, read by the TAP; the constraints bound each bit to one core period, so at most one tck sample mixes two runs, and the TAP shows done only when two samples in a row hold it, with the fail bits of both; its synchronizer is cleared in Test-Logic-Reset"

# the drop analysis is fed at the bump sites, as points on each rail's M9 strap under its pad
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/sftd/layout/power_sources.toml"
