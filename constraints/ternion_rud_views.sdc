# TIMING VIEWS, 900 MHz GRADE
# The views' constraints of both speed grades differ only in the core clock's period.
set core_period 1111
source constraints/ternion_rud_views_common.sdc
