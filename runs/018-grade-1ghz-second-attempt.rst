1 GHz grade, second attempt and sign-off
========================================

Run 017 showed that the grade's layout settings had not been read, and that
the top's scan enable tree broke Liberty's slew limit. Commit 003b3c6 mended
both: the settings are read at the Tcl session's top level, so the clock
trees keep 25 ps (partition) and 30 ps (top) of skew, and the top repairs
its design at global route with ``scan_en`` and ``test_mode`` released from
case analysis. Both levels were built again to GDS and views, the
partition's and the top's whole sign-offs ran with the bench's fault listed
in signoff/pending (the partition at commit c1d1d22, the top at 47e308e),
and the project's own checks ran on the grade's layouts at c1d1d22.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report)
     - Partition, run 017
     - Partition, this run
     - Top, run 017
     - Top, this run
   * - Clock tree: register skew at SS, mean latency
     - 22.2 ps, 201.8 ps
     - 20.3 ps, 221.6 ps
     - 17.5 ps, 444.4 ps
     - 10.8 ps, 479.2 ps
   * - Final setup at SS
     - +14.2 ps
     - +19.4 ps
     - +9.7 ps
     - +12.8 ps
   * - Final hold at FF
     - +16.2 ps
     - +16.2 ps
     - +17.7 ps
     - +17.6 ps
   * - Final utilization
     - 47.6%
     - 47.4%
     -
     -

Both levels routed with no router marker, wiring fault or antenna
violation. With the test enables released, the flow's timer finds no pin
over its slew limit on the top's final layout (348 ps before).

Partition sign-off
------------------

``make signoff-partition-1ghz SIGNOFF_JOBS=10``, 29 minutes beside the own
checks.

``SIGNOFF OPEN rud_partition_1ghz (not signed off): 24 passed; open: bench,
coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
levels, faults, record``

The four open checks are the bench fault of run 017, listed in
signoff/pending; every other check passed, and the bench's eleven other
runs passed on the RTL and on both netlists. The rtl check proved all but
934 of 20,945 compare points, which rest on 20,000 random cycles, as the
command reports for the 900 MHz partition too. DRC ran on 44 of the 220
windows that the command draws; 25,017 markers in the 10 rules that stock
blocks break too are not judged.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Path
     - Clock at launch, capture; given back
     - What limits it
   * - ``func`` setup, SS
     - +22.0 ps
     - ``u_correlator.correction_phase[0]`` to ``predicted_phase[15]``
     - 229.8 ps, 188.3 ps; 11.3 ps
     - 880 ps of data path in 19 cells, 77% of it in full adders, 91% in
       RVT cells: the correlator's phase prediction, a carry chain that
       synthesis left in RVT; 30 ps of skew against it between two clock
       gates' branches
   * - ``func`` hold, FF
     - +15.5 ps
     - ``u_correlator.pilot_sum_weighted[25]`` to ``pilot_sum_weighted[26]``
       (scan input)
     - 110.8 ps, 129.1 ps
     - a scan chain's link, the flop's clock-to-output alone, captured
       18 ps later; the flow's hold margin of 15 ps
   * - ``shift`` setup, SS
     - +3,186.1 ps
     - ``sym_start`` to ``u_gather.read_slot``
     - port (6.5 ns budget), 188.8 ps
     - the shift mode's port budget
   * - ``shift`` hold, FF
     - +15.5 ps
     - the ``func`` hold path
     - as in ``func``
     - as in ``func``

The rotator's multiply, the worst path of run 017 (+21.2 ps), is no longer
the worst.

.. list-table:: Power in the workload at TT, SRAMs at 3 mW (900 MHz) and 3.33 mW (1 GHz) each
   :header-rows: 1

   * - Figure
     - 900 MHz grade (run 015)
     - 1 GHz grade (this run)
   * - Partition
     - 20.57 mW
     - 23.15 mW
   * - Of it in the four SRAMs
     - 12.00 mW
     - 13.34 mW
   * - Drop, worst rail
     - 0.40%
     - 0.45%

Top sign-off
------------

``make signoff-top-1ghz SIGNOFF_JOBS=12``, 61 minutes, after the check that
the configuration counts each partition at the partition run's power
(23.2 mW against 23.154 mW measured).

``SIGNOFF OPEN ternion_rud_1ghz (not signed off): 24 passed; open: bench,
coverage, mutants, gatesim, levels; not applicable: frozen, antenna,
rebuilt, faults, record``

The open checks are the bench fault again, and the levels check, which reads
the partition's verdict of OPEN. Electrical now passes: no pin over its
slew limit. DRC ran on 465 of the 2,324 windows; 231,590 markers in the 13
rules that stock blocks break too are not judged. The rtl check proved all
but 122 of 18,849 compare points, which rest on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Path
     - Clock at launch, capture; given back
     - What limits it
   * - ``func`` setup, SS
     - +20.1 ps
     - ``u_tracking_loop.factor_b[2][3]`` to ``product[2][32]``
     - 484.3 ps, 424.3 ps; 52.6 ps
     - 912 ps of data path in 27 cells, the tracking loop's multiply, in
       full adders and majority gates, LVT 79% and SLVT 21%; the clock pins
       share all but the last leaf, so 7 ps of the 60 ps stand against it
   * - ``func`` hold, FF
     - +16.7 ps
     - ``u_half_west.input_weighted[168]`` to
       ``u_spine.gen_tones[7].u_tone_stage_one.gen_data.data[3]`` (scan
       input)
     - 277.6 ps, 317.0 ps
     - a scan chain's link across the spine, the flop's clock-to-output
       alone, captured 39 ps later; the flow's hold margin of 15 ps
   * - ``shift`` setup, SS
     - +4,086.0 ps
     - ``apb_paddr[3]`` to ``u_control.u_apb_registers.apb_prdata[25]``
     - port (5 ns budget), 76.0 ps
     - the APB read decode against the 5 ns APB budget
   * - ``shift`` hold, FF
     - +16.7 ps
     - the ``func`` hold path
     - as in ``func``
     - as in ``func``

The CORDIC stage of run 017's partial run (+18.7 ps) is no longer the worst.

Drop, per rail, with each partition's current from the grade's partition
run:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (share 2.0%)
     - Partition (share 1.0%)
     - Sum (3%)
   * - VDD
     - 0.38%
     - 0.44%
     - 0.83%
   * - VSS
     - 0.35%
     - 0.45%
     - 0.80%

.. list-table:: Power in the workload at TT
   :header-rows: 1

   * - Figure
     - 900 MHz grade (run 015)
     - 1 GHz grade (this run)
   * - Block, partitions included
     - 180.55 mW
     - 202.77 mW
   * - Of it in the eight partitions
     - 164.8 mW (8 x 20.6)
     - 185.6 mW (8 x 23.2)
   * - Cells after synthesis, top
     - 21,664
     - 22,184

Own checks
----------

``make check-own-1ghz`` on the grade's final layouts, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 1 GHz grade
     - 900 MHz grade (run 015)
   * - Floorplan and scan targets
     - 29 of 29
     - 29 of 29
   * - Partition utilization
     - 47.36% (45 +/- 3%)
     - 46.0%
   * - SLVT share, both levels, every copy counted
     - 7.7%
     - 6.9%
   * - Block insertion and skew at SS
     - 446.1 ps, 44.3 ps
     - 436.8 ps, 34.4 ps
   * - Block insertion and skew at FF
     - 286.7 ps, 39.2 ps
     - 279.0 ps, 37.7 ps
   * - Partition insertion and skew at SS
     - 197.5 ps, 20.5 ps
     - 193.4 ps, 14.8 ps
   * - Flat setup at SS, ``func``
     - +20.6 ps
     - +24.6 ps
   * - Flat hold at SS and FF, ``func``
     - +37.6 ps, +7.7 ps
     - +42.0 ps, +15.5 ps
   * - Flat hold at FF, ``shift``
     - +12.7 ps
     - +15.9 ps
   * - Scan shift
     - 4 and 36 chains
     - 4 and 36 chains
   * - Control outputs after reset, RTL and netlist
     - none unknown
     - none unknown

Flat hold at FF is +7.7 ps, on ``sig_field[2]`` into the top's signaling
register: a port whose hold budget of 0 counts from the mean register
arrival over both levels, 62 ps before that register's own clock, with five
hold buffers. The sign-off of the top alone, which takes its budgets from
the top's own registers, gives +16.7 ps. The partition's utilization is
within 0.64 points of its bound of 48%.

What this leaves
----------------

The grade meets every implementation target at both levels in its second
attempt, with no RTL change, and is open only on the locked bench's fault.
Three attempts were not needed. The worst setup paths are now the
correlator's phase prediction in the partition (+22.0 ps), an RVT carry
chain, and the tracking loop's multiply at the top (+20.1 ps).
