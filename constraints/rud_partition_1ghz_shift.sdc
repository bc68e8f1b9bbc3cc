# SHIFT MODE, 1 GHz GRADE
# Scan shifts at the same 100 MHz in both grades, so the 900 MHz grade's shift constraints stand as
# they are.
source constraints/rud_partition_shift.sdc
