# FUNCTIONAL MODE, 900 MHz GRADE
# The functional constraints of both speed grades differ only in the core clock's period, which each
# grade's file sets before the shared constraints.
set core_period 1111
source constraints/ternion_rud_func_common.sdc
