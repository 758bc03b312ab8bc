# Memory BIST runs on the functional clocks with the functional port budgets
source constraints/func.sdc
