# FUNCTIONAL MODE, 1 GHz GRADE
# The 900 MHz grade's functional constraints with a core period of 1.000 ns. The port budgets stay
# in picoseconds, since the adjacent blocks' delays do not shrink with the clock, and the
# crossings' bounds of one core period follow the period.
set core_period 1000
source constraints/ternion_rud_func_common.sdc
