# 1 GHz GRADE OF THE PARTITION
# Read last by flow/rud_partition/setup.tcl, and by synthesis for its two settings, so the file holds
# plain settings only. The floorplan, SRAM places, pins and grid are the 900 MHz grade's.

# SYNTHESIS
# At 900 MHz the worst paths, the complex multiplies of the rotator and the correlator, run mostly
# through RVT full adders. The grade maps to LVT first, which also gives the registers LVT flops,
# and synthesizes against 30 ps more uncertainty than the constraints', for the wires of placement.
set synth_vts {LVT RVT}
set synth_setup_margin 30

# CLOCK TREE
# The registers behind the rotator's correction gate were clocked 42 ps after those behind its
# pipeline gate, against the multiply that runs from one to the other; the tree is held to less skew.
set clock_max_skew 25

# HOLD REPAIR
# The grade's LVT registers and cells are faster at FF, so many more paths sit within a few
# picoseconds of the constraints' 10 ps hold uncertainty. Repair aims 5 ps above it, where the
# 900 MHz grade aims 15 ps; the buffers of the wider aim would take the routed partition past
# the floorplan's 48% utilization.
set hold_margin 5
