# TIMING VIEWS, 1 GHz GRADE
# The grade's functional constraints without a driving cell on any port, which the timing model
# would otherwise count into every arc.
set port_drivers 0
source constraints/rud_partition_1ghz_func.sdc
