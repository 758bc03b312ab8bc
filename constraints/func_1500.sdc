# 1.5 GHz grade: the functional constraints at a core period of 666.7 ps; every other budget is the
# 1.35 GHz grade's
set core_period_ps 666.7
source constraints/func.sdc
unset core_period_ps
