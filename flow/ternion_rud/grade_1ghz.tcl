# 1 GHz GRADE OF THE TOP
# Read last by flow/ternion_rud/setup.tcl, and by synthesis for its two settings, so the file holds
# plain settings only. The floorplan, partition placements, pins, trunk and grid are the 900 MHz
# grade's.

# SYNTHESIS
set synth_vts {LVT RVT}
set synth_setup_margin 30

# CLOCK TREE
# At 900 MHz the tracking loop's CORDIC stage was launched 58 ps after its capture; the tree is held
# to less skew.
set clock_max_skew 30

# REPAIR
# The scan enable's buffer tree along the spine reached 348 ps of slew at SS against Liberty's
# 320 ps in the first attempt, unseen by repair under the functional case analysis; global-route
# repair releases it.
set repair_test_enables 1

# TIMING ECO
# In run 027 sign-off's setup slack at SS on the routed top was 1.9 ps short on three sig_value
# input paths through hold buffers, where the flow's own report on the same layout gave +2.3 ps.
# The ECO aims 8 ps above the constraints to cover that difference in extraction.
set eco_setup_margin 8
