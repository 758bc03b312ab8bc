# 1.5 GHz grade: memory BIST at a core period of 666.7 ps; every other budget is the 1.35 GHz grade's
set core_period_ps 666.7
source constraints/mbist.sdc
unset core_period_ps
