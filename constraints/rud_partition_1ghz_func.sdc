# FUNCTIONAL MODE, 1 GHz GRADE
# The 900 MHz grade's functional constraints with a period of 1.000 ns: the port budgets, which
# are shares of the period, follow from it (650 ps to the top, 350 ps to the partition).
set period 1000
source constraints/rud_partition_func_common.sdc
