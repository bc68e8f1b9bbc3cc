# FUNCTIONAL MODE, 900 MHz GRADE
# The functional constraints of both speed grades differ only in the clock period, which each
# grade's file sets before the shared constraints, which derive every figure from it.
set period 1111
source constraints/rud_partition_func_common.sdc
