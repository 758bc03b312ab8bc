# Memory BIST at 1.35 GHz (1.5 GHz from mbist_1500.sdc), on the functional clocks and port budgets
source constraints/func.sdc

# BIST owns the macros for the whole run: the TAP holds bist_sel, so the controller's synchronized
# copy and the select register in every wrapper stay at 1, and only the BIST side of each macro's
# input multiplexer and read path is timed. The registers drive QN, which is 0 while they hold 1.
set_case_analysis 0 [get_pins {u_mbist.u_sel_sync.stage2_q*/QN *.sel_q*/QN}]
