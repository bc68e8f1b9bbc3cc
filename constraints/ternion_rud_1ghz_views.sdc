# TIMING VIEWS, 1 GHz GRADE
# The views' constraints of the 900 MHz grade with a core period of 1.000 ns.
set core_period 1000
source constraints/ternion_rud_views_common.sdc
