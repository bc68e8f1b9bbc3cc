Partition, second whole sign-off
================================

The partition was synthesized again from the RTL of the working tree and
laid out by the flow of commit c681270, which answers the first run (see
002-partition-first-signoff): SRAM clocks only on leaf nets of their own
ungated clock, behind a buffer of their own, a tree that aims at 60 ps of
clock slew, 10% of the slew and load limits kept in hand, and routing from
M2 up. The run used the configuration of commit b54c9b9.

Verdict
-------

``SIGNOFF FAIL rud_partition (not signed off): 24 passed; failed: mutants,
gatesim, rtl``

Every check of the layout passed: equiv, electrical, slack, corners, clocks,
power, ir, drc, lvs, routing, placement, grid and macros. What fails is the
RTL and its bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - 35.8 ps
     - 148.1 ps
     - 199.8 ps
   * - Hold slack, func
     - 43.2 ps
     - 27.2 ps
     - 14.7 ps
   * - Setup slack, shift
     - 3,160 ps
     - 3,259 ps
     - 3,311 ps
   * - Hold slack, shift
     - 43.2 ps
     - 27.2 ps
     - 14.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, register skew, clock slew
     - 193 ps, 14.5 ps, 44 ps
   * - Utilization (cells, taps and SRAMs over the core)
     - 50.8%
   * - Utilization by the specification's measure
     - 45.8%
   * - Cell area, die area
     - 7,114 um2, 19,957 um2 (194 x 102.87 um)
   * - Wire length, router violations, DRC markers judged
     - 296,370 um, 0, 0
   * - Power, IR drop
     - 31.0 mW, 0.75% (5.2 mV)

Failing lines and diagnosis
---------------------------

``fail registers: 60 of 6619 registers' next states differ from the RTL:
u_correlator.weighted_exact[0][0], ... u_correlator.pilot_sum_weighted[0]
and 55 more`` (rtl). The correlator's RTL in the working tree changed again
after this netlist was synthesized; equiv, which compares the layout with
its own synthesized netlist, passed.

``fail synth/test=workload: fails from seed1, seed3, ones: %Error:
rud_output_stage.sv:76: Assertion failed in
ternion_rud_tb.dut.gen_lanes[1].u_output_stage.a_lane_depth`` and the same
for every test on both the synthesized and the final netlist (gatesim, 0 of
20). The synthesized netlist fails as the final one does, so the layout adds
nothing to it; the assertion sits in the top's output stage, which the bench
runs as RTL around the partition's netlist.

``fail all: 83.333 % (at least 85), 25 of 30 caught`` (mutants). The
survivors lie in the gather walker, the configuration's reset, the
breakpoint lookup and the tone writer, for the bench to catch.

Power counted 5.6 mW for each SRAM: the configuration added 3 mW to the
2.61 mW of the SRAM's own view. The configuration now adds 0.39 mW, so that
each counts 3 mW in all, as the specification says; the drop, which passed
with the larger figure, can only fall.
